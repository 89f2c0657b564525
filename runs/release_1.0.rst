Release 1.0
===========

Release 1.0 is commit f0ac9d1. It was built from a fresh clone with an empty build folder by one ``make signoff
SIGNOFF_FLAGS=--release``, which lays out both levels with 6 threads, the top's ECO stage included, and runs the
sign-off command on both levels with ``--release``, the MBIST workload's power and IR drop of the top, and every
project check. These are runs S23 and T32 of the runs table. The run took 56 min (3,350 s) from the clone to the
summary::

    signoff: build                  PASS        275 s
    signoff: signoff-slice          PASS        425 s
    signoff: signoff-top            PASS       2359 s
    signoff: signoff-top-mbist-ir   PASS        549 s
    signoff: sim-scan-slice         PASS          1 s
    signoff: sim-scan-top           PASS          4 s
    signoff: sim-xcheck             PASS          2 s
    signoff: sim-mbist-slice        PASS          2 s
    signoff: sim-mbist-top          PASS          8 s
    signoff: check-slice-floorplan  PASS          6 s
    signoff: check-top-floorplan    PASS         44 s
    signoff: check-slvt             PASS          2 s
    signoff: check-slvt-top         PASS          4 s
    signoff: check-chains           PASS          7 s
    signoff: check-clocks           PASS         93 s
    signoff: check-flat-timing      PASS        291 s
    signoff: SIGNOFF PASS rlu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: PASS, every level signed off and every check passed

With ``--release`` the record check compares the run's figures with ``runs/signoff.csv`` (from S22 and T31), and it
passed on both levels (21 and 22 items). ``signoff/pending`` is empty, so nothing was open. The excerpts are
``rlu_slice_signoff_release_1.0.txt`` and ``rlu_top_signoff_release_1.0.txt``, the latter with the MBIST workload's
run.

The release's layouts are those of S22 and T31: the final DEFs of both levels equal theirs byte for byte, and every
sign-off figure is the same. The one change since T31 is the testbench's ``tables`` run, which now also meets a
broadcast write's slot with three stored heads of one port (record Top arbiter mutant), so the top's mutants read
30 of 30 and 20 of 20 at the release, against 29 of 30 in T31.

==========================================  ==================  ==================
Figure                                      Slice (S23)         Top (T32)
==========================================  ==================  ==================
Setup at SS, hold at FF (ps)                +92.6, +14.7        +15.8, +6.1
Flat timing of the hierarchy (ps)           --                  +23.8, +6.1
Global-route overflow (tracks)              0                   0
Cells, synthesized                          9,602               20,945
Power, lookup workload (mW)                 41.48               252.21
Static IR drop, lookup / MBIST workload     0.216%              1.592% / 1.591%
Coverage, lines and branches                100%, 100%          99.7%, 99.7%
Mutants, all and control                    30/30, 20/20        30/30, 20/20
DRC windows drawn, violations               39 of 192, 0        306 of 1,530, 0
==========================================  ==================  ==================

Hand-off
--------

After the run, in the same checkout, ``make -j4 handoff-constraints``, ``make check-models PORT_JOBS=4``, ``make
doc-figures`` and ``make handoff`` built the hand-off set.

The 16 sessions of the written constraints (two levels, four modes, SS and FF) each timed every port of the layout as
the committed constraints do, the models came within the 3 ps bound, the document tables came out equal to the
committed ones (``git status`` clean after ``make doc-figures``), and the set was checked and listed::

    port_timing: worst optimism +1.3 ps at rlu_slice_shift_FF scan_out[4] early fall (clock to output, min), bound 3.0 ps: PASS
    check_gds_merge: PASS, 9 items
    handoff: both levels' parasitics equal sign-off's extraction: PASS
    handoff: PASS, 52 files and their checksums in build/handoff/MANIFEST

The top's worst model arc is ``scan_out[16]``'s late rise at +0.6 ps. The hand-off set stays in the build folder and
is not committed.

Not checked
-----------

The release's DRC is sign-off's default draw. The further draws of seeds 2 and 3 ran on the layout of T31, which the
release repeats (record Sign-off from a clean checkout), and 1,003 of the top's windows were drawn by none of them. The TAP's
instruction update on the falling edge of ``tck`` is checked at the ports for MBIST_START alone.
