.. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF of run C14.

=============  =====  ==================  ==================  ====================  ======================
Keep-out of    Side   Corridor x (um)     Corridor y (um)     Tracks on M2, M3, M5  Nets on M2, M3, M5
=============  =====  ==================  ==================  ====================  ======================
``u_slice_0``  north  149.592 to 164.592  287.550 to 291.870  111, 416, 310         ``net351``, ``net384``
``u_slice_1``  north  314.184 to 329.184  287.550 to 291.870  111, 416, 310         none
``u_slice_2``  north  478.776 to 493.776  287.550 to 291.870  111, 416, 310         none
``u_slice_3``  south  149.592 to 164.592  0.000 to 4.320      111, 416, 310         none
``u_slice_4``  south  314.184 to 329.184  0.000 to 4.320      111, 416, 310         ``net365``
``u_slice_5``  south  478.776 to 493.776  0.000 to 4.320      111, 416, 310         none
=============  =====  ==================  ==================  ====================  ======================

=============  =================================================================================  ============================================================================
Keep-out of    The block's wires in the corridor on other layers                                  M7 supply straps over the keep-out, x (um)
=============  =================================================================================  ============================================================================
``u_slice_0``  M4 2 nets; M6 9 nets, VDD and VSS; M7 7 nets, VDD and VSS; M8 VDD; M9 VDD and VSS  VSS 150.658, VDD 153.358, VSS 156.058, VDD 158.758, VSS 161.458, VDD 164.158
``u_slice_1``  M6 7 nets, VDD and VSS; M7 6 nets, VDD and VSS; M8 VDD; M9 VDD and VSS             VDD 315.358, VSS 318.058, VDD 320.758, VSS 323.458, VDD 326.158, VSS 328.858
``u_slice_2``  M6 5 nets, VDD and VSS; M7 4 nets, VDD and VSS; M8 VDD; M9 VDD and VSS             VSS 480.058, VDD 482.758, VSS 485.458, VDD 488.158, VSS 490.858, VDD 493.558
``u_slice_3``  M6 4 nets, VDD and VSS; M7 4 nets, VDD and VSS; M9 VDD and VSS                     VSS 150.658, VDD 153.358, VSS 156.058, VDD 158.758, VSS 161.458, VDD 164.158
``u_slice_4``  M4 1 net; M6 6 nets, VDD and VSS; M7 5 nets, VDD and VSS; M9 VDD and VSS           VDD 315.358, VSS 318.058, VDD 320.758, VSS 323.458, VDD 326.158, VSS 328.858
``u_slice_5``  M6 4 nets, VDD and VSS; M7 4 nets, VDD and VSS; M9 VDD and VSS                     VSS 480.058, VDD 482.758, VSS 485.458, VDD 488.158, VSS 490.858, VDD 493.558
=============  =================================================================================  ============================================================================
