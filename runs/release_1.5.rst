Release 1.5
===========

Release 1.5 mends revision C's TAP, in which a second MBIST_START could hide the core's done. Revision C's ECO of
both tops was made again from revision B's final databases with the TAP's changed cones, and the slices did not
change. This record covers the mend, its test, the two changes that the ECO needed to close, and the sign-off runs
C13 to C16 of commit 3b87d32.

The fault and the mend
----------------------

In the TAP, a start in Update-DR took priority over the sight of the core's done in two flip-flops. At the rising
edge of ``tck`` that sampled the synchronized done's rise, the start branch cleared the seen flag and the rise was
lost. One edge later, with the seen flag just set, the start kept the level's flip-flop high on the falling edge, and
the next rising edge cleared the flag. Either way the start level stayed high, the core held done while it saw the
level, and the synchronized done never rose again. MBIST_STATUS then read started 1 and done 0 for good, STATUS read
5, and no later MBIST_START ran until ``trst_n``.

The mended TAP (``eco/revc/rtl.patch``) gives the sight of done priority in both flip-flops. The status flip-flops
take a start only while the level is high, at the rising edge that leaves Update-DR, half a cycle after the level's
flip-flop took it. A start that came as the level fell therefore leaves MBIST_STATUS showing the run that ended.

A test bench of the TAP alone with a model of the core's handshake (2 ``clk`` of synchronizer, a 2,600-cycle run,
done held while the level is high) swept the second Update-DR over 141 ``tck`` positions. Without the mend, positions
103 and 104 left the level high with done 0 and ran nothing on the next start. With the mend every position ended
with done 1 and the level low, and the next start ran. That bench was a scratch check and is not in the repository.

The test
--------

