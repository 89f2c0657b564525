.. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF and floorplan of run C16.

=============  =========================
Item           Top, run C16
=============  =========================
die (um)       504.144 x 291.870
spine, y (um)  119.880 to 171.990
slices         6 of 154.224 x 115.560 um
=============  =========================

=============  =====  ================  ===============  ==================  ==================
Instance       Row    Origin (um)       DEF orientation  Keep-out x (um)     Keep-out y (um)
=============  =====  ================  ===============  ==================  ==================
``u_slice_0``  north  10.368, 171.990   N                149.592 to 164.592  272.550 to 287.550
``u_slice_1``  north  174.960, 171.990  N                314.184 to 329.184  272.550 to 287.550
``u_slice_2``  north  339.552, 171.990  N                478.776 to 493.776  272.550 to 287.550
``u_slice_3``  south  10.368, 4.320     FS               149.592 to 164.592  4.320 to 19.320
``u_slice_4``  south  174.960, 4.320    FS               314.184 to 329.184  4.320 to 19.320
``u_slice_5``  south  339.552, 4.320    FS               478.776 to 493.776  4.320 to 19.320
=============  =====  ================  ===============  ==================  ==================
