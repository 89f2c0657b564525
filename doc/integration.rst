Integration notes
=================

Partridge-RLU (``rlu_top``) is a hard block in ASAP7 with six identical slices (``rlu_slice``) in two rows around a
horizontal spine. It connects to the two 400G packet pipelines through its lookup ports, to the control processor
through its register port, and to the chip's test controller through JTAG and 48 scan chains. Port behaviour is
defined in the interface specification, and the chains, the TAP and the test procedures in the test specification.

The tables on this page that come from a layout are written by ``make doc-figures`` from the build, and each names the
run of the runs table that made the layout. The runs table and the run records stay in the repository, and the
hand-off set at the end of the page is built from the same runs.

Outline and placement
---------------------

The top's outline holds the six slices at fixed places. The bottom row is mirrored about x (``FS`` in DEF), so every
slice has its pins towards the spine and its keep-out at the die edge. Coordinates are in um from the die's
south-west corner.

.. include:: figures/top_outline.rst

Each keep-out is 15 x 15 um, blocked for placement and for M1 to M6 in the top's layout, and holds the chip's process
and voltage monitor. The block routes signals on M2 to M7 and uses M8 and M9 for power only.

Monitor access
--------------

You can place the monitor anywhere inside a keep-out, and reach it through a corridor that carries the keep-out's
15 um width straight to the nearest die edge, the north edge for the top row and the south edge for the bottom row.
The block keeps each corridor free of every cell, wire and via on M2, M3 and M5, so your router enters it from
outside the block and runs to the keep-out on M3 and M5, with M2 for jogs and V2 between M2 and M3. The corridors are
sized for 16 monitor signals, which they hold many times over.

.. include:: figures/monitor_access.rst

The table gives each corridor in the hand-off layout, the tracks of the layout's track grid on which a wire of the
layer's width keeps the obstruction spacing from both corridor edges (across the corridor on M3 and M5, along it on
M2), the block's shapes on those layers in the corridor, and the M7 supply pins over its keep-out.

The monitor's VDD and VSS connect to the top's M7 straps that cross its keep-out, six at every keep-out, 0.544 um wide
and 2.7 um apart with VDD and VSS alternating. The abstract gives the part of each strap over the keep-out as a pin
shape of its net. Drop V6 vias from those shapes onto the monitor's own M6. V6 is blocked over the rest of the keep-out,
and M7 stays blocked around the pin shapes, because the scan input nets cross every keep-out on M7 between the straps.
The block's IR drop was signed off without the monitors, and the plan allows each monitor 1 mW, which through a
single strap tap adds about 1.6 mV (0.23% of the supply) at the tap. Include the monitors in your own IR analysis.

The abstract leaves each keep-out open on M1 to M6 and each corridor open on M2, M3 and M5, and blocks every other
layer there and every layer over the rest of the outline. Keep out of these in each corridor, where the block has
wiring:

* M1, which the abstract blocks,
* M4, M6 and M7, which carry the scan input nets along the edge channel and up to M7 over the slice,
* M6, which also carries the edge channel's VDD and VSS pair (y 289.770 to 290.442 um in the north, 1.140 to 1.812
  um in the south),
* M7, M8 and M9, which carry the grid's straps, with an M8 strap in the top row at y 287.123 to 289.123 um.

The block has no metal on M2, M3 and M5 in the corridors and keep-outs, so your fill must meet the density of those
layers in the windows that contain them. Note that the block has no pin for a monitor signal, since the monitor's
signals leave through the corridor to the chip.

Pins
----

Every signal pin is on the die edge. The lookup ports, the register port and the clocks stand at the two ends of the
spine, and each slice's scan pins stand on the die edge beside it.

.. include:: figures/top_pins.rst

The table lists each edge's ports in their order along it, south to north on the west and east edges and west to
east on the north and south edges. The order of the pins along each stretch, bus bits included, is set by the top's
pin order file, which the hand-off set holds as ``rlu_top_pin_order.cfg``. The abstract gives every pin's shape.

Power and bumps
---------------

The block has one supply, ``VDD``, and its ground ``VSS``. The top's abstract gives each as pins on its M9 straps, at the ends
of its M8 straps and on its M7 straps over each keep-out. The SS, TT and FF timing models are for 0.63 V at 100 C, 0.70 V at 25 C and 0.77 V at
0 C (runs S25 and E2).

