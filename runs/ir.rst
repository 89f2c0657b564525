Static IR drop of both levels and both workloads
================================================

The limits give the slice 0.6% and the top 1.8% of the supply, at each workload's own power (the 3% requirement at
1.25 times the peak, shared between the levels). The SRAMs draw the specification's 2.5 and 1.5 mW each (32 mW a
slice). At the top each slice counts with one power figure, its own run's unless the configuration sets another.

Slice
-----

=======================================  ==========  ==========  ========================================
Workload                                 Power       Drop        Run
=======================================  ==========  ==========  ========================================
hot slice, u_slice_0 (idle in window)    33.2 mW     0.242%      slice sign-off run 4
hot slice, u_slice_2 (one lookup/cycle)  41.7 mW     0.293%      ``--only power,ir`` on commit b137ea0
MBIST, window inside the first March     37.1 mW     0.259%      scratch configuration
=======================================  ==========  ==========  ========================================

The slice passes in every case. Its own sign-off now takes power from ``u_slice_2``, the slice that the hot-slice run
keeps at one lookup a cycle.

Top
---

=======================================================  ==========  ==========
Top workload, power of each slice                        Power       Drop
=======================================================  ==========  ==========
first full run, slices at 0 mW (no slice figure yet)     5.2 mW      0.373%
lookups, slices at 33.2 mW                               202.7 mW    1.658%
MBIST, slices at 33.2 mW                                 202.1 mW    1.656%
MBIST, slices at their MBIST power of 37.1 mW            225.5 mW    1.851%
lookups, all six slices at 41.7 mW                       253.9 mW    2.081%
=======================================================  ==========  ==========

The first full run's figure is not meaningful, since the slice had no power figure then. With the slices at their
peak power the top misses its share, worst on the centre slices' supply pins::

    fail drop/VDD: 2.0793 % (at most 1.8), 14.6 mV at u_slice_1 (251.327, 224.754)
    fail drop/VSS: 2.0816 % (at most 1.8), 14.6 mV at u_slice_4 (251.327, 67.5)

Six slices at one lookup a cycle each cannot occur together, since the block takes at most two lookups a cycle, but
the analysis takes the requirement's "full-rate lookups on all slices" at its strictest. Both misses are in
signoff/pending. The top's grid has not yet been changed for them: the path from the M8 and M9 mesh down the M7 straps
onto the slices' M6 pins is the place to strengthen first. The bench prints no window figures for MBIST, so the
top's MBIST run covers the whole ``mbist`` run.
