Design plan
===========

Partridge-RLU is the policy route lookup engine of an 800G DPU. Two packet pipelines of 400 Gb/s each send it up to
one lookup a cycle at 1.2 GHz, which is two lookups per minimum-size packet on each port. The top level steers every
lookup by tenant to one of six identical slices, and returns a 40-bit result to the port that issued it. Each slice
walks a destination trie and a source trie side by side, reads the matching route and policy records, picks the
winner and an ECMP member, and holds its tables in 20 SRAM macros. The block is built in ASAP7 as a top level
(``rlu_top``) with six hardened slices (``rlu_slice``).

What is seen at the ports and registers is defined in the interface specification. This plan gives the structure
behind it and derives its sizes.

Levels, clocks and modes
------------------------

=======  =============  ===============================  ===============  ===========  ========  ========
Level    Module         Instances                        Specification    Synthesized  Placed    Macros
=======  =============  ===============================  ===============  ===========  ========  ========
top      ``rlu_top``    1                                about 17,000     20,945       29,560    none
slice    ``rlu_slice``  ``u_slice_0`` to ``u_slice_5``   about 27,000     9,602        12,231    20 each
block                                                    about 179,000    78,557       102,946   120
=======  =============  ===============================  ===============  ===========  ========  ========

The specification's figures are estimates, and the design is built to its function, with no logic added to reach a
size. The synthesized top counts each slice as one black box, and the placed counts include the clock trees, hold
and timing repair, port buffers and lockup latches but no fill, tap or decap cells. The slice counts come from its
sign-off run, and the top's from its final layout (see the runs table).

The counts follow from these parts of the design (``scripts/size_breakdown.py`` on the final layouts):

- Flip-flops. The slice has 2,670, of which 1,094 hold the two tries' pipelines, 592 the flow hash and tenant
  delay lines, 220 the carry of each lookup's fields, 166 the table port and 128 the two trie read-back registers.
  The top has 8,013: 1,950 in the six slice queues, 3,348 in the two port ends with their 36-entry result buffers,
  1,350 in the spine stages and 606 in the issue registers.
- Inverters. The kit's flip-flops give only QN, and synthesis keeps every register's polarity, so each flip-flop
  brings an inverter (2,695 in the synthesized slice).
- Collars and read-back. Synthesized alone, a 64-bit MBIST collar takes 48 cells, about 1,000 for the slice's 20
  memories, and each trie's read-back register with its gating 467.
- Buffers. Hold repair adds 1,559 buffers to the slice and 2,756 to the top, timing repair 615 and 4,566, and the
  clock trees 243 and 626. The top's hold ECO adds 23 more, 21 on its input paths and 2 on the core reset (runs S22
  and T31).

===============  ===========================  =================  ===========
Clock            Domain                       Functional period  Scan period
===============  ===========================  =================  ===========
``clk``          slices, spine, MBIST         0.833 ns           10 ns
``csr_clk``      register port                10 ns              10 ns
``tck``          TAP                          20 ns              10 ns
===============  ===========================  =================  ===========

The clocks are asynchronous to each other in ``func`` and ``mbist``. In ``shift`` the tester drives all three in
phase at 100 MHz, and in ``capture`` it pulses one of them per capture cycle. Setup uncertainty is 25 ps and hold
uncertainty 8 ps in every mode. Timing closes at SS (0.63 V, 100 C) and FF.

=========  =====================================================
Mode       Case analysis
=========  =====================================================
func       ``scan_en`` 0, test mode 0, MBIST collar select 0
mbist      ``scan_en`` 0, test mode 0, collar select free
shift      ``scan_en`` 1, test mode 1
capture    ``scan_en`` 0, test mode 1
=========  =====================================================

Collar select is left free in ``mbist`` so that the path from its register to the macros is timed. Holding
``scan_en`` and test mode at 0 in ``func`` and ``mbist`` keeps the lockup-latch paths out of the functional crossings.
The resets are described under Resets and mode changes.

Slice pipeline and latency budget
---------------------------------

A slice takes one operation a cycle, either a lookup or a table access. A table access brings its address and data on
the operation bus, the slice holds them in a register, and a token travels down the pipeline in the lookup slot to
read or write its one memory. The budget counts rising edges of ``clk`` from the edge at which a port accepts the
request.

=============  ===============================================  ==============
Edge           Register or macro read                           Place
=============  ===============================================  ==============
0              port input register, credits taken               spine end
1              spine stage                                      spine
2              landing buffer                                   spine centre
3              issue register, after slice queue and arbiter    spine centre
4              slice input register                             slice
5              tenant table read                                slice
6 + 2k         level k node read in both tries (k = 0 to 7)     slice
21             last-level match register                        slice
22             route and policy record reads                    slice
23             next-hop group read, after the override          slice
24             next-hop word register                           slice
25             member product register                          slice
26             slice output register                            slice
27             response merge stage                             spine
28             response buffer output, ``rspP_valid``           spine end
=============  ===============================================  ==============

The count is 4 edges to reach the slice, 1 for the tenant read, 16 for eight trie levels of two cycles, 5 for the
records, the group, the member and the output register, and 2 back to the port end, 28 in all against the
specification's 30. The landing buffer and the slice queue are passed in the same cycle when empty, otherwise the
count does not hold.

Each trie level has two cycles. In the first, the node word is searched for the longest match in its stride and both
popcounts are formed. In the second, the child row is added and drives the next macro through its collar. This loop
repeats sixteen times and is the critical path of the slice: macro clock-to-output, popcount, a 7-bit add and the
collar multiplexer must fit 0.808 ns after uncertainty, with hold buffers on the macro inputs. The first cycle uses
fast-threshold cells in the popcounts within the 35% SLVT share.

The override decision compares the two records in the cycle of their read and addresses the next-hop macro at edge
23, so that the read, the product ``hash x size`` and the sum ``base + (product >> 16)`` each get a cycle. A 16 x 8
product after a macro read in one cycle would need about 0.62 ns of RVT logic (an estimate) against the 0.49 ns
that remain.

Table read-back
~~~~~~~~~~~~~~~

A table read returns the word that its memory gives at the edge at which the budget above reads that memory for a
lookup (edge r). The tenant table, the records and the next-hop groups face the centre channel, and their word is
taken into the answer register (``tab_rdata``) at edge r + 1. Each trie's eight level memories answer through a
read-back register of their own beside the trie's columns, which takes the finished level's word at edge r + 1 and
passes it to the answer register at edge r + 2. ``tab_rvalid`` rises at edge r + 2 for every memory, so a read of
the route records (r = 22) answers at edge 24. One access at a time is open in a slice, so the two paths never meet.

The read-back registers keep the trie words out of the centre channel, which then receives two 64-bit buses from the
tries instead of 1,024 wires. With one 20-way multiplexer in the centre, global routing of the slice ended 88 tracks
over capacity, most of it on these wires (run record Slice table read-back and global-route overflow).

Slice ports
~~~~~~~~~~~

============================  =========  =============================================================================
Signal                        Direction  Description
============================  =========  =============================================================================
``clk``, ``rst_n``            in         clock, synchronous reset from the top, registered once at the slice edge
``op_valid``                  in         operation valid
``op_kind[1:0]``              in         0 lookup, 1 table write, 2 table read
``op_port``, ``op_lane``      in         port and result lane of a lookup, returned with its result
``op_data[95:0]``             in         request, or memory code (76:72), row (71:64) and write data (63:0)
``res_valid``                 out        result valid, from the output register at edge 26
``res_port``, ``res_lane``    out        copied from the operation
``res_data[39:0]``            out        result
``tab_rvalid``                out        one pulse for every table access, two edges after its memory is read
``tab_rdata[63:0]``           out        read word zero-extended, 0 for a write, valid with ``tab_rvalid``
``bist_start``                in         one-cycle start of March C-
``bist_done``                 out        all collars finished, held until the next start or reset
``bist_fail_map[19:0]``       out        sticky fail bit of macro m (m equals the memory code)
``test_mode``                 in         scan mode from the TAP
``scan_en``                   in         shift enable
``scan_in[7:0]``              in         chain inputs
``scan_out[7:0]``             out        chain outputs
============================  =========  =============================================================================

Every input is registered at the slice edge and every output comes from a flip-flop. The top gives a slice its next
table access only after ``tab_rvalid`` of the previous one.

