Revision C ECOs
===============

Revision C (design plan, section Revision C) was made by four ECOs, on revision B's final databases of the slice
and the top in each speed grade, with ``make revc-build`` and ``make GRADE=1300 revc-build``. Each ECO's sign-off
runs are C1 to C4 in the working build (run record Release run of revision C for the clean checkout's). The pictures
``rlu_slice_revc_eco.png``, ``rlu_top_revc_eco.png`` and their ``_1300`` twins (``make revc-pictures``) show the new
cells in red and the swept ones in blue over revision B's layout. This record gives the ECOs of release 1.4. Release
1.5 made both tops' ECOs again with the TAP's cones, and its run record gives their figures; the tops' pictures show
release 1.5's layouts.

Cones found
-----------

Revision C's RTL, synthesized with each level's own settings, was compared with revision B's final netlists
(``scripts/eco_cones.py``):

======================================  ============  ============  ============  ============
Patch                                   Slice 1.2     Slice 1.3     Top 1.2       Top 1.3
======================================  ============  ============  ============  ============
changed endpoints                       20            20            78            78
released nets with a new driver         20            20            76            76
gates copied from the new netlist       33            41            156           171
released gates swept                    35            71            226           221
clear pins moved to a tie-high net      0             0             2             2
nets whose pins changed                 150           205           533           580
======================================  ============  ============  ============  ============

In each slice the 20 endpoints are the fail flags of the 20 collars. At the top they are the 64 bits of the read
word, ten registers of the MBIST sequencer, bits 28 and 29 of ``u_tap.data_shift`` (IDCODE version 2) and the two
clear pins of the start synchronizer, whose new mapping has no clear. Those two pins each moved onto the tie-high
net of their own flip-flop's preset pin.

The query was changed three times before these figures, each time because a trial showed a fault of the query:

- With evenly random vectors, a collar's compare of a 64-bit macro word is 1 on every vector, so the first query of
  the 1.2 GHz slice proposed to sweep 391 gates, all 20 compares among them, and to copy in 21. A quarter of the
  vectors now give every source a probability of 1/256, 1/16, 15/16 or 255/256 of being 1, and the slice's query
  then found 35 gates to sweep and 33 to copy. Revision B's four patches came out byte for byte the same with the
  new vectors, checked by running the query on revision A's netlists again.
- The read word and done registers are mapped to other kinds of flip-flop once their reset changes, so their names
  from synthesis carry another suffix (``$_SDFF_PP0_`` against ``$_DFFE_PP_``), and the query stopped on an
  endpoint that it could not find. Registers are now matched by their RTL name.
- The first trial at the top reused released nets of the sequencer's next-state logic that matched new nets on
  every vector. Sign-off's ``rtl`` and ``equiv`` checks of that layout (a partial run in the working build) found
  seven registers of the sequencer different from the RTL (``drain_count[4:0]``, ``state[2:1]``), because their
  next state reads wide conditions of the spine that the vectors seldom meet. The sequencer's cones are now copied
  gate for gate, with only registers, macros and ports taken from the released netlist by name, which added 43 and
  42 gates.

Design changes during the ECO
-----------------------------

The first trial cleared the start synchronizer on ``trst_n`` and made the path from ``trst_n`` to its clear pins
false at speed in constraints of revision C's own, because the crossing bound of one core period would have applied
to a port whose input delay alone is 4 ns. Synthesis had flagged the path (``FLOW-046``, 3,189 ps over). The review
of revision C then showed that a clear from ``trst_n`` can split the sequencer's state and done across one
``clk`` edge and hang MBIST, and that the clear's removal check misses by about 0.3 ns at FF in shift (design review,
rows 54 and 55). The synchronizer now has no reset, the constraints are revision B's, and no exception was added.

Placement, repair and routing
-----------------------------

The ECO session (``flow/eco_revc.tcl``) follows revision B's. Three things were added after trials:

