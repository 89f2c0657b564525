Test specification
==================

Partridge-RLU is tested with full scan and with a March C- self-test of every SRAM macro. Both are controlled through
the TAP, whose instructions, registers and bit order are given in the interface specification, section TAP. The
shift and the MBIST procedure are shown by simulation on the final netlists.

Scan chains
-----------

Every slice has 8 chains, and the top has 48. Chain k of the top starts at ``scan_in[k]``, runs through chain k mod 8
of slice k / 8, and then through a segment of spine flip-flops that ends at ``scan_out[k]``.

===============  ======================================================================================
Level            Chains
===============  ======================================================================================
slice            8 chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, lengths within 2% of each other
top              48 chains, each one slice chain and one top segment, lengths within 2% of each other
===============  ======================================================================================

Chains are stitched in placement order after the first global placement, so a chain follows the flip-flops as they
lie around the macros and the keep-out. The six slices are identical, so every slice chain has the same length L, and
the top's own T scan flip-flops are shared over the 48 segments in near-equal parts. A top chain then has about
L + T / 48 flip-flops and lockup latches, which is also the number of shift cycles per pattern.

The following flip-flops are not on a chain:

* the reset synchronizers and the two-flip-flop synchronizers behind ``rlu_sync``,
* the TAP state and instruction registers, which hold scan mode,
* the MBIST start level in the ``tck`` domain.

They reset asynchronously, and scan controls their outputs through the test-mode bypass of the reset synchronizers.

Lockup latches
~~~~~~~~~~~~~~

A lockup latch stands wherever a chain passes from one clock tree to another:

* at the end of every slice chain, on the slice clock, before the chain enters the top segment,
* where a top segment passes between ``clk`` and ``csr_clk`` flip-flops,
* where a top segment passes between ``clk`` or ``csr_clk`` and ``tck`` flip-flops.

In shift all three clocks pulse together, and the latch holds the last bit of one tree for half a period, so the skew
between trees cannot cause a hold race.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift and capture run at 100 MHz on all three clocks. You enter scan mode as follows.

1. Hold TMS at 1 and pulse ``trst_n``.
2. Load the instruction SCAN_MODE (0010) and go to Run-Test/Idle. Test mode is now on, and the reset synchronizers
   pass ``rst_n`` and ``csr_rst_n`` straight through.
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

Leaving scan mode requires ``trst_n``, ``rst_n`` and ``csr_rst_n``, as the integration notes describe, because the
flip-flops still hold pattern data.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

The shift simulation runs on the final netlists with the kit's cell models. It enters scan mode through the TAP,
shifts a pattern through all 48 chains and checks that each ``scan_out[k]`` returns it after the chain's length. It
then leaves scan mode with the three resets and sends one lookup, which must give its result.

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
2. Load MBIST_START (0011), shift a 1 into its data register and pass Update-DR. The start level is now set.
3. Load MBIST_STATUS (0100) and read its 122 bits. While the run is going, started (bit 0) is 1 and done (bit 1)
   is 0, and the fail map reads as zeros.
4. Read MBIST_STATUS again until done is 1. Bits 121:2 then hold the fail map, and all zeros means that every macro
   passed.

One read of MBIST_STATUS takes about 130 cycles of ``tck``, which is more than a whole run at 1.2 GHz. When you want
to count the run, poll the STATUS register of the register port (bit 2, MBIST done) instead.

Cycle count
~~~~~~~~~~~

=============================================================  ==================
Step                                                           Core cycles
=============================================================  ==================
start level through the ``tck`` to ``clk`` synchronizer        2 to 3
ports closed, landing credits home, queues and slices empty    up to about 40
drain of the slices                                            32
March C-                                                       2,560
collar read pipeline and done through the synchronizer         about 20
total                                                          about 2,650
=============================================================  ==================

Only the March C- count is exact. The other steps are estimates until the RTL is measured. The testbench reports ``FIGURE mbist_cycles`` as the number of ``clk`` cycles from the Update-DR of MBIST_START to
the first read of STATUS on the register port that shows bit 2 set. That adds the polling interval of a few
``csr_clk`` cycles, and the specification requires fewer than 5,000.
