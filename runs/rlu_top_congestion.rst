Top global-route congestion
===========================

Runs T14 to T16 of the runs table. Global routing of the top ended over capacity in every run since T10, 103 tracks
in T13, although detailed routing was clean. With ``QUEUE_DEPTH`` at 3 the top has 20,981 cells at synthesis against
18,806, and the first global route of the unchanged scripts (T14) ended 630 tracks over.

Overflow is the router's count of tracks over the capacity that the platform cuts to 75% on every layer. The first
figure is that of the first global route, the second that of the routes after the repair that follows it, which the
congestion map (``make top-congestion``) reads from the stage's database.

Cause
-----

The congestion map of T13 puts every gcell over capacity on the horizontal layers M2, M4 and M6, in the north half of
the spine's centre (x 211 to 266 um, y 138 to 166 um). M7, the only layer above M6 that routes, carries the clock trees
and scan nets at 1.2% of its capacity and has no overflow, and M8 and M9 route nothing. The wider M8 and M9 straps of
T10 therefore do not bear on it::

    layer  dir  overflow gcells in spine  where (um)
    M2     H          15     15       15  x 216.6 to 265.6, y 143.1 to 165.3
    M4     H          57     56       56  x 211.5 to 260.5, y 137.9 to 165.9
    M6     H          11     11       11  x 211.5 to 260.5, y 139.1 to 160.2
    busiest bands of horizontal tracks, north half of the spine: x 240 to 250 um 95.6% (south 83.1%)

Two things crowd those tracks:

- Every M4 gcell over capacity lies in the gcell column of an M5 strap. The VDD and VSS straps stood side by side
  every 5.4 um, and each stacks a via onto every rail of its net, so the stacks cut M2 and M4 once in each row in that
  column. A horizontal wire crosses every such column. The M6 pairs, every 5.4 um, held about 15% of the spine's M6
  tracks.
- The north half carries the table controller's traffic, which the south half lacks. The nets through the worst gcells
  are mostly the slices' read data (``tab_rdata``), the write data of the register port (``table_wdata``) and the
  operation buses of the outer slices. At depth 3 a cut through the centre (x = 200 um) crossed 200 such table nets in
  the north half and 3 in the south, because the register port's pins stood at the north end of the west edge.

Fix
---

==============================================  ==============================================================
Change                                          Where
==============================================  ==============================================================
M5 VDD and VSS straps half a pitch apart, at    ``flow/rlu_top/pdn.tcl``, with the spine's strap settings from
10.8 um, so that each via column cuts only one  ``flow/rlu_top/floorplan.py``
net's rails
M6 pairs in the spine's two row halos, where    ``flow/rlu_top/pdn.tcl``, ``flow/rlu_top/floorplan.py``
no cell stands, and one in its middle, for the
spine's IR drop
Register port's pins in the middle of the west  ``flow/rlu_top/pin_order.cfg``
edge, between port 0's response and request
Global placement judges routability on the      ``flow/rlu_top/pre_global_place.tcl``
routing layers of global routing (M2 to M6)
Repair no longer buffers against switching      ``tools/top_place.tcl``
neighbours, which no limit asks for
==============================================  ==============================================================

Each change was judged at global route on a layout of the top at depth 3 with 5 threads, on the trial named in the
second column. The figures are single runs. The same setting with another placement seed moved the first route from
21 to 31 tracks, so the trials after the grid change do not rank the later changes against each other.

=====  =====  ===========================================================  ===========  ============  ==========
Trial  On     Change                                                       First route  After repair  Setup (ps)
=====  =====  ===========================================================  ===========  ============  ==========
T14    --     scripts of T13                                               630          225           +27.4
a      T14    placement density 0.40 instead of 0.55                       178          144           -31.0
b      T14    M5 VDD and VSS apart at 5.4 um, M6 pairs at 10.8 um          59           34            +34.9
c      b      M5 at 10.8 um                                                47           27            +11.0
d      c      placement density 0.45                                       37           42            -46.1
e      c      register port's pins in the middle of the west edge          39           30            -47.2
f      e      global placement on the routing layers                       27           22            +17.5
g      f      no buffering against switching neighbours                    42           17            +7.9
T15    g      M6 pairs in the row halos only                               29           21            +28.7
h      e      M6 pairs in the row halos, read-back logic held to the       41           34            +13.5
              middle rows in global placement