Spine
-----

================  =============================================================================  =================
Unit              Job                                                                            Place
================  =============================================================================  =================
port end (2)      input register, steering, credits, 36-entry result buffer, two writes a cycle   west and east end
request spine     two registered hops from each port to the centre                               spine
landing buffer    5 entries a port                                                               centre
slice queue (6)   ``QUEUE_DEPTH`` entries, fed from both landing buffers                         centre
issue arbiter     one operation a slice, two lookups a port, oldest first, table slots            centre
issue register    drives one slice's operation pins                                              centre
response merge    two lanes a port, each an AND-OR of six slice results                          spine
table controller  four-phase crossing from ``csr_clk``, slots, read-back                         west end, centre
TAP and MBIST     JTAG, scan mode, MBIST start and status                                        east end
================  =============================================================================  =================

Credit loops
~~~~~~~~~~~~

A port raises ``reqP_ready`` only while it holds a landing credit and a result credit. Both are counted in registers
at the port end, so ready is a local decision.

The landing credit is taken at edge 0. The request reaches the landing buffer at edge 2 and passes to its slice queue
at edge 3. The returned credit is registered at edges 3 and 4 on its way back and must count in ``reqP_ready`` for
the acceptance at edge 5. The loop is then 5 cycles, so 5 landing entries a port keep one request a cycle flowing,
and a full slice queue backs up into the landing buffer rather than into the other port.

The result credit is taken at edge 0 and returned when the result is delivered, at edge 29 at the earliest, and can
be used again at edge 30. That loop is 30 cycles, and 36 entries a port leave 6 cycles of queue and landing wait on
average at full rate. Because every lookup has its result-buffer entry reserved at acceptance, a consumer that stalls
one port never blocks the other. The two result buffers hold 2 x 36 x 40 = 2,880 flip-flops, the largest part of the
top.

The arbiter issues up to two lookups per port a cycle, one on each result lane. Every slice has the same latency, so
two results never meet on one lane, and the merge is a plain AND-OR with no buffer. With one issue per port a cycle,
two ports meeting in one queue lose an issue slot that is never recovered, and the block falls short of two lookups a
cycle with random tenants.

Queue depth
~~~~~~~~~~~

``QUEUE_DEPTH`` (1 to 3) moves the top's size more than anything else. It is set to the depth that brings the whole
block nearest its specified size (about 179,000 cells and 120 macros as placed) among the depths that reach the
throughput goal (see Figures), with tenants drawn uniformly from the 192 served tenants on both ports. The rates
below were measured on the RTL with 40,000 such lookups a port.

=====  ==========================  ==========================  ================
Depth  Top cells, first synthesis  Top cells, current RTL      Lookups a cycle
=====  ==========================  ==========================  ================
1      16,775                      --                          1.833
2      19,426                      18,806                      1.9996
3      21,020                      20,981                      1.9999
=====  ==========================  ==========================  ================

The current-RTL counts were synthesized with the kit's full adder, which the top's synthesis has since barred
(20,945 cells at depth 3, run T31). Depth 1 falls short of the goal. At depths 2 and 3 the block lies far below its specified size (104,052 cells as
placed at depth 2), so the deeper queue comes nearer, and ``QUEUE_DEPTH`` is 3. At depth 3 the workload run of the
testbench measures 2.0000 lookups a cycle, the hot-slice run gives each port 0.500 lookups a cycle on one slice, and
the two-slice run gives each port 1.000 on its own slice.

A full slice queue admits a word in the cycle its stored head issues, without which depth 2 gave only 1.9923. The
arbiter forms that early issue from the stored heads and the table slots alone, and the landing buffer forms its count
for both outcomes ahead of the pop, so that the pop does not wait for the arbiter's full decision.

Memories
--------

===================  ==========  =====================  ===============  ===========  =============
Table                Words       Macro                  Size (um)        Per slice    Area (um2)
===================  ==========  =====================  ===============  ===========  =============
tenant table         32 x 46     ``fakeram_32x46``      6.08 x 11.2      1            68.1
trie levels          128 x 64    ``fakeram7_128x64``    16.72 x 21.6     16           5,778.4
route records        256 x 64    ``fakeram_256x64``     16.72 x 42.0     1            702.2
policy records       256 x 34    ``fakeram7_256x34``    8.93 x 42.0      1            375.1
next-hop groups      128 x 64    ``fakeram7_128x64``    16.72 x 21.6     1            361.2
===================  ==========  =====================  ===============  ===========  =============

That is 20 macros and 7,285 um2 a slice, and 120 macros in all. Each macro stands in a wrapper (``rlu_sram_WxB``)
inside an MBIST collar. ``fakeram7_128x64`` and ``fakeram7_256x34`` come with no usable simulation model, so the
project writes its own for all four. Figures that rest on these models are estimates.

The kit's timing views carry placeholder internal power and leakage. For sign-off, ``flow/sram_power_views.py``
writes copies of them with every internal energy table and the leakage set to zero (``make sram-views``), and the
slice's sign-off configuration adds the specification's SRAM power to each instance: 2.5 mW for a 256-row macro and
1.5 mW for a smaller one, each accessed every cycle. A slice then draws 2 x 2.5 + 18 x 1.5 = 32 mW of SRAM in its
power and IR analysis, exactly the specified figure.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a 4:3 rectangle, routed on M1 to M6, with every port on its long edge facing the spine. A 15 x 15 um
keep-out, blocked for placement and for M1 to M6, stands at the corner away from the spine and holds the chip's
process and voltage monitor.

The first estimate took the planned 27,000 cells at about 0.13 um2 each, 3,500 um2. With 7,285 um2 of macros at 53%
utilization and the 225 um2 keep-out, that needed (3,500 + 7,285) / 0.53 + 225 = 20,570 um2, or 165.6 x 124.2 um
at 4:3.

The outline was derived from the netlist synthesized at RTL freeze, whose cells took 1,378 um2. Swapping its
flip-flops for scan flip-flops and adding the lockup latches took 187 um2 more, and the macros 7,285 um2, which is
8,850 um2 in all. At 53% the core needs 16,698 um2. With a 2.16 um margin on every side and the core height a whole
number of row pairs, the core is 149.904 x 111.240 um and the die 154.224 x 115.560 um, at 53.1% and within 0.1% of
4:3. The keep-out overlaps the core's north-east corner and is not added to its area. Placement, the clock tree and
hold repair raised the routed slice to 1,813 um2 of cells, 55.0% of the core.

The top is built around this outline, so it stays fixed (``SLICE_DIE`` in the Makefile). The trie read-back
registers, added after the freeze, bring the cells to 1,427 um2 and the scan swap to 196 um2, which is 53.4% of the
same core.

Macro columns
~~~~~~~~~~~~~

In its own frame the slice has its ports on the south edge and the keep-out at the north-east corner. Stacked macros
stand 2.16 um apart, because abutted ones left M4 spacing faults at their pins that the router could not clear.

* The destination trie forms a U in the west half. Levels 0 to 3 climb a column at the west edge (mirrored, pins
  east) and levels 4 to 7 come back down the next column (pins west), with the level logic in the channel between
  them. Four 21.6 um macros with their gaps make a column of 92.88 um.
* The source trie mirrors it in the east half. Its outer column ends at 95.04 um, below the keep-out, which starts
  at 100.56 um.
* The centre column holds the route and policy records side by side (16.72 + 8.93 = 25.65 um wide) above the tenant
  table, with the next-hop groups above them. The stack is 11.2 + 42.0 + 21.6 = 74.8 um of macros. Stacking all
  four in one line would take 116.8 um, more than the slice height.
* The next-hop groups stand level with level 5 of the inner destination column, 7.68 um above the route records,
  so the gap between levels 5 and 6 runs on to the centre channel. Wires between the centre and the destination
  channel, such as the table write data, cross there on every horizontal layer rather than over the macros on M6.

