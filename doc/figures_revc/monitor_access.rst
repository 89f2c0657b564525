.. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF and abstract of run C14.

=============  =====  ==================  ==================  ====================  ==========================  ==============
Keep-out of    Edge   Corridor x (um)     Corridor y (um)     Tracks on M2, M3, M5  Block shapes on M2, M3, M5  M7 supply pins
=============  =====  ==================  ==================  ====================  ==========================  ==============
``u_slice_0``  north  149.592 to 164.592  287.550 to 291.870  111, 416, 310         0                           VDD 3, VSS 3
``u_slice_1``  north  314.184 to 329.184  287.550 to 291.870  111, 416, 310         0                           VDD 3, VSS 3
``u_slice_2``  north  478.776 to 493.776  287.550 to 291.870  111, 416, 310         0                           VDD 3, VSS 3
``u_slice_3``  south  149.592 to 164.592  0.000 to 4.320      111, 416, 310         0                           VDD 3, VSS 3
``u_slice_4``  south  314.184 to 329.184  0.000 to 4.320      111, 416, 310         0                           VDD 3, VSS 3
``u_slice_5``  south  478.776 to 493.776  0.000 to 4.320      111, 416, 310         0                           VDD 3, VSS 3
=============  =====  ==================  ==================  ====================  ==========================  ==============
