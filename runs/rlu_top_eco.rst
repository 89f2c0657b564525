Top hold ECO
============

Runs T12 and T13 of the runs table. The top's third full sign-off run (T12) passed, but flat timing of the whole
hierarchy on the same layouts missed hold at FF by 1.3 ps on one endpoint, in all four modes::

    flat_timing: func FF: hold ports: WNS -1.3 ps, TNS -1.3 ps over 749 endpoints
    flat_timing: func FF: hold ports: worst from rsp0_ready to u_port_end_0.stored_any$_DFF_P_/D

Cause
-----

The input budgets count from the register nearest the mean clock arrival. The top's sign-off takes that mean over
the top's own registers, and there the path keeps +9.4 ps. The flat session takes it over every register of the
hierarchy, and the 38,000 slice registers, clocked earlier than the spine's, pull the reference to
``u_slice_2/u_table_port.data[48]`` at 238.7 ps at FF, about 50 ps before ``stored_any`` is clocked. Only this one
path, five cells from ``rsp0_ready``, came out under zero.

Fix
---

The path was mended on the routed database rather than by a new layout, since every other endpoint already met at
both levels and in the flat timing. ``flow/rlu_top/eco_hold.tcl`` runs between fill and the final step
(``tools/top.mk``): it removes the fillers, holds every placed cell, inserts a ``BUFx2_ASAP7_75t_R`` ahead of
``stored_any``'s data pin beside the register, destroys the wires of the two nets whose pins changed, routes
incrementally and in detail, and fills the rows again. The filled database before the ECO is kept as
``6_1_fill_before_eco.odb``. The ECO takes 12 seconds, and detailed routing ends with 0 violations.

Results
-------

==================================================  ==========  ==========
Figure                                              T12         T13
==================================================  ==========  ==========
Top sign-off, setup at SS (ps)                      +26.8       +24.2
Top sign-off, hold at FF (ps)                       +9.4        +9.4
Flat timing, setup at SS (ps)                       +26.8       +24.2
Flat timing, hold at FF (ps)                        -1.3        +4.1
Static drop, lookups and MBIST                      1.574%,     1.574%,
                                                    1.573%      1.573%
==================================================  ==========  ==========

The buffer delays every path into ``stored_any``, and the one from the response merge's ``lane_valid[0]`` becomes
the top's worst at SS, at +24.2 ps in the flat timing, where T12's worst was +26.8 ps on a path elsewhere.

Every core-clock input
----------------------

Runs T21 and T22 of the runs table. At depth 3 the clean ``make signoff`` run (T20) passed at both levels, but flat
timing missed hold at FF by 0.9 ps (TNS -5.6 ps) in all four modes, on request inputs of port 1 into
``u_port_end_1.spine_request``. The ECO still named only ``stored_any``, which now held 24.8 ps at FF and was left as
it was. The layout of T20 was rebuilt from a fresh build folder at the same commit and gave the same figures (T21).

The ECO session times the top alone against the top's own reference, where ``req1_data[92]`` held +14.0 ps, so flat
timing read port 1's input paths 14.9 ps lower. ``flow/rlu_top/eco_hold.tcl`` now takes every register whose worst
hold path starts at an input port other than a clock and is captured by ``clk``, and gives it the buffer while the
session reads that path under a margin. A first margin of 20 ps buffered 84 registers and flat timing passed, with
port 0's ``req0_data[15]`` worst at +3.2 ps, a path that the session read at +20.0 ps, 16.8 ps lower. The margin was
set to 23 ps, which buffers 169 registers (all ``spine_request`` bits and ``stored_any`` of port 1, most of port 0's,
and ``rsp_valid`` of port 1). The ECO routes them with 0 violations in under two minutes.

==================================================  ==========  ==========  ==========
Figure                                              T21         margin 20   T22
==================================================  ==========  ==========  ==========
Registers buffered                                  0           84          169
Top sign-off, setup at SS (ps)                      +38.3       +38.3       +38.3
Top sign-off, hold at FF (ps)                       +5.6        +5.6        +5.6
Flat timing, setup at SS (ps)                       +48.1       +48.1       +48.1
Flat timing, hold at FF, ports (ps)                 -0.9        +3.2        +5.5
Flat timing, hold at FF, whole hierarchy (ps)       -0.9        +3.2        +5.5
==================================================  ==========  ==========  ==========

The sign-off figures come from ``signoff run signoff/rlu_top.toml --only slack,electrical`` on each layout, which
passed both checks, and the flat figures from ``make check-flat-timing``, which passed all eight sessions on both
ECO layouts::

    flat_timing: func    FF       227.2     0.0   276.7   413.1   236.2   227.2     5.5     0.0    14.7    10.2    51.9     5.5 PASS
    flat_timing: func FF: hold ports: worst from req0_data[9] to u_port_end_0.spine_request[9]$_DFF_P_/D

The buffers sit on paths that start at ``req0_data``, ``req1_data`` and ``rsp1_ready``. The worst setup path at SS,
from ``rsp0_ready`` into ``u_port_end_0.result_count[4]``, has none. DRC, power and IR drop were not run on these
layouts. The clean run that follows judges the final layout.