``mbiststart2`` (test specification, section Revision C's testbench) sweeps the second start's Update-DR from one
``tck`` edge before the ports reopen to six after, and joins the tops' run ``+test=tap,mbiststopped,mbiststart2``.
In Verilator on the top's bench:

====================  ======  ======  ======  ======  ======  ======  ======  ======
Edge after reopening  -1      0       1       2       3       4       5       6
====================  ======  ======  ======  ======  ======  ======  ======  ======
mended TAP            served  served  served  served  served  own     own     own
TAP of release 1.4    served  served  served  lost    lost    own     own     own
====================  ======  ======  ======  ======  ======  ======  ======  ======

"Served" means the run that ended answered the start, "own" that the start got a run of its own, and "lost" that
done never reached MBIST_STATUS. The 1.3 GHz period gives the same outcomes. The run fails with 6 errors on the
TAP of release 1.4 and passes on the mended one, and ``+test=tap,mbiststopped`` and ``+test=mbist`` still pass.

The tops' ECOs
--------------

The cone query on revision B's final netlists now finds 81 changed endpoints in each top, the 78 of release 1.4 and
the TAP's start level, started and seen flags. It copies 171 and 181 gates and sweeps 231 and 226 at 1.2 and
1.3 GHz, 15 and 10 copied and 5 swept more than before. Both tops' sign-off configurations list the five new swept
gates.

The first ECO with these cones, with release 1.4's settings, failed ``--only timing`` at both grades:

- At 1.2 GHz, setup missed by 5.0 ps at SS into ``u_table_ctrl_core.table_rdata[33]``, with 31 endpoints of the read
  word under zero. Repair had added 287 cells, which with the 171 copied exceeds the bound of 350 added cells. The
  read word's load enable zigzagged across the spine: from the slices' valid at x 199 um through gates at 164, 302,
  201 and 147 um, with a pair of repair inverters on each long hop. Each of those gates has side inputs far away, and
  moving each new cell to the mean of its neighbours pulled the AND4 gate to 302 um.
- At 1.3 GHz, timing passed, but three pins were over the 320 ps slew limit in every mode (``revc_88/A1`` 410 ps,
  ``revc_90/A``, ``revc_89/Y``). They belong to the sequencer's copy of the reset bypass, an AO22 on ``rst_n`` whose
  other inputs come from test mode through an INVx1 at x 340 um. The 1.2 GHz top has the same copy. Repair never saw
  these pins, because the ECO holds test mode off by case analysis, so their nets are constant there and STA leaves
  their slew untimed. Sign-off's electrical check times them. A session on the routed 1.2 GHz top read 390.6 ps on
  ``revc_72/B1`` with test mode free.

Two changes to ``flow/eco_revc.tcl``, enabled by the top's ECO settings in ``eco/revc/revc.mk``, closed both:

1. At 1.2 GHz, before repair, the new gates of every path through them that fails are laid evenly on the straight
   line between the released pins at the path's ends, worst path first, and each gate stays where the first path
   puts it (74 paths, 106 gates). The 1.3 GHz top tried the same and got worse, with 315 repair cells and -17.8 ps
   by the estimate against 124 cells and +21.1 ps without it, so that grade keeps the spread placement.
2. At both grades, after routing, the new wires are extracted and the new cells repaired once more with test mode
   free for ``repair_design``, and the nets of every added, moved or resized cell are routed again.

===========================================  ======================  ======================
ECO session figure                           1.2 GHz                 1.3 GHz
===========================================  ======================  ======================
repair cells before routing, first try       287                     124
repair cells before routing, release 1.5     102                     124
worst setup through new cells, estimate      +16.8 ps                +21.1 ps
pins over a limit on the routed wires        3                       3
routed repair: cells added, nets rerouted    2, 4                    2, 9
===========================================  ======================  ======================

``signoff --only timing`` then passed both tops: +14.0 ps setup and +6.1 ps hold at 1.2 GHz, +16.2 ps and +8.4 ps at
1.3 GHz, and 25 of 25 electrical items in each. The incremental global route of the 1.2 GHz top reported one gcell
edge over its adjusted capacity by one track, with free tracks on it (GRT-9010), and detailed routing and DRC are
clean.

Sign-off
--------

In the working checkout at 3b87d32, with the build folder that this session had filled from an empty one at
5284a77, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_TOP_JOBS=6`` and the same with ``GRADE=1300`` ran side by
side from 22:26 to 23:45. The build step found every layout up to date and applied the patches again. Both ended
``signoff: PASS, every level signed off and every check passed``.

The 1.2 GHz grade (runs C13 and C14)::

    signoff: signoff-slice          PASS        828 s
    signoff: signoff-top            PASS       3107 s
    signoff: signoff-mbist-ir       PASS        673 s
    signoff: check-flat-timing      PASS        251 s
    signoff: revc-checks            PASS        154 s
    signoff: SIGNOFF PASS rlu_slice_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_revc: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: PASS, every level signed off and every check passed

The 1.3 GHz grade (runs C15 and C16)::

    signoff: signoff-slice          PASS        855 s
    signoff: signoff-top            PASS       3120 s
    signoff: signoff-mbist-ir       PASS        700 s
    signoff: check-flat-timing      PASS        252 s
    signoff: revc-checks            PASS        153 s
    signoff: SIGNOFF PASS rlu_slice_1300_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top_1300_revc: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: PASS, every level signed off and every check passed

Every other step of both grades passed as well (the netlist scan, MBIST and x-checks, the floorplan, monitor, SLVT,
chain and clock checks). The excerpts ``rlu_slice_revc_signoff_release_1.5.txt``,
``rlu_top_revc_signoff_release_1.5.txt`` and their ``_1300`` twins hold the four sign-off runs and the tops' MBIST
workload runs as the steps logged them.

============================================  ==============================  ==============================
Figure                                        1.2 GHz (C13, C14)              1.3 GHz (C15, C16)
============================================  ==============================  ==============================
Slice setup, hold (sign-off)                  +65.2 ps, +14.6 ps              +47.2 ps, +13.7 ps
Top setup, hold (sign-off)                    +14.0 ps, +6.1 ps               +16.2 ps, +8.4 ps
Flat timing, setup at SS, hold at FF          +23.0 ps, +6.1 ps               +19.4 ps, +4.1 ps
Slice ECO: added, removed, resized, moved,    79, 35, 0, 0, 240               42, 71, 0, 0, 222
nets rerouted (bounds 100, 100, 0, 0, 400)
Top ECO (bounds 350, 250, 0, 0, 900)          275, 231, 0, 0, 695             307, 226, 0, 0, 762
Slice power, IR drop (limit 0.6%)             41.50 mW, 0.217%                45.15 mW, 0.331%
Top power, IR drop (limit 1.8%)               252.34 mW, 1.593%               274.63 mW, 1.734%
MBIST workload power, IR drop                 251.76 mW, 1.592%               273.98 mW, 1.733%
Mutants all, control; coverage                100% and 100% at every level;   the same
                                              lines and branches 100%
SLVT share, slice and whole block             6.5%, 6.3%                      4.4%, 5.8%
============================================  ==============================  ==============================

The slices' figures equal release 1.4's, and their ECOs were not changed. Release 1.4's tops read +14.9 and +15.9 ps
of setup and added 258 and 293 cells.

Hand-off
--------

In the same checkout after the runs, ``make handoff-constraints-revc check-models-revc doc-figures-revc handoff`` and
the same with ``GRADE=1300`` passed. The port constraints resolved in every mode and corner, both hand-off sets were
written with 111 files and their checksums (``build/handoff_revc/MANIFEST``, ``build/handoff_1300_revc/MANIFEST``),
and the documents' tables in ``doc/figures_revc`` and ``doc/figures_1300_revc`` were written again from these runs.
The timing models were within the bound of 3 ps at both grades::

    port_timing: worst optimism +1.6 ps at rlu_top_shift_FF rst_n early rise (hold), bound 3.0 ps: PASS
    port_timing: worst optimism +2.4 ps at rlu_top_shift_FF rst_n early fall (hold), bound 3.0 ps: PASS

The second line is the 1.3 GHz top, whose model failed in release 1.4 on the same check at 3.85 ps (SS) and 3.65 ps
(FF). On the new layout the check reads 1.2 ps optimistic at SS (279.0 ps of slack in the layout, 280.2 ps in the
model) and 2.4 ps at FF (126.8 and 129.2 ps). A path report of the layout in shift at SS puts the worst path of
``rst_n`` falling through two repair inverters and the sequencer's copy of the reset bypass (``revc_88``) into
``u_mbist_seq.state[2]``, a path that revision C's copied cone made. Release 1.4's layout, with 172.6 ps of slack on
this check, was not rebuilt, so why its model and layout differed by more was not traced.

What was not run
----------------

The run did not start from an empty build folder at 3b87d32. The folder was filled from empty at 5284a77 in this
session and then brought up to date by make, so revision A's and B's layouts and the slices' ECOs are those of
5284a77, whose inputs 3b87d32 does not change. No gate-level run of ``mbiststart2`` was made outside sign-off's
``gatesim``, which runs every bench run on both netlists and passed. Revisions A and B were not signed off again.
