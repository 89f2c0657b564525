Timing models and port constraints
==================================

Runs S9 and T13 of the runs table: the slice and top layouts that their sign-off runs passed, with those runs'
databases and parasitics. ``make handoff-constraints`` and ``make check-models`` were run on them, with the top
timed by the slice models that its sign-off run read (``PORT_TOP_SLICE_VIEWS``).

Port constraints
----------------

Each of the 16 sessions (two levels, four modes, SS and FF) gave sign-off's worst setup and hold slack to 0.1 ps,
and the constraints written with the clock arrivals as numbers timed every port of the layout as the committed
constraints do, to within 0.001 ps::

    port_timing: rlu_top_func_SS: worst setup +24.2 ps, sign-off +24.2 ps: PASS
    port_timing: rlu_top_func_SS: worst hold +32.9 ps, sign-off +32.9 ps: PASS
    port_timing: rlu_top_func_SS: 531 ports timed alike with build/ports/rlu_top_func_SS.sdc.new, largest difference 0.000 ps: PASS

The timer takes a reference pin's late clock arrival for a maximum port delay and its early arrival for a minimum
one, and adds no clock reconvergence credit to such a path, so the written numbers are the budget plus those
arrivals. A written file with the late arrival taken out of one delay of ``op_data[3]`` failed by 237.3 ps at that
port (``make handoff-selftest``).

Timing models
-------------

The first comparison, of the views as S9 and T13 had written them, failed on both levels::

    port_timing: rlu_top_func_SS   scan_in      hold                  96 arcs    +6.8 to   +25.3, worst scan_in[5] early rise
    port_timing: rlu_top_func_SS   rsp0_data    clock to output, max  80 arcs    +6.0 to   +10.8, worst rsp0_data[2] late rise
    port_timing: rlu_slice_func_SS tab_rdata    clock to output, min 128 arcs    +5.5 to   +10.5, worst tab_rdata[8] early fall
    port_timing: worst optimism +25.3 ps at rlu_top_func_SS scan_in[5] early rise (hold), bound 3.0 ps: FAIL

The views were written on the flow's own extraction (``6_final.spef``), while sign-off extracts the layout afresh
with OpenROAD and the platform's via resistances. The two disagree: the flow's file gives the top 85.1 pF of net
capacitance against 77.5 pF, and with it the clock reaches ``u_port_end_0.rsp_data[2]`` at 417.8 ps at SS against
429.4 ps. The model's clock to ``rsp0_data[2]`` was then 595.9 ps against 606.7 ps in the layout, and the top's input
hold arcs were short by about as much as its clock tree. The slice's extraction went the other way by a few ps, which
made its early clock-to-output arcs optimistic. Neither the driving cell nor the corners were at fault: the views
are written without port drivers and one corner to a session, and their delay arcs hold no derate of their own, so
that the top's 5% derate applies to them as it does to any cell.

``flow/extract.tcl`` now extracts each final layout as sign-off does, and its files equal sign-off's own apart from
the date line at both levels. The views are written on them and handed off with them. A second cause showed in
shift and capture: the top's model had no hold arc on ``rst_n`` or ``csr_rst_n``, because the views read the at-speed
constraints, which drop those checks. ``constraints/rlu_top.sdc`` now gives the views the scan modes' delays on the
two resets. In function and MBIST the two are bounded by exceptions that end on the synchronizers, which a model
cannot hold, so the check lists them and leaves them out.

The bound is 3 ps. With the parasitics that sign-off extracts, the slice's model agrees with its layout within 0.9 ps
on every arc, so 3 ps leaves room for table interpolation and still catches a model written on other parasitics or
at another corner, which moved arcs by 10 to 25 ps here. It is also below the top's least port hold slack in flat
timing (+4.1 ps at FF), so a model within it cannot hide a miss there. A slice model with the setup constraints of
``op_data[3]`` made 10 ps smaller failed at that arc by +10.4 ps (``make handoff-selftest``).

Worst optimism in ps, model slack less layout slack over all four modes, positive where the model is optimistic:

