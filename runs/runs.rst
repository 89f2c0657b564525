Runs
====

Each row is one run of the flow or of the sign-off command that decided something. Slack is at the slow corner (SS)
for setup and the worst corner for hold, in ps. Overflow is global-route overflow in tracks, DRC the router's
violation count after detailed routing, and area the die. A dash means the stage did not produce the figure. Every
figure of T1 to T3 rests on a slice abstract made from the plan's estimate and is an estimate. Runs T1 to T3 used the
plan's 165 x 124 um slice, later runs the routed slice's views. Slice runs S4 to S8 share one layout. S9 is the slice
laid out again from its floorplan, with 6 threads, once its final step kept the keep-out's obstructions, and T11
onwards use its views. S10 to S17 carry the trie read-back registers and were laid out with 5 threads. From S10 on,
overflow gives the first global route and, after the slash, the end of that stage after repair. T14 to T16 are laid
out at ``QUEUE_DEPTH`` 3 with 5 threads. T14's slack is the flow's own timing of its global routes, and the slack of
T15 and T16 comes from sign-off's slack check without a whole run. From S18 and T17 on, every layout is made with 6
threads, and S19, T18 and later ``make signoff`` rows come from one run each from a clean checkout. T24 is a trial
that kept its commits in the history but did not enter the flow. T25 to T30 were laid out in the working build on
the 52.11 um spine; T26's slack is the flow's own final report, the others' sign-off's slack check. Records of the runs are in this folder, named in the
last column. E1 and later rows are the monitor access ECO on the released top's final database, judged
by its own configuration. E1 failed only the levels check, because its build held no full run of the slice.
S26 and E3 are release 1.1's layouts timed at the 1.3 GHz grade's period of 769 ps by ``make grade-gap``, with no
layout run. F and G rows are the 1.3 GHz grade's slice and top (``rlu_slice_1300`` and ``rlu_top_1300``), their slack
against 769 ps. A row whose stage is a flow step gives the flow's own report of that step, and a trial row names
the change that it tried; F3 to F5 and G6 were laid out in folders of their own and kept no commit of their own.
The router's logs of F1, F2, F6, G1, G2, G4 and G5 were overwritten by later runs in the same folders, so their DRC
count is not given; the sign-off runs F1, F2 and G2 passed ``drc``. G7 passed sign-off, but flat timing of its
layout missed hold by 1.9 ps at FF. S27, T35 and E4, and F8 and G8, are release 1.2's two clean-checkout sign-off runs
of the two grades, from one checkout. S28, T36, E5, F9 and G9 are release 1.3's runs of revision A, in the same way.

Slice (``rlu_slice``)
---------------------