Both tries end at level 7 near the south edge beside their records, and the result leaves at the south centre. The
five macro columns take 4 x 16.72 + 25.65 = 92.53 um of the 149.904 um core width. After the gaps, the remaining
53.05 um is shared among the three channels by the connected pins of each part, which set the wiring that each
channel carries. Registers, clock gates and macros keep the names of their part through synthesis, every other cell
counts with the part whose registers and macros it feeds most, and each macro's pins face its part's channel. The
parts have 11,367, 12,564 and 11,436 pins, which gives 16.85 um for the destination trie, 19.36 um at the centre
and 16.85 um for the source trie. Through global placement a strip 4.32 um wide along each macro's pin edge
is held at 60% cell density, so that the hold buffers that the macro inputs need at both corners find room there
after the clock tree.

Each trie's read-back register and its clock gate are held in a strip under the trie's inner column, sized for them
at half density (11 rows). Its word then reaches the centre below the macros, where every horizontal layer is free,
rather than over them on M6 alone.

A slice has 251 signal pins on its south edge (114 in, 137 out), about one every 0.6 um, which the vertical layers
take easily. They stand in four groups, each above the logic that uses it. The integration notes give their places.

Top
~~~

The top is two rows of three slices around a horizontal spine of shared logic. The top row is placed R0 with its
ports facing down and the bottom row MX with its ports facing up, so every keep-out is at the slice corner on the
die-edge side. Channels between slices and between a slice and the west or east die edge are 10 um, rounded up to
the site grid (10.368 um), and the specification allows 12 um. The channels between a slice row and the north or south die edge
hold no cells but the scan inputs' rows (below), so they are 4.32 um (16 rows), and the height that they give up goes
to the spine within the fixed outline.

The spine height follows from the horizontal wires at its busiest cut, just west of the centre.

=====================================================  =======
Wires crossing the cut                                 Count
=====================================================  =======
port 0 request and landing credit                      98
operation buses of the two west slices                 202
result lanes, port 0 westward and port 1 eastward      164
table read-back of the west slices                     65
register port to the table controller's core half      148
MBIST start, done and fail maps of the west slices     43
resets, test mode, scan enable                         5
total                                                  725
=====================================================  =======

M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 horizontal tracks a micron. At half use, 725 wires need
725 / 18.2 = 40 um, the plan's first spine height (40.23 um on the row grid), and 828 nets crossed the spine in the
channel between the west and centre slices in the routed top. At that height every layout ended global routing 17 to
105 tracks over the platform's capacity on M2, M4 and M6 in the spine's centre, whose horizontal tracks were 80 to 90%
used, although detailed routing was clean. The die is 3 x 154.224 + 4 x 10.368 = 504.144 um wide and, with the outline
fixed at 291.87 um high, the spine takes 291.87 - 2 x 115.56 - 2 x 4.32 = 52.11 um. With 30% more horizontal tracks,
global routing ends with no overflow (runs T25 to T31, run record Top global-route congestion).

Signals route on M2 to M6. The top's M7 straps leave few tracks over the spine, so only the clock trees and the nets
of the scan ports, which cross their slices to reach the die edge, use M7. M8 and M9 carry power only.

Port 0, the register port and the clock and reset pins are at the west end of the spine, and port 1 and JTAG at the
east end. Each slice's scan pins are on the die edge beside it. Under each slice's eight scan inputs the floorplan
keeps four rows in the edge channel, carried to M7 by an M6 pair along the edge, and a ``BUFx6f`` is fixed there 1.4
to 1.5 um from each scan input pin before global placement, so the pin drives a short net and the buffer drives the
wire over the slice. A timing model gives a pin one lumped capacitance, and with the pin driving that wire itself the
top's model read hold at the scan inputs up to 13.8 ps optimistic (run T27). For the same reason the input buffers of
the spine's ends are returned beside their pins after global placement. The top is synthesized without the kit's full
adder (``FAx1``), whose ``SN`` output has an arc from its own ``CON`` output: the timing model's writer does not
follow a path through such an arc, and through the port ends' result counters the model read ``rsp0_ready``'s falling
setup 4.1 ps optimistic (run T28). The slice keeps its full adders, whose paths its model matches within 1.3 ps. The
landing buffers, queues, arbiter and issue registers sit at the spine centre, so the arbiter's loop is local and each
issue register reaches its slice in one cycle. Through global placement each port end, with the logic that feeds only
it, is held in the outer 15% of the spine, because the placer otherwise pulled both port ends towards the centre and
the paths from ``rspP_ready`` missed. The centre units have no region, since one spread them over its whole width and
their loops missed.

Monitor access
~~~~~~~~~~~~~~

The chip places its process and voltage monitor in the keep-out beside each slice. It must be able to place the
monitor anywhere in the 15 x 15 um keep-out, connect its VDD and VSS to the block's grid within the keep-out, and
route its signals to the nearest die edge without meeting a cell, wire or via of the block. The specification does not
size the monitor, so each keep-out is given room for 16 signals and 1 mW of supply current, allowances that the chip
must confirm against its own monitor.

Every keep-out lies at the outer corner of its slice, 4.32 um from the north die edge in the top row and from the
south die edge in the mirrored bottom row, while the scan pins and their input rows stand 61 um further west (x 71.388
to 88.560 um for the west slices). The corridor carries the keep-out's own width straight to that die edge, so it is
15 x 4.32 um and the chip's router enters it from outside the block. It is kept free on M2, M3 and M5. M3 and M5 are
the vertical layers among M2 to M6 and run towards the edge, and M2 is free there because the edge channel has no rows
beside the keep-outs. M4 and M6 run along the edge, and between the scan input rows and the slices' corners they carry
the scan inputs' nets to the points where the nets climb to M7 over their slice, up to nine nets a corridor. M6 also
carries the edge channel's VDD and VSS pair (y 289.770 to 290.442 um in the north, 1.140 to 1.812 um in the south),
which the M7 straps tap along its whole length. Those layers therefore stay the block's.

.. include:: figures/monitor_corridors.rst

The first table gives each corridor in the released layout, the tracks of the layout's track grid on which a wire of
the layer's width keeps the obstruction spacing from both corridor edges (across the corridor on M3 and M5, along it
on M2), and the block's nets that now have a shape in it on M2, M3 or M5. The technology LEF has the router space from
an obstruction as from wide metal (0.072 um on M4 and M5). Three scan input nets climb from M4 to M6 through an M5
stub inside a corridor: ``net351`` and ``net384`` (``scan_in[1]`` and ``scan_in[6]`` into ``u_slice_0``) and
``net365`` (``scan_in[32]`` into ``u_slice_4``). Each corridor holds far more than 16 tracks on each layer, so the
allowance can grow without changing the corridor.

The access is added by a metal-only ECO on the released top's final database, after its slew and hold ECOs. It blocks
M2, M3 and M5 over each corridor, removes the wires of the three nets and routes them again incrementally. The
keep-outs stay blocked on M1 to M6 in the top's database, so the new routes climb outside both the corridors and the
keep-outs, and the ECO stops if any shape of the block is left in either. No cell is added, removed, resized or moved,
and no strap, via array or fill cell changes. The three nets are scan inputs, whose paths are timed only in shift and
capture at 100 MHz, where they hold with more than 80 ps before and after the ECO (run record Monitor access ECO). The
ECO's sign-off configuration compares the ECO's layout with the released one net by net and holds it to three rerouted
nets, so a neighbour that the router moved would fail it.

Six M7 straps of the top's grid meet each keep-out, 0.544 um wide and 2.7 um apart with VDD and VSS alternating. Five
cross it whole, and the sixth straddles its east edge with 0.22 to 0.43 um of its width inside (the second table). The
abstract gives the part of each strap over the keep-out as a pin shape of its net, blocks V6 over the keep-out except
under those shapes, and keeps M7 blocked around them, where the scan input nets also cross the keep-out on M7. The
chip drops V6 vias from the pin shapes onto the monitor's own M6. No strap is cut, so the grid and the block's IR drop
stay as released. The monitor's current adds to the drop near its keep-out. M8 straps cross every keep-out every 3.125
um, alternating VDD and VSS, so a tap on an M7 strap is at most 3.125 um from an M8 strap of its net in either
direction. At the kit's M7 resistance (0.74 ohm/um for a 0.544 um strap) that is about 1.2 ohm, and 1 mW at 0.7 V (1.4
mA) drawn through a single tap drops about 1.6 mV, 0.23% of the supply, on each rail at the tap, and less when the
monitor taps several straps. The edge channels draw little. In the ECO's own IR analysis (run E1) the cells of the
scan input rows, in the same channels 61 um from the keep-outs, drop at most 0.003% on either rail, against the top's
1.8% share. Sign-off's analysis has no load at the keep-outs, so the chip's own IR analysis must include the monitors.

