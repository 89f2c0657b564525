Integration notes
=================

Partridge-RLU (``rlu_top``) is a hard block of about 535 x 308 um in ASAP7 with six identical slices in two rows
around a horizontal spine. It connects to the two 400G packet pipelines through its lookup ports, to the control
processor through its register port, and to the chip's test controller through JTAG and 48 scan chains. Port
behaviour is defined in the interface specification, and the chains and test procedures in the test specification.

Clocks
------

===============  ===========  =============  ================================================================
Clock            Function     Scan           Notes
===============  ===========  =============  ================================================================
``clk``          1.2 GHz      100 MHz        lookup ports, slices, MBIST
``csr_clk``      100 MHz      100 MHz        register port
``tck``          50 MHz       100 MHz        TAP, ``tdo`` launched on the falling edge
===============  ===========  =============  ================================================================

In function and MBIST the three clocks are asynchronous to each other, and the block synchronizes every crossing
itself. In scan the tester drives all three, in phase during shift. During capture you must pulse exactly one of them
in each capture cycle. The block does not rely on the three clock pins being aligned in capture, so you need not
balance them against each other.

The chip must meet these port budgets, relative to the clock of each group at the block's pins.

=====================================  ==============================  ========================================
Ports                                  Input delay (outside)           Output delay (outside)
=====================================  ==============================  ========================================
``req*``, ``rsp*``                     375 ps                          330 ps
``csr_*``                              5 ns                            5 ns
=====================================  ==============================  ========================================

Resets
------

``rst_n``, ``csr_rst_n`` and ``trst_n`` are active low and may be asserted at any time without a clock. Logic behind
``rst_n`` and ``csr_rst_n`` resets synchronously, so each must stay low while its clock runs, at least 16 cycles of
``clk`` for ``rst_n`` and 4 cycles of ``csr_clk`` for ``csr_rst_n``. You may release them in any order. Hold TMS at 1
while ``trst_n`` rises.

At power-up, assert all three, hold ``scan_en`` and ``scan_in`` at 0, start the clocks, and release the resets. The
lookup ports open within 8 cycles of ``clk`` after ``rst_n`` rises. The tables are not cleared by a reset, so you
must load them through the register port, or run MBIST and load them after, before lookups give routes.

Each reset may also be used alone, for example to recover the register port while traffic runs. The interface
specification, section Resets of one domain, gives what each one does.

Leaving scan mode
~~~~~~~~~~~~~~~~~

After scan the flip-flops hold pattern data, valid bits and credit counters included. You must bring the block back
to function as follows.

1. Set ``scan_en`` to 0.
2. Hold TMS at 1 and assert ``trst_n``, ``rst_n`` and ``csr_rst_n``. ``trst_n`` loads IDCODE into the instruction
   register at once, so test mode falls and the reset synchronizers take over again. It also clears the MBIST start
   level, which would otherwise start a run and erase the tables at a later core reset.
3. Release ``trst_n``.
4. Keep ``rst_n`` and ``csr_rst_n`` low with ``clk`` and ``csr_clk`` running at their functional rates for the
   counts given above.
5. Release ``rst_n`` and ``csr_rst_n``.

Process and voltage monitor
---------------------------

Every slice has a 15 x 15 um keep-out at its corner away from the spine, blocked for placement and for M1 to M6. The
chip places its process and voltage monitor there, one beside every slice, and connects it from M7 and above. The
top row of slices is placed R0 and the bottom row MX, so the six keep-outs lie on the die's north and south edges.
On the first floorplan (slices of 165 x 124 um, 10 um channels, a 40 um spine) they are at these places, in um from
the die's south-west corner.

=====================  ===============================  ===============================
Slice position         Keep-out x                        Keep-out y
=====================  ===============================  ===============================
north row, west        160 to 175                        283 to 298
north row, centre      335 to 350                        283 to 298
north row, east        510 to 525                        283 to 298
south row, west        160 to 175                        10 to 25
south row, centre      335 to 350                        10 to 25
south row, east        510 to 525                        10 to 25
=====================  ===============================  ===============================

The signed-off DEF of the top gives the final places.

Pins and bumps
--------------

Port 0, the register port and the clock and reset pins are on the west end of the spine, port 1 and JTAG on the
east end, and the scan pins of each slice's eight chains on the die edge beside that slice. The block routes signals
on M7 and below and uses M8 and M9 for power only.

Power comes from bumps on a 50 um grid over the whole block, VDD and VSS alternating in a checkerboard, which is
11 x 6 bumps on the first floorplan. The block's IR analysis assumes each bump lands on the M9 straps under a 16 um
pad, and it holds its static drop within 2.4% of the supply at the workload's own power. That budget covers the
block from the bumps down, so the chip's package and bump drop must be budgeted outside it.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

=====================  ==================================================================================
View                   Content
=====================  ==================================================================================
GDS                    top with the six slices merged, and the slice alone
LEF                    abstract of the top for the chip, and of the slice
Liberty                timing models of the top and of the slice at SS and FF
Netlist                final Verilog of the top and of the slice, scan chains stitched
SPEF                   extracted parasitics of the top and of the slice at each corner
SDC                    constraints of the top in ``func``, ``mbist``, ``shift`` and ``capture``
Pin order              the slice's pin order as placed
Test                   the test specification, and the shift and MBIST simulations on the final netlists
=====================  ==================================================================================

Figures that rest on the kit's abstract or typical-only SRAM views are estimates, and the run records say which.
