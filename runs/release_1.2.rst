Release 1.2
===========

Release 1.2 is commit 2026c4f. It holds two speed grades of the same RTL, model and testbench in the same outline and
pins: the 1.2 GHz grade of release 1.1 (``rlu_slice``, ``rlu_top`` and the monitor access ECO ``rlu_top_monitor``) and
the 1.3 GHz grade (``rlu_slice_1300`` and ``rlu_top_1300``; design plan, section Speed grade 1.3 GHz, and run record
Closing the 1.3 GHz grade).

From one fresh clone at that commit, with an empty build folder, ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_TOP_JOBS=4`` and ``make GRADE=1300 signoff SIGNOFF_FLAGS=--release SIGNOFF_TOP_JOBS=5`` ran side by side in
the same checkout, the second started once the first had passed its build step, since both read the same SRAM views.
They are runs S27, T35 and E4, and F8 and G8, of the runs table. The three top sign-off runs shared the machine's 15
cores, so their times below are longer than release 1.1's. The 1.2 GHz run ended 3 h 12 min (11,504 s) and the 1.3 GHz
run 2 h 55 min (10,470 s) after the first started. The 1.2 GHz grade::

    signoff: build                  PASS        566 s
    signoff: signoff-slice          PASS        862 s
    signoff: signoff-top            PASS       9439 s
    signoff: signoff-monitor        PASS       9573 s
    signoff: signoff-mbist-ir       PASS       1274 s
    signoff: sim-scan-slice         PASS          5 s
    signoff: sim-scan-top           PASS         14 s
    signoff: sim-xcheck             PASS          4 s
    signoff: sim-mbist-slice        PASS          6 s
    signoff: sim-mbist-top          PASS         25 s
    signoff: check-slice-floorplan  PASS         17 s
    signoff: check-top-floorplan    PASS        163 s
    signoff: check-monitor-selftest PASS        348 s
    signoff: check-monitor-route    PASS         62 s
    signoff: check-slvt             PASS          3 s
    signoff: check-slvt-top         PASS          7 s
    signoff: check-chains           PASS         13 s
    signoff: check-clocks           PASS        215 s
    signoff: check-flat-timing      PASS        503 s
    signoff: SIGNOFF PASS rlu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: SIGNOFF PASS rlu_top_monitor: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_monitor (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: PASS, every level signed off and every check passed

The 1.3 GHz grade::

    signoff: build                  PASS        533 s
    signoff: signoff-slice          PASS       1027 s
    signoff: signoff-top            PASS       7629 s
    signoff: signoff-mbist-ir       PASS       1219 s
    signoff: sim-scan-slice         PASS          3 s
    signoff: sim-scan-top           PASS         10 s
    signoff: sim-xcheck             PASS          7 s
    signoff: sim-mbist-slice        PASS          6 s
    signoff: sim-mbist-top          PASS         34 s
    signoff: check-slice-floorplan  PASS         17 s
    signoff: check-top-floorplan    PASS        161 s
    signoff: check-monitor-selftest PASS        329 s
    signoff: check-monitor-route    PASS         65 s
    signoff: check-slvt             PASS          4 s
    signoff: check-slvt-top         PASS          9 s
    signoff: check-chains           PASS         17 s
    signoff: check-clocks           PASS        185 s
    signoff: check-flat-timing      PASS        697 s
    signoff: check-grade-abstracts  PASS          2 s
    signoff: SIGNOFF PASS rlu_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_1300 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: PASS, every level signed off and every check passed

Every full sign-off run passed its record check against ``runs/signoff.csv``. The 1.3 GHz grade's last step compared
its abstracts with the 1.2 GHz grade's of the same checkout: the slice's outline, 253 pins in order and 24 obstruction
shapes, and the top's outline, 536 pins and 229 obstruction shapes, are the same. The excerpts are
``rlu_slice_signoff_release_1.2.txt``, ``rlu_top_signoff_release_1.2.txt``, ``rlu_top_monitor_signoff_release_1.2.txt``,
``rlu_slice_1300_signoff_release_1.2.txt`` and ``rlu_top_1300_signoff_release_1.2.txt``, each with its MBIST workload
where it has one.

The 1.2 GHz grade is release 1.1's
---------------------------------

After the runs, release 1.1's commit 7fc4de5 was cloned afresh and its build step (the layout targets of its ``make
signoff``, no sign-off run) made in a build folder of its own. Its final DEFs and netlists of the slice, the top and the
ECO, and the slice's and the ECO's abstracts, equal those of run S27, T35 and E4 byte for byte (SHA-256 compared, eight
files). Every sign-off figure of the 1.2 GHz grade is release 1.1's: +92.6 ps setup and +14.7 ps hold at the slice,
+15.8 ps and +6.1 ps at the top and the ECO, 252.21 mW and 1.592% IR drop in the lookup workload and 251.63 mW and
1.591% in the MBIST workload, and flat timing of +23.8 ps setup and +6.1 ps hold.

Figures of the 1.3 GHz grade
----------------------------

From runs F8 and G8 and the checks of the same run:

==========================================  ==============================================================
Setup and hold, slice (F8)                  +47.2 ps at SS, +13.1 ps at FF; port skew 10.1 ps
Setup and hold, top (G8)                    +19.9 ps at SS, +8.4 ps at FF; port skew 10.0 ps
Flat timing, all four modes                 +27.5 ps setup at SS, +3.5 ps hold at FF (``req1_data[7]``)
Power and IR drop, slice                    45.13 mW, 0.330%
Power and IR drop, top, lookups / MBIST     274.50 / 273.85 mW, 1.733% / 1.732%
SLVT share, slice / top / whole block       4.2% / 9.1% / 5.6%
Cells, slice / top                          9,661 / 20,999 synthesized, 12,112 / 30,026 placed
Global-route overflow, slice / top          1 track on one edge (pending) / 0
Timing models, most optimistic arc          0.6 ps (``bist_fail_map[3]``, slice, func at SS)
==========================================  ==============================================================

On the machine before this one, an earlier release run of the same commit was compared with the working build: its
1.3 GHz final DEFs equalled those of F7 and of the top laid out with the hold margin of 28 ps, whose flat timing had
passed before the release commit. That run's later steps were lost with that machine, and runs F8 and G8 above are
the new machine's.

Hand-off
--------

After the runs, in the same checkout: ``make -j4 handoff-constraints``, ``make check-models PORT_JOBS=4``, the same
two with ``GRADE=1300``, ``make GRADE=1300 doc-figures``, ``make handoff`` and ``make GRADE=1300 handoff``::

    port_timing: worst optimism +1.3 ps at rlu_slice_shift_FF scan_out[4] early fall (clock to output, min), bound 3.0 ps: PASS
    port_timing: worst optimism +0.6 ps at rlu_slice_func_SS bist_fail_map[3] late rise (clock to output, max), bound 3.0 ps: PASS
    doc_figures: PASS, 11 of 11 tables
    handoff: PASS, 67 files and their checksums in build/handoff/MANIFEST
    handoff: PASS, 67 files and their checksums in build/handoff_1300/MANIFEST

The first model line is the 1.2 GHz grade's, the second the 1.3 GHz grade's. The tables of ``doc/figures_1300`` so
written are committed after the release commit, with their generator named in each.

Not run
-------

- Sign-off's DRC draws about a fifth of each die's windows; no further seeds were drawn on the 1.3 GHz layouts.
- ``make lvs`` of the stock flow fails as installed; sign-off's own ``lvs`` check passed at every level.
- CI ran on a fresh clone of this commit on the machine before (551 s), not again on this one; the commits after the
  release commit change documents only.
