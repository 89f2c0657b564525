Test specification
==================

Partridge-RLU is tested with full scan and with a March C- self-test of every SRAM macro. Both are controlled
through the IEEE 1149.1 TAP, which this page describes together with the chains, so that you can build scan patterns
and MBIST sequences from it. The shift and the MBIST procedure are shown by simulation on the final netlists.

Scan chains
-----------

Every slice has 8 chains, and the top has 48. Chain k of the top starts at ``scan_in[k]``, runs through chain k mod 8
of slice k / 8, and then through a segment of spine flip-flops that ends at ``scan_out[k]``. The slice chains are
stitched in placement order after the first global placement, so a chain follows the flip-flops as they lie around
the macros and the keep-out. After the clock tree is built, each chain is relinked so that runs of flip-flops share
a clock leaf, which keeps the hold buffers on the chains few. The top segments are stitched after the top's global
placement, behind the slices' chains as traced in the slice netlist, and their lengths are shared so that the full
chains come out within one flip-flop of each other.

The chains as built are below, traced in the final netlists. Each row gives the chain's flip-flops in shift order
from the scan input: the runs of flip-flops on one clock tree and the lockup latches between them. A shift needs as
many cycles as the longest chain has flip-flops, because the lockup latches add no cycle.

.. include:: figures/slice_chains.rst

.. include:: figures/top_chains.rst

The hand-off set holds the same trace as a chain file for each level (``rlu_slice_chains.json`` and
``rlu_top_chains.json``), written by ``scripts/chain_file.py``. The file gives the level (``design``), the netlist
that was traced (``source``), the number of chains (``chains``), the shift length of the level (``shift_cycles``) and
the list of chains (``scan_chains``). Each chain in that list has these fields.

==================  ============================================================================================
Field               Content
==================  ============================================================================================
``scan_in``         the scan input port
``scan_out``        the scan output port
``length``          flip-flops on the chain, which is the number of shift cycles it needs
``lockup_latches``  lockup latches on the chain
``inverting``       true when the chain returns its input inverted
``segments``        runs of flip-flops on one clock tree (``clock``, ``tree``, ``flops``, ``first``, ``last``) and
                    lockup latches (``lockup_latch``, ``cell``, ``clock``, ``tree``), in shift order from the scan
                    input
``elements``        every flip-flop and latch instance in shift order, the first after ``scan_in`` first
==================  ============================================================================================

The instance names are those of the final netlists in the hand-off set. In a top chain the slice's elements carry
their slice instance as a prefix (``u_slice_0/``). ``clock`` names the top's clock port at the root of the tree,
and ``tree`` names a slice's own tree by its clock pin.

The ASAP7 scan flip-flop has only an inverted output, so whether a chain inverts depends on its flip-flops and
buffers. The 42 flip-flops of the top with an asynchronous clear, listed in the design plan under Resets and mode
changes, are not on a chain, and the slice has none. In revision C two of them, the MBIST start synchronizer's, have
their clears tied off. In test mode ``rst_n`` passes the core reset synchronizer
straight through, so a pattern can still clear the port ends' flip-flops among them.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch (``DLLx1`` or ``DLLx2``, transparent while its clock is low) stands wherever a chain passes from one
clock tree to another. Every slice chain ends in a latch on the slice clock before it leaves the slice. A top segment
that takes ``csr_clk`` or ``tck`` flip-flops takes them first, closes them with a latch on their own clock, and then
runs through ``clk`` flip-flops to its scan output, so no chain changes clock more than twice.

In shift all three clocks pulse together. The latch holds the last bit of one tree for half a period, so the skew
between trees cannot cause a hold race.

TAP
---

The TAP has the ports ``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n``. ``tdo`` changes on the falling edge of
``tck``.

.. include:: tap_registers.inc

Scan mode
---------

Shift and capture run at 100 MHz on all three clocks.

Entering scan mode
~~~~~~~~~~~~~~~~~~

