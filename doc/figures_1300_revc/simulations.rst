.. Written by scripts/doc_figures.py (make doc-figures) from the simulation logs named below.

``make sim-scan-slice`` on the final netlists of runs C15 and C16, log ``build/signoff_steps_1300_revc/sim-scan-slice.log``:

::

    scan_slice: lookup result 5aa00c0044
    SCAN SLICE PASS
    scan_flush: 8 of 8 chains pass in simulation
    scan_flush: PASS, log in build/simchecks_1300_revc/scan_slice/sim.log

``make sim-scan-top`` on the final netlists of runs C15 and C16, log ``build/signoff_steps_1300_revc/sim-scan-top.log``:

::

    lookup after scan: result 5aa00c0044
    SCAN TOP PASS
    scan_flush: 48 of 48 chains pass in simulation
    scan_flush: PASS, log in build/simchecks_1300_revc/scan_top/sim.log

``make sim-mbist-slice`` on the final netlists of runs C15 and C16, log ``build/signoff_steps_1300_revc/sim-mbist-slice.log``:

::

    MBIST SLICE PASS
    mbist: clean run PASS, log in build/simchecks_1300_revc/mbist_slice/clean/sim.log
    mbist: planted run PASS, log in build/simchecks_1300_revc/mbist_slice/planted/sim.log
    mbist: PASS

``make sim-mbist-top`` on the final netlists of runs C15 and C16, log ``build/signoff_steps_1300_revc/sim-mbist-top.log``:

::

    MBIST TOP PASS
    mbist: clean run PASS, log in build/simchecks_1300_revc/mbist_top/clean/sim.log
    mbist: planted run PASS, log in build/simchecks_1300_revc/mbist_top/planted/sim.log
    mbist: PASS
