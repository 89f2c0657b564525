Sign-off from a clean checkout
==============================

Runs S19 and T18 (commit 3fb1b11), S20 and T20 (commit ebf8a49), S21 and T23 (commit a0ebd61), and S22 and T31
(commit 3b128f7) of the runs table. Each is one ``make signoff`` from a fresh clone with an empty build folder, with ``SIGNOFF_FLAGS=--record``. The build step lays out both levels
with 6 threads, the top's ECO stage included, then the slice's sign-off runs, then the top's beside its MBIST
workload and the project's checks, and flat timing last. T17 and T19 are the same top layouts timed on the working
build before and after the fix, by ``signoff run signoff/rlu_top.toml --only slack,electrical``.

First run
---------

The build took 468 s and the slice passed (S19). The top failed one item of ``electrical`` (T18)::

    FAIL  electrical   21 of 25 items passed, 836 s
            fail slew/func/SS: 1 pins over; worst rebuffer5680/A 0.3362 ns (at most 0.32)

``rebuffer5680`` is the first buffer of ``scan_in[38]``. The scan inputs' pins stand on the die's north and south
edges, their nets cross a slice on M7 to the spine, and the flow leaves them untouched (repeaters in the spine only
added delay). This buffer stood 68 um east of its pin, 196 um of wire from it, and the layout tool read its input at
300 ps where sign-off read 336 ps. Every other check of the first run passed, the project's checks included.

Fix
---

A scripted ECO on the routed and filled top (``flow/rlu_top/eco_slew.tcl``, commit a5642a1) runs before the hold
ECO. It times the scan inputs' loads at SS on the routed wires and moves any load whose slew passes 85% of the 320 ps
limit to the spine row nearest its port, then routes the nets of the moved cells again. On this layout it moved two
buffers::

    eco_slew: scan_in[38] reads 299.5 ps at rebuffer5680/A, over 85% of 320 ps
    eco_slew: scan_in[34] reads 275.2 ps at rebuffer5674/A, over 85% of 320 ps
    eco_slew: rebuffer5680/A now reads 134.3 ps
    eco_slew: rebuffer5674/A now reads 136.4 ps

The router left 0 violations, and on the working build sign-off's slack and electrical checks then passed (T19).

Second run
----------

The second run, on the commit with the ECO, took 1 h 59 min (7,153 s) from the clone to the summary. Its layouts
repeat those of the working build exactly (the DEFs are equal byte for byte, and the slice's GDS is equal to the first
run's by ``strmcmp``), so S20's layout is S18's and S19's, and T20's is T19's.

The summary of the run::

    signoff: build                  PASS        547 s
    signoff: signoff-slice          PASS        982 s
    signoff: signoff-top            PASS       5026 s
    signoff: signoff-top-mbist-ir   PASS       1320 s
    signoff: sim-scan-slice         PASS          6 s
    signoff: sim-scan-top           PASS         15 s
    signoff: sim-xcheck             PASS          9 s
    signoff: sim-mbist-slice        PASS          9 s
    signoff: sim-mbist-top          PASS         49 s
    signoff: check-slice-floorplan  PASS         19 s
    signoff: check-top-floorplan    PASS        151 s
    signoff: check-slvt             PASS          4 s
    signoff: check-slvt-top         PASS          7 s
    signoff: check-chains           PASS         18 s
    signoff: check-clocks           PASS        253 s
    signoff: check-flat-timing      FAIL        597 s
    signoff: SIGNOFF PASS rlu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS rlu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: FAIL, 1 of 16 steps did not pass

Flat timing of the whole hierarchy, worst slack in ps (``make check-flat-timing``)::

    mode     corner    setup     hold  result
    func     SS         48.1     31.1  PASS
    func     FF        227.2     -0.9  FAIL
    mbist    SS         48.1     31.1  PASS
    mbist    FF        227.2     -0.9  FAIL
    shift    SS       2822.8     31.1  PASS
    shift    FF       2909.8     -0.9  FAIL
    capture  SS       2822.8     31.1  PASS
    capture  FF       2909.8     -0.9  FAIL

Against the last signed-off runs of the depth-2 design:

====================================  ==================  ==================
Figure                                S9 and T13          S20 and T20
====================================  ==================  ==================
Slice setup, hold at sign-off (ps)    +31.0, +11.1        +92.6, +14.7
Slice cells placed, utilization       12,129, 55.2%       12,231, 55.4%
Slice power, IR drop                  41.8 mW, 0.300%     41.5 mW, 0.216%
Slice global-route overflow           88                  0
Slice mutants                         29/30, 19/20        30/30, 20/20
Top setup, hold at sign-off (ps)      +24.2, +9.4         +38.3, +5.6
Top port skew                         13.9 ps             19.0 ps
Top cells placed                      31,278              29,953
Top power, IR drop (lookups)          254.3 mW, 1.574%    252.4 mW, 1.570%
Top IR drop (MBIST)                   1.573%              1.569%
Top global-route overflow             103                 17
Top mutants                           29/30, 20/20        29/30, 20/20
Flat timing, setup and hold (ps)      +24.2, +4.1         +48.1, -0.9
====================================  ==================  ==================

Third run
---------

The third run, on commit a0ebd61, carries the hold ECO that gives every register reached by a core-clock input path a
buffer while the top alone holds that path by less than 23 ps at FF (record Top hold ECO). It took 1 h 42 min
(6,126 s) from the clone to the summary. Its top layout equals T22's, which was made on the working build (the final
DEFs are equal byte for byte), and its slice layout equals S20's.