Power comes from bumps on a 50 um grid over the whole block, VDD and VSS alternating in a checkerboard, centred on
the die. Each bump needs a 16 um landing pad over two of the block's vertical M9 straps of its own net, and the M8
straps run across them at the same pitch.

.. include:: figures/bumps.rst

The strap spacing in the table is the pitch of one net's straps. The two nets alternate, 3.125 um apart on M8 and on
M9, so a pad centred on a bump also lies over two straps of the other net. The bump's connection to M9 must touch
only the straps of its own net. For the first bump, a VDD bump at x = 27.072 um, those are the straps centred at
x = 25.51 and 31.76 um, and the VSS straps at 22.385 and 28.635 um lie under the same pad (run T32).

The block's IR analysis feeds each bump at five points 3 um apart on each of those two straps, centred on the bump,
and holds its static drop within 2.4% of the supply at the workload's own power. That budget covers the block from
the bumps down, so you must budget the chip's package and bump drop outside it.

Clocks
------

===============  ===========  =============  =====================================================================
Clock            Function     Scan           Notes
===============  ===========  =============  =====================================================================
``clk``          1.2 GHz      100 MHz        lookup ports, slices, MBIST; 1.3 GHz in the 1.3 GHz grade
``csr_clk``      100 MHz      100 MHz        register port
``tck``          50 MHz       100 MHz        TAP, ``tdo`` launched on the falling edge
===============  ===========  =============  =====================================================================

In function and MBIST the three clocks are asynchronous to each other, and the block synchronizes every crossing
itself. In scan the tester drives all three, in phase during shift. During capture you must pulse exactly one of them
in each capture cycle. The block does not rely on the three clock pins being aligned in capture, so you need not
balance them against each other.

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
specification, section Resets of one domain, gives what each one does. After scan you must bring the block back with
all three resets as the test specification gives in section Leaving scan mode.

Port budgets
------------

The chip must meet these port budgets, which are the specification's.

=====================================  ==============================  ========================================
Ports                                  Input delay (outside)           Output delay (outside)
=====================================  ==============================  ========================================
``req*``, ``rsp*``                     375 ps                          330 ps
``csr_*`` but the clock and reset      5 ns                            5 ns
``tms``, ``tdi``, ``trst_n``, ``tdo``  a fifth of the ``tck`` period   a fifth of the ``tck`` period
``scan_in``, ``scan_out``              a fifth of the ``clk`` period   a fifth of the ``clk`` period
=====================================  ==============================  ========================================

These are the maximum delays. The minimum delay is 0 on every port. In shift and capture the lookup ports, the
register port, ``rst_n`` and ``csr_rst_n`` get a fifth of their clock's period. In function and MBIST the two resets
have no budget at the pin, because the constraints bound each of them to one period of its clock at its reset
synchronizer instead.

``scan_en`` has no budget in any mode. Case analysis holds it at the mode's value, so it is never timed, and you must
let it settle before the first clock pulse after you change it. The budgets assume that a ``BUFx2_ASAP7_75t_R``
drives every input and that every output drives 4 fF.

A budget counts from the clock's mean arrival at the block's own registers, not from the clock pin. The block's
constraints take that arrival at one register, the one nearest the mean at every corner, and the table below gives
that register and its clock arrival for the layouts of the hand-off set. To budget from the clock pins, add the
arrival to the input delay and subtract it from the output delay. The late arrival counts for the maximum delays and
the early one for the minimum delays, and the arrival differs between SS and FF.

.. include:: figures/port_arrivals.rst

The hand-off set holds each mode's constraints at SS and at FF with these arrivals already in the port delays, so
that any timer reads them without the helper that the committed constraints source. Each file says in its header
which layout and corner it belongs to, and it is true of that layout alone. A new layout moves the arrivals, so you
must take the files that came with the views you use. ``make handoff-constraints`` writes them from the signed-off
layouts, and then times each layout with the written file and requires every port's slack to equal the slack that
the committed constraints give.

Timing the block
----------------