======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
Run     Commit    Stage reached         WNS           TNS        Hold       Overflow  DRC    Area (um)             Record
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
S1      aadf77c   global placement      -20.7         -141.6     --         299       --     154.2 x 115.6         rlu_slice_place.rst
S2      (trial)   global placement      -11.5         --         --         6,450     --     154.2 x 115.6         rlu_slice_place.rst
S3      83759a0   clock tree            +27.1         0          +10.1      --        --     154.2 x 115.6         rlu_slice_clock_tree.rst
S4      1bac87c   detailed route        +38.5         0          +10.9      87        0      154.2 x 115.6         rlu_slice_clock_tree.rst
S5      83759a0   sign-off run 1        +32.7         0          -5.1       --        0      154.2 x 115.6         rlu_slice_signoff.rst
S6      1bac87c   sign-off run 3        +45.2         0          +10.6      --        0      154.2 x 115.6         rlu_slice_signoff.rst
S7      1bac87c   sign-off run 4, PASS  +45.2         0          +10.6      --        0      154.2 x 115.6         rlu_slice_signoff_4.txt
S8      381d5d0   sign-off run 5, PASS  +45.2         0          +10.6      --        0      154.2 x 115.6         rlu_slice_signoff_5.txt
S9      65a4663   sign-off run 6, PASS  +31.0         0          +11.1      88        0      154.2 x 115.6         rlu_slice_signoff_6.txt
S10     216133f   global route          +14.9         0          +9.6       2 / 1     --     154.2 x 115.6         rlu_slice_readback.rst
S11     2542d2f   global route          +66.3         0          +10.6      7 / 1     --     154.2 x 115.6         rlu_slice_readback.rst
S12     a068494   global route          +70.0         0          +11.0      2 / 1     --     154.2 x 115.6         rlu_slice_readback.rst
S13     268c6ce   sign-off slack        +96.9         0          +8.6       2 / 0     0      154.2 x 115.6         rlu_slice_readback.rst
S14     9d734ae   global route          +85.4         0          +14.4      5 / 1     --     154.2 x 115.6         rlu_slice_readback.rst
S15     457f960   global route          +79.2         0          +14.2      2 / 0     --     154.2 x 115.6         rlu_slice_readback.rst
S16     8dc0482   sign-off slack        +99.4         0          +9.4       1 / 0     0      154.2 x 115.6         rlu_slice_readback.rst
S17     18fc396   sign-off slack        +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         rlu_slice_readback.rst
S18     cae3fbd   sign-off run 7, PASS  +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         rlu_slice_signoff_7.txt
S19     3fb1b11   make signoff 1, PASS  +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         signoff_clean.rst
S20     ebf8a49   make signoff 2, PASS  +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         signoff_clean.rst, rlu_slice_signoff_8.txt
S21     a0ebd61   make signoff 3, PASS  +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         signoff_clean.rst, rlu_slice_signoff_9.txt
S22     3b128f7   make signoff 4, PASS  +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         signoff_clean.rst, rlu_slice_signoff_10.txt
S23     f0ac9d1   release 1.0, PASS     +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         release_1.0.rst, rlu_slice_signoff_release_1.0.txt
S24     9931beb   release 1.0.1, PASS   +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         release_1.0.1.rst, rlu_slice_signoff_release_1.0.1.txt
S25     7fc4de5   release 1.1, PASS     +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         release_1.1.rst, rlu_slice_signoff_release_1.1.txt
S26     7fc4de5   769 ps timing         +28.6         0          +14.7      --        --     154.2 x 115.6         grade_1300_gap.rst
S27     2026c4f   release 1.2, PASS     +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         release_1.2.rst, rlu_slice_signoff_release_1.2.txt
S28     e6c66fe   release 1.3 A, PASS   +92.6         0          +14.7      0 / 0     0      154.2 x 115.6         release_1.3.rst
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================

Top (``rlu_top``)
-----------------

