Closing the 1.3 GHz grade
=========================

The 1.3 GHz grade lays the same RTL out again at a 769 ps core period in the outline, macro places, corridors and
pins of the 1.2 GHz grade (design plan, section Speed grade 1.3 GHz). ``make GRADE=1300`` builds it in
``build/rlu_slice_1300`` and ``build/rlu_top_1300`` with the grade's constraints, which set the period and read the
1.2 GHz files. The gap on release 1.1's layouts is in the run record Release 1.1 at 769 ps (runs S26 and E3): the
slice held +28.6 ps and the top missed by -48.2 ps on 94 endpoints. Every layout below was made with 6 threads.

First layouts
-------------

F1 and G1 are the flow as it stood, with synthesis and repair at the new period and nothing else changed but the
top's floorplan, which blocks the six monitor corridors on M2, M3 and M5 from its grid step and writes the corridors
and strap pins for the abstract (commit 594ed2f). The slice closed with no other change: sign-off read +47.2 ps of
setup at SS and +13.1 ps of hold at FF, and passed every check but ``record``, which wanted a first ``--record`` run
(F2, SIGNOFF PASS on the same layout). Its IR drop is 0.330% at 45.1 mW with the SRAM power scaled to 1,300 MHz.

The top's flow report missed by 8.0 ps on a single endpoint, from ``rsp1_ready`` into
``u_port_end_1.result_count[5]``. The path carried two delay buffers for hold at its data pin, one from repair and one
from the hold ECO, 52.8 ps together at SS::

    input338/Y (BUFx3_ASAP7_75t_SL)          24.3   866.3
    ...
    _33432_/Y (AO221x1_ASAP7_75t_SL)        25.5  1077.2
    hold9761/Y (BUFx2_ASAP7_75t_R)          27.3  1104.5
    eco_hold612079/Y (BUFx2_ASAP7_75t_R)    25.5  1130.0
    u_port_end_1.result_count[5]$_DFF_P_/D        1130.1
    slack (VIOLATED)                              -8.0

The hold ECO gives every register that an input path holds by less than 23 ps at FF one buffer before its data pin,
because flat timing reads the input paths' hold up to 16.8 ps lower than the top alone. In the ECO session this
register held 22.2 ps from ``req1_valid``, 0.8 ps under the margin, and the buffer then delayed its long setup path
from ``rsp1_ready`` as well.

The hold ECO's setup guard
--------------------------

For this grade a session at SS first lists the pins of every path with less than 40 ps of setup
(``flow/rlu_top/eco_setup_guard.tcl``), and the hold ECO buffers a listed register's short path at the pin nearest
the register that no listed path passes. In G2 the buffer for ``result_count[5]`` went before ``_33430_/A2``, the
accept net from ``req1_valid``, and left the setup path alone. The flow's final report read +15.6 ps, and sign-off
(G2) passed every check but ``record``: +19.9 ps of setup at SS, +8.4 ps of hold at FF, 274.5 mW and an IR drop of
1.733% against the top's 1.8% share.

The review of the plan (design review, rows 39 to 44) found that the guard could still leave hold short on a second
branch into the same register and could put a buffer on a path that was critical all through. The ECO now walks the
worst short path from the inputs, buffers it, times the register again and repeats until every input path to it
holds 23 ps, keeps a fully critical register unbuffered only while it holds 17 ps, and a second session at SS fails
the layout if any path misses setup. In G4 the ECO gave 15 registers one buffer each and every one then held 24.7 to
37.3 ps, and the session after it read +20.8 ps.

The review also found that the layout flow pads the falling-edge crossings from ``tck`` into ``clk`` for a hold check
that only shift and capture make, with up to 640 ps of delay cells against a 769 ps bound. G3 dropped that hold in
the flow's mode. The padding went, but the new placement ended global routing one track over in the spine's centre
at (238.3, 133.4) um and the top's final setup at +7.4 ps, against +15.6 ps in G4 without the exception, so the grade
keeps the padding. In G2 the MBIST start level held +37.6 ps against its bound.

