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

=======  =============  ===============================  ======================  ==========
Level    Module         Instances                        Cells (estimate)        Macros
=======  =============  ===============================  ======================  ==========
top      ``rlu_top``    1                                17,000                  none
slice    ``rlu_slice``  ``u_slice_0`` to ``u_slice_5``   27,000 each             20 each
=======  =============  ===============================  ======================  ==========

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

``rst_n`` and ``csr_rst_n`` are synchronized in their own domains by ``rlu_reset_sync``, which asserts at once,
releases after two flip-flops and is bypassed in test mode so that scan controls the reset. Logic behind them uses a
synchronous reset, because the ASAP7 scan flip-flops have no asynchronous one. Only the synchronizers and the TAP
state, instruction and MBIST start flip-flops reset asynchronously, and they are kept off the chains. ``trst_n``
clears the TAP directly as IEEE 1149.1 requires, with recovery and removal timed against ``tck``.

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
``tab_rvalid``                out        one pulse for every table access when done
``tab_rdata[63:0]``           out        read word zero-extended, 0 for a write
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

``QUEUE_DEPTH`` (1 to 3, default 2) moves the top's size more than anything else. It is set after the first
synthesis, to the depth whose top cell count lies nearest the planned 17,000 among the depths whose workload run
reaches 1.99 lookups a cycle with tenants drawn uniformly from the 192 served tenants. The run figures and cell counts
for each depth are recorded in the runs table.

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
project writes its own for all four. The kit's views carry placeholder internal power, so every macro is made to draw
exactly the specification's figure for IR analysis (2.5 mW for a 256-row macro and 1.5 mW for a smaller one, each
accessed every cycle), which is 2 x 2.5 + 18 x 1.5 = 32 mW of SRAM a slice. Figures that rest on these models are
estimates.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a 4:3 rectangle, routed on M1 to M6, with every port on its long edge facing the spine. A 15 x 15 um
keep-out, blocked for placement and for M1 to M6, stands at the corner away from the spine and holds the chip's
process and voltage monitor.

At about 0.13 um2 a cell, 27,000 cells need 3,500 um2. With 7,285 um2 of macros at 53% utilization and the 225 um2
keep-out, the slice needs (3,500 + 7,285) / 0.53 + 225 = 20,570 um2, which is 165.6 x 124.2 um at 4:3. The first
floorplan uses 165 x 124 um, and the outline is derived again from the synthesized cell area.

Macro columns
~~~~~~~~~~~~~

In its own frame the slice has its ports on the south edge and the keep-out at the north-east corner.

* The destination trie forms a U in the west half. Levels 0 to 3 climb a column at the west edge (mirrored, pins
  east) and levels 4 to 7 come back down the next column (pins west), with the level logic in the channel between
  them. Four 21.6 um macros with 2 um halos make a column of 92.4 um.
* The source trie mirrors it in the east half. Its outer column ends below the keep-out, where 124 - 15 = 109 um of
  height remains.
* The centre column holds the route and policy records side by side (16.72 + 8.93 = 25.65 um wide) above the tenant
  table, with the next-hop groups above them. The stack is 11.2 + 42.0 + 21.6 = 74.8 um, about 81 um with halos.
  Stacking the four macros would take 116.8 um of the 124 um and leave no room for hold buffers.

Both tries end at level 7 near the south edge beside their records, and the result leaves at the south centre. The
five macro columns take 4 x 16.72 + 25.65 = 92.5 um of the 165 um width, which leaves about 72 um for the two level
channels, the channels beside the centre column and the halos.

A slice has 251 signal pins on its south edge (114 in, 137 out), about one every 0.66 um, which the vertical layers
take easily.

Top
~~~

The top is two rows of three slices around a horizontal spine of shared logic, routed to M7 with M8 and M9 for power
only. The top row is placed R0 with its ports facing down and the bottom row MX with its ports facing up, so every
keep-out is at an outer corner of the die. Channels between slices and between a slice and the die edge are 10 um
(the specification allows 12 um).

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

