Release run of revision C
=========================

The release run of revision C is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_TOP_JOBS=6`` and the same with
``GRADE=1300``, side by side from a fresh clone with an empty build folder, after ``make sram-views revb-source
revc-source`` made the folders that both grades share. At these commits ``make signoff`` means revision C: its build
lays out revision A's levels from RTL, makes revision B's ECOs on them and revision C's on those.

First attempt, commit d667f25
-----------------------------

The build step passed in both grades, and all four of revision C's final DEFs equalled the working build's byte for
byte. Both slices' sign-off runs then failed two checks::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/rlu_slice_revb/final/rlu_slice.def
    ERROR goals        1 of 6 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL rlu_slice_revc (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL rlu_slice_1300_revc (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, levels, faults

Revision C's ECOs start from revision B's results, so the build never made revision B's ``final`` copies, which the
frozen tables name, nor revision B's views, which revision C's abstract checks read. In the working build they
existed from an earlier ``make revb-build``. The goals failed only because frozen gave no change counts. Every other
check of both slices passed, record included. The run was stopped while the tops were being judged, since their
frozen tables name the same missing files.

Fix and second attempt, commit bbc187e
--------------------------------------

``revc-build`` now builds ``revb-build`` first. The second attempt started from a fresh clone at bbc187e and had not
finished when this record was written, so revision C has no release result yet.
