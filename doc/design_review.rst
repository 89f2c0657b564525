Design review
=============

Before design work began, the plan was checked by working concrete cases through it: normal traffic, resets, errors
and mode changes, and a recount of its budgets. Every fault below was shown with a failing case, and the plan was
fixed for each. A second pass over the field-level decisions found rows 18 to 23. The monitor access ECO of release
1.1 was reviewed in the same way from the requirements and the plan before its scripts were written, and rows 33 to
38 are its findings. The plan of the 1.3 GHz grade (design plan, section Speed grade 1.3 GHz) was reviewed in the
same way after its first layouts at 0.769 ns (runs F1 and G1 to G2), and rows 39 to 44 are its findings. Row 45 is
a change that the grade's closure made later. Revision B (design plan, section Revision B) was reviewed in the same
way from the requirements, the specification and its plan before any of its ECO scripts was written, working the
commonest case, then the edges and then the budgets, and rows 46 to 53 are its findings. Revision C (design plan,
section Revision C) was reviewed from the requirements, the specification, its plan and its RTL after the first trial
of its ECO, working every reset of one domain against each handshake and level at the real clock ratios, and rows
54 to 56 are its findings.

The last column names what shows the fix. ``+test=NAME`` is a run of the top testbench, S1 to S27, T1 to T35, E1
to E4, F1 to F8 and G1 to G8 are runs of the runs table, a sign-off check is named as the sign-off command names it,
and a make target is one of the project's own checks in the test specification, section Project checks. Every
testbench run, sign-off check and project check named here was last run in S27, T35 and E4 and in F8 and G8, the two
``make signoff SIGNOFF_FLAGS=--release`` runs of release 1.2 (1.2 GHz and 1.3 GHz grades) from one clean checkout at
commit 2026c4f, where the 1.2 GHz grade's checks read the ECO's layout. Those that rows 46 to 56 name for revisions B
and C were last run in their release runs, B5 to B8 and C13 to C16.

