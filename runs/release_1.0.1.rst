Release 1.0.1
=============

Release 1.0.1 is commit 9931beb. It has the design, the constraints and the flow of release 1.0, and differs from it
in the testbench and the documents:

- The ``tap`` run now checks at the lookup ports that SCAN_MODE takes effect on the falling edge of ``tck`` in
  Update-IR. It releases ``rst_n`` less than a core cycle before that edge and parks ``tck`` low from it on, and
  both ports must then open in fewer core cycles than through the reset synchronizer (4 against 6). On a scratch
  copy of the RTL whose instruction update takes the rising edge, the run failed with 6 cycles in both cases.
- The integration notes gained the supplies, the bump straps, the port budgets' minimum delays and drivers, and a
  section on timing the block from the hand-off set. They state the models' agreement as their largest optimism. The
  README and the clean-run record name the top's worst setup path correctly (``req1_valid`` into
  ``u_port_end_1.result_count[5]``, +15.8 ps). The reset recovery check that they named there holds +239.2 ps.
- The design plan joins the hand-off set's documents, so the set has 53 files.

It was built from a fresh clone with an empty build folder by one ``make signoff SIGNOFF_FLAGS=--release``, which is
runs S24 and T33 of the runs table. The run took 43 min (2,557 s) from the start of make to the summary::

    signoff: build                  PASS        267 s
    signoff: signoff-slice          PASS        401 s
    signoff: signoff-top            PASS       1699 s
    signoff: signoff-top-mbist-ir   PASS        466 s
    signoff: sim-scan-slice         PASS          1 s
    signoff: sim-scan-top           PASS          4 s
    signoff: sim-xcheck             PASS          2 s
    signoff: sim-mbist-slice        PASS          2 s
    signoff: sim-mbist-top          PASS          7 s
    signoff: check-slice-floorplan  PASS          5 s
    signoff: check-top-floorplan    PASS         37 s
    signoff: check-slvt             PASS          1 s
    signoff: check-slvt-top         PASS          3 s
    signoff: check-chains           PASS          4 s
    signoff: check-clocks           PASS         69 s
    signoff: check-flat-timing      PASS        190 s
    signoff: SIGNOFF PASS rlu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: PASS, every level signed off and every check passed

The record check passed on both levels against ``runs/signoff.csv`` (from S22 and T31), and ``signoff/pending`` is
empty. The excerpts are ``rlu_slice_signoff_release_1.0.1.txt`` and ``rlu_top_signoff_release_1.0.1.txt``.

Both levels' final DEFs and netlists equal those of S23 and T32 byte for byte. Every figure in the sign-off reports
of both levels and of the MBIST workload's run is the same as at release 1.0, the simulator's run time aside, so the
table of the record Release 1.0 holds for this release too. The top's bench, coverage (99.7%, 99.7%) and mutants
(30 of 30, 20 of 20) include the new check. The sign-off checks of the bench (design, bench, coverage, mutants and
gate-level runs) had also passed on the testbench alone on the build of T31 before the release run.

Hand-off
--------

After the run, in the same checkout, ``make -j4 handoff-constraints``, ``make check-models PORT_JOBS=4``, ``make
doc-figures`` and ``make handoff`` built the hand-off set::

    port_timing: rlu_top_capture_FF: 531 ports timed alike with build/ports/rlu_top_capture_FF.sdc.new, largest difference 0.000 ps: PASS
    port_timing: worst optimism +1.3 ps at rlu_slice_shift_FF scan_out[4] early fall (clock to output, min), bound 3.0 ps: PASS
    doc_figures: PASS, 9 of 9 tables
    check_gds_merge: PASS, 9 items
    handoff: both levels' parasitics equal sign-off's extraction: PASS
    handoff: PASS, 53 files and their checksums in build/handoff/MANIFEST

``git status`` was clean after ``make doc-figures``, so the committed tables describe these layouts.

Not checked
-----------

The release's DRC is sign-off's default draw. The further draws (seeds 2 to 21 of the slice, 2 to 13 of the top) ran
on layouts that this release repeats (record Sign-off from a clean checkout, section DRC windows), and 97 of the
slice's windows and 616 of the top's were drawn by none of them. The TAP's update edge of IDCODE, BYPASS and
MBIST_STATUS is not seen at the ports.
