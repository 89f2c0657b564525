Top placement: port ends held at the spine ends
================================================

The top (``rlu_top``) was synthesized with the slice as a black box and
placed through global and detailed placement at queue depth 2. The slice
was an abstract made from the plan's estimate (165 x 124 um, signal pins on
M5 along its south edge, supply straps on M6, a single setup, hold and
clock-to-output figure per pin), because the slice's own views did not yet
exist. Every figure below rests on that abstract and is an estimate. Timing
is at SS in ``func`` with ideal clocks and wires estimated from the
placement.

Cause
-----

Left to itself, the placer pulled both port ends towards the centre of the
spine. Port end 0 landed about 300 um from its pins on the west edge, and
every endpoint that missed was on the path from ``rsp0_ready`` to the result
buffer's read pointer::

    375.0  375.0 ^ input external delay
    ...
    122.5  747.0 ^ load_slew3999/Y (BUFx3_ASAP7_75t_R)
     49.3  837.2 v _27991_/Y (AO32x1_ASAP7_75t_L)
           837.2   u_port_end_0.read_pointer[3]$_DFFE_PP_/D
           -39.3   slack (VIOLATED)

Fix
---

``flow/rlu_top/spine_regions.tcl`` now bounds each port end, with the
register port's clock half at the west end and the TAP at the east end, to
the outer 15% of the spine. A first try bounded only the named registers.
The logic that feeds them then piled up at the region's edge, and global
routing overflowed there (56,630 tracks, 3.6% of the die over capacity).
The region now also takes the logic that feeds only those registers, found
through their fan-in. Logic shared with other units stays free, because
taking in the reset's test bypass dragged the core reset to the west end
and cost 400 ps. On the previous netlist, a region over the centre units
spread them over its whole width, and the queue and arbiter paths then
missed by up to 164 ps. The centre therefore has no region, and the placer
keeps it between the port ends.

Results
-------

==================================  ==============  ================
Figure                              No regions      Port-end regions
==================================  ==============  ================
Worst setup slack (ps)              -39.3           -28.2
Total negative slack (ps)           -1,336          -218
Failing endpoints                   35              14
Port end 0, mean x (um)             301             45
Port end 1, mean x (um)             362             493
Global routing overflow (tracks)    11              0
Estimated wire length (um)          442,431         497,466
==================================  ==============  ================

With the regions, all 14 failing endpoints are paths from the core reset
synchronizer (``u_core_reset``, placed near the centre) to the result
buffer's read logic at the west end, about 250 um and a deep fan-out in one
cycle. The fix belongs in the RTL, as a registered copy of the core reset in
each port end.

The slice's timing model counts its arcs from its clock pin, so they carry
its insertion delay (250 ps at SS in the abstract). While clocks are ideal,
``flow/rlu_top/post_floorplan.tcl`` now clocks the slices' pins that much
early, so that paths into and out of the slices read as they will behind the
tree. Placed again so, the top has 18 failing endpoints, worst -50.3 ps and
total -335.5 ps, all on the MBIST fail map of slices 0 and 3 crossing to the
TAP at the east end. That crossing is bounded at one core period, which
its 480 um cannot meet with the slice's clock-to-output. The reset paths
pass in this placement.

The placed top measures 536.5 x 309.2 um. Every channel is 10.37 um between
slices and at the east and west edges, and 10.26 um at the north and south
edges. In the last placement the spine rows hold 23,314 cells (7,486
registers, latches and clock gates) in 3,753 um2, a utilization of 19.8% of
19,182 um2 of rows. SLVT cells are 1.7% of the total. Holding the port ends at the ends costs 12% of
wire length, which is expected, since the ports' buses now cross the spine
as the plan intends.

What was not checked
--------------------

A trial clock tree was built once, from the clock pin at the west end. The
tree builder clocked the slices' pins 294 to 333 ps after the source and the
spine's registers at 573 ps on average, which puts each slice's inner clock
within 29 ps of the registers. After repair at both corners, setup was
-34.6 ps and hold +11.8 ps. The tree's latency is long and has not been
worked on. The slice's timing arcs are the plan's estimate, not a model of
the hardened slice. Scan stitching of the top segments and
lockup latches was not run. The power grid was checked for connectivity
only. No IR analysis was run, although the bump feed points for it were
generated.