In each corridor the chip must keep to M2, M3 and M5, with V2 between M2 and M3. The block has wires on M4 and M6 to
M9 there: the scan input nets on M4, M6 and M7, the supply pair on M6, the M7 straps, an M8 strap in the top row (y
287.123 to 289.123 um) and the M9 straps. The abstract blocks M1, M4 and M6 to M9 over each corridor, blocks every
layer elsewhere outside the keep-outs, and leaves the keep-outs open on M1 to M6. Since the corridor is exactly as
wide as the keep-out, the opening on M2, M3 and M5 is one rectangle of 15 x 19.32 um with no inner corner, and a chip
wire that keeps its spacing from the abstract's obstructions keeps it from the block. The corridors and keep-outs hold
no metal of the block on M2, M3 and M5, so the chip owns the density of those layers in the windows that contain them.

Clocks
------

``clk`` enters at the west end, runs a trunk along the spine to its centre, and branches to the six slice clock pins
and the spine flip-flops. Each slice's timing model gives its insertion delay, and the tree builder clocks every
slice pin that much ahead of the spine's registers, so that the registers inside the slices and those of the spine
see the clock together. In the routed top at SS the slice clock pins see the clock at 197 to 209 ps and the spine's
registers at 423 ps on average, which puts the registers inside each slice 12 to 24 ps after the spine's. While
clocks are still ideal, the slice pins are clocked early by the same delay, so that placement times the paths into
and out of the slices as they will be behind the tree.

Inside the slice the 20 macros have a clock tree of their own, fed from the clock port beside the root of the
register tree. It reaches the macro clock pins about 30 ps ahead of the registers' mean (203 to 212 ps against a mean
of 238 ps at SS in the routed slice). That gives the hold margin that the macro inputs need, while the paths into the
macros have over 100 ps of setup to spare. The macro clock pins are taken off the clock net while the register tree
is built, and their own tree is built after it.

Clock gates with a test enable (``ICGx1`` behind ``rlu_clock_gate``) stop idle pipeline stages and result-buffer
entries. At the top the tree builder may size them up, because each result-buffer entry gates 40 flip-flops spread
over its port end. The tree builder sets each gated net's root and leaf buffers at the centroid of its registers, so
the buffers of a slice queue's entry gates stacked in one spot and took M2 over capacity there (run T26); each clock
buffer is padded by a site on each side in the legalization after the tree. ``csr_clk`` serves only the table controller's half at the west end, and ``tck`` only the TAP at
the east end. The ``csr_clk`` tree is delayed by a chain of the tree's own buffers to the core tree's mean arrival
(433 ps at SS against the core mean above), because in shift and capture the two run in phase and the table
controller's command paths into the core are timed for hold. Every crossing between the three clocks goes through a
two-flip-flop synchronizer behind ``rlu_sync`` or a four-phase handshake.

The port budgets count from the register nearest the mean clock arrival of the top's own registers. Taken over the
whole hierarchy, that mean is about 50 ps earlier at FF, because the slices' registers are clocked ahead of the
spine's. The top's input paths should hold against both references. At depth 2 the one path that missed against the
earlier one, from ``rsp0_ready`` into ``u_port_end_0.stored_any``, got a delay buffer from a hold ECO on the routed
top (``flow/rlu_top/eco_hold.tcl``), which runs between fill and the final database. At depth 3 request inputs of
port 1 missed the earlier reference by up to 0.9 ps, and the ECO now covers every register that an input path
captured by ``clk`` reaches: a register gets one ``BUFx2`` ahead of its data pin while the top alone holds that path
by less than 23 ps at FF, which leaves about 6 ps against the earlier reference.

The same mean arrival sets the budget of ``rst_n``, whose removal check at the core reset synchronizer only shift and
capture time. A second pass of the ECO, in shift, gives the same buffer to each clear or preset pin that ``rst_n``
reaches under the margin (two in T30), because flat timing read that check 1.1 ps short where the top alone read
+8.5 ps.

The layout flow reads the constraints in a mode of its own, the at-speed clocks with ``scan_en`` and test mode free.
It keeps the hold checks across the clock crossings, which func and MBIST drop, because shift and capture time them
with every clock at 10 ns: without them, repair left the read-back from the table controller's core half into its
register-port half 5.0 ps short at FF (run T25).

The scan input buffers' nets cross a slice on M7 to the spine. An input slew ECO (``flow/rlu_top/eco_slew.tcl``), run
before the hold ECO, moves any load of a scan input whose input slew passes 85% of the 320 ps limit to the row
nearest its pin; on the final layouts it finds none.

Power
-----

The slice grid has M1 and M2 rails, M5 straps every 2.16 um and M6 straps every 4.32 um that cross the macros' M4
straps, with its supply pins on M6. The top adds M7 straps every 5.4 um over the whole die, which drop onto the
slices' M6 pins, and M8 and M9 straps 2.0 um wide, the widest that the kit allows on those layers. The spine's own
cells draw little, so its grid is kept off the horizontal tracks that its buses need: M5 straps stand every 10.8 um
with VDD and VSS half a pitch apart, because each strap's via stacks onto the rails cut M2 and M4 in its gcell column,
and the M6 pairs lie in the row halos at the spine's edges and once in its middle (run record Top global-route
congestion). The M8 and M9 straps come eight to a bump pitch (6.25 um), which leaves the 1.0 um that wide metal needs
between straps, and are offset so that every 16 um landing pad covers two straps of its own net. With straps of 1.6
um, six to a bump pitch, the top dropped 2.08% with all six slices at their peak power, against its 1.8% share (run
record Static IR drop of both levels and both workloads).

Bumps stand on a 50 um grid centred on the die, VDD and VSS in a checkerboard, which gives 10 x 6 = 60 bumps on
504.144 x 291.87 um. The top's IR analysis feeds each bump at five points 3 um apart along each of the two M9 straps
under its pad, 600 points in all, which ``make top-power-sources`` writes for the top's sign-off configuration.

The specification allows 3% static drop per rail at 1.25 times the peak workload. Static drop is proportional to
current, so that is 3 / 1.25 = 2.4% at the workload's own power. The drops of the two levels add, and the budget is
shared as 0.6% for the slice (from its M6 pins to the rails) and 1.8% for the top (from the bumps to the slice pins
and the spine). The slice's share is the tighter one, with 32 mW of SRAM in 0.018 mm2 on M6 and below.

Two workloads are analysed: full-rate lookups, with the activity of a run that keeps one slice at one lookup a cycle
from both ports, and all-macro MBIST, with every macro accessed every cycle. The first is the signed-off run and the
second is a run of the same configuration.

Test
----

Every slice has 8 placement-ordered chains within 2% of each other, each ending in a lockup latch on the slice
clock. The top has 48 chains. ``scan_in[k]`` feeds chain k mod 8 of slice k / 8, whose output enters a segment of
spine flip-flops that ends at ``scan_out[k]``. A lockup latch stands wherever a chain passes between clock trees.
The flip-flops that clear asynchronously (see Resets and mode changes) are not on a chain.

Each slice runs March C- over its 20 collars in parallel: 10 operations on each of 256 addresses, 2,560 operations
counted from the first operation. With the synchronizers, the port closing and the drain of 32 cycles, a run stays
well under the specification's limit. The test specification gives the chains as built, the TAP procedures and the
measured MBIST count.

Resets and mode changes
-----------------------

``rst_n`` and ``csr_rst_n`` are synchronized in their own domains by ``rlu_reset_sync``, which asserts at once and
releases after two flip-flops. In test mode it passes the pin straight through, so that scan controls the reset.
That select is a kit cell (``AO22x1``) instantiated in the synchronizer, which synthesis keeps whole, so case
analysis on test mode stops the raw pin there. Written as logic, it was folded into the resets of about 430
registers, and the raw pin then reached them past the case analysis.