i      T15    read-back logic held to the middle rows                      59           47            +21.8
j      T15    placement density 0.48                                       21           13            +18.9
k      j      placement seed 2                                             31           27            +36.9
l      T15    M5 straps 0.408 um wide with stacks as wide, and an M6 pair  63           44            --
              in the middle of the spine
m      T15    M5 straps 0.408 um wide with stacks of 3 cuts                105          88            --
T16    T15    an M6 pair in the middle of the spine                        26           14            +11.3
=====  =====  ===========================================================  ===========  ============  ==========

The setup figures are the flow's own timing of the global routes (``grt_timing.rpt``) at SS with all four modes'
paths, before detailed routing. Trials a, d and e lost their slack on the long paths of the table read-back and the
outer slices' operation buses, and e's loss did not recur in f to T16, which keep its pin order. Lower density gained
less than the spread of one setting once the grid had changed, and holding the read-back logic to the middle rows
only moved the crowding there, so neither was kept.

T15 was routed to its final database and passed sign-off's slack check (setup +41.6 ps, hold +5.3 ps), but with M6
only at the spine's edges its grid failed the spine's own cells. Sign-off's power and IR checks, run in a build that
had no slice run and so counted the slices at 0 mW, read 3.6 mW and a drop of 1.27% on VDD and 1.33% on VSS, worst in
the spine's middle rows, where the first full run (T7) had read 0.37% at 5.2 mW on the old grid::

    ir drop/VDD 1.2733 % (at most 1.8), 8.91 mV at clkbuf_leaf_26_clk (48.276, 148.23)
    ir drop/VSS 1.3337 % (at most 1.8), 9.34 mV at clkbuf_leaf_30_clk (464.13, 146.88)

The 0.12 um M5 straps carried the middle rows' current over half the spine's height. Wider M5 straps (trials l and m)
cut M3 with their stacks, or routed worse for reasons not traced, so T16 adds one M6 pair in the middle of the spine
instead, which halves that length.

Results
-------

T16 was laid out to its final database at commit 413f5fd and checked by ``signoff run signoff/rlu_top.toml --only
slack,electrical,power,ir``, which passed all four checks. The slices count with the 41.78 mW of the slice's own
sign-off run (S9), whose report was copied into the working build.

==================================================  ==============  ==============  ==============
Figure                                              T13 (depth 2)   T14 (depth 3)   T16 (depth 3)
==================================================  ==============  ==============  ==============
First global route, M2 / M4 / M6 (tracks)           15 / 68 / 20    138 / 266 /     4 / 12 / 10
                                                                    226
First global route, total                           103             630             26
After the repair, M2 / M4 / M6                      15 / 57 / 11    89 / 97 / 38    6 / 6 / 2
After the repair, total                             83              225             14
Global-route wire (um)                              529,074         547,019         549,857
Cells after global route (buffers)                  31,253          34,311          30,061
                                                    (12,360)        (13,252)        (5,934)
Detailed-route wire (um)                            476,697         --              477,841
Router DRC                                          0               --              0
Setup at SS, sign-off (ps)                          +24.2           --              +44.7
Hold at FF, sign-off (ps)                           +9.4            --              +8.6
Power, six slices at 41.8 mW (mW)                   254.3           --              254.1
Static drop, worst rail                             1.574%          --              1.581%
Static drop, worst spine cell, VDD / VSS            0.68% / 0.71%   --              0.81% / 0.98%
Hold ECO                                            one buffer      --              none needed
==================================================  ==============  ==============  ==============

Sign-off's worst setup path runs from ``rsp0_ready`` into ``u_port_end_0.result_count[4]``, and its worst hold path
is a scan hop from ``g_queue[2]`` into ``g_queue[1]``. The worst drop is on VSS at the pins of ``u_slice_4``, where T13
had it too::

    ir drop/VDD 1.4266 % (at most 1.8), 9.99 mV at u_slice_1 (251.327, 224.754)
    ir drop/VSS 1.5809 % (at most 1.8), 11.1 mV at u_slice_4 (251.327, 67.5)