Either level can be timed from the hand-off set and the kit alone. Read the kit's NLDM libraries of the corner (AO,
INVBUF, OA, SEQ and SIMPLE, each in RVT, LVT and SLVT), then the slice's model of the same corner for the top or the
kit's four SRAM macro libraries for the slice (``fakeram_32x46.lib``, ``fakeram7_128x64.lib``, ``fakeram_256x64.lib``
and ``fakeram7_256x34.lib``, which have one corner for all three), then the level's netlist, its parasitics and the
constraints of the mode and corner. The constraints match every object that they name. Sign-off times recovery,
removal and clock gating checks, so enable them if your timer does not by default. OpenSTA reports three drivers of
the slice without parasitics. Their nets have no load, so they need none.

For shift you must read edited copies of the SEQ libraries. In every clock gate (``ICGx*``) one falling arc from
``CLK`` to ``GCLK`` carries the condition ``when : "(ENA) + (!ENA * SE)";``. In shift the test enable is held at 1,
and with that condition OpenSTA passes no rising edge through the gate, so every register behind a clock gate is
left unclocked and its hold checks disappear. The set's ``scripts/shift_liberty.py`` writes the copies from your kit
with that line blanked in each clock gate and the rest of each file unchanged, as the project's own timing
sessions read them in every mode. It needs Python 3 alone. Run it from the set's folder with your kit's NLDM folder,
and it writes the nine SEQ libraries (RVT, LVT and SLVT at SS, TT and FF) into ``shift_liberty``.

::

    python3 scripts/shift_liberty.py --kit PLATFORM/lib/NLDM --out shift_liberty

``PLATFORM`` is the kit's ``asap7`` folder (``$FLOW_HOME/platforms/asap7`` in OpenROAD-flow-scripts). You can also
name the library files, plain or compressed, in place of the folder. The script prints the clock gates and edited
arcs of each library, 10 of each in every SEQ library of the kit. It fails and writes no copy of a library that is
missing, that has no clock gate, or in which a clock gate does not have exactly one such arc, as in a copy that was
edited already. Then read ``shift_liberty/asap7sc7p5t_SEQ_*`` in place of the kit's SEQ libraries.

OpenSTA 3.1.0 gave these results on the hand-off set of release 1.1 (runs S25 and E2), one session per row, in a
folder that held only the set and the copies that its script wrote from the kit. Function, MBIST and capture were
timed with the libraries as installed, and shift with the edited SEQ libraries and once more with the installed ones.
Each slack equals the one that sign-off reports for that mode and corner.

==============  =======  ======  ==========  =========  ===============================================
Level           Mode     Corner  Setup (ps)  Hold (ps)  With the libraries as installed
==============  =======  ======  ==========  =========  ===============================================
``rlu_slice``   func     SS      +92.6       +29.9      no unconstrained endpoint
``rlu_slice``   shift    FF      +1,422.5    +14.7      5,611 unconstrained endpoints, hold +18.2 ps
``rlu_top``     func     SS      +15.8       +29.2      no unconstrained endpoint
``rlu_top``     mbist    SS      +15.8       +29.2      no unconstrained endpoint
``rlu_top``     shift    FF      +2,896.9    +6.1       8,884 unconstrained endpoints, hold +6.1 ps
``rlu_top``     capture  FF      +2,896.9    +6.1       no unconstrained endpoint
==============  =======  ======  ==========  =========  ===============================================

The sets of releases 1.0 and 1.0.1 gave the same figures.

The worst setup path of the top is ``req1_valid`` into ``u_port_end_1.result_count[5]``, and the core reset's
recovery check at ``u_port_end_1.rsp_valid`` has +239.2 ps in function at SS (runs T32 and E2).

Timing models
-------------

Each level has a Liberty model at SS, TT and FF, written by the layout tool's model extraction from the final
layout, one corner to a session, on the parasitics that sign-off extracts and with the constraints of
``constraints/rlu_*_views.sdc``. Those read the committed constraints without a mode and without port drivers, so
``scan_en`` and test mode are free and the one model holds the paths of all four modes. For every signal port the
model gives its setup and hold constraints against the clock pin that captures it and its clock-to-output delays,
early and late, and for each clock pin its insertion delay and minimum period.

Time the models as you time any cell, with your on-chip variation derate on their delay arcs. The clock-to-output
delays hold no derate of their own, while the setup and hold constraints hold the derate of the paths inside the
block. The top's sign-off timed the slice's model that way, and the model check below times both models that way.

The models leave out the following.

