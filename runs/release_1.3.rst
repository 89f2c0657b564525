Release 1.3
===========

Release 1.3 is commit 30a150d. It holds revision A of both speed grades, as released in 1.1 and 1.2, and revision B,
made by ECO on revision A's routed databases of each grade (design plan, section Revision B): a valid destination
blackhole route wins over every policy, and IDCODE reads version 1. Its levels are ``rlu_slice``, ``rlu_top`` and
``rlu_top_monitor`` (1.2 GHz) and ``rlu_slice_1300`` and ``rlu_top_1300`` (1.3 GHz) in revision A, and
``rlu_slice_revb``, ``rlu_top_revb``, ``rlu_slice_1300_revb`` and ``rlu_top_1300_revb`` in revision B.

How the release was run
-----------------------

``make signoff`` runs both revisions of a grade, one after the other, and each revision's run takes about three hours
on this machine, so the two revisions were run apart:

- Revision A: from a fresh clone at commit e6c66fe, with an empty build folder, ``make signoff
  SIGNOFF_FLAGS=--release SIGNOFF_TOP_JOBS=4`` and ``make GRADE=1300 signoff SIGNOFF_FLAGS=--release
  SIGNOFF_TOP_JOBS=5`` ran side by side, the second started once the first had passed its build step. At that
  commit ``make signoff`` ran revision A alone. Between e6c66fe and bebf644 no RTL, testbench, model, constraint,
  layout script or revision A configuration changed. The Makefile, the hand-off rules, the equivalence rule and the
  four-state check's script gained revision B's targets and options with revision A's defaults as they were, and
  ``runs/signoff.csv`` gained revision B's rows. The build step of the second clone below rebuilt revision A's final
  DEFs, netlists and abstracts byte for byte.
- Revision B: from a second fresh clone at bebf644, with an empty build folder, ``make signoff-revb
  SIGNOFF_FLAGS=--release SIGNOFF_TOP_JOBS=6`` and the same with ``GRADE=1300``, the second started once the first
  had passed its build step. This is the second half of ``make signoff``. Its build step makes revision A's levels
  from RTL and then revision B's ECOs on them.

Revision B's run ended with four failed steps in each grade, all of them the project's own checks and none a
sign-off run. They were fixed in commit 30a150d and run again in the same checkout, fast-forwarded to that commit
(below). Commit 30a150d changes only the Makefile's check variables, revision B's make rules and the four-state
check's script, so no layout, netlist or sign-off input differs from bebf644's. A single ``make signoff`` of both
revisions from one clone, and a run of revision B at 30a150d from its start, were not made in this release, and both
are listed as open.

Revision A
----------

