Test specification
==================

Partridge-RLU is tested with full scan and with a March C- self-test of every SRAM macro. Both are controlled through
the TAP, whose instructions, registers and bit order are given in the interface specification, section TAP. The
shift and the MBIST procedure are shown by simulation on the final netlists.

Scan chains
-----------

Every slice has 8 chains, and the top has 48. Chain k of the top starts at ``scan_in[k]``, runs through chain k mod 8
of slice k / 8, and then through a segment of spine flip-flops that ends at ``scan_out[k]``. The chains as built are
these.

=====  ======  ============  ======================================================================================
Level  Chains  Flip-flops    Lockup latches
=====  ======  ============  ======================================================================================
slice  8       317 or 318    one ``DLLx1`` at the end of every chain, on the slice clock
top    48      470 or 471    the slice chain's own, and one more in chains 5, 6, 7 and 24 (``csr_clk``) and 16, 17,
                             40 and 41 (``tck``)
=====  ======  ============  ======================================================================================

The slice's 2,539 flip-flops are all on its chains, which differ by 0.31%. The top adds 7,338 scan flip-flops of
its own, and its chains differ by 0.21%. A shift takes 471 cycles per pattern, the length of the longest chain,
because the lockup latches add no cycle.

The slice chains are stitched in placement order after the first global placement, so a chain follows the
flip-flops as they lie around the macros and the keep-out. After the clock tree is built, each chain is relinked so
that runs of flip-flops share a clock leaf, which keeps the hold buffers on the chains few. The top segments are
stitched after the top's global placement, behind the slices' chains as traced in the slice netlist. The spine's
flip-flops are cut into one strip for each slice by place, and the strips are shared so that the full chains come
out within one flip-flop of each other.

The 42 flip-flops of the top that clear asynchronously, listed in the design plan under Resets and mode changes,
are not on a chain. The slice has none. In test mode ``rst_n`` passes the core reset synchronizer straight through,
so a pattern can still clear the port ends' flip-flops among them.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch stands wherever a chain passes from one clock tree to another. Every slice chain ends in a latch on
the slice clock before it leaves the slice. A top segment that takes ``csr_clk`` or ``tck`` flip-flops takes them
first, closes them with a latch on their own clock, and then runs through ``clk`` flip-flops to its scan output, so
no chain changes clock more than twice.

In shift all three clocks pulse together. The latch holds the last bit of one tree for half a period, so the skew
between trees cannot cause a hold race. The ASAP7 scan flip-flop has only an inverted output, so whether a chain
inverts depends on its flip-flops and buffers. The chain trace reports it for every chain.

Entering scan mode
~~~~~~~~~~~~~~~~~~

Shift and capture run at 100 MHz on all three clocks. You enter scan mode as follows.

1. Hold TMS at 1 and pulse ``trst_n``.
2. Load the instruction SCAN_MODE (0010) and go to Run-Test/Idle. Test mode rises on the falling edge of ``tck`` in
   Update-IR, and the reset synchronizers then pass ``rst_n`` and ``csr_rst_n`` straight through.
3. Hold TMS at 0 from now on. Every shift and capture cycle also pulses ``tck``, and TMS at 0 keeps the TAP in
   Run-Test/Idle with SCAN_MODE in its instruction register.
4. Hold ``rst_n`` and ``csr_rst_n`` high unless a pattern uses them.

Each pattern then follows these steps.

1. Set ``scan_en`` to 1 and pulse ``clk``, ``csr_clk`` and ``tck`` together for the length of the longest chain,
   while driving ``scan_in[47:0]`` and comparing ``scan_out[47:0]``.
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
   level, which would otherwise start a run and erase the tables at a later core reset.
3. Release ``trst_n``.
4. Keep ``rst_n`` and ``csr_rst_n`` low with ``clk`` and ``csr_clk`` running at their functional rates, for the
   lengths that the integration notes give in section Resets.
5. Release ``rst_n`` and ``csr_rst_n``.

You may also pulse ``rst_n`` and ``csr_rst_n`` while SCAN_MODE is still loaded and give ``trst_n`` last. The bypass
then takes the pins straight to the logic, and the testbench's TAP run leaves scan mode that way.

MBIST
-----

Each slice has one March C- controller that drives the collars of its 20 macros in parallel at the core clock. The
March elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0) and up(r0) over 256 addresses, and a
collar ignores addresses at or beyond the depth of its macro. That is 10 operations an address and 2,560 operations,
one a cycle. A fail bit per macro is set on the first wrong read and stays set until the next start. The tables hold
zeros after a run.

Procedure
~~~~~~~~~

1. Hold TMS at 1 and pulse ``trst_n``, or go to Test-Logic-Reset with TMS.
2. Load MBIST_START (0011), shift a 1 into its data register and pass Update-DR. The start level is set on the
   falling edge of ``tck`` in Update-DR.
3. Load MBIST_STATUS (0100) and read its 122 bits. While the run is going, started (bit 0) is 1 and done (bit 1)
   is 0, and the fail map reads as zeros.
4. Read MBIST_STATUS again until done is 1. Bits 121:2 then hold the fail map, and all zeros means that every macro
   passed.

One read of MBIST_STATUS takes about 130 cycles of ``tck``, which is longer than a whole run at 1.2 GHz. When you
want to count the run, poll the STATUS register of the register port (bit 2, MBIST done) instead.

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

Project checks
--------------

The sign-off command does not trace chains or simulate netlists, so the project checks those itself. Each check
below prints its items as it runs, exits non-zero on any miss, and is shown to fail on a bad input by one of the
self-test targets (``make sim-selftest`` or ``make check-selftest``). A missing input file fails the check.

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
       as generated, channels, routing layers and chains
     - ``check-slice-floorplan``, ``check-top-floorplan``
     - a pin off its edge, a cell in the keep-out, the keep-out open on M3, a turned macro, a wide outline, routing
       to M7, a utilization target of 60%, an unflipped south slice, a wide channel, a JTAG pin at the west end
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
     - slice parasitics left out or cut by half, the slice netlist missing, a slack margin of 50 ps (run by hand,
       ``runs/flat_timing.rst``)

Most of these targets read the placed layouts by default, and their make variables name other files. On the final
layouts the checks gave these results.

=======================  =======================================================  ================================
Check                    Slice                                                    Top
=======================  =======================================================  ================================
Scan flush               8 of 8 chains                                            48 of 48 chains
Reset check              pass on the RTL and the synthesized netlist              pass on both
MBIST                    clean and planted runs pass                              clean and planted runs pass
Chain trace              spread 0.31%                                             spread 0.21%
Floorplan                31 of 31 items, 55.2% utilization                        128 of 128 items
SLVT share               5.1% of 12,129 cells                                     6.0% of 104,052 cells
Clock report, SS         registers 202.9 to 251.9 ps                              ``clk`` registers 403.0 to
                                                                                  427.9 ps
=======================  =======================================================  ================================