- In the flow's mode, which leaves test mode free at speed, repair of the first top trial worked on paths from the
  TAP's test mode register through the core reset's scan bypass into the sequencer's new cells, which no at-speed
  mode of sign-off times, and added 156 cells for a worst path that stayed at -141.3 ps. The session now holds test
  mode off, as sign-off's at-speed modes do.
- In the 1.3 GHz top, repair moved one released cell (``rebuffer7767``) by one site, which sign-off's ``frozen``
  check failed in a partial run. The session now records every released cell's place and size, puts back any that
  repair moved, and stops if legalization leaves one changed.
- In a 1.3 GHz trial, repair removed one of the copied cells, and the session stopped at its cell report with a Tcl
  error while the tool still returned 0, so make went on with the older layout. The session now drops such cells
  from its list, and the make rule fails unless the session reports that it wrote its results.
- A partial sign-off of both tops (``electrical``) found three pins over the 320 ps slew limit in each, up to
  570 ps at SS, all on one net: a copied inverter had been started 183 um from the two gates that it feeds, beside
  the far driver of its input, and repair's estimate at placement did not see the route's slew. The top's session
  now moves each new cell, three times over, to the mean of the cells that it meets on nets of at most 16 pins, and
  repairs with a fifth of the slew and load limits in hand. That also cut repair's added cells from 139 to 102 and
  from 157 to 122.

======================================  ============  ============  ============  ============
Session                                 Slice 1.2     Slice 1.3     Top 1.2       Top 1.3
======================================  ============  ============  ============  ============
worst setup through new cells, before   -54.3 ps      -1.2 ps       -484.1 ps     -582.5 ps
cells that repair added                 46            1             102           122
copied cells that repair removed        0             0             1             1
worst setup through new cells, after    +44.1 ps      +43.7 ps      +18.5 ps      +23.8 ps
nets routed again                       135           154           382           434
detailed-route violations               0             0             0             0
antenna repair rounds                   0             0             0             0
======================================  ============  ============  ============  ============

The worst setup before repair is an estimate at placement with the cells as synthesis maps them. Each slice's
abstract equals revision A's byte for byte (``make revc-check-slice-abstract``).

Sign-off in the working build
-----------------------------

C1, the 1.2 GHz slice's whole run, gave ``SIGNOFF PASS rlu_slice_revc: 29 passed`` at +65.2 ps setup and +14.6 ps
hold. Its worst setup path is now a collar's compare, from ``gen_node[2].u_source_memory``'s macro output to its
fail flag, against +72.6 ps on revision B's override path. C2 to C4 ran the checks listed in the runs table and
passed them all: slack (tops +14.9 and +15.9 ps setup, +6.2 and +8.4 ps hold; 1.3 GHz slice +47.2 and +13.7 ps),
electrical, frozen and goals (cells added 79, 42, 257 and 292; removed 35, 71, 226 and 221; none resized or moved),
rtl and equiv. ``make revc-equivalence`` at 1.2 GHz proved the slice's ECO netlist EQUIVALENT to revision C's RTL and
NOT-EQUIVALENT to revision B's, and sign-off's rtl check of the top against revision B's RTL failed as it must.

========================  ==================  ==================
Figure                    Revision B          Revision C
========================  ==================  ==================
slice 1.2 GHz setup/hold  +72.6 / +14.6 ps    +65.2 / +14.6 ps
top 1.2 GHz setup/hold    +17.0 / +6.1 ps     +14.9 / +6.2 ps
slice 1.3 GHz setup/hold  +47.2 / +13.2 ps    +47.2 / +13.7 ps
top 1.3 GHz setup/hold    +19.9 / +8.4 ps     +15.9 / +8.4 ps
slice 1.2 GHz power       41.49 mW            41.50 mW
top 1.2 GHz power         252.28 mW           252.34 mW
========================  ==================  ==================

Not run: the whole runs of the 1.3 GHz slice and both tops (DRC, LVS, IR drop, the MBIST workload, gate simulation
of the tops), the equivalence target at 1.3 GHz, the project's checks and the path reports of ``make revc-paths``.