The recount found these sound: the request, result and address field widths, the 28-cycle latency, the macro area of
7,285 um2 a slice and the slice outline, the trie columns beside the keep-out, the pin counts against the edges, the
spine height, the MBIST length, the chain arithmetic and the IR estimate. The spine was later made taller within the
fixed outline, from 40.23 to 52.11 um, because its centre ended global routing over capacity (runs T25 to T27).

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With one issue a port per cycle, a request of port 0 and one of port 1 in the same slice queue cost port 1 an
       issue slot that it never recovered. Random tenants gave 1.89 lookups a cycle at queue depth 2.
     - serious
     - The arbiter issues up to two lookups a port per cycle, one on each result lane, and each result buffer takes
       two writes a cycle. The queue depth is chosen among the depths that meet the throughput goal.
     - ``+test=workload`` and the sign-off goals
   * - 2
     - With the slice queues two spine cycles from the ports, a freed entry was known at the port three cycles after
       issue. A port streaming to one slice got 1/6 to 1/3 of a lookup a cycle.
     - serious
     - Landing buffers of 5 entries, the slice queues, the arbiter and the issue registers sit at the spine centre.
       A port's ready comes from landing and result credits counted at the port end.
     - ``+test=twoslices``, ``+test=onequeue``
   * - 3
     - With credits taken at issue and ``rsp0_ready`` held low, port 0's lookups filled the heads of the shared queues
       and port 1 stopped within about 100 cycles although its consumer was ready.
     - serious
     - The result credit is taken at acceptance and returned at delivery, so every lookup has a result-buffer entry.
       36 entries cover the 30-cycle loop and queue waits.
     - ``+test=backpressure``
   * - 4
     - A /32 could not be stored. 10.1.2.3/32 under 10.0.0.0/8 returned the /8, because level 7 covered /28 to /31
       only.
     - serious
     - Level 7's external bitmap marks the 16 /32 prefixes, and its result index counts both bitmaps.
     - ``+test=tables``, ``+test=vectors``, the reference model's self-test
   * - 5
     - A request for tenant 200 (bits 7:5 = 6) had no queue, slice or merge input, and never got a result.
     - moderate
     - Tenants 192 to 255 go to slice 0, which returns one error result without reading its tables.
     - ``+test=errors``
   * - 6
     - A ``csr_rst_n`` pulse during a slow access left the old access in the core half, and its acknowledge was taken
       for the first access after the reset, which was lost. A toggle handshake also lost its parity.
     - serious
     - Four-phase handshake. After its reset the ``csr_clk`` half waits for the core half's synchronized idle, and
       the core half finishes an access in flight and discards its answer.
     - ``+test=resets`` (``csr_rst_n`` during a broadcast write under traffic, then a read in the first cycle
       after)
   * - 7
     - A table write during MBIST was acknowledged and lost, or overwrote March data and failed a good macro. A read
       returned March data.
     - serious
     - Table accesses are held without acknowledge while MBIST is pending or running. Top registers still answer.
     - ``+test=mbist`` (a write and a read held over a run)
   * - 8
     - With ``trst_n`` synchronized in the ``tck`` domain, the TAP ignored the first TMS edges after release and
       loaded no instruction.
     - serious
     - ``trst_n`` clears the TAP state and instruction registers asynchronously, with recovery and removal timed.
       The tester holds TMS at 1 while ``trst_n`` rises.
     - ``+test=tap``, ``+test=resets`` (IDCODE from the first ``tck`` edges after ``trst_n``)
   * - 9
     - MBIST_START given during a core reset was dropped, and done never rose.
     - moderate
     - The start is held as a level in the ``tck`` domain until the core answers. MBIST_STATUS has a started bit.
     - ``+test=mbist`` (second run, started during ``rst_n``)
   * - 10
     - A read with slice code 7 collected six answers over six cycles, and a stray one went to the next access.
     - moderate
     - A read with slice code 7 and any access with slice code 6 end with ``csr_err`` and issue nothing.
     - ``+test=errors``
   * - 11
     - Route records, policy records, next-hop groups and tenant table stacked in one column took 116.8 um of the
       124 um slice height, with no room for hold buffers.
     - moderate
     - Route and policy records side by side above the tenant table, next-hop groups above them, about 81 um with
       halos.
     - run S1, ``check-slice-floorplan`` (run S22)
   * - 12
     - A next-hop read (0.24 ns) and a 16 x 8 product in one cycle needed about 0.62 ns of RVT logic against 0.49 ns.
     - moderate
     - The override decision addresses the next-hop macro in the record read's cycle, so the read, the product and
       the member sum each get a cycle. Latency stays 28.
     - run S1 (the product path passes), sign-off slack (runs S6 and S22)
   * - 13
     - MBIST waited for the result buffers to empty, so a consumer holding ready low stopped it and its cycle count
       had no bound.
     - minor
     - MBIST waits only for the slices and the queues that feed them, and the count starts at the first March
       operation.
     - ``+test=mbist`` (port 0 stalled with its result buffer full)
   * - 14
     - With ``scan_en`` and test mode free in ``func``, the lockup-latch paths showed as unlisted crossings.
     - minor
     - ``func`` and ``mbist`` hold both at 0 by case analysis.
     - sign-off crossings and sdc in every mode
   * - 15
     - With collar select held in both ``func`` and ``mbist``, the path from its register to the macros was never
       timed.
     - minor
     - ``mbist`` leaves collar select free.
     - sign-off slack in ``mbist`` at SS and FF
   * - 16
     - Leaving scan mode kept pattern state, so valid bits and credit counters were random.
     - minor
     - Leaving scan mode requires ``rst_n`` and ``csr_rst_n``.
     - ``sim-scan-top`` (ends with the resets and one lookup), ``+test=tap``
   * - 17
     - The fail map changed while ``tck`` captured it during a run.
     - minor
     - The fail map is captured only once the synchronized done is set.
     - ``+test=mbist`` (a status read during the run shows started and not done)
   * - 18
     - A start level left high after scan started MBIST at a later core reset and erased the tables.
     - serious
     - ``trst_n`` clears the start level, and leaving scan mode requires ``trst_n`` as well.
     - ``+test=tap``, ``sim-scan-top``
   * - 19
     - MBIST could start while accepted lookups were still on the request spine, which then met March operations in
       the slices.
     - serious
     - MBIST starts only when both port ends are closed with all landing credits home, and the queues, issue
       registers and slices are empty.
     - ``+test=mbist`` (fourth run, started while both ports run at full rate, so lookups accepted up to the
       closing are still on the spine)
   * - 20
     - The IR analysis took its activity at one third of a slice's lookup rate, so the slice grid was never checked
       at full rate.
     - moderate
     - The slice's activity comes from a run that keeps one slice at one lookup a cycle.
     - ``+test=hotslice``, sign-off power and ir of the slice (run S22, 0.22%) and of the top with all six slices at
       that power (run T31, 1.59%)
   * - 21
     - With both ports on one slice, one port could be refused the last free queue entry in every cycle and locked
       out.
     - serious
     - The ports alternate for the last free entry of a slice queue.
     - ``+test=hotslice`` (each port keeps at least 0.4 lookups a cycle)
   * - 22
     - A core reset during MBIST left the run with no defined end.
     - moderate
     - The start level is held until the synchronized done returns. A core reset restarts the run, and the ports
       stay closed until it completes.
     - ``+test=mbist`` (fifth run, ``rst_n`` pulsed in the March). It first found both ports open for a few cycles
       after the release; the sequencer now keeps them closed until its start synchronizer has settled.
       ``+test=resets`` pulses ``rst_n`` 0 to 9 cycles after a start and twice with ``tck`` parked, and requires
       the ports to accept nothing for a whole run after each release.
   * - 23
     - Capture relied on the three clock pins being aligned within 8 ps.
     - moderate
     - The tester pulses one clock per capture cycle. Shift keeps common clocking with lockup latches.
     - sign-off slack in ``capture`` at SS and FF

