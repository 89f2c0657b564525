Top global-route congestion
===========================

Runs T14 and T15 of the runs table. Global routing of the top ended over capacity in every run since T10, 103 tracks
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
M5 VDD and VSS straps half a pitch apart, at    ``flow/rlu_top/pdn.tcl``
10.8 um, so that each via column cuts only one
net's rails
M6 pairs in the spine's row halos only, where   ``flow/rlu_top/pdn.tcl``, pitch and offset from
no cell stands                                  ``flow/rlu_top/floorplan.py``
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
T15    g      M6 pairs in the row halos                                    29           21            +28.7
h      e      M6 pairs in the row halos, read-back logic held to the       41           34            +13.5
              middle rows in global placement
i      T15    read-back logic held to the middle rows                      59           47            +21.8
j      T15    placement density 0.48                                       21           13            +18.9
k      j      placement seed 2                                             31           27            +36.9
=====  =====  ===========================================================  ===========  ============  ==========

The setup figures are the flow's own timing of the global routes (``grt_timing.rpt``) at SS with all four modes'
paths, before detailed routing. Trials a, d and e lost their slack on the long paths of the table read-back and the
outer slices' operation buses, and e's loss did not recur in f to T15, which keep its pin order. Lower density
gained less than the spread of one setting once the grid had changed, and holding the read-back logic to the middle
rows only moved the crowding there, so neither was kept.

Results
-------

T15 was laid out to its final database at commit c349a46 with the hold ECO of commit 207eef6, and timed by
``signoff run signoff/rlu_top.toml --only slack,electrical``, which passed 96 of 96 and all electrical items.

==================================================  ==============  ==============  ==============
Figure                                              T13 (depth 2)   T14 (depth 3)   T15 (depth 3)
==================================================  ==============  ==============  ==============
First global route, M2 / M4 / M6 (tracks)           15 / 68 / 20    138 / 266 /     7 / 15 / 7
                                                                    226
First global route, total                           103             630             29
After the repair, M2 / M4 / M6                      15 / 57 / 11    89 / 97 / 38    6 / 13 / 2
After the repair, total                             83              225             21
Global-route wire (um)                              529,074         547,019         550,500
Cells after global route (buffers)                  31,253          34,311          29,852
                                                    (12,360)        (13,252)        (5,728)
Detailed-route wire (um)                            476,697         --              479,009
Router DRC                                          0               --              0
Setup at SS, sign-off (ps)                          +24.2           --              +41.6
Hold at FF, sign-off's hold figure (ps)             +9.4            --              +5.3
Hold checks alone at FF (ps)                        --              --              +8.8
Hold ECO                                            one buffer      --              none needed
==================================================  ==============  ==============  ==============

Sign-off's worst setup path runs from ``req1_valid`` into ``u_port_end_1.result_count[4]``. Its hold figure is the
removal check of ``csr_rst_n`` at ``u_register_reset.first_stage`` in shift and capture, +5.3 ps, which the clock
tree step pads with six buffers. The worst hold check proper runs from ``csr_addr[1]`` into
``u_table_ctrl_csr.table_row[1]`` at +8.8 ps. The ECO timed ``stored_any``'s data pin at +46.4 ps
and left the database as it was. Run on T13's filled database, the same script still inserts its buffer and routes it
with 0 violations.

.. image:: rlu_top_congestion.png

The picture shows the spine of T13 (upper three panels) and of T15 (lower three), each with M2, M4 and M6 from the
top, a gcell's grey from half to full use of its tracks and red where it is over capacity.

Open
----

- Global route still ends over capacity. The first route ended 21 to 59 tracks over in the trials with the new grid
  (29 in T15), all in the centre of the spine beside the west part of the centre slices' operation pins (x 180 to
  300 um). Every such gcell has free tracks
  and detailed routing is clean. The spine's horizontal tracks there are about 90% used in the north half and 82% in
  the south half.
- The read-back joins the six slices' 64-bit words in a chain of AND-OR gates whose order synthesis chooses. The gates
  sit at the centre slices' read pins, so the west slices' read data cross the centre and the result returns west.
  Joining the slices in the order of their places along the spine would carry 64 wires through any cut instead of 192.
- The layout was made with 5 threads. The signed-off layout is made with 6, which gives another placement, so its
  overflow will differ within the spread above.
- Power and static IR drop were not run on T15. The spine's M5 and M6 straps now are half as dense as before and the
  M6 pairs lie only at the spine's edges, which bears on the spine's own cells; the slices' supply runs through M7 to
  M9, which did not change.
- Flat timing of the hierarchy was not run on T15, so the ECO's margin was not checked against it on this layout.
- The flow's own final report of T15 (``final_shift.rpt``) reads hold at FF in shift and capture 7.9 ps short on the
  read-back from ``u_table_ctrl_core.table_rdata[48]`` into ``u_table_ctrl_csr.csr_rdata[48]``, a crossing from
  ``clk`` to ``csr_clk`` that the functional modes do not time for hold. Sign-off's slack check reads every hold check
  of those modes at +8.8 ps or more. The difference was not traced.
- Sign-off's hold figure fell from +9.4 ps in T13 to +5.3 ps, now set by the removal check of ``csr_rst_n`` in shift
  and capture.
