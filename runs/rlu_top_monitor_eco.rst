Monitor access ECO
==================

The released top (runs T32 and T33) gave the chip's process and voltage monitor no way out of its keep-out: the
abstract blocked M7 to M9 over the whole outline, the block's M1 to M6 wiring was blocked all round each keep-out,
and the block had no pin for it. The design plan (section Monitor access) opens a corridor from each keep-out at its
own 15 um width to the nearest die edge, kept free on M2, M3 and M5, and gives the M7 straps over each keep-out as
supply pins. Its review found six faults, which the plan and the scripts take up (design review, rows 33 to 38).

The ECO is ``flow/rlu_top/eco_monitor.tcl``, run by ``make monitor-final`` on the released top's final database
after its slew and hold ECOs. It found three nets with a shape in a corridor, blocked M2, M3 and M5 over the six
corridors, removed the three nets' wires and routed them again incrementally with 6 threads. The router reported
one violation after its first pass and none after the second. The ECO then refused any shape left in a corridor or
in a keep-out, and wrote the corridors and straps for the abstract::

    eco_monitor: corridor of u_slice_0 to the north edge at 149.592 287.55 164.592 291.87 um, 2 nets on M2 M3 M5: net351 net384
    eco_monitor: corridor of u_slice_4 to the south edge at 314.184 0.0 329.184 4.32 um, 1 nets on M2 M3 M5: net365
    eco_monitor: 3 nets routed again: net351 net365 net384
    eco_monitor: no shape of the block in the 6 corridors on M2 M3 M5 or in the keep-outs on M1 M2 M3 M4 M5 M6
    eco_monitor: keep-out of u_slice_0 met by 6 M7 straps of VDD VSS

Run E1 is this ECO on the working build, whose released top equals that of T33 byte for byte (its final DEF has
the same sha256), judged by ``signoff run signoff/rlu_top_monitor.toml -j 8 --record`` with the flow and configuration of commit
766dc07. That run's
levels check failed and its power left the slices out, because the working build held no full run of the slice, so
the slice was signed off again (SIGNOFF PASS, on the final DEF of S24) and power, IR drop and levels were run once more
with ``--only power,ir,levels --record``. Every other check of E1 passed.

Nets rerouted
-------------

Each net is a scan input buffer's net, which runs along the edge channel and climbs to M7 over its slice. Lengths
are wire centre lines in the DEF.

===========  ================================  ==================  ==================  ===================================
Net          Load                              Length before (um)  Length after (um)   Change
===========  ================================  ==================  ==================  ===================================
``net351``   ``u_slice_0`` ``scan_in[1]``      201.5               202.5               M4 run moved to M6, climb west of
                                                                                       the corridor
``net384``   ``u_slice_0`` ``scan_in[6]``      189.5               192.1               M4 run moved to M6, climb west of
                                                                                       the corridor
``net365``   ``u_slice_4`` ``scan_in[0]``      204.4               204.8               part of the M4 run moved to M6
===========  ================================  ==================  ==================  ===================================

The frozen check compared the ECO's DEF with the released one: no port, netlist, logic, clock tree, placement,
base layer, pin, pin order or outline change, M1, V1, V7, M8, V8, M9 and V9 unchanged, ``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0 and ``nets_rerouted`` 3. A comparison of the two DEFs
section by section found the components, pins and special nets equal and only those three nets changed, with 18
routing blockages added. The netlist written from the ECO's database equals the released netlist but for its first
line.

Timing, power and IR drop
-------------------------

Worst slack in ps from sign-off's slack check, before (T33) and after (E1). The two runs give the same figure in
every mode and corner, since no path that limits a mode passes through the three nets.

=========  ======  =============  =============  ============  ============
Mode       Corner  Setup before   Setup after    Hold before   Hold after
=========  ======  =============  =============  ============  ============
func       SS      +15.8          +15.8          +29.2         +29.2
func       FF      +192.9         +192.9         +6.1          +6.1
mbist      SS      +15.8          +15.8          +29.2         +29.2
mbist      FF      +192.9         +192.9         +6.1          +6.1
shift      SS      +2,797.4       +2,797.4       +29.2         +29.2
shift      FF      +2,896.9       +2,896.9       +6.1          +6.1
capture    SS      +2,797.4       +2,797.4       +29.2         +29.2
capture    FF      +2,896.9       +2,896.9       +6.1          +6.1
=========  ======  =============  =============  ============  ============

The three nets' own paths, from their scan input ports to the slice pins, timed in OpenSTA 3.1.0 in shift with each
run's sign-off netlist and parasitics and the shift constraints of release 1.0.1 with the clock arrivals resolved
(the clock trees did not change):

===========  ======  ================  ================  ================  ================
Net          Corner  Setup before      Setup after       Hold before       Hold after
===========  ======  ================  ================  ================  ================
``net351``   SS      +7,631.9          +7,615.5          +153.8            +166.6
``net384``   SS      +7,640.9          +7,641.5          +156.2            +155.8
``net365``   SS      +7,641.2          +7,632.8          +136.8            +141.8
``net351``   FF      +7,766.3          +7,759.1          +95.6             +102.1
``net384``   FF      +7,774.9          +7,778.2          +87.5             +84.5
``net365``   FF      +7,776.0          +7,774.9          +83.3             +84.4
===========  ======  ================  ================  ================  ================

