Slice clock tree and routing: a macro tree of its own, macro gaps and relinked chains
=====================================================================================

Runs S3 and S4 of the runs table. Repair at every stage times the paths of all four modes together at 0.833 ns,
at both corners.

Macro clocks
------------

The plan hangs the macros' clock pins on the register tree. Tried that way, the tree put 260 ps of skew between
the macros and their neighbouring flops, repair inserted 2,662 hold buffers, and hold still missed by 61 ps. The
macros now have a tree of their own from the clock port, which reaches them about 30 ps ahead of the registers'
mean. With it, 562 hold buffers closed hold after the tree.

==================================  ================  ==================
Figure                              Register tree     Own macro tree
==================================  ================  ==================
Worst hold after repair (ps)        -61               +10.1 (FF)
Hold buffers                        2,662             562
Register tree latency (ps, SS)      --                210 to 237
Macro tree latency (ps, SS)         --                141 to 151
==================================  ================  ==================

Macro gaps
----------

Stacked macros that abutted left 18 M4 spacing and short faults that the router could not clear. The floorplan now
leaves 2.16 um between stacked macros.

Chain relinking
---------------

After the tree is built, each chain is relinked so that runs of flops share a clock leaf. Chain balance stays at
317 or 318 flops (0.31% spread).

==================================  ==========  ==========
Figure                              Before      After
==================================  ==========  ==========
Hold buffers (all stages)           2,040       1,338
Overflow at global route (tracks)   101         87
Wire length                         --          +1.6%
==================================  ==========  ==========

Result
------

Detailed routing finished with 0 violations and 191.8 mm of wire. After extraction, ``func`` and ``mbist`` had
+38.5 ps setup at SS and +10.9 ps hold at FF, and ``shift`` and ``capture`` +1,330 ps setup. The slice has 11,785
cells (2,176 buffers, 4.3% SLVT) in 1,813 um2, 55.0% utilization.

Open: the 87 overflow tracks at global route, against a capacity that the platform cuts by 25%, come mostly from the
table read-back, which brings all 20 macros' 64-bit words (1,280 wires) into the centre channel. Detailed routing
clears them. The typical corner is not repaired in the flow, though sign-off hold at TT passes.
