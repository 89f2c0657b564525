Release 1.1
===========

Release 1.1 is commit 7fc4de5. It adds the monitor access ECO to release 1.0.1: a metal-only change on the released
top's final database that opens each slice keep-out to the chip's process and voltage monitor (design plan, section
Monitor access, and run record Monitor access ECO). The RTL, the slice, the constraints and the top's flow up to its
final database are those of release 1.0.1. The release also

- ships ``scripts/shift_liberty.py`` in the hand-off set, which writes the edited sequential Liberty that shift
  timing in OpenSTA needs from the integrator's own kit, and uses it for the project's own timing sessions,
- gives the equivalence job's CI step and make target the step's name,
- adds the corridor checks to the top's floorplan check, with their self-test on bad copies of the ECO's layout and
  abstract.

It was built from a fresh clone with an empty build folder by one ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_TOP_JOBS=4``, which is runs S25, T34 and E2 of the runs table. The two top runs took four jobs each, one
fewer than the default, because a DRC draw of the ECO's layout held three cores at the same time. The run took 81 min
(4,847 s) from the start of make to the summary::

    signoff: build                  PASS        275 s
    signoff: signoff-slice          PASS        380 s
    signoff: signoff-top            PASS       3938 s
    signoff: signoff-monitor        PASS       3937 s
    signoff: signoff-monitor-mbist-ir PASS        534 s
    signoff: sim-scan-slice         PASS          1 s
    signoff: sim-scan-top           PASS          4 s
    signoff: sim-xcheck             PASS          1 s
    signoff: sim-mbist-slice        PASS          2 s
    signoff: sim-mbist-top          PASS          7 s
    signoff: check-slice-floorplan  PASS          5 s
    signoff: check-top-floorplan    PASS         47 s
    signoff: check-monitor-selftest PASS        105 s
    signoff: check-slvt             PASS          1 s
    signoff: check-slvt-top         PASS          3 s
    signoff: check-chains           PASS          5 s
    signoff: check-clocks           PASS         83 s
    signoff: check-flat-timing      PASS        254 s
    signoff: SIGNOFF PASS rlu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff: SIGNOFF PASS rlu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    signoff: SIGNOFF PASS rlu_top_monitor: 31 passed; not applicable: antenna, rebuilt, faults
    signoff: PASS, every level signed off and every check passed

The record check passed at all three levels against ``runs/signoff.csv``, and ``signoff/pending`` is empty. The
ECO's frozen check passed its 16 items and its goals held: no cell added, removed, resized or moved and 3 nets
rerouted. The excerpts are ``rlu_slice_signoff_release_1.1.txt``, ``rlu_top_signoff_release_1.1.txt`` and
``rlu_top_monitor_signoff_release_1.1.txt``. The project's checks read the ECO's layout, abstract and parasitics at
the top, and the MBIST workload ran on the ECO's configuration.

Both levels' final DEFs and netlists equal those of release 1.0.1 (S24 and T33) byte for byte, and the ECO's final
DEF and abstract equal those of run E1 on the working build. Every sign-off figure of the slice and of the released
top is that of release 1.0.1. The ECO's figures equal them too: +15.8 ps setup at SS and +6.1 ps hold at FF, 252.21
mW and an IR drop of 1.592% in the lookup workload, 251.63 mW and 1.591% in the MBIST workload, and flat timing of
+23.8 ps setup and +6.1 ps hold in all four modes.

Hand-off
--------

After the run, in the same checkout, ``make -j4 handoff-constraints``, ``make check-models PORT_JOBS=4``, ``make
doc-figures`` and ``make handoff`` built the hand-off set from the ECO's run and views::

    port_timing: rlu_top_capture_FF: 531 ports timed alike with build/ports/rlu_top_capture_FF.sdc.new, largest difference 0.000 ps: PASS
    port_timing: worst optimism +1.3 ps at rlu_slice_shift_FF scan_out[4] early fall (clock to output, min), bound 3.0 ps: PASS
    doc_figures: PASS, 11 of 11 tables
    check_gds_merge: PASS, 9 items
    handoff: both levels' parasitics equal sign-off's extraction: PASS
    handoff: PASS, 56 files and their checksums in build/handoff/MANIFEST

The top's models read no port arc more than 0.6 ps optimistic against the ECO's layout. ``make doc-figures``
changed only the run names in the committed tables (T31 to E2 for the top), and the tables so written are committed
after the release commit. The set has 56 files: the 53 of release 1.0.1, ``scripts/shift_liberty.py`` and the two
new tables of the integration notes and the plan.

In a folder that held only a copy of the set, its MANIFEST checked, ``python3 scripts/shift_liberty.py --kit
$FLOW_HOME/platforms/asap7/lib/NLDM --out shift_liberty`` wrote the nine SEQ copies (10 clock gates and 10 edited
arcs in each), and OpenSTA 3.1.0 then gave every row of the integration notes' table in section Timing the block:
+1,422.5 and +14.7 ps for the slice and +2,896.9 and +6.1 ps for the top in shift at FF with the copies, with no
unconstrained endpoint, against 5,611 and 8,884 unconstrained endpoints with the installed libraries.

``make check-monitor-route``, which routes 16 signals from a stand-in monitor in each keep-out to the die edge through
the abstract's corridors, was added after the release commit and run on this build: 96 of 96 nets routed with no
violation, and the copy of the abstract with one corridor closed failed (run record Monitor access ECO). Later runs
of ``make signoff`` include it.

Not checked
-----------

The release's DRC is sign-off's default draw at each level. The further draws of the slice and the released top ran
on layouts that this release repeats (record Sign-off from a clean checkout, section DRC windows), and 97 of the
slice's windows and 616 of the top's were drawn by none of them. On the ECO's layout the default draw and seed 9
take in about 50 of the corridors' 90 um of width (record Monitor access ECO). Sign-off's IR analysis has no load at
the keep-outs, so the monitors' own current is only estimated in the plan. The TAP's update edge of IDCODE, BYPASS
and MBIST_STATUS is not seen at the ports.