1. Hold TMS at 1 and pulse ``trst_n``.
2. Load the instruction SCAN_MODE (0010) and go to Run-Test/Idle. Test mode rises on the falling edge of ``tck`` in
   Update-IR, and the reset synchronizers then pass ``rst_n`` and ``csr_rst_n`` straight through.
3. Hold TMS at 0 from now on. Every shift and capture cycle also pulses ``tck``, and TMS at 0 keeps the TAP in
   Run-Test/Idle with SCAN_MODE in its instruction register.
4. Hold ``rst_n`` and ``csr_rst_n`` high unless a pattern uses them.

Patterns
~~~~~~~~

Each pattern follows these steps.

1. Set ``scan_en`` to 1 and pulse ``clk``, ``csr_clk`` and ``tck`` together for the length of the longest chain,
   while driving ``scan_in[47:0]`` and comparing ``scan_out[47:0]``. The first bit that you drive into a chain
   reaches its last element, and ``scan_out`` shows the last element's bit first.
2. Set ``scan_en`` to 0 and give the capture pulses. Each capture cycle pulses exactly one of ``clk``, ``csr_clk``
   and ``tck``, so paths between the clock trees are never captured by two clocks at once. The three clock pins
   therefore need no alignment in capture.
3. Set ``scan_en`` back to 1 for the next shift.

Leaving scan mode
~~~~~~~~~~~~~~~~~

After scan the flip-flops hold pattern data, valid bits and credit counters included. You must bring the block back
to function as follows.

1. Set ``scan_en`` to 0.
2. Hold TMS at 1 and assert ``trst_n``, ``rst_n`` and ``csr_rst_n``. ``trst_n`` loads IDCODE into the instruction
   register at once, so test mode falls and the reset synchronizers take over again. It also clears the MBIST start
   level, which could otherwise start a run that erases the tables once the core leaves reset.
3. Release ``trst_n``.
4. Keep ``rst_n`` low for at least 16 cycles of ``clk`` and ``csr_rst_n`` low for at least 4 cycles of ``csr_clk``,
   with both clocks running at their functional rates.
5. Release ``rst_n`` and ``csr_rst_n``.

You may also pulse ``rst_n`` and ``csr_rst_n`` while SCAN_MODE is still loaded and give ``trst_n`` last. The bypass
then takes the pins straight to the logic.

The testbench's TAP run (``+test=tap``) checks the SCAN_MODE update at the lookup ports through the reset bypass. It
releases ``rst_n`` less than a core cycle before the falling edge of ``tck`` in Update-IR and parks ``tck`` low from
that edge on. Both ports must then be ready in fewer core cycles than after a release with BYPASS loaded (4 against
6 on the RTL), and in no fewer once ``trst_n`` has cleared SCAN_MODE. The run leaves scan mode once in each of the
two orders above.

MBIST
-----

Each slice has one March C- controller that drives the collars of its 20 macros in parallel at the core clock. The
March elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0) over 256 addresses, and a
collar ignores addresses at or beyond the depth of its macro. That is 10 operations an address and 2,560 operations,
one a cycle. A fail bit per macro is set on the first wrong read and stays set until the next start. The tables hold
zeros after a run, so you must load them again before lookups give routes.

Procedure
~~~~~~~~~

1. Hold TMS at 1 and pulse ``trst_n``, or go to Test-Logic-Reset with TMS.
2. Load MBIST_START (0011), shift a 1 into its data register and pass Update-DR. The start level is set on the
   falling edge of ``tck`` in Update-DR.
3. Load MBIST_STATUS (0100) and read its 122 bits. While the run is going, started (bit 0) is 1 and done (bit 1)
   is 0, and the fail map reads as zeros.
4. Read MBIST_STATUS again until done is 1. Bits 121:2 then hold the fail map, and all zeros means that every macro
   passed.

