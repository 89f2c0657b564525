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