The summary of the run::

    signoff: build                  PASS        467 s
    signoff: signoff-slice          PASS        778 s
    signoff: signoff-top            PASS       4390 s
    signoff: signoff-top-mbist-ir   PASS       1046 s
    signoff: sim-scan-slice         PASS          3 s
    signoff: sim-scan-top           PASS         11 s
    signoff: sim-xcheck             PASS          5 s
    signoff: sim-mbist-slice        PASS          5 s
    signoff: sim-mbist-top          PASS         26 s
    signoff: check-slice-floorplan  PASS         17 s
    signoff: check-top-floorplan    PASS         98 s
    signoff: check-slvt             PASS          3 s
    signoff: check-slvt-top         PASS          7 s
    signoff: check-chains           PASS         13 s
    signoff: check-clocks           PASS        205 s
    signoff: check-flat-timing      PASS        492 s
    signoff: SIGNOFF PASS rlu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS rlu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: PASS, every level signed off and every check passed

Flat timing of the whole hierarchy, worst slack in ps::

    mode     corner    setup     hold  result
    func     SS         48.1     32.3  PASS
    func     FF        227.2      5.5  PASS
    mbist    SS         48.1     32.3  PASS
    mbist    FF        227.2      5.5  PASS
    shift    SS       2822.8     32.3  PASS
    shift    FF       2909.8      5.5  PASS
    capture  SS       2822.8     32.3  PASS
    capture  FF       2909.8      5.5  PASS

The worst hold path of flat timing is now inside the top, a scan hop in ``u_port_end_1`` at +10.2 ps, and the worst
of the input paths is ``req0_data[9]`` into ``u_port_end_0.spine_request[9]`` at +5.5 ps. The run's figures went to
``runs/signoff.csv`` with ``--record``. Against the second run, only the top moved: 169 hold buffers (29,953 to
30,122 placed cells, 5,228.6 to 5,240.9 um2 of cells), while power (252.41 mW) and IR drop (1.570% in the lookup
workload, 1.569% in the MBIST workload) stay as before. Setup, hold, port skew (19.0 ps), the
mutants (29/30, 20/20) and coverage (99.7%, 99.7%) are unchanged.

Fourth run
----------

The fourth run, on commit 3b128f7, carries the taller spine (52.11 um), the clock crossings' hold checks in the
layout flow's constraints, the padded clock buffers, the scan input buffers beside their pins, the top synthesized
without the full adder and the hold ECO's shift pass (runs T25 to T30, records Top global-route congestion and
Timing models and port constraints). It took 57 min (3,426 s) on a new machine, from the clone to the summary. Its top's
final DEF equals that of T30 on the working build byte for byte, and its slice gives the same sign-off figures as
S21.