The 1.2 GHz grade (runs S28, T36 and E5)::

    signoff: build                  PASS        411 s
    signoff: signoff-slice          PASS        679 s
    signoff: signoff-top            PASS      10045 s
    signoff: signoff-monitor        PASS      10124 s
    signoff: signoff-mbist-ir       PASS       1249 s
    signoff: sim-scan-slice         PASS          7 s
    signoff: sim-scan-top           PASS         16 s
    signoff: sim-xcheck             PASS          5 s
    signoff: sim-mbist-slice        PASS          6 s
    signoff: sim-mbist-top          PASS         55 s
    signoff: check-slice-floorplan  PASS         24 s
    signoff: check-top-floorplan    PASS        133 s
    signoff: check-monitor-selftest PASS        260 s
    signoff: check-monitor-route    PASS         68 s
    signoff: check-slvt             PASS          3 s
    signoff: check-slvt-top         PASS          6 s
    signoff: check-chains           PASS          8 s
    signoff: check-clocks           PASS        258 s
    signoff: check-flat-timing      PASS        328 s
    signoff: SIGNOFF PASS rlu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: SIGNOFF PASS rlu_top_monitor: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_monitor (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: PASS, every level signed off and every check passed

The 1.3 GHz grade (runs F9 and G9)::

    signoff: build                  PASS        393 s
    signoff: signoff-slice          PASS        839 s
    signoff: signoff-top            PASS       8860 s
    signoff: signoff-mbist-ir       PASS       1339 s
    signoff: sim-scan-slice         PASS          3 s
    signoff: sim-scan-top           PASS         11 s
    signoff: sim-xcheck             PASS          5 s
    signoff: sim-mbist-slice        PASS          5 s
    signoff: sim-mbist-top          PASS         53 s
    signoff: check-slice-floorplan  PASS         23 s
    signoff: check-top-floorplan    PASS        217 s
    signoff: check-monitor-selftest PASS        480 s
    signoff: check-monitor-route    PASS        117 s
    signoff: check-slvt             PASS          5 s
    signoff: check-slvt-top         PASS         17 s
    signoff: check-chains           PASS         33 s
    signoff: check-clocks           PASS        432 s
    signoff: check-flat-timing      PASS        469 s
    signoff: check-grade-abstracts  PASS          1 s
    signoff: SIGNOFF PASS rlu_slice_1300: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_1300: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_1300 (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: PASS, every level signed off and every check passed

Both equal release 1.2's figures: the 1.2 GHz grade's are release 1.1's, and the 1.3 GHz grade's those of runs F8
and G8.

Revision B
----------

The 1.2 GHz grade (runs B5 and B6)::

    signoff: build                  PASS        735 s
    signoff: signoff-slice          PASS        695 s
    signoff: signoff-top            PASS       5167 s
    signoff: signoff-mbist-ir       PASS       1041 s
    signoff: sim-scan-slice         PASS          4 s
    signoff: sim-scan-top           PASS         13 s
    signoff: sim-xcheck             FAIL          6 s
    signoff: sim-mbist-slice        PASS          5 s
    signoff: sim-mbist-top          PASS         36 s
    signoff: check-slice-floorplan  PASS         19 s
    signoff: check-top-floorplan    PASS        165 s
    signoff: check-monitor-selftest FAIL        451 s
    signoff: check-monitor-route    FAIL         77 s
    signoff: check-slvt             PASS          2 s
    signoff: check-slvt-top         PASS          5 s
    signoff: check-chains           PASS         11 s
    signoff: check-clocks           PASS        161 s
    signoff: check-flat-timing      PASS        382 s
    signoff: revb-checks            FAIL        111 s
    signoff: SIGNOFF PASS rlu_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_revb: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_revb (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: FAIL, 4 of 19 steps did not pass

The 1.3 GHz grade (runs B7 and B8)::

    signoff: build                  PASS        630 s
    signoff: signoff-slice          PASS        787 s
    signoff: signoff-top            PASS       5182 s
    signoff: signoff-mbist-ir       PASS       1324 s
    signoff: sim-scan-slice         PASS          3 s
    signoff: sim-scan-top           PASS         14 s
    signoff: sim-xcheck             FAIL          4 s
    signoff: sim-mbist-slice        PASS          5 s
    signoff: sim-mbist-top          PASS         26 s
    signoff: check-slice-floorplan  PASS         12 s
    signoff: check-top-floorplan    PASS        107 s
    signoff: check-monitor-selftest FAIL        360 s
    signoff: check-monitor-route    FAIL         58 s
    signoff: check-slvt             PASS          2 s
    signoff: check-slvt-top         PASS          6 s
    signoff: check-chains           PASS          9 s
    signoff: check-clocks           PASS        196 s
    signoff: check-flat-timing      PASS        306 s
    signoff: revb-checks            FAIL        106 s
    signoff: SIGNOFF PASS rlu_slice_1300_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_1300_revb: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: SIGNOFF PARTIAL rlu_top_1300_revb (not signed off): 2 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record
    signoff: FAIL, 4 of 19 steps did not pass

Every sign-off run passed with ``--release``: ``rlu_slice_revb`` and ``rlu_slice_1300_revb`` with 30 checks each,
the ``rtl`` proof against the patched RTL among them, and ``rlu_top_revb`` and ``rlu_top_1300_revb`` with 31 each,
``frozen`` and ``goals`` included. The MBIST workloads passed their power and IR drop. The four failed steps were:

- ``sim-xcheck``, at the top's netlist: the four-state bench reads IDCODE from the RTL package and the check gave the
  netlist revision A's package, so the bench expected 32'h0524_C001 and read 32'h1524_C001. The check now gives a
  netlist the package of the design that it names.
- ``check-monitor-selftest``, ``check-monitor-route`` and ``revb-checks``: the checks' variables pointed the top's
  slice views at revision B's, which made revision A's top out of date, so make laid it out again in that build,
  and the ECO's query then found other cell names to sweep than the configuration lists, and stopped. Revision B's
  checks now name their slice views by a variable of their own. The revision A top folders that make had rebuilt
  were replaced by copies from revision A's run, whose final files are byte for byte the ones this checkout had
  built (below), with their dates set inside this build's order.

The same four steps at 30a150d, in the same checkout::

    1200 sim-xcheck exit 0 in 2 s
    1200 check-monitor-selftest exit 0 in 179 s
    1200 check-monitor-route exit 0 in 30 s
    1200 revb-checks exit 0 in 179 s
    1300 sim-xcheck exit 0 in 3 s
    1300 check-monitor-selftest exit 0 in 179 s
    1300 check-monitor-route exit 0 in 30 s
    1300 revb-checks exit 0 in 182 s
    revb: /work/rel13b/build/rlu_slice_revb/views/rlu_slice.lef equals /work/rel13b/build/rlu_slice/views/rlu_slic
    revb:   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with register
    revb: slice ECO netlist equals the patched RTL: PASS
    revb:   Verdict: NOT-EQUIVALENT (exit 1)
    revb: slice ECO netlist differs from revision A's RTL, as it must: PASS
    revb: top ECO netlist differs from revision A's RTL, as it must: PASS
    revb: /work/rel13b/build/rlu_slice_1300_revb/views/rlu_slice.lef equals /work/rel13b/build/rlu_slice_1300/view
    revb:   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with register
    revb: slice ECO netlist equals the patched RTL: PASS
    revb:   Verdict: NOT-EQUIVALENT (exit 1)
    revb: slice ECO netlist differs from revision A's RTL, as it must: PASS
    revb: top ECO netlist differs from revision A's RTL, as it must: PASS
    compare_abstracts: PASS, rlu_top has the same outline, 536 pins in the same order and 229 obstruction shapes i
    compare_abstracts: PASS, rlu_slice has the same outline, 253 pins in the same order and 24 obstruction shapes
    compare_abstracts: PASS, rlu_top has the same outline, 536 pins in the same order and 229 obstruction shapes i

The ECOs' changes, timing, equivalence and pictures are in the run records Revision B ECO of the 1.2 GHz slice, of
the 1.2 GHz top, of the 1.3 GHz slice and of the 1.3 GHz top. The figures, beside revision A's:

==============================================  ==============================  ==============================
Figure                                          1.2 GHz (B5, B6)                1.3 GHz (B7, B8)
==============================================  ==============================  ==============================
Setup and hold, slice                           +72.6 ps, +14.6 ps              +47.2 ps, +13.2 ps
Setup and hold, top                             +17.0 ps, +6.1 ps               +19.9 ps, +8.4 ps
Flat timing, all four modes                     +23.9 ps setup, +6.1 ps hold    +27.5 ps setup, +3.9 ps hold
Power and IR drop, slice                        41.49 mW, 0.216%                45.13 mW, 0.331%
Power and IR drop, top, lookups                 252.28 mW, 1.593%               274.55 mW, 1.733%
Power and IR drop, top, MBIST                   251.70 mW, 1.592%               273.90 mW, 1.732%
SLVT share, whole block                         6.3%                            5.7%
ECO, slice: added, removed, resized, moved      40, 35, 0, 0                    43, 39, 0, 0
ECO, slice: nets rerouted                       154                             140
ECO, top: added, removed, resized, moved        2, 3, 0, 0                      2, 3, 0, 0
ECO, top: nets rerouted                         17                              16
Timing models, most optimistic arc              +1.3 ps                           +0.6 ps
==============================================  ==============================  ==============================

Revision A's figures are release 1.2's, listed in its record.

Revision A rebuilt byte for byte
--------------------------------

The final DEFs and netlists of the slice, the top and the monitor access ECO, and the abstracts of the slice and of
the shipped top, of both grades, built by revision B's run at bebf644 equal those of revision A's run at e6c66fe
(SHA-256, first 16 digits)::

    file                                       revision A run (e6c66fe)   revision B run (bebf644)
    rlu_slice/final/rlu_slice.def              b195ea343235b6e9           b195ea343235b6e9
    rlu_slice/final/rlu_slice.v                6c5ea81bc6ed6026           6c5ea81bc6ed6026
    rlu_slice/views/rlu_slice.lef              ac91cd88381a9e35           ac91cd88381a9e35
    rlu_top/final/rlu_top.def                  6188eb9def6774c0           6188eb9def6774c0
    rlu_top/final/rlu_top.v                    3bd4b8ae5c93f205           3bd4b8ae5c93f205
    rlu_top_monitor/final/rlu_top.def          2676e4d20d5c07a9           2676e4d20d5c07a9
    rlu_top_monitor/final/rlu_top.v            b7f9a2575fac0c93           b7f9a2575fac0c93
    rlu_top_monitor/views/rlu_top.lef          f8ca1ae15b76f2f7           f8ca1ae15b76f2f7
    rlu_slice_1300/final/rlu_slice.def         1a69fe9530941c27           1a69fe9530941c27
    rlu_slice_1300/final/rlu_slice.v           8dba7cd13081871a           8dba7cd13081871a
    rlu_slice_1300/views/rlu_slice.lef         ac91cd88381a9e35           ac91cd88381a9e35
    rlu_top_1300/final/rlu_top.def             1068efcdd668ae59           1068efcdd668ae59
    rlu_top_1300/final/rlu_top.v               c646915b8070775f           c646915b8070775f
    rlu_top_1300/views/rlu_top.lef             f8ca1ae15b76f2f7           f8ca1ae15b76f2f7

Hand-off
--------

In revision A's checkout after its runs: ``make -j2 handoff-constraints``, ``make check-models`` and ``make
handoff``, and the same with ``GRADE=1300``. In revision B's checkout after the four steps above:
``make handoff-constraints-revb``, ``make check-models-revb`` and ``make doc-figures-revb``, then ``make
handoff-revb``, each also with ``GRADE=1300``::

    port_timing: worst optimism +1.3 ps at rlu_slice_shift_FF scan_out[4] early fall (clock to output, min), bound 3.0 ps: PASS
    port_timing: worst optimism +0.6 ps at rlu_slice_func_SS bist_fail_map[3] late rise (clock to output, max), bound 3.0 ps: PASS
    handoff: PASS, 67 files and their checksums in build/handoff/MANIFEST
    handoff: PASS, 67 files and their checksums in build/handoff_1300/MANIFEST
    port_timing: worst optimism +1.3 ps at rlu_slice_func_FF scan_out[4] early fall (clock to output, min), bound 3.0 ps: PASS
    port_timing: worst optimism +0.6 ps at rlu_slice_shift_SS bist_fail_map[3] late rise (clock to output, max), bound 3.0 ps: PASS
    doc_figures: PASS, 11 of 11 tables
    handoff: PASS, 67 files and their checksums in build/handoff_revb/MANIFEST
    handoff: PASS, 67 files and their checksums in build/handoff_1300_revb/MANIFEST

The first four lines are revision A's, the rest revision B's. The tables of ``doc/figures_revb`` and
``doc/figures_1300_revb`` so written are committed after the release commit, with their generator named in each.
Revision B's sets hold the documents of ``doc/`` as listed for the hand-off, which do not yet take in those two
folders, so the test specification in revision B's sets names tables that the set lacks.
