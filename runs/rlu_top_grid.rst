Top grid for the slices' peak power
===================================

Run T10 of the runs table. The top's second full run (T9) passed its IR check only because the slices counted with
33.2 mW, the power of an idle slice in the workload run. Once the slice's own sign-off took its power from the slice
that the hot-slice run keeps at one lookup a cycle (41.7 mW), the top read 2.08% on VDD and VSS against its 1.8%
share, worst on the supply pins of the two centre slices::

    fail drop/VDD: 2.0793 % (at most 1.8), 14.6 mV at u_slice_1 (251.327, 224.754)
    fail drop/VSS: 2.0816 % (at most 1.8), 14.6 mV at u_slice_4 (251.327, 67.5)

Cause
-----

The slices draw 250 mW of the top's 254 mW through the M7, M8 and M9 straps. Sign-off gives every layer from M6 up
0.4 ohm a square, so the upper straps are no better than the lower ones. With 1.6 um straps, six to a bump pitch, each
net had 19% of M8 and of M9, which spread the current of a bump over about 2 ohm a square in each direction. By estimate,
the M6 to M7 vias onto a slice (about 700 crossings a slice) and the M7 to M8 vias cost under 0.1 mV.

To find the layer that limits, the grid of the routed T9 database was rebuilt with other straps in a scratch session
and the sign-off's own VDD analysis was repeated on it, with the same instance powers and feed points under every bump.
These runs are not part of the flow.

===========================================  ==========
Upper grid                                   VDD drop
===========================================  ==========
T9: M8, M9 1.6 um, 8.333 um pitch             2.08%
M8, M9 2.0 um, 8.333 um pitch                 1.75%
M7 at twice the density (2.7 um pitch)        1.85%
M8, M9 2.0 um, 6.25 um pitch                  1.42%
both of the last two                          1.25%
===========================================  ==========

Fix
---

The M8 and M9 straps are now 2.0 um wide, the most that the kit allows on those layers, eight to a bump pitch
(6.25 um), which keeps the 1.0 um spacing that wide metal needs. Each net then has 32% of both layers. M7 stays at
5.4 um, since it also carries the top's signal routing, and the drop met the share without it.

The top was then laid out again from synthesis, on the RTL with the MBIST sequencer fix. Detailed routing ended with 0
violations. Sign-off's power and IR checks on that layout (``--only power,ir``) read:

=============================================  ==========  ==========
Figure                                         T9          T10
=============================================  ==========  ==========
Power, six slices at 41.7 mW                   253.9 mW    254.2 mW
Static drop, worst rail                        2.08%       1.57%
Setup slack at SS, sign-off (ps)               +34.6       +31.9
Hold slack at FF, sign-off (ps)                +9.0        +6.2
=============================================  ==========  ==========

The slack figures of T10 are from ``--only slack,electrical`` on the same layout, which passed 96 of 96 and 25 of
25 items. MBIST on the new top netlist passes in simulation, clean and with a planted fault (``make sim-mbist-top``),
where the T9 netlist failed on the sequencer bug.

Keep-outs (T11)
---------------

The slice's abstract now leaves its keep-out open on M1 to M6, and the top blocks each slice's keep-out for placement
and on M1 to M6 before it builds its grid, so that the chip can place its monitor there from the top's abstract. The
top was laid out again with the new slice views. The slack figures of both runs are sign-off's slack check on each
layout; the overflow is the flow's own global-route figure.

=============================================  ==========  ==========
Figure                                         T10         T11
=============================================  ==========  ==========
Setup slack at SS, sign-off (ps)               +31.9       +26.8
Hold slack at FF, sign-off (ps)                +6.2        +9.4
Global-route overflow (tracks)                 545         103
Routed top, floorplan check                    --          128 of 128
=============================================  ==========  ==========

DRC markers at window edges
---------------------------

The window reports of the T9 sign-off run hold 223 ``GCUT.AUX.1``, 106 ``M4.W.5`` and 16 ``ACTIVE.AUX.1`` markers, none
of which the run counted, because all lie in the 0.6 um margin around their window. The earlier record took them for
faults in windows that sign-off did not draw. Of these 345 markers, 286 lie inside another window that the same run
drew, and that window's own report has no marker there. They come from cutting the layout at the margin (a gate cut
kept without its gate, part of a merged wire kept without the rest), not from the layout. The other 59 lie in windows that
were not drawn and are of the same kinds, but they were not checked further.