The summary of the run::

    signoff: build                  PASS        241 s
    signoff: signoff-slice          PASS        516 s
    signoff: signoff-top            PASS       2404 s
    signoff: signoff-top-mbist-ir   PASS        612 s
    signoff: sim-scan-slice         PASS          2 s
    signoff: sim-scan-top           PASS          5 s
    signoff: sim-xcheck             PASS          3 s
    signoff: sim-mbist-slice        PASS          2 s
    signoff: sim-mbist-top          PASS         14 s
    signoff: check-slice-floorplan  PASS          8 s
    signoff: check-top-floorplan    PASS         59 s
    signoff: check-slvt             PASS          2 s
    signoff: check-slvt-top         PASS          4 s
    signoff: check-chains           PASS          7 s
    signoff: check-clocks           PASS        108 s
    signoff: check-flat-timing      PASS        265 s
    signoff: SIGNOFF PASS rlu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: SIGNOFF PASS rlu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: PASS, every level signed off and every check passed

Flat timing of the whole hierarchy, worst slack in ps::

    mode     corner    setup     hold  result
    func     SS         23.8     29.2  PASS
    func     FF        203.6      6.1  PASS
    mbist    SS         23.8     29.2  PASS
    mbist    FF        203.6      6.1  PASS
    shift    SS       2797.4     29.2  PASS
    shift    FF       2896.9      6.1  PASS
    capture  SS       2797.4     29.2  PASS
    capture  FF       2896.9      6.1  PASS

Against the third run only the top moved:

============================================  ================  ================
Top figure                                    T23               T31
============================================  ================  ================
Global-route overflow, first / after repair   17 / 17           0 / 0
Setup at SS, sign-off (ps)                    +38.3             +15.8
Hold at FF, sign-off (ps)                     +5.6              +6.1
Flat timing, setup / hold (ps)                +48.1 / +5.5      +23.8 / +6.1
Timing model, worst optimism (ps)             +13.5             +1.3 (slice)
Cells, synthesized / placed                   21,004 / 30,122   20,945 / 29,560
Detailed-route wire (um)                      481,796           490,504
Power, lookup workload (mW)                   252.41            252.21
IR drop, lookup / MBIST workload              1.570% / 1.569%   1.592% / 1.591%
Port skew at SS (ps)                          19.0              18.4
============================================  ================  ================

Sign-off's worst setup path now runs from ``req1_valid`` into ``u_port_end_1.result_count[5]`` at SS in function and
MBIST, and its worst hold from the register port's input ``csr_wdata[18]`` into ``u_table_ctrl_csr.table_wdata[18]``
at FF in every mode. The core reset's recovery check at ``u_port_end_1.rsp_valid`` holds +239.2 ps. The worst drop
stays at ``u_slice_4``'s pins on VSS. Coverage (99.7%, 99.7%) and the mutants (29/30, 20/20) are unchanged, with the
same survivor. The run's figures went to ``runs/signoff.csv`` with ``--record``. The model figure is ``make
check-models`` on the run's build (record Timing models and port constraints).

DRC windows
-----------

