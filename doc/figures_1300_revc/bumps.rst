.. Written by scripts/doc_figures.py (make doc-figures) from the top's floorplan of run C16.

====================  ========================
Bumps and upper grid  Top, run C16
====================  ========================
bump grid             10 x 6 at 50 um
first bump (VDD)      27.072, 20.935 um
landing pad           16 um
M8 and M9 straps      2 um wide, 6.25 um apart
====================  ========================
