Revision B ECO of the 1.2 GHz top
=================================

Revision B's top (``rlu_top_revb``) is the shipped 1.2 GHz top, the monitor access ECO's layout of run E4, with
IDCODE's version set to 1 (design plan, section Revision B), and with the six slices of revision B. The ECO ran on
``build/rlu_top_monitor/results/.../6_final.odb`` with ``make revb-build``, after the slice's ECO, whose abstract
equals the released one byte for byte, so no wire of the top moved for the slice's sake. Its sign-off runs are B2,
in the working build, and B6, the release run from a clean checkout.

Cones found
-----------

The patched top was synthesized with the top's own settings and the released slice's timing model. Of the 9,202
endpoints of the shipped top's final netlist, one differs from the new netlist: the data input of
``u_tap.data_shift[28]``, bit 28 of the TAP's shared data register, which captures IDCODE's lowest version bit. The
released top holds no tie cell for the version bits, because synthesis merged the constant 0 into that bit's capture
logic, which also takes a fail-map bit under MBIST_STATUS, so a metal-only change could not serve.

=======================================  ==========================================================================
Patch                                    Count
=======================================  ==========================================================================
Released net with a new driver           1, the flip-flop's data input
Gates copied from the new netlist        2 (OAI21 and OA331)
New nets                                 1
Released gates swept                     3 (OR2, OA331 and INVxp33)
Nets whose pins changed                  15
=======================================  ==========================================================================

The new OA331 takes the existing decode of Capture-DR with IR at IDCODE (net ``_21045_``, which already drives the
bits that read 1), so the new function needs two gates where the old one had three. A second simulation of the
patched netlist equalled the new netlist at all 9,202 endpoints.

Placement, repair and routing
-----------------------------

The two cells were legalized beside the TAP with every released cell locked. Their path holds +9,433 ps at SS in the
flow's mode, a half period of ``tck`` at 20 ns less the decode, so repair changed nothing. Incremental global routing
rerouted 13 nets, detailed routing ended with no violation, and no antenna was found. Fill changed in 17 places and 11
new fill cells were placed. The top's abstract equals the shipped one byte for byte.

Against the configuration's budgets (sign-off's ``frozen`` and ``goals``, run B6):

==================  =========  ==========
Figure              ECO        Bound
==================  =========  ==========
cells added         2          6
cells removed       3          6
cells resized       0          0
cells moved         0          0
nets rerouted       17         30
==================  =========  ==========

Timing of the changed logic
---------------------------

The worst paths into ``u_tap.data_shift[28]``, on the shipped layout and on the ECO's (``make revb-paths``):

==============  ==========================  ==========================  ============================================
Check           Released (E4)               ECO                         Worst path after the ECO
==============  ==========================  ==========================  ============================================
setup at SS     +9,448.0 ps                 +9,431.3 ps                 ``u_tap.instruction[2]`` through the IDCODE
                                                                        decode
hold at FF      +50.1 ps                    +43.3 ps                    the register's own hold loop
==============  ==========================  ==========================  ============================================

Equivalence
-----------

Sign-off's ``rtl`` check proved the ECO's final netlist against the patched RTL in the release run. The same check
run on a copy of the released top's configuration, which names revision A's RTL, with the ECO's netlist in place of
the released one (``make revb-equivalence``), failed as it must: ``1 of 8013 registers' next states differ from the
RTL: u_tap.data_shift[28]``.

Sign-off
--------

Run B6 of the release gave ``SIGNOFF PASS rlu_top_revb: 31 passed`` with ``--release``, at +17.0 ps setup and
+6.1 ps hold, 252.28 mW and an IR drop of 1.593% in the lookup workload, and 251.70 mW and 1.592% in the MBIST
workload. The worst setup path is revision A's, from ``req1_valid`` to ``u_port_end_1.result_count[5]``, whose cells
and wires the ECO does not touch. It reads +17.0 ps against +15.8 ps in the released top, and the only input of that
timing that changed is the slices' timing model, which is revision B's. The excerpt is
``rlu_top_revb_signoff_release_1.3.txt``::

    PASS  frozen       12 of 12 items passed
    PASS  goals        9 of 9 items passed
    PASS  slack        96 of 96 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF PASS rlu_top_revb: 31 passed; not applicable: antenna, rebuilt, faults

.. image:: rlu_top_revb_eco.png

The picture shows the changed area beside the TAP: the two new cells in red, the three swept cells' places in blue,
the kept cells in grey and fill in light grey.