* Exceptions that end inside the block. In function and MBIST, ``rst_n`` and ``csr_rst_n`` are bounded to one
  period of their clocks at the reset synchronizers, and the crossings between the clocks are bounded likewise. The
  model instead gives ``rst_n`` and ``csr_rst_n`` setup and hold constraints to their clocks, which shift and
  capture need, and times the crossings as ordinary paths, so they read tighter than in the block. Bound and
  false-path them in your constraints as the committed ones do.
* The resistance of a port's net. A pin's capacitance is that of its whole net, lumped, which holds only while the
  net is short. Every data input of the top therefore drives one buffer beside its pin: each scan input a ``BUFx6f``
  1.4 to 1.5 um away in the rows of the edge channel, and every other input a buffer within 5.2 um (run T30).
  Before the scan inputs had their buffers, their pins drove the wire over the slice themselves, and the model read
  their hold up to 13.8 ps optimistic (run T27).
* Paths through an arc from one output of a cell to another. The model's writer does not follow them, so the top is
  synthesized without the kit's full adder, whose ``SN`` output has an arc from its ``CON`` output. Before that change
  the model read ``rsp0_ready``'s falling setup 4.1 ps optimistic (run T28).
* Power. The models have no internal or leakage power. The power figures of the runs table come from the sign-off
  runs on the layouts.
* The keep-outs and the pin shapes, which are in the abstracts.

The slices' SRAMs are timed by the kit's typical-only views with a 10% derate, so every figure that depends on them,
the models included, is an estimate.

``make check-models`` compares every port arc of each level's model at SS and FF with the signed-off layout in all
four modes. It times the layout with the committed constraints as sign-off does, and a wrapper around the model with
the written constraints of the same layout and corner, and takes the difference of each port's worst slack, rising and
falling, early and late. A model that reads more than 3 ps optimistic on any arc fails the check. The TT models are
not compared, and the hand-off set holds no constraints at TT. With the parasitics that sign-off extracts, no arc of
either model reads more than 1.3 ps optimistic (runs S22 and T31), so 3 ps leaves room for table interpolation and
still catches a model written on other parasitics or at another corner, which moved arcs by 10 to 25 ps. The bound is
also below the least port hold slack of the whole hierarchy in flat timing (+6.1 ps at FF, run T31). In the other
direction the models read some arcs pessimistic, the top's by up to 11.1 ps (run T31), so a port that misses by less
than that on a model may still meet on the layout. The run record Timing models and port constraints gives the detail.

.. include:: figures/model_check.rst

Speed grades
------------

The block comes in two speed grades, 1.2 GHz (``rlu_slice`` and ``rlu_top``) and 1.3 GHz (``rlu_slice_1300`` and
``rlu_top_1300``). Both are the same RTL in the same outline, and you can take either one in the same place without a
change to your floorplan, routing or grid. At each level the two abstracts are the same file byte for byte: outline,
pins, their layers, shapes and order, obstructions, keep-outs, corridors and the M7 supply pins over each keep-out
(``make check-grade-abstracts``). The 1.3 GHz top has its corridors from its first layout, so its layout needs no
monitor access ECO, and what section Monitor access says holds for both grades.

The grades differ in their GDS, netlists, timing models, parasitics, power and IR drop, and each has a hand-off set of
its own, with its own ``MANIFEST``. The port budgets are the same in ps in both grades, 375 ps in on the request
ports and 330 ps out on the response ports, and only ``clk``'s period changes, to 0.769 ns in function and MBIST.
Scan, ``csr_clk`` and ``tck`` are the same. The 1.3 GHz grade's IR analysis takes the specification's SRAM power at
1,300/1,200 of its value, 2.708 mW per 256-row macro and 1.625 mW per smaller macro.

==============================================  =================================  =================================
Figure                                          1.2 GHz (S27, T35, E4)             1.3 GHz (F8, G8)
==============================================  =================================  =================================
``clk`` in function and MBIST                   0.833 ns                           0.769 ns
Setup and hold slack, slice                     +92.6 ps, +14.7 ps                 +47.2 ps, +13.1 ps
Setup and hold slack, top                       +15.8 ps, +6.1 ps                  +19.9 ps, +8.4 ps
Flat timing of the whole hierarchy              +23.8 ps, +6.1 ps                  +27.5 ps, +3.5 ps
Power, one slice at one lookup a cycle          41.5 mW                            45.1 mW
Power, top with six slices, lookups / MBIST     252.2 / 251.6 mW                   274.5 / 273.9 mW
IR drop, slice (share 0.6%)                     0.216%                             0.330%
IR drop, top, lookups / MBIST (share 1.8%)      1.592% / 1.591%                    1.733% / 1.732%
SLVT share, slice / whole block                 6.4% / 6.3%                        4.2% / 5.6%
Timing models, most optimistic arc              1.3 ps                             0.6 ps
Placed cells, slice / top                       12,231 / 29,560                    12,112 / 30,026
==============================================  =================================  =================================