M4 (48 nm pitch) and M6 (64 nm pitch) give 20.8 + 15.6 = 36.5 horizontal tracks a micron. At half use, 725 wires
need 725 / 18.2 = 40 um, which is the spine height. The die is then 3 x 165 + 4 x 10 = 535 um wide and
2 x 124 + 40 + 2 x 10 = 308 um high.

Port 0, the register port and the clock and reset pins are at the west end of the spine, and port 1 and JTAG at the
east end. Each slice's scan pins are on the die edge beside it. The landing buffers, queues, arbiter and issue
registers sit at the spine centre, so the arbiter's loop is local and each issue register reaches its slice in one
cycle.

Clocks
------

``clk`` enters at the west end, runs a trunk along the spine to its centre, and branches in balance to the six slice
clock pins and the spine flip-flops. Top flip-flops that talk to a slice are balanced against the slice's internal
insertion delay, taken from its timing model. Macro clock pins hang on the slice's register tree. Clock gates with a
test enable (``ICGx1`` behind ``rlu_clock_gate``) stop idle pipeline stages and result-buffer entries. ``csr_clk``
serves only the table controller's half at the west end, and ``tck`` only the TAP at the east end. Every crossing
between the three goes through a two-flip-flop synchronizer behind ``rlu_sync`` or a four-phase handshake.

Power
-----

The slice grid has M1 rails and M5 and M6 straps that cross the macros' M4 straps, with its supply pins on M6. The
top adds M7 straps over the slices onto those pins, and wide M8 and M9 straps. Bumps stand on a 50 um grid over the
whole die, VDD and VSS in a checkerboard, which gives 11 x 6 = 66 bumps on 535 x 308 um and about four VDD bumps over
each slice. The top's IR analysis feeds each bump at the M9 strap points under a 16 um landing pad.

The specification allows 3% static drop per rail at 1.25 times the peak workload. Static drop is proportional to
current, so that is 3 / 1.25 = 2.4% at the workload's own power. The drops of the two levels add, and the budget is
shared as 0.6% for the slice (from its M6 pins to the rails) and 1.8% for the top (from the bumps to the slice pins
and the spine). The slice's share is the tighter one, with 32 mW of SRAM in about 0.02 mm2 on M6 and below.

Two workloads are analysed: full-rate lookups, with the activity of a run that keeps one slice at one lookup a cycle
from both ports, and all-macro MBIST, with every macro accessed every cycle. The first is the signed-off run and the
second is a run of the same configuration.

Test
----

Every slice has 8 placement-ordered chains within 2% of each other, each ending in a lockup latch on the slice
clock. The top has 48 chains. ``scan_in[k]`` feeds chain k mod 8 of slice k / 8, whose output enters a segment of
spine flip-flops that ends at ``scan_out[k]``. A lockup latch stands wherever a chain passes between clock trees.
The TAP state and instruction registers, which hold scan mode, are not on a chain.

Each slice runs March C- over its 20 collars in parallel: 10 operations on each of 256 addresses, 2,560 operations,
about 2,600 cycles counted from the first operation. With the synchronizers, the drain of 32 cycles and the port
closing, a run stays well under the specification's 5,000 core cycles. The chains, the TAP and both procedures are
described in the test specification.

Resets and mode changes
-----------------------

No port accepts a transfer while the logic behind it is in reset. A core reset drops every lookup in flight without a
result and keeps the tables. A register-port reset leaves the core running, and a TAP reset leaves the core and MBIST
running. MBIST_START is held as a level in the ``tck`` domain until the core's done returns, so a start during a core
reset is taken when the reset ends and a core reset during a run restarts it. Leaving scan mode requires ``trst_n``,
``rst_n`` and ``csr_rst_n``. The interface specification gives each case in full.

Figures
-------

The locked limits hold the periods, uncertainty, port budgets (375 ps in and 330 ps out on the lookup ports and 5 ns
each way on the register port), cell ceilings, IR shares, routing layers and three bench goals. The workload run
prints ``FIGURE lookups_per_cycle`` (at least 1.99), the latency run ``FIGURE latency_cycles`` (at most 30) and the
MBIST run ``FIGURE mbist_cycles`` (under 5,000). The project's own scripts measure utilization, channel width, SLVT
share (at most 35%), chain balance, the MBIST workload's IR, flat timing, insertion delay and skew.