==========  ======  ====================  ======================  ======================
Level       Corner  Arc                   Views as first written  Views on the new files
==========  ======  ====================  ======================  ======================
slice       SS      setup                 +5.8                    +0.5
slice       SS      hold                  +2.7                    0.0
slice       SS      clock to output, max  -1.5                    -0.4
slice       SS      clock to output, min  +10.5                   +0.7
slice       FF      setup                 +3.4                    +0.7
slice       FF      hold                  +0.8                    -0.2
slice       FF      clock to output, max  +0.1                    -0.8
slice       FF      clock to output, min  +4.6                    +0.9
top         SS      setup                 +1.9                    0.0
top         SS      hold                  +25.3                   +5.6
top         SS      clock to output, max  +15.8                   +0.1
top         SS      clock to output, min  +12.7                   +0.1
top         FF      setup                 -0.1                    +0.1
top         FF      hold                  +20.2                   +5.2
top         FF      clock to output, max  +14.8                   +0.1
top         FF      clock to output, min  +5.8                    +0.1
==========  ======  ====================  ======================  ======================

What still fails
----------------

The check still fails, on 544 of 24,816 arcs, all of them input hold at the top::

    port_timing: rlu_top_func_SS   scan_in      hold                  96 arcs    +0.9 to    +5.6, worst scan_in[25] early fall
    port_timing: rlu_top_func_FF   csr_wdata    hold                 128 arcs    -3.6 to    +3.1, worst csr_wdata[58] early fall
    port_timing: rlu_top_func_FF   req1_valid   hold                   2 arcs    +0.2 to    +3.2, worst req1_valid early rise
    port_timing: worst optimism +5.6 ps at rlu_top_func_SS scan_in[25] early fall (hold), bound 3.0 ps: FAIL

Most are ports with long pin nets. A scan input crosses its slice on M7 to the spine, and ``scan_in[25]`` carries
15.5 fF of net capacitance and ``csr_wdata[58]`` 9.0 fF, against under 1 fF at a lookup data port. A Liberty model
gives the pin one lumped capacitance, and the specification's ``BUFx2`` driving that capacitance reaches the pin 8 ps
earlier than it does through the extracted net. Timed with no driver at either end, the model and the layout agree on
``scan_in[25]`` within 0.1 ps (131.6 against 131.5 ps of hold slack), so the model's arcs are right there and the
difference comes from the driver against the lumped pin, which no view writer removes. A buffer at each scan input
beside its pin would leave the pin a short net, which is a change of the top's layout for the next run.
``req1_valid`` (1.7 fF) is the exception: with no driver its early rise still reads 2.6 ps optimistic at SS, so
that arc of the model is off by about 3 ps of its own. The layout's hold slack on every failing arc is at least
14.7 ps (``csr_wdata[58]`` at FF).

Scan input buffers beside their pins
------------------------------------

On the clean run's layouts (S20, T20) the check still failed at the top, on input hold at every scan input in all four
modes at SS and FF, worst ``scan_in[14]`` at 13.5 ps optimistic in func at SS. Each scan input's pin drove its net
across the slice on M7 to the spine, about 206 um for ``scan_in[14]``, and the model lumps that net at the pin. Run
T24 (commit b8a8895, kept in the history but not in the flow) fixes a ``BUFx6f`` beside every scan input pin in four
rows that the floorplan now keeps in the edge channel under each slice's scan inputs, so the port drives about 2 um
and the buffer drives the wire over the slice. Repair is kept off both nets from before global placement, because its
timing-driven pass had rebuffered the long net in the spine. The top was laid out with 6 threads and judged with
``signoff run signoff/rlu_top.toml --only slack,electrical -j 6``, then with ``make check-models`` against the slice's
run S20::

    port_timing: rlu_top_func_SS   scan_in      hold                  96 arcs    -0.1 to    +0.1, worst scan_in[38] early rise
    port_timing: rlu_top_func_SS   rsp0_ready   setup                  2 arcs    +0.1 to    +4.3, worst rsp0_ready late fall
    port_timing: worst optimism +4.3 ps at rlu_top_func_SS rsp0_ready late fall (setup), bound 3.0 ps: FAIL

A first layout with the scan buffers alone (trial a, with repair fenced only after global placement) brought the
scan inputs within 0.2 ps but failed elsewhere. Once the scan paths no longer led the timing-driven weights, placement
drew the buffers of the spine's end pins to the inner edges of the port ends' regions, 60 to 90 um from their pins
(median 63 um for ``req0_data`` against 6 um in T20), and the same lumped net made their hold arcs optimistic. T24
returns those input buffers beside their pins after global placement (at most 3.9 um), which brings them within
0.3 ps.

