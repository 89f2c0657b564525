Revision B ECO of the 1.3 GHz slice
===================================

Revision B's 1.3 GHz slice (``rlu_slice_1300_revb``) is the released 1.3 GHz slice of run F8 with the override
decision of revision B, made as the 1.2 GHz slice's was (run record Revision B ECO of the 1.2 GHz slice) on
``build/rlu_slice_1300/results/.../6_final.odb``, with ``make GRADE=1300 revb-build``. Its sign-off runs are B3, in
the working build, and B7, the release run from a clean checkout.

Cones found
-----------

The patched RTL synthesized at 0.769 ns gave 9,603 cells. The same 16 endpoints as in the 1.2 GHz slice differ from
the released final netlist, and no other.

=======================================  ==========================================================================
Patch                                    Count
=======================================  ==========================================================================
Released nets with a new driver          16, one for each changed endpoint, ahead of its buffers
Gates copied from the new netlist        43 (8 AO33, 7 AO32, 7 INV, 4 AO332, 4 AO21, 3 OA332, 2 AND2, 2 AO221,
                                         1 AND3, 1 NAND2, 1 NOR2, 1 OA331, 1 OAI21, 1 OR2)
New nets                                 27
Released gates swept                     39, 21 of them SLVT, with the repair buffer ``rebuffer1226``
Nets whose pins changed                  129
=======================================  ==========================================================================

A second simulation of the patched netlist equalled the new netlist at all 4,273 endpoints.

Placement, repair and routing
-----------------------------

At placement the worst path through the new cells stood at -94.9 ps before repair and +38.5 ps after it, with no
buffer added. Incremental global routing rerouted 106 nets, detailed routing ended with no violation, and no
antenna was found. Fill changed in 335 places and 325 new fill cells were placed. The slice's abstract equals the
released one byte for byte, and so equals the 1.2 GHz grade's.

The slice's global routing was not run again as a whole, so the track of overflow that the released 1.3 GHz slice
carries (``signoff/pending``) stands as released. The ECO's incremental global routing of the 106 nets stored no
congestion marker, where the released database holds the one marker of that track.

Against the configuration's budgets (sign-off's ``frozen`` and ``goals``, run B3):

==================  =========  ==========
Figure              ECO        Bound
==================  =========  ==========
cells added         43         80
cells removed       39         60
cells resized       0          0
cells moved         0          0
nets rerouted       140        300
==================  =========  ==========

Timing of the changed logic
---------------------------

The worst paths into the same 17 endpoints (``make GRADE=1300 revb-paths``):

==============  ==========================  ==========================  ============================================
Check           Released (F8)               ECO                         Worst path after the ECO
==============  ==========================  ==========================  ============================================
setup at SS     +82.8 ps                    +47.9 ps                    route macro ``rd_out[50]`` to the group
                                                                        macro's ``addr_in[4]``
hold at FF      +35.5 ps                    +48.9 ps                    table port row register to ``addr_in[4]``
==============  ==========================  ==========================  ============================================

The override path lost 34.9 ps, close to the plan's estimate, and sign-off's worst path of the slice stays the trie
level's at +47.2 ps.

Equivalence
-----------

``make GRADE=1300 revb-equivalence`` proved the ECO's final netlist equal to the patched RTL and found it different
from revision A's RTL, as for the 1.2 GHz slice, when the release checkout ran its last step again at commit 30a150d
(run record Release 1.3). Sign-off's ``rtl`` check proved it against the patched RTL in run B7.

Testbenches
-----------

Revision B's testbench passed all 12 runs on the patched RTL in run B3, with 2.0000 lookups a cycle, a latency of 28
cycles and MBIST in 2,657 cycles, and caught 30 of 30 mutants with every line and branch covered. The RTL and
testbench are the 1.2 GHz grade's, so revision A's testbench fails the same three runs on them.

Sign-off
--------

Run B7 of the release gave ``SIGNOFF PASS rlu_slice_1300_revb: 30 passed`` with ``--release``, at +47.2 ps setup
and +13.2 ps hold, 45.13 mW and an IR drop of 0.331%. The excerpt is ``rlu_slice_1300_revb_signoff_release_1.3.txt``.

.. image:: rlu_slice_1300_revb_eco.png

The picture shows the changed area, the window from 70.4 to 85.1 um in x and 25.3 to 88.9 um in y: the 43 new cells
in red, the 39 swept cells' places in blue, the kept cells in grey and fill in light grey.