Global routing of the slice
---------------------------

F1's global routing ends one track over the capacity that the platform leaves, on one vertical gcell edge at
(31.9, 44.5) um beside the pin edge of the level-6 destination node memory, in the first route and after repair. The
edge still has free tracks, and detailed routing and DRC are clean. The 1.2 GHz slice's tightest gcell stands at
100% in the matching channel of the source trie. Three attempts followed, each on the slice alone to global route:

====  ==============================================  ===============  ========  ============================
Run   Change                                          Overflow         Setup     Tightest gcell
====  ==============================================  ===============  ========  ============================
F1    none                                            1 / 1            +44.5     (120.8, 42.2), 102%
F3    hold rows beside the macro pins at 50%, not 60% 1 / 1            +54.4     (75.2, 18.2), 100%
F4    placement aimed at 95% of each gcell's capacity 1 / 1            +48.4     (123.1, 42.2), 103%
F5    placement aimed at 90%                          0 / 0            +76.8     (31.9, 43.3), 98%
====  ==============================================  ===============  ========  ============================

Overflow is the first route and the end of the stage after repair, setup the flow's report at global route in ps
(F1 at its final step), and the tightest gcell the router's report of the first route. In F3 and F4 the track over
moved to the pin edges of the level-5 and level-6 destination node memories. The aim of 90% is the placer's own figure for a block that is signed off. F6 laid that slice
out to the end in the working build: +85.2 ps of setup and no overflow. Its new timing model, however, changed the
top's synthesis and placement (G5): the top ended global routing one track over in the spine's centre at (244.0,
165.3) um and missed setup by 2.5 ps in its final report, from ``req0_valid`` into ``u_port_end_0.result_count[1]``.
The same aim at the top (G6, on F6's slice, to global route) gave two tracks over in the first route and six after
repair, and -1.2 ps of hold at FF. The grade therefore keeps F1's slice, and the slice's one track stands in
``signoff/pending``. G5's setup check after the hold ECO read -2.1 ps, and the top's final rule still passed,
because the check's exit was lost in a subshell (fixed in commit af9aa5a).

Sign-off and flat timing
------------------------

F7 and G7 are ``make GRADE=1300 signoff SIGNOFF_FLAGS=--record`` in the working build at commit 9fd3c9a, on F1's
slice flow again and G4's top. Both levels gave SIGNOFF PASS, and so did the MBIST workload's power and IR drop
(273.9 mW, 1.732%) and every project check but flat timing, which missed hold at FF by 1.9 ps on
``req1_data[68]`` into ``u_port_end_1.spine_request[68]``, where the top alone held it with +8.4 ps. Flat timing
takes the input budgets from the mean clock arrival over every register, the slices' too, and in this grade that
reference stands 21.2 ps ahead of the top's own at FF (``u_slice_5/gen_hash[21].hash[15]`` at 257.4 ps against
278.6 ps), where the 1.2 GHz grade's stood up to 16.8 ps ahead, so the hold ECO's margin of 23 ps left too little::

    flat_timing: func    FF       184.9     0.0   236.7   352.8   229.1   184.9    -1.9    -6.6    13.1    10.2    42.6    -1.9 FAIL
    flat_timing: capture FF: hold ports: worst from req1_data[68] to u_port_end_1.spine_request[68]$_DFF_P_/D

The grade gives the hold ECO a margin of 28 ps and a floor of 22 ps (commit 91cb037). The ECO then buffered 50
registers with 51 buffers, two of them off the setup path before ``_33430_`` pins, and the setup check after it read
+20.2 ps. In the working build that layout's flat timing, on the flow's extraction, passed all eight sessions with
+27.5 ps of setup at SS and +3.5 ps of hold at FF. The release run G8 rebuilt it from a clean checkout.