=============================  ==================  ==================  ==================
Top arcs                       T20                 Trial a             T24
=============================  ==================  ==================  ==================
``scan_in`` hold, SS           +1.0 to +13.5       -0.1 to +0.2        -0.1 to +0.1
``scan_in`` hold, FF           +1.6 to +10.7       0.0 to +0.1         -0.1 to 0.0
``scan_in`` setup, SS          -15.4 to -1.2       -0.3 to 0.0         -0.2 to +0.1
``scan_in`` setup, FF          -12.0 to -1.8       -0.1 to 0.0         0.0
``csr_wdata`` hold             within bound        +7.6 (SS)           within 0.3
``req0_data`` hold             within bound        +6.1 (SS)           within 0.3
``req1_data`` hold             within bound        +5.3 (FF)           within 0.3
``csr_addr`` hold              within bound        +4.6 (SS)           within 0.3
``csr_req`` hold               within bound        +3.3 (FF)           within 0.3
``rsp0_ready`` setup           within bound        -0.0                +4.3 (SS), +2.4 (FF)
``req0_valid`` setup           within bound        -0.2                +2.4 (FF)
Sign-off setup, hold (ps)      +38.3, +5.6         +49.3, +6.6         +29.0, +1.7
Global route overflow          17 / 17             62 / 50             90 / 63
=============================  ==================  ==================  ==================

Optimism is in ps, the same in all four modes, and the other rows give the worst over modes and corners. The T20
column comes from ``make check-models`` on a rebuild of that layout with the same scripts and 6 threads, which gave
the same figures (13.5 ps at ``scan_in[14]``, sign-off hold +5.6 ps). Overflow is the first route and the end of
global routing after repair, in tracks. Electrical passed in both new layouts. In T24 the slices' scan inputs see at
most 163.5 ps of slew at SS (139.4 ps at FF) against the kit's 320 ps, the buffers' own inputs 15.4 ps, and the input
slew ECO finds nothing to move. The slice's model stays within +1.3 ps. Sign-off's setup margin fell from +38.3 to
+29.0 ps and its hold margin from +5.6 to +1.7 ps, the latter on the read-back crossing from
``u_table_ctrl_core.table_rdata[29]`` into ``u_table_ctrl_csr.csr_rdata[29]`` in shift and capture at FF, which the
flow's own report of T24 reads 8.2 ps short, as it read T15 7.9 ps short (record Top global-route congestion).

``rsp0_ready`` is the one arc left over the bound. Its buffer now stands 2.5 um from the pin, and its worst path runs
through an ``AND2x4`` and the carries of five full adders into ``u_port_end_0.result_count[4]``, so the edge turns at
every stage. At SS the model reads its setup 0.1 ps optimistic for a rising pin and 4.3 ps for a falling one, and its
hold 5.7 and 1.6 ps pessimistic. About 2.5 um of wire cannot account for 4 ps, so this looks like a table error of
the model's own, as ``req1_valid`` showed above. It was not traced further.

The overflow grew from 17 to 63 tracks, all of it in the known crowded band of the spine's centre (M4 47, M2 10,
M6 6, x 195 to 255 um), where the scan buffers and port buffers are not. Its first route, 90 tracks, lies within the
21 to 105 tracks that placement settings and seeds gave in the record Top global-route congestion, and detailed routing is
clean. It was not brought back to 17.

The change therefore did not enter the flow. It closes the scan inputs' optimism, but leaves ``rsp0_ready`` over
the bound, takes 3.9 ps of hold and 9.3 ps of setup from sign-off's margins, and more than triples the global-route
overflow, and it had no full sign-off run or flat timing. The signed-off flow keeps the layout of T22, whose model
reads the scan inputs as T20 did.

