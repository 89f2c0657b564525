Top scan, clock tree and routing
================================

Runs T4 to T6 of the runs table, on the routed slice's views. Timing is at SS for setup and FF for hold, in ps.

Scan
----

The top's 7,338 flops became scan flops. The 42 with asynchronous clears (synchronizers, reset synchronizers, TAP
state and instruction registers, the MBIST start level and the port ends' ready and valid flops) stay off the chains.
The 48 chains run from each slice chain into a top segment and are 470 or 471 flops long (0.21% spread), with 8
lockup latches where a segment changes from the core clock to ``csr_clk`` or ``tck``. ``scan_en`` has a buffer tree.

Clock tree
----------

The first trial tree clocked the spine's registers 570 to 680 ps after the pin, with over 300 ps between them, and
``csr_clk`` paths in ``shift`` and ``capture`` missed hold by 150 ps against ``clk``. Two changes followed: the tree
builder may size clock gates, and ``csr_clk`` takes 16 delay stages so that it lines up with ``clk`` when the tester
drives both in phase.

==================================  ================  ==============
Figure                              First trial       T4
==================================  ================  ==============
Register latency at SS (ps)         570 to 680        423 (mean)
Spread of register latency (ps)     over 300          21
Hold in shift, csr_clk paths (ps)   -150              met
==================================  ================  ==============

The slices' inner clocks land within -5 to +7 ps of the spine flops at SS and -16 to -2 ps at FF, from the slice's
timing model.

Port-end regions and routing
----------------------------

The regions that hold each port end at its end of the spine fenced out every other cell, so the port buffers and
repair buffers piled up at their inner edges. Ports are now buffered inside the regions, and the regions are released
after global placement. At global route the worst paths were the scan ports in ``func`` (-44.8 ps), which the
slice's scan arcs time in every mode. Repair was kept off the ``scan_in`` nets, and the final extraction then met
timing in every mode.

Detailed routing finished with 0 violations and 477 mm of wire. The top has 32,165 cells, 13,268 of them buffers, in
5,152 um2, with 5.4% SLVT.

Open
----

Global route ends 346 tracks over the capacity that the platform cuts to 75%, although every gcell keeps free tracks
and detailed routing is clean. Repair adds about 6,000 buffers on nets that run into or over the slices. DRC markers of
three kinds (stacked clock gates, joins between decap cells, short M4 stubs) lie in windows that sign-off did not
draw; the slice's windows show the same kinds, and a tried fix was reverted so that the flow matches the signed-off
layout.