Logic behind the synchronizers resets synchronously, because the ASAP7 scan flip-flops have no asynchronous reset.
The synchronized core reset is registered once more in each port end, once for the spine units and once for each
slice, and each slice registers its copy again at its input edge. No reset tree then has to cross the spine in one
cycle, and a slice leaves reset a cycle after the spine, so a result that leaves a slice before its reset meets a
spine still in reset. The table controller and the MBIST sequencer take the synchronized reset itself.

These flip-flops clear asynchronously and are kept off the scan chains:

* the two flip-flops of each reset synchronizer and of each synchronizer behind ``rlu_sync``,
* in each port end, ``reqP_ready``, ``rspP_valid`` and the port end's copy of the core reset, which the core reset
  clears at once, so that the port is closed and shows no result from the edge at which ``rst_n`` falls,
* the TAP's state, instruction and instruction shift registers, its test mode, the MBIST start level, the started
  and done flags and ``tdo``, which ``trst_n`` clears directly as IEEE 1149.1 requires.

``reqP_ready`` rises only once the port end's copy of the reset has risen. Recovery and removal of ``trst_n`` are
timed against ``tck``. The TAP updates its instruction, test mode and the MBIST start level on the falling edge of
``tck`` in Update-IR, Update-DR and Test-Logic-Reset, as IEEE 1149.1 does, and test mode has a flip-flop of its own
so that it never passes a glitch of the instruction decode.

No port accepts a transfer while the logic behind it is in reset. A core reset drops every lookup in flight without a
result and keeps the tables. A register-port reset leaves the core running, and a TAP reset leaves the core and MBIST
running. MBIST_START is held as a level in the ``tck`` domain until the core's done returns, so a start during a core
reset is taken when the reset ends and a core reset during a run restarts it. Leaving scan mode requires ``trst_n``,
``rst_n`` and ``csr_rst_n``. The interface specification gives each case in full.

Speed grade 1.3 GHz
-------------------

The block has a second speed grade, which closes ``clk`` at 0.769 ns (1.3 GHz) at SS in ``func`` and ``mbist``. It
is the same RTL, reference model and testbench laid out again in the outline, macro places, keep-outs, corridors and
pins of the 1.2 GHz grade, so that a chip can take either grade in the same place. The levels are signed off as
``rlu_slice_1300`` and ``rlu_top_1300``, and ``make GRADE=1300`` builds them in ``build/rlu_slice_1300`` and
``build/rlu_top_1300``. Their constraints (``constraints/rlu_slice_1300.sdc`` and ``rlu_top_1300.sdc``) set the
core period and read the 1.2 GHz files, so every other clock, budget and case analysis is shared. ``csr_clk`` stays
at 10 ns, ``tck`` at 20 ns, and shift and capture at 10 ns. Uncertainty and on-chip variation are those of the
1.2 GHz grade.

Gap on the 1.2 GHz layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's final layouts, timed at 0.769 ns with their own parasitics (run record Gap of release 1.1 at 1.3 GHz),
keep every path inside the slice and miss at the top:

=====================================  =============  ==============  =========================================
Class                                  Slice, SS      Top, SS         Worst path at 0.769 ns
=====================================  =============  ==============  =========================================
trie level loop                        +40.9 ps       inside slices   node macro to the next level's address
records and next hop                   +37.9 ps       inside slices   record stage into the next-hop stage
spine hop into the slice               +97.5 ps       +84.7 ps        spine register to a slice's ``op_*`` pin
spine hop out of the slice             +174.3 ps      +12.3 ps        ``res_*`` pin to the response merge
port ends                              none           -48.2 ps        ``req1_valid`` to ``result_count[5]``
register port and read-back            +28.6 ps       +145.8 ps       table read-back register in the slice
MBIST collars                          +123.0 ps      +15.3 ps        TAP's MBIST start level into ``clk``
resets                                 +216.9 ps      +175.2 ps       reset copies at the slice and port ends
other spine logic                      +139.1 ps      -25.0 ps        slice queue head to a landing count
=====================================  =============  ==============  =========================================

At the top 94 endpoints fail, 51 in the port ends and 43 in the queue and landing-buffer credit paths, with -1,318
ps of total slack. Hold holds as released (+14.7 ps in the slice and +6.1 ps at the top at FF), and flat timing of
the whole hierarchy misses setup as the top does. These layouts were synthesized and repaired against 0.833 ns, so
the gap is an upper bound of what the new grade must recover.

Budgets at 0.769 ns
~~~~~~~~~~~~~~~~~~~

A register-to-register path has 769 - 25 = 744 ps at SS, less setup time and the skew that on-chip variation puts on
the clock tree. The trie level keeps its two cycles, one for the search and popcounts and one for the add and the
collar, and the records, group, member and output register keep a cycle each, so the latency stays at 28 cycles.
The slice's loops held about 40 ps at 0.769 ns on layouts made for 0.833 ns, and synthesis and repair against the new
period are expected to keep them without further means.

The lookup inputs keep 375 ps outside the block and the outputs 330 ps, in ps as in the 1.2 GHz grade, because the
neighbours' delays do not shrink with the clock. An input path has 769 - 375 - 25 = 369 ps from the pin to its
register, less the setup time of the flip-flop that captures it (21 to 31 ps), the on-chip variation on the clock
tree, which the budget's reference register does not share with the capturing one (the late derate on the
reference's 430 to 460 ps and the early one on the capture's, about 41 ps together), and the capturing register's
own skew ahead of the reference (27 ps for ``u_port_end_1.result_count[5]`` in release 1.1, 18 ps in the first
1.3 GHz top). That leaves 270 to 290 ps for the port ends' input logic, the credit counters and the landing write.
In release 1.1 nine of the ten cells of the worst input path were already SLVT and its wires took 9 ps, so fast
cells and sizing alone would leave it about 18 ps short, and the grade relies on synthesis and repair at the new
period to restructure the credit counters. Should that not suffice, the fallback is an RTL change with a review row
of its own: each counter's next values formed a cycle ahead and selected by accept and deliver. An output leaves a
port-end register and has 769 - 330 - 25 = 414 ps less the same two derates, about 370 ps, for clock-to-output and
the pin buffer. The register port keeps 5 ns each way and the resets one period of their own clocks.

The slice's ports keep 35% of the period on each side of the spine hop, 269.2 ps at 0.769 ns. Every slice input is
registered at the slice edge and every output leaves a flip-flop, so the slice needs little of the hop. On the
1.2 GHz layout timed at 0.769 ns its worst input (``op_kind``) held +97.5 ps and its worst functional output
(``bist_fail_map``) +163.1 ps against that budget. The top times the hop through the slice's timing model as given,
so the share only decides how the slice itself closes, and 35% leaves the slice that margin without asking more of
its input and output registers than the 1.2 GHz grade did. ``scan_out`` keeps a tenth of the period.

Fixes
~~~~~

The means are taken in this order, and the RTL is not changed:

1. Synthesis and repair against 0.769 ns. The kit's fast-threshold cells may be used wherever repair needs them,
   within the 35% share at each level and over the block. The slice's fast cells stand in the trie levels' popcounts
   and the record and next-hop stages, and the top's in the port ends and the spine, so their leakage lands in the
   slices' centre columns and along the spine.
2. Sizing by repair at each stage, and at the top an input slew ECO as in the 1.2 GHz grade.
3. Placement of the port ends beside their pins, which the 1.2 GHz floorplan already gives: port 0's pins stand on
   the west edge of the spine and port 1's on the east edge, and each port end is held in the outer 15% of the spine
   on its own side.
4. Useful skew at the port-end registers. It is not used, because the tree cannot bound it at both corners: a later
   capture clock that gains setup at SS loses the same time, scaled, from the input paths' hold at FF, which already
   need delay buffers.
5. Buffering of the input paths' hold, kept off the setup-critical paths. The top's hold ECO gives a register that an
   input path holds by less than 23 ps at FF one delay buffer, because flat timing takes the input budgets from the
   mean clock arrival over every register, the slices' too, which stands up to 16.8 ps ahead of the top's own in the
   1.2 GHz grade. In this grade it stands 21.2 ps ahead (run G7), so the margin is 28 ps. A session at SS first lists
   every pin whose setup slack is under 40 ps. The ECO then buffers the register's worst short path from the inputs
   at the pin nearest the register that is not listed, so that the buffer delays only the short branch, times the
   register again and repeats until every input path to it holds the margin. A register whose short path is listed
   all through keeps no buffer while it holds 22 ps, the offset itself, and the ECO stops otherwise. A second
   session at SS fails the layout if any path then misses setup.