The start level falls by itself once the core's done has been seen, and the lookup ports open again when done is set.
``clk`` must run at its functional rate for the whole run, and ``rst_n`` must stay high. A core reset during the run
restarts it once the reset ends, because the start level is still set. One read of MBIST_STATUS takes about 130
cycles of ``tck``, which is longer than a whole run at 1.2 GHz. When you want to count the run, poll STATUS bit 1
of the register port (MBIST pending or running) instead. It is set within 6 cycles of ``csr_clk`` after the falling
edge of ``tck`` in Update-DR and falls when done is set.

Cycle count
~~~~~~~~~~~

The testbench's MBIST run (``+test=mbist``) on the RTL starts a run with port 0 stalled and its result buffer full,
and counts core cycles from the ``tck`` edge that enters Update-DR.

===========================================================  ===========
Event                                                        Core cycles
===========================================================  ===========
both lookup ports closed                                     16
done set and ports open again                                2,614
STATUS bit 2 read as 1 on the register port                  2,669
===========================================================  ===========

The last figure is the one that the run prints as ``FIGURE mbist_cycles``, and it includes the polling interval of
the register port. In a slice alone, ``bist_done`` follows ``bist_start`` by 2,563 cycles, the March operations and
the collars' read pipeline. The rest is the start level's crossing from ``tck``, the port closing, the drain of the
slices and the done level's crossing back.

Simulations on the final netlists
---------------------------------

The sign-off command does not trace chains or simulate netlists, so the project does both itself. ``make
sim-scan-slice`` and ``make sim-scan-top`` trace every chain in the final netlist and shift a pattern through all of
them at once, with scan mode loaded through the TAP at the top. Each chain must return its pattern after exactly its
traced length, and after one capture, the three resets and a table load one lookup must give the expected result.
``make sim-mbist-slice`` and ``make sim-mbist-top`` run MBIST to done, once clean and once with one macro cell stuck,
and the fail map must be zero in the first run and show the planted macro alone in the second. The netlist simulations
are described in full in Netlist simulations, the README of the scan tests. Their closing lines are below, each with
the run whose netlists it simulated. ``make doc-figures`` takes them from the logs that ``make signoff`` writes, so
they are refreshed from the final run with the other tables.

.. include:: figures/simulations.rst

The same simulations on the 1.3 GHz grade's final netlists:

.. include:: figures_1300/simulations.rst

And on revision B's and revision C's final netlists, the ECOs' layouts of each grade:

.. include:: figures_revb/simulations.rst

.. include:: figures_1300_revb/simulations.rst

.. include:: figures_revc/simulations.rst

.. include:: figures_1300_revc/simulations.rst

Revision B's testbench
----------------------

Revision B's testbench is revision A's with a patch (``eco/revb/tb.patch``) that ``make revb-source`` applies to a
copy in ``build/revb/source``, together with the patches of the RTL and the reference model. It checks the override
decision of revision B in its own reference model and in the lookup vectors, which the patched model writes again
with the committed seed. Every IDCODE check compares with 32'h1524_C001, typed into the testbench from the TAP
registers' table, and not with the RTL package's value. One run is added, ``+test=override``, and to stay within
twelve runs ``+test=onequeue`` and ``+test=twoslices`` run in turn in one run. The override run checks every result
against a value typed in from the interface specification, in this order:

1. The commonest case in every slice: a valid blackhole route of lower priority than a valid, tagged policy, which
   the route must win, beside a forward route of the same shape, which the policy must still win.
2. Twenty neighbouring cases: equal priority and length, equal priority with a longer policy, a policy of lower
   priority, a policy that is not valid or missing, a route record that is not valid with type blackhole, a route that
   is missing, a policy tag of 0, a blackhole policy against local, forward and blackhole routes, and a blackhole
   tenant default against every combination of route and policy.
3. Writes of the route record, to blackhole and back to forward, while both ports look the entry up. A lookup up to
   the write's acknowledge may give either word, every later one must give the new word, and both words must be seen.
