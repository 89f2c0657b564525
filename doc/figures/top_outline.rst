.. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF and floorplan of run T13.

=============  =========================
Item           Top, run T13
=============  =========================
die (um)       504.144 x 291.870
spine, y (um)  125.820 to 166.050
slices         6 of 154.224 x 115.560 um
=============  =========================

=============  =====  ================  ===============  ==================  ==================
Instance       Row    Origin (um)       DEF orientation  Keep-out x (um)     Keep-out y (um)
=============  =====  ================  ===============  ==================  ==================
``u_slice_0``  north  10.368, 166.050   N                149.592 to 164.592  266.610 to 281.610
``u_slice_1``  north  174.960, 166.050  N                314.184 to 329.184  266.610 to 281.610
``u_slice_2``  north  339.552, 166.050  N                478.776 to 493.776  266.610 to 281.610
``u_slice_3``  south  10.368, 10.260    FS               149.592 to 164.592  10.260 to 25.260
``u_slice_4``  south  174.960, 10.260   FS               314.184 to 329.184  10.260 to 25.260
``u_slice_5``  south  339.552, 10.260   FS               478.776 to 493.776  10.260 to 25.260
=============  =====  ================  ===============  ==================  ==================
