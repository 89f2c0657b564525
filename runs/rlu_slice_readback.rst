Slice table read-back and global-route overflow
===============================================

Runs S10 to S17 of the runs table, laid out with 5 threads and judged at global route before the full route. Slack
is the flow's own report at global route (SS setup, FF hold) unless a line says sign-off.

Cause
-----

In S9 global routing ended 88 tracks over the adjusted capacity on 86 gcell edges, and 81 after the repairs, although
detailed routing was clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              261984         30880           11.79%             1 /  0 /  4
    M3              333330         84049           25.21%             0 /  2 / 42
    M4              249501         63143           25.31%             1 /  0 /  4
    M5              368553         66961           18.17%             0 /  1 / 21
    M6              265604         89954           33.87%             1 /  0 / 17
    [INFO GRT-9011] Tightest area (75.2, 57.0) (77.5, 59.3) um: 111% of what detailed routing can fill

The overflowed gcells lay in the centre channel (x 65 to 88 um, y 20 to 58 um) and along the east pin edge of the
route records. Tracing the S9 netlist back from the 64 ``tab_rdata`` registers gives the read-back multiplexer: 706
cells fed by all 1,232 macro output bits. Of the 1,178 net passes through the overflowed gcells, 623 were macro
words on their way to that multiplexer and 289 were its own nets. Those nets carried 93.6 of the 189.1 mm of routed
wire, 31.1 mm of it on M6, which crosses the macro columns.

Fix
---

RTL (commit 5a74202): each trie reduces its eight level words to one registered word in its own channel
(``rlu_table_readback``), so two 64-bit buses reach the centre, and ``tab_rvalid`` comes one edge later for every
memory (see the plan, section Table read-back). The floorplan keeps the outline fixed at RTL freeze, because the
131 added registers would have grown the die past its goal (commit 216133f). That alone, in S10, took the overflow
to 2 tracks and the global-route wire from 220.0 to 172.0 mm, but left setup at +14.9 ps.

The flow then followed each remaining overflow to its cause:

- S11: repair to a 30 ps setup margin, because repair stops at zero slack. The remaining track sat at the pin edge
  of the inner destination column (32.5, 62.1 um), where the read-back registers, placed level with the middle of
  the columns, sent their word across the macros on M6 alone.
- S12: each read-back register is held in a strip under its trie's inner column (``readback_regions.tcl``), so the
  word reaches the centre below the macros. The overflow moved into the trie channels, vertical, at their pin edges.
- S13: the free width is shared by each part's cell area, gates counted with the registers they feed, instead of
  register area. Global route ended at 0, with 2 tracks before repair. Sign-off read hold at +8.6 ps.
- S14: repair to a 14 ps hold margin. The added hold buffers brought 5 tracks before repair and 1 after.
- S15: the free width is shared by each part's connected pins, macro pins included, since wiring rather than area
  fills the trie channels. Channels 16.85, 19.36 and 16.85 um. 2 tracks before repair on M6, 0 after.
- S16: the next-hop groups stand level with level 5 of the inner destination column, so the gap between levels 5
  and 6 runs on to the centre. The table write data had crossed over level 6 on M6 there. 1 track before repair, 0
  after, and routed with 0 violations, but sign-off hold was +9.4 ps, on the scan link from ``tab_rdata[36]`` to
  ``gen_result[25].result_length[5]``.
- S17: repair to a 17 ps hold margin. No overflow on any layer, in the first route or after repair. Routed with
  0 violations, sign-off reads +92.6 ps setup (table write data into the next-hop groups) and +14.7 ps hold.

Results
-------

Overflow is in tracks over the adjusted capacity, first route and at the end of the stage after repair.

======  ===============================  ======  =========  ========  ========  =======
Run     First route, by layer            End     Wire (mm)  Setup     Hold      Cells
======  ===============================  ======  =========  ========  ========  =======
S9      M2 4, M3 42, M4 4, M5 21, M6 17  81      220.0      +35.7     +10.7     11,785
S10     M3 1, M6 1                       1       172.0      +14.9     +9.6      11,910
S11     M6 7                             1       172.3      +66.3     +10.6     11,950
S12     M3 2                             1       175.0      +70.0     +11.0     12,113
S13     M5 1, M6 1                       0       173.3      +93.5     +11.3     12,531
S14     M3 3, M6 2                       1       173.7      +85.4     +14.4     12,810
S15     M6 2                             0       174.3      +79.2     +14.2     11,989
S16     M3 1                             0       176.4      +86.4     +13.8     12,080
S17     none                             0       176.8      +92.8     +17.0     12,231
======  ===============================  ======  =========  ========  ========  =======

==================================  ==============  ==============  ==============
Routed layout                       S9              S16             S17
==================================  ==============  ==============  ==============
Detailed-route violations           0               0               0
Routed wire (mm)                    189.1           146.8           146.9
Setup, sign-off (ps)                +31.0           +99.4           +92.6
Hold, sign-off (ps)                 +11.1           +9.4            +14.7
Cells (buffers)                     12,129 (2,508)  12,080 (2,235)  12,231 (2,386)
Utilization                         55.2%           55.4%           55.4%
==================================  ==============  ==============  ==============

``rlu_slice_readback.png`` shows S9 and S17 at global route: the share of tracks that the guides use in each gcell
on M2 to M6, from white through yellow to red at the adjusted capacity, with every gcell over capacity in black and
the macros in blue. ``scripts/slice_congestion_map.py`` draws it from the DEF, the router's guides and its congestion
report. S17 left no congestion report of its own, so it is drawn without one.

Not checked
-----------

The layouts were made with 5 threads, not the 6 that the final layout uses. S17 laid out again with 4 threads gave
the same netlist, guides and global-route report, but 6 threads were not tried. S10 to S15 stopped at global route.
Sign-off ran only its slack and electrical checks on S13, S16 and S17, and the bench and coverage on the RTL;
mutants, equivalence, IR, DRC, LVS and the top with the new slice views were not run. The 30 ps setup margin costs
buffers that a smaller one may not need, which was not tried.