Slack is sign-off's at SS for setup and FF for hold, flat timing the project's own across both levels, and power and
IR drop the sign-off runs' with the SRAMs at the specification's power for each grade. Use the timing models,
netlists and parasitics of the set of the grade that you place, because the two grades' models differ.

The 1.3 GHz grade's timing models are checked against its layouts as the 1.2 GHz grade's are:

.. include:: figures_1300/model_check.rst

Revisions
---------

Each speed grade comes in three revisions, and revision C is the one handed off. Revision A is the block of releases
1.1 and 1.2. Revision B, from release 1.3, differs in the override decision, where a valid destination route of type
blackhole is never overridden by a policy (interface specification, section Override decision). Revision C, from
release 1.4, decides lookups as revision B does and differs in three resets of one domain: a core reset alone keeps
the read word of a table access that it cuts, keeps a finished MBIST run's done and fail map, and no longer runs
MBIST again when the start level is still high (interface specification, section Resets of one domain). Since
release 1.5 its TAP also lets no second MBIST_START hide the core's done (interface specification, section MBIST). IDCODE reads
32'h0524_C001, 32'h1524_C001 and 32'h2524_C001 in revisions A, B and C. Read its version field to tell a part's
revision.

Revisions B and C were made as ECOs, B on revision A's routed layouts and C on revision B's (design plan, sections
Revision B and Revision C), so these are the same in all three revisions of a grade: the abstracts of the slice and
the top, byte for byte, with their pins, pin order, obstructions, keep-outs, corridors and supply pins; the grid; the
scan chains, their order, lengths and lockup latches; the TAP's instructions and every register but IDCODE's version;
the port budgets and the constraints. You can therefore place any revision in the same floorplan without a change
to your routing or grid.

The GDS, netlists, timing models, parasitics and power differ, because each revision holds new cells: revision C
adds 79 and 42 cells to the 1.2 GHz and 1.3 GHz slices and 275 and 307 to the tops, and sweeps 35, 71, 231 and 226
(runs C13 to C16). Use the set of the revision and grade that you place, since the timing models differ.

Revision C's figures, from the release run of commit 3b87d32 (runs C13 to C16, run record Release 1.5):

==============================================  =================================  =================================
Figure                                          1.2 GHz (C13, C14)                 1.3 GHz (C15, C16)
==============================================  =================================  =================================
Setup and hold slack, slice                     +65.2 ps, +14.6 ps                 +47.2 ps, +13.7 ps
Setup and hold slack, top                       +14.0 ps, +6.1 ps                  +16.2 ps, +8.4 ps
Flat timing of the whole hierarchy              +23.0 ps, +6.1 ps                  +19.4 ps, +4.1 ps
Power, one slice at one lookup a cycle          41.5 mW                            45.1 mW
Power, top with six slices, lookups / MBIST     252.3 / 251.8 mW                   274.6 / 274.0 mW
IR drop, slice (share 0.6%)                     0.217%                             0.331%
IR drop, top, lookups / MBIST (share 1.8%)      1.593% / 1.592%                    1.734% / 1.733%
SLVT share, slice / whole block                 6.5% / 6.3%                        4.4% / 5.8%
Timing models, most optimistic arc              1.6 ps                             2.4 ps
==============================================  =================================  =================================

The checks of revision C's models against their layouts:

.. include:: figures_revc/model_check.rst

.. include:: figures_1300_revc/model_check.rst

Slice
-----

The slice is hardened once and placed six times. Its abstract blocks M1 to M6 over the whole outline except the
keep-out, which it leaves open, so the top crosses a slice only on M7 and blocks the keep-out itself. Every signal pin
is on the south edge in four groups, each above the logic that uses it, and the supply pins are horizontal M6 straps
onto which the top's M7 straps land. The straps beside the keep-out stop short of it.

