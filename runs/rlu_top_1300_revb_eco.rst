Revision B ECO of the 1.3 GHz top
=================================

Revision B's 1.3 GHz top (``rlu_top_1300_revb``) is the released 1.3 GHz top of run G8, which has its monitor
corridors from its floorplan, with IDCODE's version set to 1 and the six 1.3 GHz slices of revision B, made as the
1.2 GHz top's was (run record Revision B ECO of the 1.2 GHz top) on ``build/rlu_top_1300/results/.../6_final.odb``
with ``make GRADE=1300 revb-build``. Its sign-off runs are B4, in the working build, and B8, the release run from a
clean checkout.

Cones found
-----------

The patched top was synthesized with the 1.3 GHz top's own settings and the released slice's timing model. Of the
9,202 endpoints of the released top's final netlist, one differs from the new netlist: the data input of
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
Nets whose pins changed                  14
=======================================  ==========================================================================

The new OA331 takes the existing decode of Capture-DR with IR at IDCODE, which already drives the bits that read
1,, so the new function needs two gates where the old one had three. A second simulation of the
patched netlist equalled the new netlist at all 9,202 endpoints.

Placement, repair and routing
-----------------------------

The two cells were legalized beside the TAP with every released cell locked. Their path holds +9,391.5 ps at SS in
the flow's mode, so repair changed nothing. Incremental global routing rerouted 12 nets, detailed routing ended with
no violation, and no antenna was found. Fill changed in 26 places and 26 new fill cells were placed. The top's
abstract equals the released one byte for byte.

Against the configuration's budgets (sign-off's ``frozen`` and ``goals``, run B8):

==================  =========  ==========
Figure              ECO        Bound
==================  =========  ==========
cells added         2          6
cells removed       3          6
cells resized       0          0
cells moved         0          0
nets rerouted       16         30
==================  =========  ==========

Timing of the changed logic
---------------------------

The worst paths into ``u_tap.data_shift[28]`` (``make GRADE=1300 revb-paths``):

==============  ==========================  ==========================  ============================================
Check           Released (G8)               ECO                         Worst path after the ECO
==============  ==========================  ==========================  ============================================
setup at SS     +9,425.0 ps                 +9,388.4 ps                 ``u_tap.instruction[2]`` through the IDCODE
                                                                        decode
hold at FF      +46.5 ps                    +49.3 ps                    the register's own hold loop
==============  ==========================  ==========================  ============================================

Equivalence
-----------

Sign-off's ``rtl`` check proved the ECO's final netlist against the patched RTL in the release run, and the same
check against revision A's RTL failed on ``u_tap.data_shift[28]`` alone (``make GRADE=1300 revb-equivalence``).

Sign-off
--------

Run B8 of the release gave ``SIGNOFF PASS rlu_top_1300_revb: 31 passed`` with ``--release``, at +19.9 ps setup and
+8.4 ps hold, as the released top, with 274.55 mW and an IR drop of 1.733% in the lookup workload, and 273.90 mW and
1.732% in the MBIST workload. The excerpt is ``rlu_top_1300_revb_signoff_release_1.3.txt``.

.. image:: rlu_top_1300_revb_eco.png

The picture shows the changed area beside the TAP: the two new cells in red, the three swept cells' places in blue,
the kept cells in grey and fill in light grey.