The deck draws about a fifth of each die's windows (39 of the slice's 192). On the final slice, seeds 2 and 3 were run
as ``signoff run signoff/rlu_slice.toml --only drc --seed N``, each with its own output folder, on the first run's
build, whose slice GDS equals S20's. ``scripts/drc_windows.py`` lists the windows by their grid place::

    drc_windows: seed1: 39 windows drawn, drc pass, 0 violations, 24604 markers of stock rules not judged
    drc_windows: seed1: column/row 2/1 2/4 2/5 2/6 2/7 2/8 3/1 3/2 3/4 3/5 3/6 3/7 4/1 5/1 5/6 6/0 6/1 7/0 7/2 7/4
        7/5 7/6 8/2 8/4 8/5 8/6 8/7 9/5 12/0 12/1 12/3 12/4 12/5 13/1 13/3 13/5 13/8 15/10
    drc_windows: seed2: 39 windows drawn, drc pass, 0 violations, 24203 markers of stock rules not judged
    drc_windows: seed2: column/row 2/1 2/2 2/3 2/4 2/5 3/1 3/2 3/4 3/5 3/8 3/9 3/11 4/1 5/1 5/11 6/6 7/0 7/1 7/5 7/6
        7/8 8/5 8/6 9/3 9/7 10/1 11/1 12/2 12/3 12/4 12/5 12/6 12/7 12/8 13/1 13/2 13/3 13/4 13/7
    drc_windows: seed3: 39 windows drawn, drc pass, 0 violations, 25936 markers of stock rules not judged
    drc_windows: seed3: column/row 0/9 2/2 2/3 2/5 2/6 2/8 3/3 3/4 3/6 3/7 3/8 4/1 5/1 7/0 7/2 7/3 7/4 7/5 7/6 8/2
        8/3 8/6 9/1 9/6 9/7 10/1 12/1 12/2 12/3 12/4 12/5 12/6 12/8 13/2 13/3 13/5 13/6 13/7
    drc_windows: 65 windows drawn by 3 runs together

No run found a violation. The top's seeds 2 and 3 were first started on T20's layout beside its sign-off run and
stopped after 9 of about 306 windows each, to leave the run its cores. On T31's layout they were run to the end as
``make drc-top-2`` and ``make drc-top-3`` (3 jobs each) on the working build of T30, whose final DEF equals T31's
byte for byte, and the first draw is that of T31's own sign-off run::

    drc_windows: seed1: 306 windows drawn, drc pass, 0 violations, 429061 markers of stock rules not judged
    drc_windows: seed2: 306 windows drawn, drc pass, 0 violations, 438971 markers of stock rules not judged
    drc_windows: seed3: 306 windows drawn, drc pass, 0 violations, 435885 markers of stock rules not judged
    drc_windows: 527 windows drawn by 3 runs together

The three draws cover 527 of the top's 1,530 windows, about a third, and found no violation. Each seed took about
75 minutes.