.. include:: figures/slice_abstract.rst

Hand-off set
------------

``make handoff`` copies revision C's set into ``build/handoff_revc`` from a build that ``make signoff`` has run, and
writes ``MANIFEST`` with the sha256 checksum of every file in the form that ``sha256sum --check`` reads. It also checks that
the top's GDS is the one that sign-off judged and that it holds the signed-off slice layout, shape for shape, at each
place where the top's DEF puts a slice. Run ``make check-models`` first, since the hand-off does not repeat it.

=========================================  ==================================================  =====================
File in ``build/handoff``                  Content                                             Made by
=========================================  ==================================================  =====================
``rlu_top/rlu_top.lef``                    top abstract, with the corridors and supply pins    ``monitor-views``
``rlu_top/rlu_top_SS.lib``, ``_TT``,       top timing models                                   ``monitor-views``
``_FF``
``rlu_top/rlu_top.gds``                    top GDS with the six slices merged                  ``monitor-final``
``rlu_top/rlu_top.def``                    top final DEF after the monitor access ECO          ``monitor-final``
``rlu_top/rlu_top.v``                      top final netlist, slices as instances              ``monitor-views``
``rlu_top/rlu_top_SS.spef``, ``_TT``,      top parasitics from sign-off's extraction           ``signoff``
``_FF``
``rlu_top/rlu_top_pin_order.cfg``          top pin order                                       committed
``rlu_top/rlu_top_chains.json``            top chain file                                      ``handoff``
``rlu_slice/rlu_slice.lef``                slice abstract                                      ``slice-views``
``rlu_slice/rlu_slice_SS.lib``, ``_TT``,   slice timing models                                 ``slice-views``
``_FF``
``rlu_slice/rlu_slice.gds``                slice GDS                                           ``slice-views``
``rlu_slice/rlu_slice.v``                  slice final netlist                                 ``slice-views``
``rlu_slice/rlu_slice_SS.spef``, ``_TT``,  slice parasitics from sign-off's extraction         ``signoff``
``_FF``
``rlu_slice/rlu_slice_pin_order.cfg``      slice pin order                                     committed
``rlu_slice/rlu_slice_chains.json``        slice chain file                                    ``handoff``
``constraints/LEVEL_MODE_CORNER.sdc``      each level's constraints in each of ``func``,       ``handoff-constraints``
                                           ``mbist``, ``shift`` and ``capture`` at SS and FF,
                                           with the clock arrivals resolved
``scripts/shift_liberty.py``               the SEQ library edit for shift timing               committed
``doc/``                                   this page, the design plan, the interface and test  committed
                                           specifications and the tables that they include
=========================================  ==================================================  =====================

The table names the targets of revision A's views. Revision C's set holds the same files, taken from revision C's
views (``make revc-build``) and sign-off runs. The 1.3 GHz grade's set is built the same way with ``GRADE=1300`` on
each command below, into ``build/handoff_1300_revc`` with its own ``MANIFEST``, and holds the constraints of its
layouts at 0.769 ns. ``make handoff-revision`` and ``make handoff-revb`` build the sets of revisions A and B, in
``build/handoff`` and ``build/handoff_revb`` and their ``_1300`` twins, from builds that ``make signoff-revision``
and ``make signoff-revb`` have run.

The kit has one set of extraction rules, so the three parasitics files of a level are the same extraction. To rebuild
every view from a clean checkout, run these in order.

::

    make signoff                # revision C: revision A's levels, revision B's and C's ECOs to GDS and views,
                                # revision C's sign-off and checks
    make handoff-constraints-revc   # each mode's constraints with the arrivals resolved
    make check-models-revc      # the timing models against the layouts
    make doc-figures-revc       # the tables of these pages, to be committed with the views they describe
    make handoff                # revision C's set, its checks and MANIFEST

Each view has its own target too (``slice-views``, ``monitor-final``, ``monitor-views``), which builds the level's
layout up to it. The top's views come from the monitor access ECO, a metal-only change on the released top's final
database (``top-final``) that the design plan describes in section Monitor access. ``make handoff`` fails when a table of these pages differs from what ``make doc-figures`` writes from the
build, so the pages in the set always describe the views beside them.
