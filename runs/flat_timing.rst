Flat timing of the whole hierarchy
==================================

The top's own sign-off times each slice by the slice's timing model, and the slice's sign-off times it alone
behind port budgets. Neither sees a path from a top register through a slice pin to a slice register with both
clock trees in place. ``make check-flat-timing`` times all of it at once: the top's final netlist linked with six
copies of the slice's, the top's parasitics and the slice's read into each copy (``read_spef -path u_slice_N``),
and the top's constraints in one mode. Each of the eight sessions (four modes, SS and FF) has one corner loaded,
takes about four minutes on two threads and needs 1.7 GB.

The slice's own constraints set two things inside the slice that the top's constraints cannot reach, so the script
sets them as well: the 10% derate on the typical-only SRAM views, and in ``func`` the collar select held on the
functional path. Each level is read as its last sign-off run wrote it (``layout/final.v`` and
``parasitics/CORNER.spef``), so that the parasitics are sign-off's own extraction.

Final layouts
-------------

On the slice of run S9 and the top of run T13, all eight sessions pass (``make check-flat-timing``). The run on the
top of T12 had passed four of eight: hold at FF missed by 1.3 ps in every mode on one port path, from ``rsp0_ready``
to ``u_port_end_0.stored_any``, which the hold ECO of the record Top hold ECO mended. Slack is in ps.

===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====
Modes                Corner  Setup    Slices  Top     Across  Ports   Hold   Slices  Top    Across  Ports
===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====
func, mbist          SS      +24.2    +32.9   +24.2   +52.5   +31.1   +32.9  +35.2   +32.9  +153.9  +43.9
func, mbist          FF      +215.1   +246.7  +392.8  +227.2  +215.1  +4.1   +11.1   +9.5   +40.5   +4.1
shift, capture       SS      +2762.6  +4694   +4133   +4418   +2763   +32.9  +35.2   +32.9  +153.9  +43.9
shift, capture       FF      +2877.9  +4830   +4551   +4656   +2878   +4.1   +11.1   +9.5   +40.5   +4.1
===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====

First run (T8)
--------------

All eight sessions passed, each with TNS 0. Every slice instance linked to the slice netlist, and no loaded net
lacked parasitics (the 11 drivers without any are unused carry outputs of full adders, whose nets have no load).
``func`` and ``mbist`` gave the same figures, as did ``shift`` and ``capture``. Each part's WNS is taken from the
worst path to each endpoint: inside one slice, inside the top, across a slice pin, or from or to a port of the top.
Slack is in ps.

===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====
Modes                Corner  Setup    Slices  Top     Across  Ports   Hold   Slices  Top    Across  Ports
===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====
func, mbist          SS      +41.5    +47.8   +46.1   +44.3   +41.5   +27.2  +27.2   +31.4  +117.3  +51.4
func, mbist          FF      +230.2   +267.8  +394.2  +238.2  +230.2  +1.9   +10.6   +9.0   +37.6   +1.9
shift, capture       SS      +2788.9  +4791   +4004   +4422   +2789   +27.2  +27.2   +31.4  +117.3  +51.4
shift, capture       FF      +2880.2  +4867   +4495   +4658   +2880   +1.9   +10.6   +9.0   +37.6   +1.9
===================  ======  =======  ======  ======  ======  ======  =====  ======  =====  ======  =====

The worst paths across the slice boundary are the slice results into the response merge::

    flat_timing: func SS: setup across: +44.3 ps from u_slice_3/res_data[11]$_DFF_P_/QN to u_response_merge.g_port[0].g_lane[0].word[11]$_DFF_P_/D
    flat_timing: func FF: hold across: +37.6 ps from u_slice_4/res_data[20]$_DFF_P_/QN to u_response_merge.g_port[1].g_lane[0].word[20]$_DFF_P_/D

Against each level's own sign-off on the same layouts (slice run S7, and the top's whole run on its routed
database), the same paths read as follows.

=====  ======  =============================================================  ===========  ======
Check  Corner  Path                                                           Level alone  Flat
=====  ======  =============================================================  ===========  ======
setup  SS      slice ``remaining[2]`` to ``offset[4]`` (level-7 source trie)  +47.8        +47.8
hold   FF      slice ``remaining[19]`` to ``remaining[18]`` (scan input)      +10.6        +10.6
hold   FF      top ``word[26]`` to ``table_rdata[59]`` (scan input)           +9.0         +9.0
setup  SS      slice ``res_data[11]`` to merge ``word[11]``                   +39.3        +44.3
hold   FF      slice ``res_data[20]`` to merge ``word[20]``                   +39.0        +37.6
setup  SS      port ``rsp1_ready`` to ``result_count[4]``                     +34.6        +41.5
hold   FF      port ``req0_data[23]`` to ``spine_request[23]``                +16.2        +1.9
=====  ======  =============================================================  ===========  ======

Paths inside a level agree to the ps. The slice's worst path alone (+45.2 ps at SS, from the level-7 source node
macro to the leaf offset) is not the worst inside the flat slices. The paths across the boundary, which the top
times through the slice's timing model, differ by 1.4 ps for hold and 5 ps for setup, so the model written without
the clock port's driving cell holds up. The port paths differ by 7 to 14 ps because their budgets count from a
different register (see below), so the top's own sign-off remains the judge of its ports.

Cause of the first difference
-----------------------------

The first run read the parasitics that the layout flow wrote (``6_final.spef`` of each level). The slice's worst
inner path, ``u_source_trie.gen_level[7].remaining[2]`` to ``gen_last.u_leaf.offset[4]``, then read +41.0 ps in
the flat top against +47.8 ps in the slice's sign-off. A session of the slice alone on the flow's parasitics gave
+40.94 ps on that path, and the flat top +40.96 ps, so the hierarchy added nothing and the 7 ps came from the
extraction. The make target now reads each level's sign-off output, and the path reads +47.8 ps flat as alone.

========================  ====================  =================
Parasitics                Slice alone           Flat top
========================  ====================  =================
layout flow               +40.9 ps              +41.0 ps
sign-off extraction       +47.8 ps              +47.8 ps
========================  ====================  =================

Bad inputs
----------

The check was run once on each of these inputs, on the flow's parasitics, and failed each time on the item named.

=====================================================  ============================================================
Input                                                  Outcome
=====================================================  ============================================================
slice parasitics left out (``FLAT_SLICE_SPEF=``)       cannot run: no slice parasitics
slice parasitics cut after half of its nets            41,971 loaded nets without parasitics, hold at FF -19.2 ps
slack margin of 50 ps (``FLAT_MARGIN_PS=50``)          setup WNS +36.2 ps below 50 at SS, hold +27.9 ps below 50
slice netlist missing (top netlist read in its place)   0 of 6 slices linked, 6 black boxes without a library view
=====================================================  ============================================================

Not checked
-----------

- The typical corner was not timed, and the sessions report no slew, capacitance, fanout or pulse width.
- The port budgets count from a register near the mean clock arrival, as in sign-off, but this mean takes in every
  register of the hierarchy and the SRAMs' clock pins, where the top's sign-off counts only the top's registers.
  The port paths moved by 7 to 14 ps for that reason. They still count toward the verdict, and they are listed
  apart so that you can tell such a shift from a real miss.
- The slice's figures alone include its port paths, timed against the 35% budgets. The flat column for the slices
  holds only paths that start and end inside one slice, and the paths through its pins are in the across column.