Seeds 4 to 9 were then run on both levels with ``make drc-seeds DRC_SEEDS="4 5 6 7 8 9"`` in the checkout of
release 1.0 (the top's seeds 8 and 9 again as ``make drc-top-8`` and ``drc-top-9`` after that make was stopped), on its build (runs S23 and T32, whose final DEFs equal those of S22 and T31). Their seed 1 is the
release run's own draw::

    drc_windows: seed1: 39 windows drawn, drc pass, 0 violations, 24604 markers of stock rules not judged
    drc_windows: seed4: 39 windows drawn, drc pass, 0 violations, 24652 markers of stock rules not judged
    drc_windows: seed5: 39 windows drawn, drc pass, 0 violations, 24994 markers of stock rules not judged
    drc_windows: seed6: 39 windows drawn, drc pass, 0 violations, 25703 markers of stock rules not judged
    drc_windows: seed7: 39 windows drawn, drc pass, 0 violations, 25122 markers of stock rules not judged
    drc_windows: seed8: 39 windows drawn, drc pass, 0 violations, 24629 markers of stock rules not judged
    drc_windows: seed9: 39 windows drawn, drc pass, 0 violations, 25387 markers of stock rules not judged
    drc_windows: 79 windows drawn by 7 runs together

    drc_windows: seed4: 306 windows drawn, drc pass, 0 violations, 436767 markers of stock rules not judged
    drc_windows: seed5: 306 windows drawn, drc pass, 0 violations, 435977 markers of stock rules not judged
    drc_windows: seed6: 306 windows drawn, drc pass, 0 violations, 438456 markers of stock rules not judged
    drc_windows: seed7: 306 windows drawn, drc pass, 0 violations, 431360 markers of stock rules not judged
    drc_windows: seed8: 306 windows drawn, drc pass, 0 violations, 426296 markers of stock rules not judged
    drc_windows: seed9: 306 windows drawn, drc pass, 0 violations, 427496 markers of stock rules not judged
    drc_windows: 837 windows drawn by 9 runs together

The top's last line counts seeds 1 to 9, with seeds 1 to 3 from the folders of T31 and its working build. With the
window lists of seeds 2 and 3 above, the slice's nine draws cover 82 of its 192 windows, and the top's nine cover
837 of its 1,530. None found a violation. The draw does not spread evenly. In the slice, 59 of the 82 windows lie in six of
its 16 window columns (2, 3, 7, 8, 12 and 13), and the other ten columns are drawn seldom. In the top it keeps
returning to the spine, whose six rows of windows (y 116.7 to 175.1 um) are covered by 289 of their 306 windows,
and the windows over the slices are drawn seldom. With 3 jobs each, a top seed took 47 to 74 minutes, depending on
what else ran, and a slice seed 7 to 8.

Because the draw returns to the same windows, more seeds add few. Seeds 10 to 13 of the top and 10 to 21 of the slice
were run in the same checkout as ``make drc-top-N`` and ``make drc-slice-N``, four top seeds at a time beside one
slice seed, each with 3 jobs::

    drc_windows: seed10: 39 windows drawn, drc pass, 0 violations, 25820 markers of stock rules not judged
    drc_windows: seed11: 39 windows drawn, drc pass, 0 violations, 24746 markers of stock rules not judged
    drc_windows: seed12: 39 windows drawn, drc pass, 0 violations, 26328 markers of stock rules not judged
    drc_windows: seed13: 39 windows drawn, drc pass, 0 violations, 24085 markers of stock rules not judged
    drc_windows: seed14: 39 windows drawn, drc pass, 0 violations, 25401 markers of stock rules not judged
    drc_windows: seed15: 39 windows drawn, drc pass, 0 violations, 24559 markers of stock rules not judged
    drc_windows: seed16: 39 windows drawn, drc pass, 0 violations, 23906 markers of stock rules not judged
    drc_windows: seed17: 39 windows drawn, drc pass, 0 violations, 25844 markers of stock rules not judged
    drc_windows: seed18: 39 windows drawn, drc pass, 0 violations, 25767 markers of stock rules not judged
    drc_windows: seed19: 39 windows drawn, drc pass, 0 violations, 22660 markers of stock rules not judged
    drc_windows: seed20: 39 windows drawn, drc pass, 0 violations, 25442 markers of stock rules not judged
    drc_windows: seed21: 39 windows drawn, drc pass, 0 violations, 26036 markers of stock rules not judged
    drc_windows: 94 windows drawn by 19 runs together

    drc_windows: seed10: 306 windows drawn, drc pass, 0 violations, 428153 markers of stock rules not judged
    drc_windows: seed11: 306 windows drawn, drc pass, 0 violations, 433961 markers of stock rules not judged
    drc_windows: seed12: 306 windows drawn, drc pass, 0 violations, 432093 markers of stock rules not judged
    drc_windows: seed13: 306 windows drawn, drc pass, 0 violations, 439002 markers of stock rules not judged
    drc_windows: 914 windows drawn by 13 runs together

The slice's last line counts seeds 1 and 4 to 21. With seeds 2 and 3, its 21 draws cover 95 of its 192 windows, 65 of
them in the six columns above. The top's 13 draws cover 914 of its 1,530, 294 of the 306 over the spine. None found
a violation. A top seed took about 50 minutes and a slice seed about 5. The other 97 windows of the slice and 616 of
the top were not checked.

Not checked
-----------

The first three runs built neither ``make check-models`` nor the hand-off set from their builds. The fourth did,
after the run, with ``make handoff-constraints check-models doc-figures handoff`` (models within 1.3 ps, 52 files in
the hand-off's MANIFEST). The slice's DRC draws of seeds 2 and 3 stand on S20's GDS, which S21 and S22 rebuilt with the
same sign-off figures, and 616 of the top's windows and 97 of the slice's were drawn by none of the seeds (13 of the top, 21 of
the slice).