4. A core reset in mid-traffic with the blackhole routes loaded, and the commonest case offered from the first cycle
   after the reset ends.
5. IDCODE after ``trst_n`` and after Test-Logic-Reset by TMS, each after BYPASS was loaded.

On revision A's RTL the override run fails on its first case, and the TAP run fails on IDCODE. Revision A's testbench
on revision B's RTL fails the workload, tables and vectors runs, whose results include lookups that revision B
decides differently, and passes the other nine.

Revision C's testbench
----------------------

Revision C's testbench is revision B's with a second patch (``eco/revc/tb.patch``) that ``make revc-source`` applies
after revision B's, in a copy in ``build/revc/source``. Every IDCODE check compares with 32'h2524_C001. Four tests
are added. Three are for a reset of one domain that cuts a handshake or a level, and ``mbiststart2`` is for a second
MBIST start that meets the end of a run. To stay within twelve runs each runs in turn with older tests of its kind in
one run (``+test=resets,tableresets`` and ``+test=tap,mbiststopped``, which is ``+test=tap,mbiststopped,mbiststart2``
in the tops' runs, and in the slice's runs ``+test=mbist,mbistresets``). The top's runs keep ``+test=mbist`` alone,
since its MBIST workload is that run, and join ``+test=latency,backpressure`` to make room for
``+test=mbistresets``.

=================  ====================================================================================================
Test               What it does and checks
=================  ====================================================================================================
``tableresets``    Writes a known word into one row of each kind of memory (tenant table, a destination level, a
                   source level, route records, policy records, next-hop groups) in different slices, times a read of
                   it, then reads it again once for every half cycle of ``clk`` from the rise of ``csr_req`` until six
                   half cycles past that read's ``csr_ack``, with ``rst_n`` asserted alone at that point for 16 to 24
                   cycles. Every read must end with ``csr_err`` 0 and the written word, the ports must open within 8
                   cycles of each release but not within 5 (the reset synchronizer's two flip-flops and the core's three
                   settle cycles), and lookups after each sweep must give the model's results.
``mbiststopped``   Starts MBIST and parks ``tck`` low in Run-Test/Idle, so the start level stays high. After the run
                   it loads the tables and checks lookups, then asserts ``rst_n`` alone in mid-traffic. The ports must
                   open within 8 cycles of the release but not within 5, with STATUS still showing done, and the
                   lookups after it must give the loaded routes. Once ``tck`` runs again, MBIST_STATUS must show the
                   run's done and the start level must fall.
``mbistresets``    Runs MBIST with the SRAM models' planted stuck cells (``+sram_faults``) and ``tck`` running, and
                   asserts ``rst_n`` alone for 16 to 23 cycles at 0, 5, 10, 15, 20, 30, 45 and 60 ns after the edge at
                   which the ports reopen, one run for each spacing. The ports must open within 8 cycles of each
                   release but not within 5, and MBIST_STATUS, once its done reads 1, must show started, done and the
                   planted fail map.
``mbiststart2``    Starts MBIST and, with MBIST_START still loaded, shifts a 1 in a second scan that waits in Pause-DR
                   and enters Update-DR a set number of ``tck`` rising edges after the one at which the ports reopen,
                   from 1 edge before it to 6 after, one run for each edge. The edge is timed by a first run and
                   measured again in every run, and an edge that a slip of the crossing skipped is run again. A start
                   that comes before the TAP has taken the run's done must be served by that run, and a later one must
                   get a run of its own. Either way STATUS must read 1 within 10 ``tck`` cycles of the later of the
                   reopening and Update-DR, MBIST_STATUS must show started and done (and the planted fail map with
                   ``+sram_faults``), and the next start must run March C- again. Every edge must be covered, with at
                   least two starts served and one with a run of its own, and no start may be served after one that
                   got its own run.
=================  ====================================================================================================