======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
Run     Commit    Stage reached         WNS           TNS        Hold       Overflow  DRC    Area (um)             Record
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
T1      eb8bc62   detailed placement    -39.3         -1,336     --         11        --     536.5 x 309.2         rlu_top_place_regions.rst
T2      b607f1e   detailed placement    -28.2         -218       --         0         --     536.5 x 309.2         rlu_top_place_regions.rst
T3      08bf6f7   detailed placement    -50.3         -335       --         1         --     536.5 x 309.2         rlu_top_place_regions.rst
T4      669383e   clock tree            +43.1         0          +10.0      --        --     504.1 x 291.9         rlu_top_clock_route.rst
T5      669383e   global route          -44.8         -88        +6.8       346       --     504.1 x 291.9         rlu_top_clock_route.rst
T6      d23c63d   detailed route        +31.4         0          +7.7       --        0      504.1 x 291.9         rlu_top_clock_route.rst
T7      4129ff2   sign-off run 1        +34.6         0          +9.0       --        0      504.1 x 291.9         rlu_top_signoff_1.txt
T8      e61b91d   flat timing           +41.5         0          +1.9       --        --     504.1 x 291.9         flat_timing.rst
T9      dd794f7   sign-off run 2        +34.6         0          +9.0       --        0      504.1 x 291.9         rlu_top_signoff_2.txt
T10     5933463   detailed route        +31.9         0          +6.2       545       0      504.1 x 291.9         rlu_top_grid.rst
T11     6578a44   detailed route        +26.8         0          +9.4       103       0      504.1 x 291.9         rlu_top_grid.rst
T12     340604d   sign-off run 3, PASS  +26.8         0          +9.4       --        0      504.1 x 291.9         rlu_top_signoff_3.txt
T13     2e81f81   sign-off run 4, PASS  +24.2         0          +9.4       --        0      504.1 x 291.9         rlu_top_eco.rst, rlu_top_signoff_4.txt
T14     9a7c037   global route          +27.4         0          +6.6       630       --     504.1 x 291.9         rlu_top_congestion.rst
T15     207eef6   detailed route, IR    +41.6         0          +5.3       29        0      504.1 x 291.9         rlu_top_congestion.rst
T16     413f5fd   detailed route        +44.7         0          +8.6       26        0      504.1 x 291.9         rlu_top_congestion.rst
T17     3fb1b11   sign-off slack, FAIL  +38.3         0          +5.6       17 / 17   0      504.1 x 291.9         signoff_clean.rst
T18     3fb1b11   make signoff 1, FAIL  +38.3         0          +5.6       17 / 17   0      504.1 x 291.9         signoff_clean.rst
T19     ebf8a49   sign-off slack        +38.3         0          +5.6       17 / 17   0      504.1 x 291.9         signoff_clean.rst
T20     ebf8a49   make signoff 2, PASS  +38.3         0          +5.6       17 / 17   0      504.1 x 291.9         signoff_clean.rst, rlu_top_signoff_5.txt
T21     9d22fbb   sign-off slack        +38.3         0          +5.6       17 / 17   0      504.1 x 291.9         rlu_top_eco.rst
T22     33a928e   sign-off slack        +38.3         0          +5.6       17 / 17   0      504.1 x 291.9         rlu_top_eco.rst
T23     a0ebd61   make signoff 3, PASS  +38.3         0          +5.6       17 / 17   0      504.1 x 291.9         signoff_clean.rst, rlu_top_signoff_6.txt
T24     b8a8895   sign-off slack        +29.0         0          +1.7       90 / 63   0      504.1 x 291.9         timing_models.rst
T25     (trial)   sign-off slack, FAIL  +27.7         0          -5.0       0 / 0     0      504.1 x 291.9         rlu_top_congestion.rst
T26     (trial)   final report          +36.7         0          +3.6       2 / 2     0      504.1 x 291.9         rlu_top_congestion.rst
T27     4ab6d42   sign-off slack        +35.3         0          +3.1       0 / 0     0      504.1 x 291.9         rlu_top_congestion.rst
T28     ae9a119   sign-off slack        +33.2         0          +9.2       0 / 0     0      504.1 x 291.9         timing_models.rst
T29     (trial)   flat timing, FAIL     +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         timing_models.rst
T30     3b128f7   sign-off slack        +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         timing_models.rst
T31     3b128f7   make signoff 4, PASS  +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         signoff_clean.rst, rlu_top_signoff_7.txt
T32     f0ac9d1   release 1.0, PASS     +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         release_1.0.rst, rlu_top_signoff_release_1.0.txt
T33     9931beb   release 1.0.1, PASS   +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         release_1.0.1.rst, rlu_top_signoff_release_1.0.1.txt
T34     7fc4de5   release 1.1, PASS     +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         release_1.1.rst, rlu_top_signoff_release_1.1.txt
T35     2026c4f   release 1.2, PASS     +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         release_1.2.rst, rlu_top_signoff_release_1.2.txt
T36     e6c66fe   release 1.3 A, PASS   +15.8         0          +6.1       0 / 0     0      504.1 x 291.9         release_1.3.rst
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================

Monitor access ECO (``rlu_top_monitor``)
----------------------------------------

======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
Run     Commit    Stage reached         WNS           TNS        Hold       Overflow  DRC    Area (um)             Record
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
E1      766dc07   sign-off run, FAIL    +15.8         0          +6.1       --        0      504.1 x 291.9         rlu_top_monitor_eco.rst
E2      7fc4de5   release 1.1, PASS     +15.8         0          +6.1       --        0      504.1 x 291.9         release_1.1.rst, rlu_top_monitor_signoff_release_1.1.txt
E3      7fc4de5   769 ps timing, FAIL   -48.2         -1,318     +6.1       --        --     504.1 x 291.9         grade_1300_gap.rst
E4      2026c4f   release 1.2, PASS     +15.8         0          +6.1       --        0      504.1 x 291.9         release_1.2.rst, rlu_top_monitor_signoff_release_1.2.txt
E5      e6c66fe   release 1.3 A, PASS   +15.8         0          +6.1       --        0      504.1 x 291.9         release_1.3.rst
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================

Slice, 1.3 GHz grade (``rlu_slice_1300``)
-----------------------------------------