The 1.2 GHz slice's tightest gcell stands at 100% of what detailed routing can fill, beside a trie macro's pin
edge, and at 0.769 ns repair adds enough cells there that the slice's global routing ends one track over at one such
gcell, on an edge that still has free tracks, and detailed routing is clean (run F1). Hold rows beside the macro pins
at 50% density (F3) and a placement aimed at 95% of each gcell's capacity (F4) left the track over, and a placement
aimed at 90% (F5) cleared it. That slice's new timing model, however, moved the top's synthesis and placement enough
that the top ended global routing one track over in the spine's centre and missed setup by 2.5 ps (runs F6 and G5),
and the same aim at the top gave six tracks over and a hold miss at global route. The grade therefore keeps the
slice of F1, and the track over stands as an open item with its reason.

The layout flow's mode times ``tck`` at 20 ns against ``clk`` at 0.769 ns, and repair pads the falling-edge crossings
from ``tck`` into ``clk`` (the MBIST start level and the ``tck`` lockup latches) with up to 640 ps of delay cells
against their 769 ps bound, although only shift and capture time those crossings for hold, half a 10 ns period ahead
of the capturing edge. Dropping their hold in the flow's mode was tried (run G3). It freed those paths but moved the
spine's placement enough to leave one gcell of the spine's centre one track over capacity after global routing and
the top's final setup slack at +7.4 ps instead of +15.6 ps, so the grade keeps the padding. Sign-off times the
bound in func and mbist, where the start level holds +37.6 ps in the first 1.3 GHz top.

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification's SRAM power is given for 1.2 GHz, so this grade's IR analysis takes 2.708 mW per 256-row macro
and 1.625 mW per smaller macro, each accessed every cycle (1,300/1,200 of the specification's figures). Dynamic power
scales with the clock, so each slice's 41.8 mW at 1.2 GHz becomes about 45.3 mW, and the top's drop of 1.592% about
1.72% against its 1.8% share, with about 0.08 points left for added leakage. The grade's fast-threshold share stays
far under the 35% limit, and ASAP7's SLVT leakage at TT (the power corner of sign-off) is small against the
dynamic power, so no change to the grid is planned. The slice's 0.216% at 41.5 mW in release 1.1 would scale to
about 0.23%. The first 1.3 GHz slice reads 0.330% at 45.1 mW (run F1), within its 0.6% but more than the power alone
explains. In both slices the worst drop lies on VSS at a clock buffer of a gated clock tree (at 72.8, 30.8 um in
release 1.1, 1.51 mV, and at 99.6, 61.0 um in F1, 2.31 mV), so it follows where the tree builder puts those
buffers.

What differs for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

The two grades have the same abstract at each level, byte for byte: outline, pins, layers, pin order, obstructions,
keep-outs, corridors and the M7 strap pins over each keep-out (``make check-grade-abstracts``). Their GDS, netlists,
timing models, parasitics, power and SLVT share differ, and the integration notes give each grade's figures. In the
1.3 GHz top the corridors are blocked on M2, M3 and M5 from the floorplan on, and the grid step writes the corridor
and strap file that the abstract is opened from, so no ECO adds them.

Revision B
----------

Revision B changes two functions of the released block and nothing else. A valid destination route of type blackhole
wins over every policy in the override decision, and IDCODE reads version 1 (32'h1524_C001). Both changes are made as
ECOs on the released, routed databases of both speed grades, so the layouts of revision A are kept apart from the
cells that the change needs. The RTL, reference model, testbench and scripts of revision A stay as they are, and
``make signoff`` still rebuilds releases 1.1 and 1.2 byte for byte.

Changed logic
~~~~~~~~~~~~~

In the slice the change lies in the override decision of the record stage (``rlu_record_stage``), between the record
reads at edge 22 and the result register and group-memory address at edge 23. The policy's win condition gains one
term, so that it holds only while R is not a valid blackhole route::

    policy_wins = policy_valid && policy_tag != 0 && !(route_valid && route_type == TYPE_BLACKHOLE)
                  && (!route_valid || policy_priority > route_priority
                      || (policy_priority == route_priority && policy_length > route_length))

The new term is an AND of ``route_valid`` (the record read flag ``route_read`` and the valid bit 63 of the route
macro's output) with the decode of type 1 from bits 47:46. Through ``policy_wins`` it reaches the endpoints that the
winner selects: the seven address pins of the next-hop group macro (``u_group_memory``), and the result register's
type (2 bits), source bit 0 and prefix length (6 bits). Source bit 1, which marks the tenant default, keeps its
function, because a route that blocks the policy is valid and wins itself. The result tag, the error flag and the
group read enable do not depend on ``policy_wins`` and keep their logic, as does every other register of the slice.

At the top the change lies in the TAP's capture of IDCODE. Bit 28 of the shared data register (``u_tap.data_shift``)
captures 1 under IDCODE in revision B instead of 0. The released top does not hold the version bits as tie cells,
because synthesis merged the constant 0 into the capture logic of bits 31:28, which also carry fail-map bits under
MBIST_STATUS. A metal-only change therefore cannot serve, and bit 28's capture must OR in the IDCODE decode. The
decode of Capture-DR with IR at IDCODE already exists in the released netlist, where it drives the bits that read 1
in both revisions (14, 15, 18, 21, 24 and 26), so bit 28 needs only the one or two cells into which synthesis maps
its new capture function, and the released cells of its old function are swept. Bits 31:29 stay 0 and keep their
logic.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so the ECO takes the patched RTL's own synthesis as the source of the new logic
and copies into the released database only what that logic does not already hold:

1. The patched RTL is synthesized with the level's own synthesis settings. Register and macro instance names are the
   same in both netlists, while gate and net names are not.
2. Both netlists are simulated on the same 16,384 random vectors from their register, macro and port outputs. The
   endpoints (register data pins, macro inputs and output ports) whose values differ are the changed cones, found
   by this query and not by a list of names. The scan outputs, which layout stitches, are left out. Any change
   outside the record stage's result bits and the group macro's address pins in the slice, or outside
   ``u_tap.data_shift[28]`` at the top, stops the ECO.
3. From each changed endpoint the script walks back through the new netlist. A net of the new netlist whose values
   equal those of a net of the released one is taken from the released database. Only the gates whose function does
   not exist in the released netlist are copied in. A changed endpoint keeps its released net and the buffers in
   front of it, the hold buffers of the group macro's address pins among them, and only the first gate ahead of
   those buffers is replaced.
4. The released gates that then drive nothing are swept, repeatedly, and the removed cells are listed. A second
   simulation of the patched netlist must equal the new one at every endpoint.
5. The new cells are placed by detailed placement with every released cell locked. Every released cell and every
   net that the patch does not touch is then held (dont_touch), and the flow's repair sizes, buffers and swaps the
   threshold of the new cells alone, with the flow's setup and hold margins, because the released cells that they
   replace had been sized and moved to fast cells by the flow's repair while synthesis maps mostly small RVT cells.
   Cells that repair adds take the ECO's prefix.
6. The nets whose pins changed are rerouted by incremental global and detailed routing, antennas are repaired, fill
   is inserted again in the freed and taken sites, and the layout's GDS, parasitics, timing views (one corner a
   session) and abstract are written. The flow's full-layout steps are not run again.

The simulation only proposes the reuse of released nets. Equivalence checking proves each ECO netlist equal to the
patched RTL, and the same proof against revision A's RTL must fail.

Cells and timing
~~~~~~~~~~~~~~~~

The override path runs from the route macro's output through the priority and length compare and the winner's
select into the group macro's address pins and the result register. It is the record and next-hop class of the
timing tables. In the released layouts, timed at SS with the flow's parasitics in ``func``, its worst path holds:

==================================  =====================  =====================  ===========================
Path                                1.2 GHz slice          1.3 GHz slice          New logic on it
==================================  =====================  =====================  ===========================
route macro to group macro address  +107.2 ps              +80.4 ps               blackhole term, select
route macro to result register      +143.6 ps              +115.6 ps              blackhole term, select
==================================  =====================  =====================  ===========================

The blackhole term is a four-input AND of ``route_read``, the valid bit and the type bits, one of them inverted,
about 25 ps at SS, and it joins the win condition at its last gate, in parallel with the 8-bit magnitude compare
that sets the path today. The select behind that condition keeps its depth. The new path is therefore expected to
lose about the delay of one gate on the win condition plus the placement of the new cells beside the released ones,
about 30 ps, against a slack of more than +100 ps at 1.2 GHz and +80 ps at 1.3 GHz, once the new cells are sized as
the released ones were. Unsized, as synthesis maps them, they are far slower: in the 1.2 GHz slice 19 of the 48
released cells behind the win condition are SLVT and sized up, and the win signal had a repair inverter of its own.
The repair of step 5 covers this, and the ECO's sign-off times the result.

Hold is not at risk at FF. Every path into the changed endpoints starts at a macro output or a register, and the
released layouts hold those endpoints with margin: at FF, timed with the flow's parasitics, the worst hold into the
group macro's address pins is +29.8 ps (1.2 GHz) and +37.1 ps (1.3 GHz), and into the result register +20.3 ps and
+16.4 ps. A path through the new cells could be shorter than the released one, so the ECO's sign-off times hold at FF on
every new cell. The group macro's address pins keep their released hold buffers, because the ECO
replaces only the driver of each endpoint's net. The TAP's bit 28 is timed in the ``tck`` domain. Its decode starts at the instruction register, which changes
on the falling edge of ``tck``, so the capture is a half-cycle path of 10 ns at 50 MHz and 5 ns in shift and capture
at 100 MHz, still with several ns of slack for two or three gates.

Scan is not changed. The new cells lie only on functional data paths, so the chains, their order and their lengths
stay as released, and capture mode times the new cells at 10 ns.

ECO budgets
~~~~~~~~~~~

Each ECO's sign-off configuration bounds its changes by these counts, which follow from the changed logic above:

=================  ===========================  ===========================
Figure             Slice, each grade            Top, each grade
=================  ===========================  ===========================
cells added        at most 80                   at most 6
cells removed      at most 60                   at most 6
cells resized      0                            0
cells moved        0                            0
nets rerouted      at most 300                  at most 30
=================  ===========================  ===========================

The counts follow from the query of steps 2 to 4 on the released 1.2 GHz slice, run before any layout step: 16
changed endpoints, 40 gates copied in, 35 released gates swept and 132 nets whose pins change. The logic behind the
win condition in the released slices holds 43 to 48 cells on about 107 nets. The bounds add room for the buffers
that repair may add and for the neighbours that the router moves. At the top, bit 28's old function uses three
released gates on ten nets, four of which reach 24 to 40 pins, and its new one one or two gates. Fill and decap
cells are not counted, and the removed cells, which differ between the grades, are listed by name in each grade's
configuration. Make stops when an ECO sweeps cells other than those listed.

What stays frozen
~~~~~~~~~~~~~~~~~

Each revision B configuration starts from that level's released DEF (for the 1.2 GHz top, the monitor access ECO's,
which is the top as shipped) and keeps the ports, pin shapes, pin order, outline, clock tree and placement, and the
grid layers M8 and M9 with their vias (V7 to V9). Only the removed cells are listed as exceptions, by name, since a
cell added in a free site changes nothing that the table keeps. The added cells carry the prefix ``revb_``. The slice has no shapes
on M8 and M9, whose grid lies on M1 to M6 among the signal wires that the ECO reroutes, so its grid is held by the
grid, IR drop and LVS checks of sign-off rather than by the frozen layers. Each grade's revision B
top reads that grade's revision B slice, whose abstract must equal the released one byte for byte, so the top's
routing is not touched for the slice's sake. Its timing models and parasitics differ, and the top is timed with
them.

Make steps
~~~~~~~~~~

``make signoff`` runs revision A as before and then revision B in this order, for the grade that ``GRADE`` selects:

1. Copy the RTL, model, testbench and test cases into ``build/revb/source`` and apply the patches of ``eco/revb``,
   then write the lookup vectors again from the patched model.
2. Synthesize the patched slice and top.
3. Run the slice's ECO on its released database, then its GDS, extraction, timing views and abstract, and compare
   the abstract with the released one.
4. Run the top's ECO on the shipped top's database, with the revision B slice's views, then its GDS, extraction and
   views.
5. Sign off the revision B slice and top, and run the project's checks on their layouts, including the comparison of
   the abstracts with revision A's and, at 1.3 GHz, with the 1.2 GHz grade's.

Later fixes
~~~~~~~~~~~

The released layouts hold no spare cells, so a later functional fix cannot be metal-only unless its logic can be
built from cells already placed. A change of a constant that synthesis kept as a tie cell, or a swap of like pins,
can be made in metal alone. Any other fix needs placed cells, as revision B does. To make a later fix metal-only,
spare gates (a few NAND2, NOR2, inverters, AO22 and flip-flops, inputs tied, marked dont_touch) would have to be
placed over the record stage, the next-hop stage and the TAP. They could take fill and decap sites, as the new cells
of revision B do, without moving a released cell. Revision B does not add them, because they serve no function of
this change and would count against its bound on added cells, so the next revision laid out from RTL is the place to
add them after global placement.

Revision C
----------

Revision C mends three faults of revision B, and of revision A, in which a reset of one clock domain alone clears
state that another domain is still taking through a handshake or a level. Each is a legal input, because any reset
may be asserted alone at any time (interface specification, section Resets of one domain):

- A table read cut by ``rst_n`` could complete with a zero word and no error. The core half cleared its read word on
  the core reset, while the register-port half, reset only by ``csr_rst_n``, already had the acknowledge in its
  synchronizer and took the cleared word as the answer.
- A core reset just after an MBIST run could report failing macros as passing. The slice reset cleared every
  collar's fail flag and the core reset cleared done after the TAP's synchronizer had caught done, so the TAP took a
  cleared map a ``tck`` edge later.
- With ``tck`` stopped after MBIST_START, any later core reset erased the tables. The start level falls only once the
  TAP has seen done, and the core forgot on its reset that it had finished the run for that level, so it ran March
  C- again.

It also mends a fault of the TAP that involves no reset. A second MBIST_START whose Update-DR met the TAP's sight of
the core's done could clear the seen flag or keep the start level up, so the level never fell. MBIST_STATUS then
never read done, and no later start ran March C- until ``trst_n``. A start given while the level is high is legal
input, and the interface specification gives its outcome (section MBIST).

Revision C is made by ECO on revision B's final databases of both speed grades, as revision B was made on revision
A's. IDCODE reads version 2 (32'h2524_C001). Revision A's and revision B's RTL, testbench, scripts and constraints
stay as they are, so make still rebuilds their databases, which are the start of revision C's ECOs.

