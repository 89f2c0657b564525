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
hot slice, u_slice_2, S9 layout          41.8 mW     0.300%      slice sign-off run 6 (S9)
=======================================  ==========  ==========  ========================================

The slice passes in every case. Its own sign-off now takes power from ``u_slice_2``, the slice that the hot-slice run
keeps at one lookup a cycle.

Top
---

=======================================================  ==========  ==========  =================================
Top workload, power of each slice                        Power       Drop        Grid and run
=======================================================  ==========  ==========  =================================
first full run, slices at 0 mW (no slice figure yet)     5.2 mW      0.373%      T7
lookups, slices at 33.2 mW                               202.7 mW    1.658%      T9
MBIST, slices at 33.2 mW                                 202.1 mW    1.656%      T9
MBIST, slices at their MBIST power of 37.1 mW            225.5 mW    1.851%      T9, scratch configuration
lookups, all six slices at 41.7 mW                       253.9 mW    2.081%      T9, scratch configuration
lookups, all six slices at 41.7 mW                       254.2 mW    1.573%      T10, 2.0 um M8 and M9 straps
MBIST, all six slices at 41.8 mW                         253.7 mW    1.573%      T13, ``-D workload=mbist``
lookups, all six slices at 41.8 mW                       254.3 mW    1.574%      T12 and T13, top sign-off runs
spine alone, slices at 0 mW, depth 3                     3.6 mW      1.334%      T15, M6 at the spine's edges only
lookups, all six slices at 41.8 mW, depth 3              254.1 mW    1.581%      T16, M6 also in the spine's middle
=======================================================  ==========  ==========  =================================

The first full run's figure is not meaningful, since the slice had no power figure then. On the T9 grid, with 1.6 um
M8 and M9 straps six to a bump pitch, the top missed its share once the slices drew their peak power, worst on the
centre slices' supply pins::

    fail drop/VDD: 2.0793 % (at most 1.8), 14.6 mV at u_slice_1 (251.327, 224.754)
    fail drop/VSS: 2.0816 % (at most 1.8), 14.6 mV at u_slice_4 (251.327, 67.5)

The M8 and M9 straps are now 2.0 um wide and eight to a bump pitch (record Top grid for the slices' peak power), and the top meets its
share in both workloads. Each slice counts with the power of its own sign-off run, which is that of the slice that the
hot-slice run keeps at one lookup a cycle. The MBIST run of the top uses that figure too, above the 37.1 mW that a
slice draws in the March, so its drop is an upper figure. Six slices at one lookup a cycle each cannot occur
together, since the block takes at most two lookups a cycle, but the analysis takes the requirement's "full-rate
lookups on all slices" at its strictest.