======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
Run     Commit    Stage reached         WNS           TNS        Hold       Overflow  DRC    Area (um)             Record
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
F1      594ed2f   sign-off run, FAIL    +47.2         0          +13.1      1 / 1     --     154.2 x 115.6         grade_1300_closure.rst
F2      594ed2f   sign-off run, PASS    +47.2         0          +13.1      1 / 1     --     154.2 x 115.6         grade_1300_closure.rst
F3      (trial)   global route          +54.4         0          +17.1      1 / 1     --     154.2 x 115.6         grade_1300_closure.rst
F4      (trial)   global route          +48.4         0          +17.1      1 / 1     --     154.2 x 115.6         grade_1300_closure.rst
F5      (trial)   global route          +76.8         0          +17.1      0 / 0     --     154.2 x 115.6         grade_1300_closure.rst
F6      0e9134b   detailed route        +85.2         0          +15.7      0 / 0     --     154.2 x 115.6         grade_1300_closure.rst
F7      9fd3c9a   sign-off run, PASS    +47.2         0          +13.1      1 / 1     0      154.2 x 115.6         grade_1300_closure.rst
F8      2026c4f   release 1.2, PASS     +47.2         0          +13.1      1 / 1     0      154.2 x 115.6         release_1.2.rst, rlu_slice_1300_signoff_release_1.2.txt
F9      e6c66fe   release 1.3 A, PASS   +47.2         0          +13.1      1 / 1     0      154.2 x 115.6         release_1.3.rst
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================

Top, 1.3 GHz grade (``rlu_top_1300``)
-------------------------------------

======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
Run     Commit    Stage reached         WNS           TNS        Hold       Overflow  DRC    Area (um)             Record
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
G1      594ed2f   detailed route        -8.0          -8.0       +7.4       0 / 0     --     504.1 x 291.9         grade_1300_closure.rst
G2      86c8cb8   sign-off run, FAIL    +19.9         0          +8.4       0 / 0     --     504.1 x 291.9         grade_1300_closure.rst
G3      27393db   detailed route        +7.4          0          +9.1       1 / 1     0      504.1 x 291.9         grade_1300_closure.rst
G4      8893f99   detailed route        +15.6         0          +7.4       0 / 0     --     504.1 x 291.9         grade_1300_closure.rst
G5      9cb30e6   detailed route        -2.5          -2.5       +9.3       1 / 1     --     504.1 x 291.9         grade_1300_closure.rst
G6      (trial)   global route          +2.2          0          -1.2       2 / 6     --     504.1 x 291.9         grade_1300_closure.rst
G7      9fd3c9a   sign-off run, PASS    +19.9         0          +8.4       0 / 0     0      504.1 x 291.9         grade_1300_closure.rst
G8      2026c4f   release 1.2, PASS     +19.9         0          +8.4       0 / 0     0      504.1 x 291.9         release_1.2.rst, rlu_top_1300_signoff_release_1.2.txt
G9      e6c66fe   release 1.3 A, PASS   +19.9         0          +8.4       0 / 0     0      504.1 x 291.9         release_1.3.rst
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================

Revision B (``rlu_slice_revb``, ``rlu_top_revb``, ``rlu_slice_1300_revb``, ``rlu_top_1300_revb``)
--------------------------------------------------------------------------------------------------