On revision B's RTL the three reset tests fail: ``tableresets`` returns zeros with ``csr_err`` 0 for the reads whose
acknowledge the reset cut (47 to 49 of about 100 to 140 spacings in each memory), ``mbiststopped`` finds the ports
closed after the reset and the tables erased by a second run, and ``mbistresets`` finds an all-zero fail map after
five of the eight spacings and a second run after six. These results were taken in Verilator with each test run alone.

In Verilator ``mbiststart2`` gives the same outcomes at 1.2 GHz and 1.3 GHz: the starts from 1 edge before the reopening
to 3 after it are served by the run that ended, and those 4 to 6 edges after it get a run of their own, with STATUS
reading 1 about 113 to 130 ns after the reopening. The test takes 38 us of simulated time, which adds about 2.5 s in
Verilator to the run that it joins. With revision B's TAP, in which the start wins over the sight of done, the starts 2
and 3 edges after the reopening lose done: STATUS stays at 5, MBIST_STATUS reads started 1 and done 0, and the next
start runs nothing until ``trst_n``.

Project checks
--------------

Each check below prints its items as it runs, exits non-zero on any miss, and is shown to fail on a bad input by one
of the self-test targets (``make sim-selftest``, ``make check-selftest``, ``make check-monitor-selftest``, ``make
check-grade-abstracts-selftest`` or ``make shift-liberty-selftest``) or,
where the last column says so, by hand. A missing input file fails the check.