On T24 only the slack and electrical checks of sign-off were run, with ``make check-models``, and ``make
check-top-floorplan``, ``make check-chains`` and ``make sim-scan-top`` on the final layout, which passed (131
floorplan items, both levels' chains, 48 of 48 chains shifting). The full sign-off, flat timing of the hierarchy, the
power and IR checks and DRC were not run.

Scan input buffers on the taller spine
--------------------------------------

With the spine at 52.11 um (runs T25 to T27, record Top global-route congestion) the scan inputs' nets still crossed
their slices to the spine, and ``make check-models`` on T27 read ``scan_in[34]`` 13.8 ps optimistic on input hold
at SS. Run T28 takes over T24's scan input buffers (commits 2c2aa4e, d3e9eb5 and b8a8895): four rows under each
slice's scan inputs, now in the 4.32 um edge channel between the core's margin and the slice's halo, a ``BUFx6f``
fixed at each scan input 1.4 to 1.5 um from its pin, and the port buffers of the spine's ends returned beside their
pins after global placement. Each run was laid out to its final database in the working build with 6 threads and
judged by sign-off's slack and electrical checks, ``make check-flat-timing`` and ``make check-models`` on that run's
sign-off folder.

=====  ===================================================  ========  ================  ================  ==========
Run    Change                                               Overflow  Sign-off (ps)     Flat (ps)         Model (ps)
=====  ===================================================  ========  ================  ================  ==========
T27    spine 52.11 um, clock buffers padded                 0 / 0     +35.3 / +3.1      +48.8 / +3.1      +13.8
T28    T27, scan input buffers beside their pins            0 / 0     +33.2 / +9.2      +30.7 / +9.2      +4.1
T29    T28, full adder barred from the top's synthesis      0 / 0     +15.8 / +6.1      +23.8 / -1.1      --
T30    T29, hold ECO pass in shift for the core reset       0 / 0     +15.8 / +6.1      +23.8 / +6.1      +1.3
=====  ===================================================  ========  ================  ================  ==========

Slack is setup at SS and hold at FF over the four modes, the model column the worst optimism over both levels'
24,816 arcs against the bound of 3 ps. Electrical passed in all four runs.

**T28.** Every scan input came within 0.2 ps (worst ``scan_in[10]``), and the one arc over the bound was
``rsp0_ready``'s falling setup, 4.1 ps optimistic at SS and 2.4 ps at FF, as in T24 (4.3 ps). The layout's worst path
from a falling ``rsp0_ready`` runs through the port buffer, an ``AND2x2`` and the carry chain of five full adders
(``FAx1``) into ``u_port_end_0.result_count[4]``, and at the last adder it passes from ``CI`` to the ``CON`` output
and on through the cell's own arc from ``CON`` to ``SN`` (36.7 + 17.4 ps), which is longer than the direct arc from
``CI`` to ``SN`` (50.0 ps). Timed in the layout with the ``CON`` to ``SN`` arcs of the top's 17 full adders disabled
(``set_disable_timing``), the path's slack became 47.41 ps, against 43.31 ps with them and 47.44 ps in the model. The
model's writer therefore does not follow a path through an arc from one output of a cell to another, and the model
read the chain's direct arc. The rising edge, whose worst path takes the direct arc, agreed within 0.1 ps.

**T29.** The top is synthesized with ``FAx1`` barred (``tools/top.mk``, commit 590911e, laid out before that
commit also ran the hold ECO a second time), so that no cell with an arc between its
outputs stands on a port path. The slice keeps its 542 full adders, since its model agrees with its layout within
1.3 ps on every port arc. Synthesis then estimated the result counter 102 ps short before layout (8 ps with the adders), and
sign-off's setup margin fell to +15.8 ps, its worst path now the core reset's recovery at
``u_port_end_1.rsp_valid``. Flat timing failed hold in shift and capture at FF by 1.1 ps, on ``rst_n``'s removal check
at ``u_core_reset.first_stage``: flat timing counts the port budget from the mean clock arrival of every register,
the slices' too, and the hold ECO covered only the data pins in func, where ``rst_n``'s hold is dropped. The top alone
read the same check at +8.5 ps.

**T30.** The hold ECO runs a second pass in shift (``flow/rlu_top/eco_hold.tcl``) that gives a ``BUFx2`` to each clear
or preset pin that ``rst_n`` reaches under the ECO's 23 ps margin, two registers here. Flat timing then passes at
+23.8 and +6.1 ps, and the check passes::

    port_timing: worst optimism +1.3 ps at rlu_slice_shift_FF scan_out[4] early fall (clock to output, min), bound 3.0 ps: PASS

The top's worst arc is ``scan_out[16]``'s late rise at +0.6 ps, its scan inputs lie within +0.2 ps and
``rsp0_ready`` within 0.1 ps. T30's scripts are those of commit 3b128f7, which the clean ``make signoff`` run then
rebuilt.

Not checked
-----------

The TT models are not compared, nor the models' minimum period and pulse width arcs. The first comparison's top
model was written with the slice models that S9 first had, because its layout and sign-off read those; a clean
build, as in T31 and the release, writes both from the same extraction. The merged GDS holds each standard cell's shapes twice in the cells below the slice, with the
same merged geometry as the slice's own GDS (``make handoff`` notes it), which the stock flow's merge leaves.
