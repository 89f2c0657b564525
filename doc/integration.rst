Integration notes
=================

Partridge-RLU (``rlu_top``) is a hard block of 504.144 x 291.870 um in ASAP7 with six identical slices in two rows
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

The chip must meet these port budgets. They count from the mean arrival of each group's clock at the block's own
registers, not from the clock pin, so add the block's clock latency (about 0.41 ns for ``clk`` at SS) when you budget
from the pins. The top's timing models already count it.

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
lookup ports open 4 cycles of ``clk`` after ``rst_n`` rises. The tables are not cleared by a reset, so you must load
them through the register port, or run MBIST and load them after, before lookups give routes.

Each reset may also be used alone, for example to recover the register port while traffic runs. The interface
specification, section Resets of one domain, gives what each one does. After scan you must bring the block back with
all three resets as the test specification gives in section Leaving scan mode.

Outline and placement
---------------------

The top's outline holds the six slices at fixed places. The bottom row is mirrored about x (``FS`` in DEF), so every
slice has its pins towards the spine and its keep-out at the die edge. Each keep-out is 15 x 15 um, blocked for
placement and for M1 to M6 in the top's layout, and holds the chip's process and voltage monitor, which you connect
from M7 and above. The top's abstract leaves the six keep-outs open on M1 to M6 and blocks M7 to M9 over the whole
outline. Coordinates are in um from the die's south-west corner.

=============  ===============  ===================  ===========  =====================  =====================
Instance       Position         Origin               Orientation  Keep-out x             Keep-out y
=============  ===============  ===================  ===========  =====================  =====================
``u_slice_0``  north, west      10.368, 166.050      R0           149.592 to 164.592     266.610 to 281.610
``u_slice_1``  north, centre    174.960, 166.050     R0           314.184 to 329.184     266.610 to 281.610
``u_slice_2``  north, east      339.552, 166.050     R0           478.776 to 493.776     266.610 to 281.610
``u_slice_3``  south, west      10.368, 10.260       MX           149.592 to 164.592     10.260 to 25.260
``u_slice_4``  south, centre    174.960, 10.260      MX           314.184 to 329.184     10.260 to 25.260
``u_slice_5``  south, east      339.552, 10.260      MX           478.776 to 493.776     10.260 to 25.260
=============  ===============  ===================  ===========  =====================  =====================

The spine runs between y = 125.820 and 166.050 um over the whole width. The block routes signals on M2 to M7 and uses
M8 and M9 for power only.

Top pins
~~~~~~~~

=====================================================  ==========  =========  =======================================
Pins                                                   Edge        Layer      Place
=====================================================  ==========  =========  =======================================
port 0, register port, ``clk``, ``rst_n``,             west        M4         along the spine, 292 pins
``csr_clk``, ``csr_rst_n``
port 1, JTAG, ``scan_en``                              east        M4         along the spine, 146 pins
``scan_in`` and ``scan_out`` of slice s's 8 chains     north or    M5         centred on slice s, 16 pins over
                                                       south                  about 30 um
=====================================================  ==========  =========  =======================================

The order of the pins along each stretch is set by the top's pin order file (``flow/rlu_top/pin_order.cfg``).

Slice abstract
~~~~~~~~~~~~~~

The slice (``rlu_slice``) is a block of 154.224 x 115.560 um. Its abstract blocks M1 to M6 over the whole outline
except the keep-out, which it leaves open, so the top crosses a slice only on M7 and must block the keep-out itself. In the slice's own frame the keep-out lies at 139.224 to 154.224 um in x and
100.560 to 115.560 um in y. Every signal pin is on M5 at the south edge (y = 0), 251 in all, in four groups.

=====================  ====================================================================================
x (um)                 Pins, west to east
=====================  ====================================================================================
3.888 to 49.008        ``op_valid``, ``op_kind``, ``op_port``, ``op_lane``, ``op_data[95:48]``
52.608 to 95.424       ``res_valid``, ``res_port``, ``res_lane``, ``res_data``, ``clk``, ``rst_n``,
                       ``tab_rvalid``, ``tab_rdata``