Changed logic
~~~~~~~~~~~~~

The mend of the resets keeps every state that a handshake or level of another domain relies on out of the reset of
the domain that holds it, and nothing else. The TAP's mend changes the priority of its start level and status
flip-flops:

========================================  ==========================================  ==============================
State                                     Revision B                                  Revision C
========================================  ==========================================  ==============================
read word (``u_table_ctrl_core``)         cleared by ``rst_n`` and at each access     no reset, loaded only from a
                                          start, then ORed with every answer          slice's answer
MBIST start synchronizer                  cleared by ``rst_n``                        no reset
(``u_mbist_seq.u_start_sync``)
MBIST done (``u_mbist_seq``)              cleared by ``rst_n``                        cleared when the synchronized
                                                                                      level is low, in reset too
fail flag of each collar                  cleared by the slice reset and at a start   cleared at a start only
MBIST start level and status (``u_tap``)  a start in Update-DR wins over the sight     the sight of done wins
                                          of done
========================================  ==========================================  ==============================

After a core reset the sequencer's three settle cycles end in one of three ways: the level high with done set opens
the ports without a run, the level high with done low runs March C- from its start, and the level low clears done and
opens the ports. A core reset during a run therefore still restarts it, and a start given during a core reset still
runs once the reset ends. The TAP's capture of IDCODE changes in bits 28 and 29 of ``u_tap.data_shift``.