``make check-flat-timing`` on E1's and the slice's sign-off runs gave +23.8 ps setup at SS and +6.1 ps hold at FF in
all four modes, as on T33. Power is 252.21 mW and the top's IR drop 1.592% (VSS, 11.1 mV at ``u_slice_4``) in the
lookup workload, and 251.63 mW and 1.591% in the MBIST workload, both as in T33 to the last digit that sign-off
prints. No strap, via array or fill cell changed, so the grid is the released one. ``make check-models`` on E1's
views gave at most 0.58 ps optimism at the top and 1.3 ps at the slice, against the 3 ps bound.

Corridors and abstract
----------------------

``make check-top-floorplan`` with the ECO's settings passed 179 items on the ECO's layout and abstract, among them
each corridor blocked on M2, M3 and M5 with no instance, row, wire or via there, each corridor open in the abstract
on those layers, every other layer and the rest of the outline blocked, the six straps over each keep-out given as
M7 pin shapes and V6 blocked beside them. On the released layout the same check fails on every corridor. ``make
check-monitor-selftest`` passed the ECO's layout and saw the check fail on each of five bad copies: a wire moved into
the corridor of ``u_slice_0``, that corridor unblocked on M2, the corridor blocked on M3 in the abstract, the
abstract opened on M4 outside the corridors, and the strap pins left out.

The commonest case was also routed. ``make check-monitor-route`` builds a chip around the ECO's abstract, 6 um
taller at the north and south edges, places a stand-in monitor of 8 x 8 um with 16 pins on M3 in each keep-out (the
south ones mirrored), stands 16 chip pins beyond each corridor's die edge and routes the 96 nets with M2 to M7 open to
the router. On the abstract of the release run (E2), run after it on the same build, every net routed with no
violation, on M3 and M5 through the corridors and on M4 only inside the keep-outs and outside the block. With the
corridor of ``u_slice_0`` closed on M2, M3 and M5 in a copy of the abstract, the same route left 32 violations and
the check failed::

    route_cases: ECO abstract: chip_route: 96 of 96 monitor nets routed, 0 violations
    route_cases: one corridor closed: chip_route: 96 of 96 monitor nets routed, 32 violations
    route_cases: PASS, 2 of 2 cases as expected

The stand-in has no supply pins, so the V6 drop onto the strap pins is shown by the abstract check alone.

.. image:: rlu_top_monitor_corridor.png

The keep-out of ``u_slice_0`` in E1's layout, with the slice to the south and the die edge at the top: the corridor
(the red blockage between the keep-out and the edge), the edge channel's M6 supply pair across it, the M7 straps over
the keep-out and the scan input nets that cross it on M7.

DRC at the corridors
--------------------

Sign-off's DRC draws the same windows for a seed at any layout of this die, so the draws of release 1.0.1 showed
which seeds reach the corridors. The full run's draw (seed 1) holds windows beside the corridors of ``u_slice_0``,
``u_slice_1``, ``u_slice_2`` and ``u_slice_4``, and seed 9 those of ``u_slice_3`` and ``u_slice_5``. Both passed on
E1's layout with no violation (``make drc-monitor-9``, 3,150 s on 3 cores)::

    drc_windows: seed9: 306 windows drawn, drc pass, 0 violations, 427497 markers of stock rules not judged

A window file holds every cell and wire that meets the window, so its extent was bounded from what must lie inside
it: the M7 straps it holds, 2.7 um apart, and the markers of the stock rules in its report. The drawn windows take in
at least these parts of the corridors (y from the keep-out edge at 287.55 um in the north, up to the die edge at
291.87 um, and from the die edge at 0 to the keep-out edge at 4.32 um in the south):

=============  ====================  ==============  ===============================  ======================
Keep-out of    Corridor x (um)       Seed, window    Part of the corridor, x (um)     Part, y (um)
=============  ====================  ==============  ===============================  ======================
``u_slice_0``  149.592 to 164.592    1, 197 and 199  149.59 to 158.76, 158.78 to end  287.55 to 290.40, and
                                                                                      to 291.78 east of
                                                                                      158.78
``u_slice_1``  314.184 to 329.184    1, 198          315.77 to 326.65                 287.55 to 290.40
``u_slice_2``  478.776 to 493.776    1, 196          478.78 to 483.25                 287.55 to 290.40
``u_slice_3``  149.592 to 164.592    9, 204          149.59 to 158.76                 1.15 to 4.32
``u_slice_4``  314.184 to 329.184    1, 201          314.18 to 315.85                 1.15 to 4.32
``u_slice_5``  478.776 to 493.776    9, 206          485.48 to 493.78                 1.15 to 4.32
=============  ====================  ==============  ===============================  ======================

These bounds take in about 50 of the corridors' 90 um of width. The rest, and the strips nearest the die edge that the
bounds leave out, may lie in windows that neither draw holds, and were not shown to be checked. Seeds 14 to 17 drew
windows at the same places beside the corridors as seeds 1 and 9, so they were stopped before their end. The three rerouted nets run outside the corridors. Their wiring is judged by sign-off's routing check, which
found no open, short or rule violation in any net.
