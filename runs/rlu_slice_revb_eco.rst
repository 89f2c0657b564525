Revision B ECO of the 1.2 GHz slice
===================================

Revision B's slice (``rlu_slice_revb``) is the released 1.2 GHz slice with the override decision of revision B (design
plan, section Revision B). The ECO ran on the released final database, ``build/rlu_slice/results/.../6_final.odb``,
which release 1.2's run S27 signed off, with ``make revb-build``. Its sign-off runs are B1, in the working build, and
B5, the release run from a clean checkout.

Cones found
-----------

The patched RTL was synthesized with the slice's own settings (9,631 cells, as revision A's 9,602 plus the changed
logic). Simulated on 16,384 random vectors from the same register, macro and port outputs, 16 of the 4,273 endpoints
of the released final netlist differ from the new netlist: the seven address pins of the next-hop group macro, the
result register's type (two bits), source bit 0 and prefix length (six bits). Source bit 1, the result tag and every
other endpoint keep their values, and the eight scan outputs, which only layout stitches, were left out. No endpoint
outside the planned ones changed.

=======================================  ==========================================================================
Patch                                    Count
=======================================  ==========================================================================
Released nets with a new driver          16, one for each changed endpoint, ahead of its buffers
Gates copied from the new netlist        40 (10 AO32, 5 AO33, 5 AO332, 4 INV, 3 AO21, 3 OA21, 2 AND2, 2 AND5,
                                         2 AO221, 1 AND3, 1 NOR2, 1 OA331, 1 XNOR2)
New nets                                 24
Released gates swept                     35, 14 of them SLVT, with the hold buffer ``hold3028`` and the repair
                                         buffer ``rebuffer782`` that drove only swept gates
Nets whose pins changed                  132
=======================================  ==========================================================================

A second simulation of the patched netlist equalled the new netlist at all 4,273 endpoints. The five hold buffers in
front of the group macro's address pins (``hold1663``, ``hold1904`` to ``hold1906`` and ``hold1908``) stay, because
each changed endpoint keeps its net and its buffers and only the first gate ahead of them is replaced.

Placement, repair and routing
-----------------------------

The new cells were started at the mean of the cells they connect to and legalized with every released cell locked.
Timed at SS with placement estimates in the flow's mode, the worst path through them stood at -141.2 ps before
repair: synthesis maps small RVT cells where the flow had sized and moved the released ones to SLVT. With every
released cell and untouched net held, the flow's repair sized and swapped the new cells alone and brought that path to
+46.5 ps, with no buffer added. Incremental global routing rerouted 113 nets, detailed routing ended with no
violation after three iterations, and no antenna was found. Fill was put back in the free sites: 137 of the released
fill and decap cells changed and 122 new ones were placed. The slice's abstract written from the ECO's layout equals
the released one byte for byte (``make revb-check-slice-abstract``).

Against the configuration's budgets (sign-off's ``frozen`` and ``goals``, run B1):

==================  =========  ==========
Figure              ECO        Bound
==================  =========  ==========
cells added         40         80
cells removed       35         60
cells resized       0          0
cells moved         0          0
nets rerouted       154        300
==================  =========  ==========

Ports, pins, pin order, outline, clock tree, the placement of every kept cell and the layers M8, M9 and V7 to V9
(empty in the slice) are unchanged.

Timing of the changed logic
---------------------------

The worst paths into the 17 endpoints of the record stage's result and the group macro's address, on the released
layout and on the ECO's, each with its parasitics as sign-off extracts them and the constraints of ``func``
(``make revb-paths``):

==============  ==========================  ==========================  ============================================
Check           Released (S27)              ECO                         Worst path after the ECO
==============  ==========================  ==========================  ============================================
setup at SS     +109.2 ps                   +58.8 ps                    route macro ``rd_out[63]`` to the group
                                                                        macro's ``addr_in[1]``
hold at FF      +28.4 ps                    +36.5 ps                    tenant default group register to
                                                                        ``addr_in[5]``
==============  ==========================  ==========================  ============================================

The new logic costs 50.4 ps on the override path against the plan's estimate of about 30 ps. The blackhole term and
the select behind it are one level deeper than the released logic, and the repaired new cells stand a few um from the
released ones that they replace. Sign-off's own timing of the whole slice, with its derates, puts the same path at
+72.6 ps, the slice's worst, against +92.6 ps for the released slice's worst path elsewhere.

Equivalence
-----------

``make revb-equivalence`` proved the ECO's final netlist equal to the patched RTL with eqcheck, registers matched
freely and ``scan_en`` held at 0: ``Verdict: EQUIVALENT``, the certificate accepted by the checker. The same proof
against revision A's RTL gave ``Verdict: NOT-EQUIVALENT``, with the first difference at ``res_data[23]``, a bit of
the result's prefix length. Sign-off's ``rtl`` check, which proves the final netlist against the design's RTL, passed
in run B5 against the patched RTL. The release checkout ran the same two proofs again at commit 30a150d.

Testbenches
-----------

Revision B's testbench passed all 12 runs on the patched RTL (run B1: bench 15 of 15 items), with 2.0000 lookups a
cycle in the workload run, a latency of 28 cycles and MBIST in 2,669 cycles, and it caught 30 of 30 mutants (20 of
20 in control logic), with 259 of 259 lines and 94 of 94 branches covered. Revision A's testbench on the patched RTL
fails three runs, workload, tables and vectors, whose lookups include policies over valid blackhole routes, and
passes the other nine, the TAP run among them because it takes the expected IDCODE from the RTL's package.

Sign-off
--------

Run B1 in the working build passed every check but ``rtl``, which found no file of the patched RTL: the copy of the
sources was rebuilt while the run read them, by an older rule that deleted the folder first. The rule now replaces
only the files whose content changed. The release run B5 judged the same layout.

Run B5 of the release gave ``SIGNOFF PASS rlu_slice_revb: 30 passed`` with ``--release``, the ``rtl`` proof
included, at +72.6 ps setup and +14.6 ps hold, 41.49 mW and an IR drop of 0.216%. The excerpt is
``rlu_slice_revb_signoff_release_1.3.txt``.

.. image:: rlu_slice_revb_eco.png

The picture shows the changed area of the slice, the window from 70.4 to 82.4 um in x and 24.2 to 61.9 um in y: the 40 new cells in red,
the 35 swept cells' places in blue, the kept cells in grey and fill in light grey. It is drawn by ``make
revb-pictures`` from the released and the ECO's DEF.