The table handshake needs no more than the word. The core half still drops its acknowledge and abandons an access on
its reset, and its request synchronizer, reset by ``rst_n``, reads low for two cycles after the reset. If the
register-port half had caught the acknowledge, it takes the word read before the reset, which no reset clears. If
not, the core half sees the request still high after the reset and performs the access again, and its answer
reloads the word with the same row's value, so a word that the register-port half samples while it is reloaded does
not change. A write that runs again stores the same word. An access that runs again while the request has already
fallen is finished and its answer dropped, as after a reset of the register-port half.

The start synchronizer has no reset. ``trst_n`` clears the start level itself, at once, and the synchronizer
follows the level within two ``clk`` edges, so ``trst_n`` reaches the core only through a synchronized level. Because
the core reset no longer clears the synchronizer, done falls in reset whenever the level is low. At power-up
``trst_n`` clears the level and the third ``clk`` edge of the core reset clears done. The synchronizer must not be
cleared by ``trst_n`` directly, because that clear comes at any point of a ``clk`` cycle and could split the
sequencer's state and done across one edge (design review, row 54). The fail flags have no defined value
until the first run starts, which the TAP never shows, because it takes the map only once it has seen done.

In the TAP, the start level falls on the falling edge of ``tck`` after done is seen even when Update-DR holds a
start, and the rising edge that sees done sets the seen flag even when it leaves Update-DR. The status flip-flops
take a start only at the rising edge that leaves Update-DR, half a cycle after the level's flip-flop took it, so they
clear the seen flag and set started only when the level is high. A start that came as the level fell then leaves
the status showing the run that has just ended, and one given later, with the level low, starts a run of its own.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The ECO follows revision B's steps (section Revision B, How the ECO is made), with the patched RTL of revision C
synthesized and compared with revision B's final netlists. Four things are new in the query that finds the changed
cones:

1. A quarter of the vectors give every source a probability of 1/256, 1/16, 15/16 or 255/256 of being 1. With only
   even vectors, a collar's compare of a 64-bit macro word is 1 on every vector, so the query took it for a constant
   and proposed to sweep the compare logic of all 20 collars. Revision B's four patches are byte for byte the same
   with the new vectors.
2. Registers are matched by their RTL name without the type that synthesis appends, because a register whose reset
   or enable changes (the read word, done) is mapped to another kind of flip-flop and gets another suffix.
3. A clear or preset pin of a released register whose new mapping has none must hold its inactive value. The start
   synchronizer's two clear pins are such pins, on a net that the core reset's other loads share, so each pin alone
   moves to the tie-high net of its own flip-flop's preset pin, and the core reset's net keeps its other loads.
4. The sequencer's changed endpoints are copied gate for gate from the new netlist, taking only registers, macros
   and ports from the released one by name. Their next state reads wide conditions of the spine (every slice queue
   empty, no operation valid) that the vectors seldom meet, so a released net that matches a new one on every vector
   can still differ from it there. The read word's and the collars' cones reuse released nets, and the proofs of
   equivalence check every ECO netlist.

Cells and timing
~~~~~~~~~~~~~~~~

The changed cones are small and lie off the critical classes of the timing tables. In the slice, each collar's fail
flag is one gate on the compare that the collar already holds, on a path from the macro output through the
compare, the same class as the collar's released path. At the top, each bit of the read word becomes one AO32 cell
that reloads it from the answer, on the read-back path from the slices, and the sequencer's next-state logic changes
by a few gates behind its synchronized start. The TAP's start level, started and seen flags change by a few gates
on ``tck`` paths, which have at least half of its 20 ns period. The ECO's repair sizes these cells with the flow's margins, as in
revision B, and its sign-off times them. Hold at FF is covered in the same way, and every path into the changed
endpoints starts at a register or a macro output. The moved clear pins are tied and carry no timing.

The ECO times its repair with test mode held off, as every at-speed mode of sign-off does. In the flow's mode, which
leaves test mode free at the at-speed period, the sequencer's new cells lie on paths from the TAP's test mode register
through the scan bypass of the core reset synchronizer, which are static at speed and have 10 ns in shift and
capture, and repair would otherwise spend cells on them.

At the top the copied gates meet nets that cross the spine, and a gate started at the mean of its released neighbours
can land far from the new gates that it feeds. The top's ECO therefore moves each new cell, three times over, to the
mean of the cells that it meets on nets of at most 16 pins, and repairs with a fifth of the slew and load limits in
hand, because repair sees placement's wire estimates and not the routes. Any released cell that repair moves is put
back, and the ECO stops if one is left changed.

Moving to the mean can still leave a chain of gates zigzagging when each gate has far side inputs. At 1.2 GHz the read
word's load enable ran from the slices' valid at x 199 um to a gate at 302 um and back to the read word near 150 um,
which no repair of sizes and buffers won back. The 1.2 GHz top's ECO therefore lays the new gates of every path that
fails before repair on the straight line between the released pins at its ends, worst path first, and leaves each
gate where the first such path puts it. At 1.3 GHz the spread placement met setup, and laying the paths straight
there cost more repair cells and slack, so that grade keeps the spread placement.

After routing, both tops' ECOs extract the new wires and repair the new cells once more, with the same margins and
with test mode free for slew and load. The sequencer's copy of the reset bypass takes test mode, which the timing
repair holds off, so its inputs are constant there and their slew would go unrepaired. Cells that this round adds,
moves or resizes have their nets routed again.

Scan is not changed. The changed endpoints are the data pins of released flip-flops and two clear pins of
synchronizer flip-flops, so the chains, their order and their lengths stay as in revision B.

ECO budgets
~~~~~~~~~~~

The query of the changed cones, run on revision B's final netlists before any layout step, gave these counts:

======================  =================  =================  =================  =================
Figure                  Slice, 1.2 GHz     Slice, 1.3 GHz     Top, 1.2 GHz       Top, 1.3 GHz
======================  =================  =================  =================  =================
changed endpoints       20                 20                 81                 81
gates copied in         33                 41                 171                181
gates swept             35                 71                 231                226
nets whose pins change  150                205                558                601
======================  =================  =================  =================  =================

At the top the swept gates are mostly the read word's released logic, the repair buffers in front of it, the
sequencer's next-state logic, which is copied whole, and a few gates of the TAP. Each revision C configuration bounds its ECO by these figures
with room for the buffers that repair adds. At the top repair buffers the read word's 64 new gates, their shared load
enable and the sequencer's copied logic with up to about 160 cells, as the flow's repair had buffered the released
gates that they replace, so the top's bound on added cells is 350.

=================  ===========================  ===========================
Figure             Slice, each grade            Top, each grade
=================  ===========================  ===========================
cells added        at most 100                  at most 350
cells removed      at most 100                  at most 250
cells resized      0                            0
cells moved        0                            0
nets rerouted      at most 400                  at most 900
=================  ===========================  ===========================

What stays frozen
~~~~~~~~~~~~~~~~~

Each revision C configuration starts from that level's revision B final DEF and keeps what revision B's keeps. The
removed cells are listed by name, and the added cells carry the prefix ``revc_``. Each grade's revision C top reads
that grade's revision C slice, whose abstract must equal revision A's byte for byte.

Make steps
~~~~~~~~~~

``make signoff`` signs off revision C, the revision that is handed off, for the grade that ``GRADE`` selects. Its
build step lays out revision A's levels from RTL, makes revision B's ECOs on them and revision C's on those, and its
sign-off and check steps run on revision C's layouts. ``make signoff-revision`` and ``make signoff-revb`` still sign
off revisions A and B. Revision C's own checks compare its abstracts with revision B's and prove the slice's ECO
netlist equal to revision C's RTL and different from revision B's, and the top's different from revision B's by
sign-off's rtl check.

Figures
-------

The locked limits hold the periods, uncertainty, port budgets (375 ps in and 330 ps out on the lookup ports and 5 ns
each way on the register port), cell ceilings, IR shares, routing layers and three bench goals. The workload run
prints ``FIGURE lookups_per_cycle`` (at least 1.99), the latency run ``FIGURE latency_cycles`` (at most 30) and the
MBIST run ``FIGURE mbist_cycles`` (under 5,000). The project's own scripts measure utilization, channel width, SLVT
share (at most 35%), chain balance, insertion delay and skew, and the test specification lists them. Flat timing
of the whole hierarchy runs in ``make check-flat-timing``, and the MBIST workload's IR drop in a second sign-off run
of the top, both as steps of ``make signoff``.