The ECO timed ``stored_any``'s data pin at +39.7 ps and left the database as it was. Run on T13's filled database,
the same script still inserts its buffer and routes it with 0 violations.

.. image:: rlu_top_congestion.png

The picture shows the spine of T13 (upper three panels) and of T16 (lower three), each with M2, M4 and M6 from the
top, a gcell's grey from half to full use of its tracks and red where it is over capacity.

Trials on the layout of T20
---------------------------

The layout of T20 was rebuilt from a fresh build folder (T21) and gave the same 17 tracks, all on gcell edges that
the router reports as having free tracks (GRT-9010: over the 75% that the platform leaves, under the full track
count). The map puts them in the centre of the spine, where the landing buffers, slice queues, arbiter and issue
registers stand, and the north half there is 89.5% used. Three changes were judged at global route on it. Run n has
6 threads like T21, runs o and p have 4, so their placements differ beyond the change itself.

=====  ====================================================================  ===========  ============  ==========  ===========
Trial  Change                                                                First route  After repair  Setup (ps)  Wire (um)
=====  ====================================================================  ===========  ============  ==========  ===========
T21    scripts of T20                                                        17           17            --          551,471
n      read-back joined column by column along the spine, registered at      41           30            +19.6       513,037
       each column (RTL, commit 3024382 on branch ``readback``)
o      cells padded by one site on each side in global and detailed          37           30            +13.5       554,057
       placement
p      n and o together                                                      32           27            +42.8       518,587
=====  ====================================================================  ===========  ============  ==========  ===========

The setup figures are the flow's own timing of the global routes at SS. Joining the read-back in spine order did
what it was meant to: the north half's busiest band fell from 89.5% to 80.4%, and the route lost 38,000 um of wire
(7%). The overflow moved to other gcells of the centre (M2 14, M4 10, M6 6 in trial n; M4 20 in trial p), whose
horizontal tracks are about 80% used in both halves. Padding alone left the north half at 90.6%. None of the three
ends below T21's 17 tracks, so the read-back change stays on its branch and the top keeps the scripts of T20.

.. image:: rlu_top_congestion_2.png

The picture shows the spine of T21 (upper three panels) and of trial p (lower three), with M2, M4 and M6 from the
top in each.

What remains is the spine's horizontal capacity against its traffic. The centre carries the operation buses of the
outer slices, their results, the request hops and the table bus, and the M5 straps' via stacks cut M3 and M4 in one
gcell column every 5.4 um. The outline is fixed and the top routes no signal above M7, whose tracks run north to
south, so the horizontal supply cannot grow without a change of the spine's height or of the architecture's split
between centre and ends. The global-route overflow stayed on the pending list with 17 tracks until the spine was
made taller (below).

The spine's height
------------------

The outline is fixed, but the height between the slices is not: the plan kept 10 um channels between each slice row
and the die edge, where the floorplan keeps no rows and no wire runs along the edge, while the specification bounds
those channels only from above (12 um). Runs T25 to T27 narrow the north and south edge channels to 4.32 um (16
rows) and give the spine what that frees: 52.11 um for 40.23, 30% more horizontal tracks on M2, M4 and M6 over its
whole length. The channels between slices and at the west and east edges stay at 10.368 um. Each run was laid out to
its final database in the working build with 6 threads, from the slice of the clean run at commit 1506b50, which
rebuilt S21's slice, and judged with ``signoff run signoff/rlu_top.toml --only slack,electrical -j 6`` and
``make top-congestion``.

=====  ===================================================================  ========  ==========  ==========  ========
Run    Change                                                               Overflow  Setup (ps)  Hold (ps)   GR wire
                                                                                                              (um)
=====  ===================================================================  ========  ==========  ==========  ========
T23    scripts of T20, clean run at commit a0ebd61                          17 / 17   +38.3       +5.6        551,471
T25    spine 52.11 um, edge channels 4.32 um                                0 / 0     +27.7       -5.0        565,551
T26    T25, and the layout flow times hold across the clock crossings       2 / 2     +36.7       +3.6        569,359
T27    T26, and a site of padding on each side of every clock buffer        0 / 0     +35.3       +3.1        569,304
=====  ===================================================================  ========  ==========  ==========  ========

