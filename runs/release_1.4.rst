Release run of revision C
=========================

The release run of revision C is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_TOP_JOBS=6`` and the same with
``GRADE=1300``, side by side from a fresh clone with an empty build folder, after ``make sram-views revb-source
revc-source`` made the folders that both grades share. At these commits ``make signoff`` means revision C: its build
lays out revision A's levels from RTL, makes revision B's ECOs on them and revision C's on those.

First attempt, commit d667f25
-----------------------------

The build step passed in both grades, and all four of revision C's final DEFs equalled the working build's byte for
byte. Both slices' sign-off runs then failed two checks::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/rlu_slice_revb/final/rlu_slice.def
    ERROR goals        1 of 6 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL rlu_slice_revc (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rlu_slice_1300_revc (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

Revision C's ECOs start from revision B's results, so the build never made revision B's ``final`` copies, which the
frozen tables name, nor revision B's views, which revision C's abstract checks read. In the working build they
existed from an earlier ``make revb-build``. The goals failed only because frozen gave no change counts. Every other
check of both slices passed, record included. The run was stopped while the tops were being judged, since their
frozen tables name the same missing files.

Fix and second attempt, commit bbc187e
--------------------------------------

``revc-build`` now builds ``revb-build`` first. The second attempt started from a fresh clone at bbc187e and was
stopped with the session before it ended, so it gave no result.

Third attempt, commit a35a46e
-----------------------------

Commit a35a46e adds only run records, pictures and documents to bbc187e. From a fresh clone at a35a46e with an empty
build folder, ``make sram-views revb-source revc-source`` and then ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_TOP_JOBS=6`` and the same with ``GRADE=1300``, side by side, ran from 12:36 to about 15:00 on this machine.
Both ended ``signoff: PASS, every level signed off and every check passed``.

The 1.2 GHz grade (runs C5 and C6)::

    signoff: build                  PASS       1167 s
    signoff: signoff-slice          PASS        925 s
    signoff: signoff-top            PASS       5478 s
    signoff: signoff-mbist-ir       PASS       1120 s
    signoff: sim-scan-slice         PASS          3 s
    signoff: sim-scan-top           PASS          8 s
    signoff: sim-xcheck             PASS          4 s
    signoff: sim-mbist-slice        PASS          5 s
    signoff: sim-mbist-top          PASS         27 s
    signoff: check-slice-floorplan  PASS         15 s
    signoff: check-top-floorplan    PASS        131 s
    signoff: check-monitor-selftest PASS        318 s
    signoff: check-monitor-route    PASS         71 s
    signoff: check-slvt             PASS          3 s
    signoff: check-slvt-top         PASS          7 s
    signoff: check-chains           PASS         16 s
    signoff: check-clocks           PASS        199 s
    signoff: check-flat-timing      PASS        392 s
    signoff: revc-checks            PASS        290 s
    signoff: SIGNOFF PASS rlu_slice_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_revc: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_revc (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: PASS, every level signed off and every check passed

The 1.3 GHz grade (runs C7 and C8)::

    signoff: build                  PASS       1122 s
    signoff: signoff-slice          PASS       1011 s
    signoff: signoff-top            PASS       5580 s
    signoff: signoff-mbist-ir       PASS       1173 s
    signoff: sim-scan-slice         PASS          3 s
    signoff: sim-scan-top           PASS          9 s
    signoff: sim-xcheck             PASS          3 s
    signoff: sim-mbist-slice        PASS          5 s
    signoff: sim-mbist-top          PASS         21 s
    signoff: check-slice-floorplan  PASS         10 s
    signoff: check-top-floorplan    PASS        146 s
    signoff: check-monitor-selftest PASS        370 s
    signoff: check-monitor-route    PASS         48 s
    signoff: check-slvt             PASS          3 s
    signoff: check-slvt-top         PASS          7 s
    signoff: check-chains           PASS         13 s
    signoff: check-clocks           PASS        185 s
    signoff: check-flat-timing      PASS        407 s
    signoff: revc-checks            PASS        283 s
    signoff: SIGNOFF PASS rlu_slice_1300_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_1300_revc: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_1300_revc (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: PASS, every level signed off and every check passed

The build made revision A's levels from RTL, revision B's ECOs on them and revision C's on those, and all twelve of
revision C's final DEFs, netlists and synthesized netlists equalled the working build's byte for byte. The excerpts
``rlu_slice_revc_signoff_release_1.4.txt``, ``rlu_top_revc_signoff_release_1.4.txt`` and their ``_1300`` twins hold
the four sign-off runs and the tops' MBIST workload runs as the steps logged them.

============================================  ==============================  ==============================
Figure                                        1.2 GHz (C5, C6)                1.3 GHz (C7, C8)
============================================  ==============================  ==============================
Slice setup, hold (sign-off)                  +65.2 ps, +14.6 ps              +47.2 ps, +13.7 ps
Top setup, hold (sign-off)                    +14.9 ps, +6.2 ps               +15.9 ps, +8.4 ps
Flat timing, setup at SS, hold at FF          +23.0 ps, +6.2 ps               +24.6 ps, +3.6 ps
Slice ECO: added, removed, resized, moved,    79, 35, 0, 0, 240               42, 71, 0, 0, 222
nets rerouted (bounds 100, 100, 0, 0, 400)
Top ECO (bounds 350, 250, 0, 0, 900)          258, 226, 0, 0, 669             293, 221, 0, 0, 736
Slice power, IR drop (limit 0.6%)             41.50 mW, 0.217%                45.15 mW, 0.331%
Top power, IR drop (limit 1.8%)               252.34 mW, 1.593%               274.63 mW, 1.734%
MBIST workload power, IR drop                 251.76 mW, 1.592%               273.97 mW, 1.733%
Mutants all, control; coverage                slice 30/30, 20/20, top 29/30,  the same
                                              20/20; lines and branches 100%
SLVT share, slice and whole block             6.5%, 6.3%                      4.4%, 5.7%
Slice equivalence (eqcheck)                   EQUIVALENT to revision C's      not run (1.2 GHz rule only)
                                              RTL, NOT-EQUIVALENT to B's
Abstracts                                     slice equal to revision A's,    the same, and equal to the
                                              top to revision B's, byte for   1.2 GHz grade's
                                              byte
============================================  ==============================  ==============================

Both tops' ``mutants`` check passed at 29 of 30 (bound 85%) and left one survivor, the same in both grades::

    note: survivor 24 (all): .../revc/source/rtl/rlu_mbist_seq.sv:65: bit 1 of the value after 'if (!rst_n) begin'
    stuck at 1, in the logic of u_mbist_seq.settle_count (Yosys's $mux, pin Y, bit 1 of 2)

The mutant starts the sequencer's settle count at 2, so after a core reset the ports open two cycles early (4 cycles
after the release instead of 6). Revision C's tests checked only that the ports open within 8 cycles, so nothing
caught it. Commit 8821012 adds the missing check (below).

Hand-off
--------

In the same checkout after the run, ``make handoff-constraints-revc check-models-revc doc-figures-revc handoff``
passed in the 1.2 GHz grade: the port constraints resolved in every mode and corner, the timing models were at most
1.8 ps optimistic (``rlu_top`` shift at FF, ``rst_n`` early rise, hold; bound 3 ps), and revision C's hand-off set
was written with 100 files and their checksums in ``build/handoff_revc/MANIFEST``.

In the 1.3 GHz grade the model check failed::

    port_timing: worst optimism +3.9 ps at rlu_top_shift_SS rst_n early fall (hold), bound 3.0 ps: FAIL

Four arcs exceed the bound, all the top's hold check of ``rst_n`` falling in the two test modes: 3.85 ps in shift
and in capture at SS (172.6 ps of slack in the layout, 176.5 ps in the model) and 3.65 ps in both at FF (84.5 and
88.1 ps). Every other arc of both levels in that grade was within 3 ps (``build/ports_1300_revc/model_check.tsv``). Revision B's model of the same top was at most 0.6 ps optimistic. Revision C's ECO
changed logic that ``rst_n`` reaches in the core (the sequencer's done and start synchronizer), but which paths set
this arc, and why the model and the layout differ on it, was not looked into. The miss is listed as open.

The surviving mutant and the run of commit 8821012
--------------------------------------------------

Commit 8821012 makes revision C's three reset tests require the ports to stay closed for at least 5 cycles after a
core reset (the reset synchronizer's two flip-flops and the core's three settle cycles), as well as to open within 8.
In Verilator on the top's bench, ``+test=resets,tableresets``, ``+test=tap,mbiststopped`` and ``+test=mbistresets
+sram_faults`` passed on revision C's RTL, where the ports open after 6 cycles, and all three failed with mutant 24
planted by hand, where they open after 4. The commit changes only ``eco/revc/tb.patch`` and the test specification.

The checkout of runs C5 to C8 was then moved to 8821012 and ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_TOP_JOBS=6`` and the same with ``GRADE=1300`` ran again side by side, from 16:04 to 18:07, with the
build folder of C5 to C8. The build step found every layout up to date and applied the patches again, so the
testbench was 8821012's, and the four levels were signed off again in full (runs C9 to C12, excerpts
``rlu_*_revc_signoff_run_C9.txt`` to ``C12``). Both grades ended
``signoff: PASS, every level signed off and every check passed``. The recorded figures of C9 to C12 equal those of C5
to C8, and both tops' mutant checks now catch 30 of 30; mutant 24 is caught by ``+test=tap,mbiststopped``. This run
is not from an empty build folder; its layouts and views are those that C5 to C8 built from one.

The hand-off sets and the documents' tables were built after C5 to C8 and were not built again after C9 to C12.
