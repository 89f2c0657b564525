.. Written by scripts/doc_figures.py (make doc-figures) from the slice's abstract and final DEF of run C13.

=========================  ======================
Item                       Slice, run C13
=========================  ======================
outline (um)               154.224 x 115.560
keep-out, x (um)           139.224 to 154.224
keep-out, y (um)           100.560 to 115.560
signal pins                251 (114 in, 137 out)
signal pin layer and edge  M5, south edge (y = 0)
=========================  ======================

.. _slice-pin-groups:

==================  ====  ==========================================================================================================
x (um)              Pins  Ports, west to east
==================  ====  ==========================================================================================================
3.888 to 49.008     53    ``op_valid``, ``op_kind``, ``op_port``, ``op_lane``, ``op_data``
52.608 to 95.424    110   ``res_valid``, ``res_port``, ``res_lane``, ``res_data``, ``clk``, ``rst_n``, ``tab_rvalid``, ``tab_rdata``
98.976 to 129.264   48    ``op_data``
133.296 to 150.960  40    ``bist_start``, ``bist_done``, ``bist_fail_map``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
==================  ====  ==========================================================================================================

=======  ======  =====  ==========  ==========  ============  ==================================
Net      Straps  Layer  Width (um)  Pitch (um)  First y (um)  x extent (um)
=======  ======  =====  ==========  ==========  ============  ==================================
``VDD``  26      M6     0.288       4.320       4.560         2.160 to 139.152, 2.160 to 152.064
``VSS``  26      M6     0.288       4.320       4.176         2.160 to 139.152, 2.160 to 152.064
=======  ======  =====  ==========  ==========  ============  ==================================