.. list-table::
   :header-rows: 1
   :widths: 16 38 18 28

   * - Check
     - What it measures
     - Target
     - Bad input that must fail
   * - Scan flush
     - Every chain, traced in the netlist, shifts a pattern by its traced length, then one capture, the three resets
       and one lookup give the expected result
     - ``sim-scan-slice``, ``sim-scan-top``
     - a slice copy with the scan input of chain 3's 151st flip-flop tied low
   * - Reset check
     - No control output is unknown after the resets, from an all-unknown start, on the RTL and the synthesized
       netlists
     - ``sim-xcheck``
     - ``res_valid`` forced unknown in the slice RTL, ``csr_err`` in the top netlist
   * - MBIST with a planted fault
     - A clean run ends with a zero fail map, and a run with one stuck cell shows that macro's bit alone
     - ``sim-mbist-slice``, ``sim-mbist-top``
     - a run that expects macro 12 to fail with the fault left out of its model
   * - Chain trace
     - Chains from each scan input to its scan output, their balance, a lockup latch at each change of clock, and
       every scan flip-flop on a chain
     - ``check-chains``
     - a cut chain, a flip-flop on another clock with no latch, an end latch bypassed
   * - Floorplan
     - Outline and utilization, keep-out blocked and empty, pins on their edges, macros and slices placed and turned
       as generated, channels, routing layers and chains. With the monitor ECO's settings, at the top also each
       corridor blocked and empty on M2, M3 and M5 and open in the abstract on those layers alone, and the M7 straps
       over each keep-out given as pins with V6 blocked beside them
     - ``check-slice-floorplan``, ``check-top-floorplan``
     - a pin off its edge, a cell in the keep-out, the keep-out open on M3, a turned macro, a wide outline, routing
       to M7, a utilization target of 60%, an unflipped south slice, a wide channel, a JTAG pin at the west end, and
       on the ECO's layout a wire moved into a corridor, a corridor left unblocked, a corridor blocked in the
       abstract, the abstract open on M4 outside the corridors, the strap pins left out
   * - Monitor route
     - In a chip around the top's abstract, 16 signals from a stand-in monitor in each keep-out (8 x 8 um, pins on
       M3) route to the chip's pins beyond each corridor's die edge with no violation and no open net
     - ``check-monitor-route``
     - the abstract with one corridor blocked on M2, M3 and M5 (in the target itself)
   * - SLVT share
     - SLVT cells among the logic cells, at the slice and over the whole block
     - ``check-slvt``, ``check-slvt-top``
     - two fifths of the cells swapped to SLVT
   * - Clock report
     - Every clock has a tree, and its insertion delay and spread at SS, TT and FF
     - ``check-clocks``
     - a clock with no tree
   * - Flat timing
     - Setup and hold of the whole hierarchy at SS and FF in all four modes, from both levels' sign-off netlists and
       parasitics, split into paths inside a slice, inside the top, across the boundary and at the ports
     - ``check-flat-timing``
     - slice parasitics left out or cut by half, the slice netlist missing, a slack margin of 50 ps (by hand, run
       record Flat timing of the whole hierarchy)
   * - Grade abstracts
     - The 1.3 GHz grade's abstract of each level against the 1.2 GHz grade's as shipped: outline, every pin with its
       direction, use, layers and shapes in the same order, and every obstruction
     - ``check-grade-abstracts``
     - a pin moved by one track, two pins swapped, the outline a track wider, an obstruction removed, a pin on
       another layer, a pin left out (``make check-grade-abstracts-selftest``)
   * - Timing gap of a faster grade
     - Each level alone at the 1.3 GHz grade's period in all four modes at SS and FF, with the failing endpoints by
       class and each port's paths against its budget, and the 1.2 GHz constraints in ``func`` giving the build's own
       sign-off figures
     - ``grade-gap``
     - a missing build folder, the top without the slice's timing model, the kit's sequential libraries in shift (by
       hand, run record Release 1.1 at 769 ps)
   * - Shift Liberty
     - Every clock gate of each sequential library loses the held-open condition of exactly one fall arc from
       ``CLK``, and the rest of the file is copied unchanged
     - the copies that ``check-flat-timing``, ``grade-gap``, ``handoff-constraints`` and the CI gate read
     - a library without a clock gate, a library already edited, a library with one of two gates edited, a missing
       library
   * - Port constraints
     - Each mode's constraints, written with the clock arrivals as numbers, time every port of the signed-off layout
       exactly as the committed constraints do, and the session gives sign-off's worst slack
     - ``handoff-constraints``
     - a written file with one arrival left out (by hand, run record Timing
       models and port constraints)
   * - Timing models
     - Every port arc of each level's timing model at SS and FF, in every mode, against the signed-off layout
     - ``check-models``
     - a model with one setup arc made 10 ps smaller (by hand, run record Timing models and port
       constraints)
   * - Merged GDS
     - The top's GDS is the one sign-off judged and holds the signed-off slice layout, shape for shape, six times where
       the top's DEF places it
     - ``handoff``
     - a copy with the slice cell emptied (by hand, run record Timing models and port constraints)

Most of these targets read the placed layouts by default, and their make variables name other files. In the clean
``make signoff`` run of release 1.1 (runs S25 and E2), on the final layouts with the monitor access ECO at the top,
the checks gave these results. The top's clock report reads the ECO's layout with the parasitics of the project's
sign-off-style extraction, which reads the tree about 4 to 7 ps slower than the flow's own extraction that earlier
runs used (418.0 to 452.9 ps in run T31), and gives the released layout the same figures as the ECO's.

=======================  =======================================================  ================================
Check                    Slice                                                    Top
=======================  =======================================================  ================================
Scan flush               8 of 8 chains                                            48 of 48 chains
Reset check              pass on the RTL and the synthesized netlist              pass on both
MBIST                    clean and planted runs pass                              clean and planted runs pass
Chain trace              spread 0.30%                                             spread 0.20%
Floorplan                31 of 31 items, 55.4% utilization                        179 of 179 items, corridors
                                                                                  included
SLVT share               6.4% of 12,231 cells                                     6.3% of 102,946 cells
Clock report, SS         registers 220.3 to 252.8 ps                              ``clk`` registers 425.4 to
                                                                                  456.5 ps
Flat timing              --                                                       setup +23.8 ps at SS, hold
                                                                                  +6.1 ps at FF, all four modes
=======================  =======================================================  ================================