Changes during implementation
-----------------------------

Later work changed the plan in nine places. Each change is listed with the case that failed before it, and the design
plan describes the design as changed.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 24
     - With the macro clock pins on the slice's register tree, the tree put 260 ps of skew between the macros and
       their neighbouring flip-flops. Repair inserted 2,662 hold buffers, and hold still missed by 61 ps.
     - serious
     - The macros get a clock tree of their own from the clock port, which reaches them about 30 ps ahead of the
       registers' mean. 562 hold buffers then closed hold.
     - runs S3 and S4, sign-off slack (runs S6 and S22)
   * - 25
     - Synthesis folded the reset synchronizers' scan bypass into the resets of about 430 registers, so the raw
       ``rst_n`` and ``csr_rst_n`` reached them past the case analysis on test mode. The crossings check passed 16
       of 18 items.
     - serious
     - The bypass select is a kit cell (``AO22x1``) instantiated in the synchronizer, which synthesis keeps whole.
     - sign-off crossings on the synthesized top (18 of 18), ``+test=tap`` (SCRATCH cleared by ``csr_rst_n`` in
       SCAN_MODE)
   * - 26
     - Both ports accepted a request at the first ``clk`` edge after ``rst_n`` fell, because their registered ready
       was cleared only through the synchronous reset.
     - serious
     - The core reset clears ``reqP_ready``, ``rspP_valid`` and the port end's reset copy at once, and ready rises
       only after the copy.
     - ``+test=resets``
   * - 27
     - The TAP updated its instruction, test mode and MBIST start level on the rising edge that leaves Update-IR,
       Update-DR and Test-Logic-Reset, half a ``tck`` cycle later than IEEE 1149.1.
     - moderate
     - They update on the falling edge of ``tck`` in those states, and still clear on ``trst_n`` at once.
     - ``+test=tap`` parks ``tck`` low after the falling edge in Update-DR, and MBIST_START must still close the
       ports, run and reopen them. It parks ``tck`` in the same way after the falling edge in Update-IR with
       SCAN_MODE, and the reset bypass must then open the ports sooner than the synchronizer does
   * - 28
     - On the placed top, 14 endpoints missed on paths from the core reset synchronizer near the spine centre to the
       result buffer's read logic at the west end, about 250 um and a deep fan-out in one cycle.
     - serious
     - Each port end, the spine units and each slice take the core reset from a register of their own, and each
       slice registers it once more. The worst core-reset path went from +1.5 to +70.5 ps when placed.
     - runs T2 and T3, placed timing of the top, ``+test=resets``
   * - 29
     - At queue depth 2 the block sustained 1.9923 lookups a cycle over 40,000 uniform lookups a port, and the
       testbench's workload run 1.9905, barely above the goal.
     - moderate
     - A full slice queue admits a word in the cycle its stored head issues. Depth 2 then sustains 1.9996.
     - ``+test=workload`` and the sign-off goals. ``+test=tables`` ends by stopping every slice for a broadcast write's
       slot while a port has two stored heads, so that a third heads a queue of two that both landing heads want,
       and requires every lookup back once and in order
   * - 30
     - The specification sizes the whole block at about 179,000 cells and 120 macros as placed. At queue depth 2 the
       block had 104,052 cells as placed (runs S9 and T13), far below it, while depth 3 also meets the throughput
       goal and comes nearer.
     - moderate
     - ``QUEUE_DEPTH`` is 3. The plan gives the table of depths (section Queue depth) and the size of each level
       beside the specification's estimate (section Levels, clocks and modes).
     - ``+test=workload``, ``+test=hotslice``, ``+test=twoslices`` at depth 3, and the sign-off goals
   * - 31
     - Global routing of the slice ended 88 tracks over capacity (run S9), because the table read-back brought all
       20 macros' words into the centre channel. An ECO would have started from a route that did not fit.
     - moderate
     - Each trie reduces its eight level words to one registered word beside its columns (``rlu_table_readback``),
       so ``tab_rvalid`` comes two edges after the read instead of one. The top gives a slice its next table access
       only after ``tab_rvalid``, so no other unit changes.
     - runs S10 to S17, ``+test=tables`` (every memory of every slice read back), ``+test=errors``
   * - 32
     - Bits 3:0 of the next-hop stage's low partial product never carry into the member index. Synthesis removed
       them, and the one-to-one equivalence job stopped on them as registers without a partner.
     - minor
     - The stage registers bits 19:4 alone.
     - the one-to-one equivalence job in CI, ``+test=workload``
   * - 33
     - Six M7 straps meet each keep-out, not five: the sixth straddles its east edge (x 164.158 to 164.702 um against
       the edge at 164.592 um beside ``u_slice_0``), and the scan input nets also cross every keep-out on M7. An
       abstract built from the five whole straps would show the sixth and those nets neither as pins nor as
       obstructions, and a chip via or wire there would short.
     - moderate
     - The ECO takes every strap shape that meets a keep-out, clipped to it, as a pin shape. The abstract keeps M7
       blocked but for those shapes and blocks V6 over each keep-out except under them, so the chip's vias land on
       the straps alone.
     - the ECO's log (six straps at every keep-out), ``make check-top-floorplan`` on the ECO's layout and abstract,
       ``make check-monitor-route``, which routes 16 signals from each keep-out through its corridor
   * - 34
     - Only the corridors were to be checked. With M2, M3 and M5 blocked at y 0 to 4.32 um, the cheapest new climb of
       ``net365`` is an M5 stub just above y 4.32 um, inside the keep-out of ``u_slice_4``, and three rerouted nets
       would still pass.
     - moderate
     - The keep-outs stay blocked on M1 to M6 in the top's database during the ECO, and the ECO stops on any shape of
       the block in a keep-out on M1 to M6 or in a corridor on M2, M3 and M5. The floorplan check holds both.
     - the ECO's log, ``make check-top-floorplan`` and its bad copy with a wire moved into a corridor
   * - 35
     - The monitor's current has no budget, and the top reads 1.592% against its 1.8% share of the drop.
     - moderate
     - The plan gives each monitor 1 mW as an allowance, with an estimated 1.6 mV (0.23%) at a single tap. Sign-off's
       IR analysis has no load at the keep-outs, so the chip's own analysis must include the monitors.
     - none: the estimate is in the plan, section Monitor access, and the README lists it as open
   * - 36
     - Three rerouted nets were counted, but the router may move neighbours, and the plan said that the block's wires
       keep their spacing from a corridor because the router treats the blockage as metal, which only the rerouted
       nets ever saw.
     - minor
     - The ECO's sign-off compares every net of its layout with the released one and counts each changed net, so a
       moved neighbour fails its goal of three. The plan gives the condition that holds: no shape of the block on M2,
       M3 or M5 in a corridor, with the chip spacing from the abstract's obstructions as from wide metal.
     - the ``frozen`` check and the ``nets_rerouted`` goal of the ECO's configuration
   * - 37
     - The plan kept M4 and M6 because freeing them would cut the supply pair that feeds the scan input rows. M4
       carries no supply, and the pair is tapped by seven M7 straps over those rows.
     - minor
     - The plan keeps M4 and M6 because they run along the edge and carry the scan input nets and the pair.
     - none needed: a wording fault
   * - 38
     - The corridor's M5 tracks were counted at the minimum spacing, where the LEF asks 0.072 um from an obstruction,
       the Top section placed every keep-out at an outer corner of the die, and the corridors leave M5 density to
       the chip unsaid.
     - minor
     - The tracks are counted on the layout's track grid with the obstruction spacing (310 on M5), the wording is
       corrected, and the plan and the integration notes give the chip the density of M2, M3 and M5 there.
     - ``make doc-figures``, whose tables ``make handoff`` holds to the build
   * - 39
     - The plan gave the top's input paths about 300 ps of logic. On release 1.1 at 0.769 ns the path from
       ``req1_valid`` into ``u_port_end_1.result_count[5]`` has 769 - 375 - 25 - 31.4 (setup of its flip-flop) - 41
       (both derates) - 27 (the register's clock ahead of the budget's reference) = 269.5 ps against 317.7 ps of path.
       Nine of its ten cells were already SLVT, so fast cells and sizing alone leave it about 18 ps short.
     - moderate
     - The plan gives the input budget as 270 to 290 ps with each term, and names synthesis and repair at the new
       period as the means, which restructured the credit counters. An RTL fallback is named: the counters' next
       values formed a cycle ahead and selected by accept and deliver, with a row of its own if it is ever needed.
     - sign-off slack of ``rlu_top_1300`` at SS in func and mbist, and its port skew
   * - 40
     - The layout flow times ``tck`` at 20 ns against ``clk`` at 0.769 ns, and repair padded the falling-edge crossings
       from ``tck`` into ``clk`` for hold: ``u_tap.mbist_start`` into the MBIST start synchronizer carries 15 delay
       cells (640 ps) against its 769 ps bound, and a ``tck`` lockup latch into a port-end scan input 16 (611 ps).
       One more buffer would fail func. Only shift and capture time these crossings for hold, and they launch them
       half a 10 ns period ahead of the capturing edge.
     - moderate
     - None. Dropping that hold in the flow's mode alone (run G3) freed the paths, but the new placement ended global
       routing one track over in the spine's centre and cost the top 8 ps of final setup slack, so the grade keeps
       the padding, and sign-off times the bound in func and mbist.
     - sign-off slack of ``rlu_top_1300`` in func and mbist at SS
   * - 41
     - Where every pin of a short input path was setup-critical, the hold ECO's guard still put the buffer at the
       register, and the rule's log kept only its last lines. ``req1_data`` into ``u_port_end_1.spine_request`` is one
       path for setup and hold, so a bit at 22 ps of hold and 25 ps of setup would end about 4 ps short of setup.
     - moderate
     - Such a register keeps no buffer while it holds the floor, which covers flat timing's earlier reference (22 ps,
       row 45), and the ECO stops otherwise. A session at SS after the ECO fails on any negative setup slack, and the
       rule prints every guard decision.
     - the ECO's log and ``eco_setup_check.log`` (run G4), ``make check-flat-timing``
   * - 42
     - The guard buffered one branch of a register's worst short path, taken from any startpoint, and never timed
       the register again. Another input branch into the same pin was left as repair had left it, which guarantees
       10 ps, 4 to 6 ps under zero in flat timing. The guard listed only the pins of eight input paths an endpoint.
     - moderate
     - The ECO walks the worst path from the inputs, buffers it, times the register again and repeats until every
       input path to it holds the margin (28 ps in this grade, row 45). The guard lists every pin whose own setup slack at SS is under 40 ps.
     - the ECO's log (run G4) and ``make check-flat-timing``
   * - 43
     - The output budget, 769 - 330 - 25 = 414 ps, left out on-chip variation on the launching register's clock and
       the reference's.
     - minor
     - The plan gives about 370 ps. The worst output holds +157.9 ps.
     - sign-off slack of ``rlu_top_1300``
   * - 44
     - Two rows of the plan's gap table were mislabelled: the top's MBIST row was the MBIST start level's crossing of
       row 40, and the slice's hop out of the slice gave ``bist_fail_map``'s port figure rather than the class worst
       (+174.3 ps, ``scan_lockup_2`` to ``scan_out[2]``).
     - minor
     - The table is corrected.
     - none needed
   * - 45
     - Flat timing of run G7 read ``req1_data[68]`` into ``u_port_end_1.spine_request[68]`` 1.9 ps short of hold at FF,
       where the top alone held it with +8.4 ps. Flat timing's reference, the mean clock arrival over every register
       with the slices', stands 21.2 ps ahead of the top's own at FF in the 1.3 GHz top, against up to 16.8 ps in the
       1.2 GHz grade, for which the hold ECO's margin of 23 ps was set.
     - moderate
     - The 1.3 GHz grade gives the hold ECO a margin of 28 ps and a floor of 22 ps, and the 1.2 GHz grade keeps its
       own.
     - ``make check-flat-timing`` in the release run of the 1.3 GHz grade (run G8)
   * - 46
     - A cell that the sweep removes fails the frozen check's placement item unless the configuration names it. The plan
       said the removed cells are named, but no configuration did, and the gate names differ between the grades (48
       cells behind the win condition in the 1.2 GHz slice, three at the top).
     - serious
     - Each grade's configuration lists the cells that its ECO removes under ``except``, and the ECO stops when the
       cells that it would remove differ from that list.
     - ``frozen`` and ``goals`` of the four revision B runs
   * - 47
     - Five of the group macro's seven address pins in the 1.2 GHz slice are driven by hold buffers (``hold1663``,
       ``hold1904`` to ``hold1906``, ``hold1908``). Replacing the driver of each endpoint's net would have replaced
       them.
     - serious
     - The ECO walks back from each endpoint through buffers to the first gate and replaces only that gate, so the hold
       buffers stay.
     - ``slack`` (hold at FF) of ``rlu_slice_revb`` and ``rlu_slice_1300_revb``
   * - 48
     - The delay estimate left out that the released cells behind the win condition had been sized and moved to SLVT by
       the flow's repair (19 of 48 in the 1.2 GHz slice, 30 of 43 in the 1.3 GHz slice), while synthesis maps small RVT
       cells, and that the win signal's repair inverter is swept with them.
     - moderate
     - The ECO holds every released cell and untouched net and runs the flow's repair on the new cells alone, with the
       flow's margins. It took the worst path through them from -141.2 to +46.5 ps (1.2 GHz) and from -94.9 to +38.5 ps
       (1.3 GHz) at placement.
     - ``slack`` of the revision B slices
   * - 49
     - The ECO budgets undercounted: about 45 cells behind the win condition on about 107 nets would be swept and
       rebuilt, against 60 cells and 200 nets, and the top's three swept cells reach ten nets, four of them with 24 to
       40 pins.
     - moderate
     - The bounds follow from the query of the changed cones, run before any layout step: 80 added, 60 removed and 300
       nets in the slice, six, six and 30 at the top.
     - ``goals`` of the four revision B runs
   * - 50
     - The slice has no shapes on M8, M9 or V7 to V9, so holding those layers in its frozen table judges nothing.
     - minor
     - The plan says so, and that the slice's grid on M1 to M6 is judged by the grid, IR drop and LVS checks.
     - ``grid``, ``ir`` and ``lvs`` of the revision B slices
   * - 51
     - Bit 28's capture starts at the instruction register, which changes on the falling edge of ``tck``, so it is a
       half-cycle path (10 ns, and 5 ns in shift and capture), not a full period with 19 ns to spare. The plan's example
       of the IDCODE decode (bit 0) was also wrong.
     - minor
     - The text is corrected. The decode is the one that drives bits 14, 15, 18, 21, 24 and 26.
     - ``slack`` of the revision B tops
   * - 52
     - The blackhole term was called a three-input AND, but it reads the record read flag, the valid bit and both type
       bits, one inverted.
     - minor
     - The text is corrected.
     - none needed
   * - 53
     - The reason given for adding no spare cells, that they would move released cells, is wrong: the fill and decap
       sites can take them as they take the new cells.
     - minor
     - The plan gives the real reason, that they serve no function of this change and would count against its bound on
       added cells.
     - none needed
   * - 54
     - The first revision C cleared the MBIST start synchronizer on ``trst_n``. That clear comes at any point of a
       ``clk`` cycle, so with a finished run held (done set, level high, for example with ``tck`` parked) a ``trst_n``
       pulse can reach the sequencer's state and done flip-flops on different sides of one edge. State then goes to
       IDLE with done still set, IDLE never clears it, the next run's done never rises at the TAP, and the start
       level never falls.
     - major
     - The start synchronizer has no reset. ``trst_n`` clears the start level, which the synchronizer follows within
       two edges, so done still falls in reset and at power-up. The ECO moves the synchronizer's clear pins onto the
       tie-high nets of their own set pins, and no constraint exception is needed.
     - ``+test=mbistresets``, ``+test=mbiststopped``, ``rtl`` and ``equiv`` of the revision C tops
   * - 55
     - With the synchronizer cleared from the ``trst_n`` port, removal of that clear against ``clk`` misses by about
       0.3 ns at FF in shift, since removal does not scale with the period, and the ECO's repair in the flow's mode
       never saw it because the at-speed exception made the path false.
     - major
     - Removed with row 54: no path from ``trst_n`` reaches a ``clk`` flip-flop's clear.
     - ``slack`` of the revision C tops
   * - 56
     - A second MBIST_START while the level is still high can meet the TAP's own sight of done on one ``tck`` edge.
       In revisions A and B the start wins there and clears the seen flag, or keeps the level up for one more edge,
       and the level then never falls, so MBIST_STATUS never reads done and no later start runs until ``trst_n``.
       It does not involve a reset.
     - major
     - The sight of done wins over a start in the start level's flip-flop and in the seen flag's, and the status
       flip-flops take a start only while the level is high, so a start that comes as the level falls leaves the
       status of the run that has ended (design plan, section Revision C).
     - ``+test=mbiststart2`` in ``+test=tap,mbiststopped,mbiststart2``, ``rtl`` and ``equiv`` of the revision C tops