Overflow is the first route and the end of global routing after repair, in tracks; T23's wire is that of T21, the
rebuild of the same layout. The slack of T25 and T27 is sign-off's slack check, that of T26 the flow's own final
report at SS and FF, which was judged at global route only. Detailed routing ended with 0 violations in all three.

- T25 routed with no overflow at any stage, but sign-off's slack check failed hold at FF in shift and capture by
  5.0 ps, on 41 endpoints of the read-back from ``u_table_ctrl_core.table_rdata`` into
  ``u_table_ctrl_csr.csr_rdata``. That crossing from ``clk`` to ``csr_clk`` is timed for hold only in the scan modes,
  where every clock runs at 10 ns, and the constraints that the layout flow reads dropped hold across it as func
  does, so repair never saw it. T23 held it by luck (+5.6 ps, its worst hold). The flow's own report read the same
  path 13.8 ps short where sign-off read 5.0; that difference was not traced.
- T26 keeps the crossings' hold checks in the flow's mode of ``constraints/rlu_top.sdc`` and drops them only in func
  and MBIST, as before. Repair then buffered those paths, and global routing ended 2 tracks over on M2, both in one
  gcell column at x 244 um, y 131.7 to 132.2 um. Those gcells held nine ``BUFx12`` clock buffers and three
  ``ICGx2`` of ``g_queue[5]``'s entry gates in 6 x 4 um: the tree builder sets each gated net's root and leaf buffers
  at the centroid of its sinks, and the entries' registers stand together, so their buffers stack.
- T27 pads every clock buffer by one site on each side for the legalization after the tree
  (``flow/rlu_top/post_cts.tcl``), and global routing ends with no overflow. Sign-off's worst hold is then the
  register port reset's removal check at ``u_register_reset.second_stage`` in shift at FF (+3.1 ps), and flat timing
  of the hierarchy passes at +48.8 and +3.1 ps.

T27's busiest horizontal bands in the spine's north half are 83.0% used (x 220 to 230 um, south half 78.1%), against
89.5% in T21. Runs T28 to T30 (record Timing models and port constraints) change the scan inputs and the synthesis of the top on this
floorplan, and each again ended global routing with no overflow. T30, whose scripts the clean run of commit 3b128f7
uses, reads its busiest bands at 77.2% (north, x 200 to 210 um) and 77.6% (south).

.. image:: rlu_top_congestion_3.png

The picture shows the spine of T30, whose final DEF the clean run's T31 repeats byte for byte, with M2, M4 and M6
from the top, drawn by ``scripts/congestion_map.py`` from its map as the earlier pictures are. No gcell is red.

Open
----

- On the 40 um spine global route ended over capacity in every run (17 to 105 tracks); the taller spine of T25 and
  later ends with none. The margin is that of one placement: T26, before the clock buffers were padded, ended 2
  tracks over, so a change that moves the spine's cells should be judged at global route again.
- The read-back joins the six slices' 64-bit words in a chain of AND-OR gates whose order synthesis chooses. Joining
  them in spine order was tried on the layout of T20 (trials n and p above) and did not lower the overflow.
- The layouts were made with 5 threads. The signed-off layout is made with 6, which gives another placement, so its
  overflow will differ within the spread above.
- Flat timing of the hierarchy was not run on T16, so the ECO's margin was not checked against it on this layout.
- The MBIST workload's power and IR drop were not run on T16.
- The flow's own final report of T15 (``final_shift.rpt``) read hold at FF in shift and capture 7.9 ps short on the
  read-back from ``u_table_ctrl_core.table_rdata[48]`` into ``u_table_ctrl_csr.csr_rdata[48]``, a crossing from
  ``clk`` to ``csr_clk`` that the functional modes do not time for hold, where sign-off read every hold check of those
  modes at +8.8 ps or more. The difference was not traced. T16's report reads +2.1 ps on the same kind of path
  (``table_rdata[33]`` into ``csr_rdata[33]``), its worst hold in those modes.