Each row is a sign-off run of a revision B level, the ECO's layout on the released database of that level. B1 to B4
ran in the working build with ``--record`` (the tops with the checks that give recorded figures only, and their
power again once the slices' runs had ended), and B5 to B8 are release 1.3's runs from a clean checkout. Overflow is
that of the ECO's incremental global routing. Slack is sign-off's, against 833 ps or 769 ps.

======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
Run     Commit    Stage reached         WNS           TNS        Hold       Overflow  DRC    Area (um)             Record
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
B1      c81e579   sign-off run, FAIL    +72.6         0          +14.6      0         0      154.2 x 115.6         rlu_slice_revb_eco.rst
B2      c81e579   recorded figures      +17.0         0          +6.1       0         --     504.1 x 291.9         rlu_top_revb_eco.rst
B3      c81e579   sign-off run, PASS    +47.2         0          +13.2      0         0      154.2 x 115.6         rlu_slice_1300_revb_eco.rst
B4      c81e579   recorded figures      +19.9         0          +8.4       0         --     504.1 x 291.9         rlu_top_1300_revb_eco.rst
B5      bebf644   release 1.3, PASS     +72.6         0          +14.6      0         0      154.2 x 115.6         release_1.3.rst, rlu_slice_revb_signoff_release_1.3.txt
B6      bebf644   release 1.3, PASS     +17.0         0          +6.1       0         0      504.1 x 291.9         release_1.3.rst, rlu_top_revb_signoff_release_1.3.txt
B7      bebf644   release 1.3, PASS     +47.2         0          +13.2      0         0      154.2 x 115.6         release_1.3.rst, rlu_slice_1300_revb_signoff_release_1.3.txt
B8      bebf644   release 1.3, PASS     +19.9         0          +8.4       0         0      504.1 x 291.9         release_1.3.rst, rlu_top_1300_revb_signoff_release_1.3.txt
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================

Revision C (``rlu_slice_revc``, ``rlu_top_revc``, ``rlu_slice_1300_revc``, ``rlu_top_1300_revc``)
--------------------------------------------------------------------------------------------------

Each row is a sign-off run of a revision C level, the ECO's layout on revision B's final database of that level. C1
is a whole run and C2 to C4 are partial runs in the working build with ``--record`` (the checks that give recorded
figures, with ``rtl``, ``equiv``, ``frozen``, ``electrical`` and ``goals``), made on the ECOs of commit 2f4fc1b. C4
read a partial run of the 1.3 GHz slice, so its power left out the slices. C5 to C8 are release 1.4's runs from a
clean checkout (run record Release run of revision C), whose layouts equal those of C1 to C4 byte for byte. C9 to
C12 are the same sign-off of commit 8821012, whose tests also check the ports' settle after a core reset, in that
checkout and build folder. C13 to C16 are release 1.5's runs of commit 3b87d32, whose TAP no longer lets a second
MBIST start hide the core's done, with both tops' ECOs made again, in the working checkout and its build folder
(run record Release 1.5). Overflow is that of the ECO's incremental global routing.

======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
Run     Commit    Stage reached         WNS           TNS        Hold       Overflow  DRC    Area (um)             Record
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
C1      2f4fc1b   sign-off run, PASS    +65.2         0          +14.6      0         0      154.2 x 115.6         revc_eco.rst
C2      2f4fc1b   recorded figures      +14.9         0          +6.2       0         --     504.1 x 291.9         revc_eco.rst
C3      2f4fc1b   recorded figures      +47.2         0          +13.7      0         --     154.2 x 115.6         revc_eco.rst
C4      2f4fc1b   recorded figures      +15.9         0          +8.4       0         --     504.1 x 291.9         revc_eco.rst
C5      a35a46e   release 1.4, PASS     +65.2         0          +14.6      0         0      154.2 x 115.6         release_1.4.rst, rlu_slice_revc_signoff_release_1.4.txt
C6      a35a46e   release 1.4, PASS     +14.9         0          +6.2       0         0      504.1 x 291.9         release_1.4.rst, rlu_top_revc_signoff_release_1.4.txt
C7      a35a46e   release 1.4, PASS     +47.2         0          +13.7      0         0      154.2 x 115.6         release_1.4.rst, rlu_slice_1300_revc_signoff_release_1.4.txt
C8      a35a46e   release 1.4, PASS     +15.9         0          +8.4       0         0      504.1 x 291.9         release_1.4.rst, rlu_top_1300_revc_signoff_release_1.4.txt
C9      8821012   release 1.4, PASS     +65.2         0          +14.6      0         0      154.2 x 115.6         release_1.4.rst, rlu_slice_revc_signoff_run_C9.txt
C10     8821012   release 1.4, PASS     +14.9         0          +6.2       0         0      504.1 x 291.9         release_1.4.rst, rlu_top_revc_signoff_run_C10.txt
C11     8821012   release 1.4, PASS     +47.2         0          +13.7      0         0      154.2 x 115.6         release_1.4.rst, rlu_slice_1300_revc_signoff_run_C11.txt
C12     8821012   release 1.4, PASS     +15.9         0          +8.4       0         0      504.1 x 291.9         release_1.4.rst, rlu_top_1300_revc_signoff_run_C12.txt
C13     3b87d32   release 1.5, PASS     +65.2         0          +14.6      0         0      154.2 x 115.6         release_1.5.rst, rlu_slice_revc_signoff_release_1.5.txt
C14     3b87d32   release 1.5, PASS     +14.0         0          +6.1       1         0      504.1 x 291.9         release_1.5.rst, rlu_top_revc_signoff_release_1.5.txt
C15     3b87d32   release 1.5, PASS     +47.2         0          +13.7      0         0      154.2 x 115.6         release_1.5.rst, rlu_slice_1300_revc_signoff_release_1.5.txt
C16     3b87d32   release 1.5, PASS     +16.2         0          +8.4       0         0      504.1 x 291.9         release_1.5.rst, rlu_top_1300_revc_signoff_release_1.5.txt
======  ========  ====================  ============  =========  =========  ========  =====  ====================  =============================