98.976 to 129.264      ``op_data[47:0]``
133.296 to 150.960     ``bist_start``, ``bist_done``, ``bist_fail_map``, ``test_mode``, ``scan_en``,
                       ``scan_in``, ``scan_out``
=====================  ====================================================================================

The supply pins are 26 VDD and 26 VSS straps on M6, horizontal and 0.288 um wide. They come in pairs every 4.32 um,
with VSS 0.384 um below VDD, from y = 4.176 um. Each runs from x = 2.16 to 152.064 um, except the three pairs beside
the keep-out, which stop at 139.152 um. The top's M7 straps land on them.

Power and bumps
---------------

Power comes from bumps on a 50 um grid over the whole block, VDD and VSS alternating in a checkerboard. The grid is
centred on the die, 10 x 6 bumps with the first, a VDD bump, at (27.072, 20.935) um. Each bump needs a 16 um landing
pad over two of the block's vertical M9 straps of its own net, which are 2.0 um wide and 6.25 um apart. The M8 straps
run across them at the same pitch.

The block's IR analysis feeds each bump at five points 3 um apart on each of those two straps, centred on the bump,
and holds its static drop within 2.4% of the supply at the workload's own power. That budget covers the block from
the bumps down, so the chip's package and bump drop must be budgeted outside it.

Hand-off views
--------------

``make`` builds every view from a clean checkout into ``build/``, which is not part of the repository.

================================  =========================  ======================================================
View                              Target                     File
================================  =========================  ======================================================
slice abstract                    ``slice-views``            ``build/rlu_slice/views/rlu_slice.lef``
slice timing models               ``slice-views``            ``build/rlu_slice/views/rlu_slice_SS.lib``, ``_TT``,
                                                             ``_FF``
slice GDS and final netlist       ``slice-views``            ``build/rlu_slice/views/rlu_slice.gds``, ``.v``
slice parasitics                  ``slice-views``            ``build/rlu_slice/views/rlu_slice_SS.spef``, ``_TT``,
                                                             ``_FF``
slice DEF and netlists            ``slice-final``            ``build/rlu_slice/final/rlu_slice.def``, ``.v``,
                                                             ``.synth.v``
top abstract                      ``top-views``              ``build/rlu_top/views/rlu_top.lef``
top timing models                 ``top-views``              ``build/rlu_top/views/rlu_top_SS.lib``, ``_TT``,
                                                             ``_FF``
top final netlist                 ``top-views``              ``build/rlu_top/views/rlu_top.v``
top parasitics                    ``top-views``              ``build/rlu_top/views/rlu_top_SS.spef``, ``_TT``,
                                                             ``_FF``
top GDS, slices merged            ``top-final``              ``build/rlu_top/final/rlu_top.gds``
top DEF and netlists              ``top-final``              ``build/rlu_top/final/rlu_top.def``, ``.v``,
                                                             ``.synth.v``
top scan segments                 ``top-place``              ``build/rlu_top/results/asap7/rlu_top/base/``
                                                             ``scan_chains.txt``
bump feed points                  ``top-power-sources``      ``build/rlu_top/power_sources.toml``
hand-off set and checksums        ``handoff``                ``build/handoff/``, with ``MANIFEST``
================================  =========================  ======================================================

The kit has one set of extraction rules, so the three slice parasitics files are the same extraction. The
constraints are committed as ``constraints/rlu_top.sdc`` and ``constraints/rlu_slice.sdc``, one file for all four
modes, which takes its mode from the environment variable ``SIGNOFF_MODE`` (``func``, ``mbist``, ``shift`` or
``capture``). The slice's timing models are written from ``constraints/rlu_slice_views.sdc``, which leaves out the
port drivers. The shift and MBIST simulations on the final netlists are ``make sim-scan-top`` and
``make sim-mbist-top``.

The top's timing models are written from ``constraints/rlu_top_views.sdc`` in the same way. They leave out the
bounds on the clock-domain crossings and the reset pins, so those read tighter in the models than in the block. The
constraints source the sign-off command's helper for the mean clock arrival, so you need that helper, or the
arrivals it computes, to read them elsewhere. Figures that rest on the kit's abstract or typical-only SRAM views are estimates,
and the run records say which.
