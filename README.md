# Partridge-RLU

Partridge-RLU is the policy route lookup engine of an 800G DPU. It takes up to two lookups a cycle at 1.2 GHz, or at
1.3 GHz in its faster speed grade, from two 400G packet pipelines, steers each by tenant to one of six identical slices, and returns a 40-bit result to the port
that issued it. Each slice walks a destination trie and a source trie of stride-4 tree-bitmap nodes side by side,
reads the matching route and policy records, picks the winner and an ECMP member, and holds its tables in 20 SRAM
macros. It is built in ASAP7 as a top level (`rlu_top`) with six hardened slices (`rlu_slice`), with full scan, a
March C- MBIST controller in every slice and an IEEE 1149.1 TAP.

![Routed slice](runs/rlu_slice_route.png)

The routed slice, 154.2 x 115.6 um: the destination trie's macros in the two west columns, the source trie's in the
two east columns, the records and tenant table in the centre, the keep-out at the north-east corner and every pin on
the south edge. The top (504.1 x 291.9 um, `runs/rlu_top_route.png`) holds two rows of three slices around a 52.1 um
spine. The slice's picture is drawn from its final layout, which has not changed since commit 3fb1b11, and the top's
from the layout of run T31, which the releases repeat. `runs/rlu_top_monitor_corridor.png` shows one keep-out with
its monitor corridor after the ECO of release 1.1, and `runs/rlu_slice_1300_route.png` and
`runs/rlu_top_1300_route.png` show the 1.3 GHz grade's final layouts (runs F8 and G8).

**Release 1.5 is commit 3b87d32.** It mends revision C's TAP, in which a second MBIST_START whose Update-DR met the
TAP's sight of the core's done could hold the start level high until `trst_n`, so that MBIST_STATUS never read done
and no later start ran (design review, row 56). The sight of done now wins over a start, and a start that finds the
level high leaves the status as it is. Revision C's ECO of both tops was made again from revision B's databases with
the TAP's cones. At 1.2 GHz it now lays the new gates of failing paths straight, and at both grades it repairs the
new cells once more on the routed wires (design plan, section Revision C). The slices did not change. The test
`mbiststart2` sweeps the second start over eight `tck` edges across the end of a run; in Verilator it fails on
release 1.4's TAP and passes on the mended one. In the working checkout, with a build folder filled from empty in
the same session, `make signoff SIGNOFF_FLAGS=--release` and the same with `GRADE=1300` (runs C13 to C16, run record
Release 1.5) gave SIGNOFF PASS with `--release` at all four levels, passed the MBIST workload's power and IR drop,
flat timing, revision C's equivalence and abstract checks and every project check, and each ended `signoff: PASS,
every level signed off and every check passed`. `make handoff-constraints-revc check-models-revc doc-figures-revc
handoff` then passed in both grades and wrote both hand-off sets. The timing models are now within the bound at both
grades: the 1.3 GHz top's hold check of `rst_n` falling in the test modes, 3.9 ps optimistic in release 1.4, reads
2.4 ps on the new layout.

**Release 1.4 is commit 8821012.** It adds revision C of both speed grades, made by ECO on revision B's routed
databases, and revision C is the revision handed off. A reset of the core alone no longer clears the read word of a
table access that it cuts, nor a finished MBIST run's done and fail map, and a start level left high after a
finished run (with `tck` stopped) no longer makes a later core reset run MBIST again and erase the tables. IDCODE
reads version 2 (32'h2524_C001). The design plan, section Revision C, describes the change and its ECOs, and the
run record Revision C ECOs gives what each changed. `make signoff` signs off revision C: its build lays out revision
A's levels from RTL and makes revision B's and revision C's ECOs on them. From a clean checkout at a35a46e, `make
signoff SIGNOFF_FLAGS=--release` and the same with `GRADE=1300` (runs C5 to C8; run record Release run of revision C)
gave SIGNOFF PASS with `--release` at all four levels, passed the MBIST workload's power and IR drop at both tops,
flat timing of the whole hierarchy, revision C's equivalence and abstract checks and every project check, and each
ended `signoff: PASS, every level signed off and every check passed`. Its layouts equal the working build's byte for
byte. `make handoff-constraints-revc check-models-revc doc-figures-revc handoff` then built both grades' hand-off
sets, but the 1.3 GHz grade's model check failed: the top's model reads the hold check of `rst_n` falling in the
two test modes up to 3.9 ps optimistic, over the bound of 3 ps, which release 1.5's layout no longer shows. Both tops' mutant checks passed at 29
of 30 and left one survivor, a settle count that opens the ports two cycles early after a core reset. Commit 8821012
makes the reset tests check that settle, and the same `make signoff SIGNOFF_FLAGS=--release` of both grades, in that
checkout moved to 8821012 with its build folder (runs C9 to C12), passed every level and check again with the same
figures and every mutant caught.

**Release 1.3 is commit 30a150d.** It adds revision B of both speed grades, made by ECO on revision A's routed
databases: a valid destination blackhole route is never overridden by a policy, and IDCODE reads version 1
(32'h1524_C001). The design plan, section Revision B, describes the change and its ECO, and the run records Revision B
ECO of each level give what each ECO changed. Revision B's sign-off runs from
a clean checkout, `make signoff-revb SIGNOFF_FLAGS=--release` and the same with `GRADE=1300` (runs B5 to B8; run
record Release 1.3), gave SIGNOFF PASS with `--release` at all four levels, and its slice and top abstracts equal
revision A's byte for byte. Four of that run's own checks failed in each grade through faults of the checks'
variables, were fixed in 30a150d and passed when run again in the same checkout. Revision A was run again from a
clean checkout at e6c66fe (runs S28, T36, E5, F9 and G9), where `make signoff` still meant revision A alone, and
passed every level and check, and revision B's checkout rebuilt revision A's final layouts byte for byte. No single
`make signoff` of both revisions was run (Open, below). Each grade and revision has its own hand-off set.

Release 1.2 (commit 2026c4f) is revision A of both grades. It holds two speed grades of the same RTL, model and testbench in the same
outline and pins: 1.2 GHz (`rlu_slice`, `rlu_top` and the monitor access ECO `rlu_top_monitor`) and 1.3 GHz
(`rlu_slice_1300` and `rlu_top_1300`). From one clean checkout at that commit, `make signoff SIGNOFF_FLAGS=--release`
and `make GRADE=1300 signoff SIGNOFF_FLAGS=--release` (runs S27, T35 and E4, and F8 and G8 of the runs table; run
record Release 1.2) gave SIGNOFF PASS with `--release` at all five levels, passed the MBIST workload's power and IR
drop at both tops, and passed every project check on each grade's final layouts, flat timing of the whole hierarchy
and the comparison of the two grades' abstracts included. Each run ended `signoff: PASS, every level signed off and
every check passed`. `make check-models` and `make handoff` then built each grade's hand-off set with its own
MANIFEST (`build/handoff` and `build/handoff_1300`). Only SIGNOFF PASS from the sign-off command counts as signed off.
One target of the 1.3 GHz grade is missed and stands in `signoff/pending`: the 1.3 GHz slice's global routing ends
one track over on one gcell edge, which detailed routing routes clean (Open, below).

The 1.2 GHz grade is release 1.1's: the release run rebuilt release 1.1's DEFs and netlists of both levels and of the
ECO byte for byte, and every sign-off figure is release 1.1's. The 1.3 GHz grade lays the same RTL out again at a
0.769 ns core period (design plan, section Speed grade 1.3 GHz). Its abstracts equal the 1.2 GHz grade's byte for
byte at both levels (`make check-grade-abstracts`), and its top has the monitor corridors and M7 strap pins in its
floorplan from the first layout rather than by an ECO. Its closure took the period, the port ends' hold buffering
kept off the setup-critical input paths, and a hold margin for this grade's flat timing (run record Closing the
1.3 GHz grade). The integration notes give what differs between the grades.

The RTL is frozen at commit f324523, and three changes have been made since, each with its reason in its commit and
a row in the design review: `QUEUE_DEPTH` 3, the trie read-back registers of the slice, and the next-hop stage's
unread product bits. The 1.3 GHz grade changed no RTL. Each figure names the run that gave it, and the runs table
gives each run's commit. Release 1.1 (commit 7fc4de5) opened the slice keep-outs to the chip's monitor by a
metal-only ECO, described in the design plan, section Monitor access, and in the run record Monitor access ECO.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, all four modes, SS and FF | 0.833 ns | slice +92.6 ps setup, +14.7 ps hold; top +15.8 ps, +6.1 ps, before and after the ECO; flat timing of the whole hierarchy +23.8 ps setup at SS, +6.1 ps hold at FF | S25, T34, E2 |
| Uncertainty, OCV | 25 ps setup, 8 ps hold, 5% | as specified in every mode; 10% on the typical-only SRAM views | constraints/ |
| Request 375 ps in, response 330 ps out, register port 5 ns | met | met, port skew 12.1 ps (slice), 18.4 ps (top) | S25, E2 |
| Lookups a cycle, tenants spread over 192 | at least 1.99 | 2.0000 | bench `workload` |
| Latency, accepted to `rspP_valid` | at most 30 cycles | 28 | bench `latency` |
| MBIST | under 5,000 core cycles | 2,669 | bench `mbist` |
| Slice cells (limit 54,000) | about 27,000 | 9,602 synthesized, 12,231 placed | S25 |
| Top cells (limit 34,000) | about 17,000 | 20,945 synthesized, 29,560 placed | T34, E2 |
| Whole block | about 179,000 cells, 120 macros | 102,946 cells placed, 120 macros | `make check-slvt-top` in the release run |
| Slice utilization | 53% | 53.4% planned in the outline fixed at RTL freeze, 55.4% routed | S25 |
| Top channels | at most 12 um | 4.32 um at the north and south edges, 10.37 um between slices and at the west and east edges | `make check-top-floorplan` in the release run |
| SLVT share | at most 35% of cells | slice 6.4%, whole block 6.3% | `make check-slvt`, `check-slvt-top` in the release run |
| Chain balance | within 2% at each level | slice 0.30% (333 to 334), top 0.20% (499 to 500) | `make check-chains` in the release run |
| Static IR drop, slice (share 0.6%) | at 1.25 x peak | 0.216% at one lookup a cycle, 41.5 mW | S25 |
| Static IR drop, top (share 1.8%) | at 1.25 x peak | 1.592% with all six slices at 41.5 mW (252.2 mW); 1.591% in the MBIST workload (251.6 mW), on the ECO's layout | E2 |
| Global-route overflow | none | 0 tracks at both levels, detailed route clean, and after the ECO | S25, T34, E2 |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | slice 100%, 100%, 30/30, 20/20; top 99.7%, 99.7%, 30/30, 20/20 | S25, T34, E2 |
| Scan shift, MBIST on final netlists | pass | 8 and 48 chains shift; MBIST clean and with a planted fault pass at both levels | `make sim-scan-*`, `sim-mbist-*` in the release run |
| Equivalence in CI | proof | the placed slice, with registers matched freely and one to one | `make ci` |
| Monitor access at each keep-out | placed in the keep-out, supplied there, 16 signals to the die edge on two of M2 to M6 | a 15 x 4.32 um corridor to the die edge open on M2, M3 and M5 (111, 416 and 310 tracks), six M7 strap pins over each keep-out; 3 nets rerouted, no cell changed; 16 signals from a stand-in monitor in each keep-out route to the die edge with no violation | E2, `make check-top-floorplan` in the release run, `make check-monitor-route` on its build |
| Timing models against the layouts | at most 3 ps optimistic on any port arc | at most 1.3 ps (slice) and 0.6 ps (top) optimistic | `make check-models` on S25 and E2 |

The 1.3 GHz grade, against the targets of its own locked limits and of the specification:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, all four modes, SS and FF | 0.769 ns | slice +47.2 ps setup, +13.1 ps hold; top +19.9 ps, +8.4 ps; flat timing +27.5 ps setup at SS, +3.5 ps hold at FF | F8, G8 |
| Request 375 ps in, response 330 ps out, register port 5 ns | met | met, port skew 10.1 ps (slice), 10.0 ps (top) | F8, G8 |
| Lookups a cycle, latency, MBIST | at least 1.99, at most 30, under 5,000 | 2.0000, 28, 2,657 | bench at 0.769 ns |
| Outline, pins, corridors | those of the 1.2 GHz grade | abstracts equal byte for byte at both levels; corridors and strap pins from the first floorplan | `make check-grade-abstracts`, `check-top-floorplan`, `check-monitor-route` in the release run |
| Slice cells, top cells | limits 54,000 and 34,000 | 9,661 and 20,999 synthesized, 12,112 and 30,026 placed | F8, G8 |
| SLVT share | at most 35% at each level and over the block | slice 4.2%, top 9.1%, whole block 5.6% | `make check-slvt`, `check-slvt-top`, G8's final report |
| Chain balance, channels | within 2%, at most 12 um | as in the 1.2 GHz grade: slice 333 to 334, top 499 to 500; 10.37 um | `make check-chains`, `check-top-floorplan` in the release run |
| Static IR drop, slice (share 0.6%) | SRAM power at 1,300/1,200 | 0.330% at 45.1 mW | F8 |
| Static IR drop, top (share 1.8%) | SRAM power at 1,300/1,200 | 1.733% at 274.5 mW; 1.732% in the MBIST workload (273.9 mW) | G8 |
| Global-route overflow | none | top 0; slice 1 track on one gcell edge, detailed route clean (open) | F8, G8 |
| Timing models against the layouts | at most 3 ps optimistic | at most 0.6 ps | `make GRADE=1300 check-models` |

Revision B, against the same targets and the budgets of its ECOs (runs B5 to B8, release 1.3):

| Target | Specification or bound | 1.2 GHz | 1.3 GHz | Run |
|---|---|---|---|---|
| Core clock at SS, all four modes, SS and FF | 0.833 ns / 0.769 ns | slice +72.6 ps setup, +14.6 ps hold; top +17.0 ps, +6.1 ps; flat timing +23.9 ps setup at SS, +6.1 ps hold at FF | slice +47.2 ps, +13.2 ps; top +19.9 ps, +8.4 ps; flat timing +27.5 ps, +3.9 ps | B5 to B8 |
| Function of revision B | override and IDCODE of the interface specification | 12 bench runs pass on the patched RTL, `+test=override` included; 2.0000 lookups a cycle, latency 28, MBIST 2,669 cycles; mutants 30/30 and 20/20, coverage 100% | the same RTL and bench; MBIST 2,657 cycles | B5, B7 |
| Equivalence | the ECO's netlist equals the patched RTL and differs from revision A's | slice: eqcheck EQUIVALENT, and NOT-EQUIVALENT against revision A; top: sign-off's `rtl` check, and against revision A only `u_tap.data_shift[28]` differs | the same | `make revb-equivalence`, B5 to B8 |
| ECO budgets, slice | at most 80 added, 60 removed, 0 resized, 0 moved, 300 nets rerouted | 40, 35, 0, 0, 154 | 43, 39, 0, 0, 140 | B5, B7 |
| ECO budgets, top | at most 6, 6, 0, 0, 30 | 2, 3, 0, 0, 17 | 2, 3, 0, 0, 16 | B6, B8 |
| Abstracts | equal to revision A's | slice and top byte for byte | slice and top byte for byte, and equal to the 1.2 GHz grade's | `make revb-check-abstracts` |
| Static IR drop, slice / top (shares 0.6% and 1.8%) | at 1.25 x peak | 0.216% at 41.49 mW; top 1.593% at 252.28 mW, 1.592% in the MBIST workload (251.70 mW) | 0.331% at 45.13 mW; top 1.733% at 274.55 mW, 1.732% in the MBIST workload (273.90 mW) | B5 to B8 |
| SLVT share, whole block | at most 35% | 6.3% | 5.7% | `make check-slvt-top` |
| Timing models against the layouts | at most 3 ps optimistic | at most 1.3 ps optimistic (slice `scan_out[4]`, func at FF) | at most 0.6 ps (slice `bist_fail_map[3]`, shift at SS) | `make check-models-revb` |

Revision C, against the same targets and the budgets of its ECOs (runs C13 to C16, release 1.5, at 3b87d32; the
slices' figures equal those of release 1.4's runs C5 to C12):

| Target | Specification or bound | 1.2 GHz | 1.3 GHz | Run |
|---|---|---|---|---|
| Core clock at SS, all four modes, SS and FF | 0.833 ns / 0.769 ns | slice +65.2 ps setup, +14.6 ps hold; top +14.0 ps, +6.1 ps; flat timing +23.0 ps setup at SS, +6.1 ps hold at FF | slice +47.2 ps, +13.7 ps; top +16.2 ps, +8.4 ps; flat timing +19.4 ps, +4.1 ps | C13 to C16 |
| Function of revision C | resets of one domain, the TAP's MBIST start and IDCODE of the interface specification | 12 bench runs pass on the patched RTL, `tableresets`, `mbiststopped`, `mbistresets` and `mbiststart2` included; 2.0000 lookups a cycle, latency 28, MBIST 2,669 cycles; coverage 100%; mutants 30/30 and 20/20 at both levels | the same RTL and bench; MBIST 2,657 cycles; the same mutants | C13 to C16 |
| Equivalence | the ECO's netlist equals revision C's RTL and differs from revision B's | slice: eqcheck EQUIVALENT, and NOT-EQUIVALENT against revision B; top: sign-off's `rtl` and `equiv` pass, and against revision B the `rtl` check fails as it must | top: the same; the slice's eqcheck rule runs at 1.2 GHz only | `make revc-checks`, C13 to C16 |
| ECO budgets, slice | at most 100 added, 100 removed, 0 resized, 0 moved, 400 nets rerouted | 79, 35, 0, 0, 240 | 42, 71, 0, 0, 222 | C13, C15 |
| ECO budgets, top | at most 350, 250, 0, 0, 900 | 275, 231, 0, 0, 695 | 307, 226, 0, 0, 762 | C14, C16 |
| Abstracts | equal to the previous revision's | slice equal to revision A's, top to revision B's, byte for byte | the same, and equal to the 1.2 GHz grade's | `make revc-checks` |
| Static IR drop, slice / top (shares 0.6% and 1.8%) | at 1.25 x peak | 0.217% at 41.50 mW; top 1.593% at 252.34 mW, 1.592% in the MBIST workload (251.76 mW) | 0.331% at 45.15 mW; top 1.734% at 274.63 mW, 1.733% in the MBIST workload (273.98 mW) | C13 to C16 |
| SLVT share, slice / whole block | at most 35% | 6.5% / 6.3% | 4.4% / 5.8% | `make check-slvt`, `check-slvt-top` in the release run |
| Scan shift, MBIST on final netlists, chain balance | pass, within 2% | 8 and 48 chains shift (333 to 334, 499 to 500); MBIST clean and planted pass at both levels | the same | release run |
| Timing models against the layouts | at most 3 ps optimistic | at most 1.6 ps (top `rst_n` early rise, shift at FF) | at most 2.4 ps (top `rst_n` early fall, hold, shift and capture at FF) | `make check-models-revc` after C13 to C16 |

The cell counts are far below the specification's estimates, and the plan (section Levels, clocks and modes) shows
what sets them. No logic was added to reach a size. Power and IR figures rest on the specification's SRAM power (2.5
and 1.5 mW a macro), not on a model of the macros, and are estimates in that sense. The SRAM timing views are typical
only and carry a 10% derate. The top's IR analysis gives every slice the power of the slice that the hot-slice run
keeps at one lookup a cycle, the strictest reading of "full-rate lookups on all slices".

## Using it

The project needs the installed `signoff` command, which judges every level, together with OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 kit. Only SIGNOFF PASS from that command counts as signed off. The
synthesis, layout, simulation and equivalence tools, and the step each runs, are listed in the README of tools/.

    .ci/run                 # the test command, as CI runs it (503 s on a fresh clone of bece93d)
    make slice              # the slice through placement (SLICE_STAGE=views for the whole flow)
    make top-place          # the top through placement
    make top-final          # the top to its final database and GDS, with the input slew and hold ECOs after fill
    make monitor-final      # the monitor access ECO on the top's final database, and its GDS
    make monitor-views      # the ECO's timing views, parasitics and abstract with the corridors and supply pins
    make signoff            # revision C: every level of revision A from a clean checkout, revision B's ECOs on it
                            # and revision C's on those, then revision C's sign-off and the project's checks
                            # (SIGNOFF_FLAGS=--release for the release bars, --record to write runs/signoff.csv)
    make signoff-revision   # revision A's sign-off and checks; signoff-revb the same for revision B
    make revc-build         # revision C's ECOs and views only, building revision A's and B's databases if missing
    make drc-seeds          # after make signoff: further DRC window draws of both levels and of the ECO, each in
                            # its own folder
    make handoff-constraints-revc check-models-revc doc-figures-revc handoff
                            # after make signoff: each mode's constraints with the clock arrivals resolved, the
                            # models against the layouts, the documents' tables, and revision C's hand-off set with
                            # its MANIFEST (handoff-revision and handoff-revb build revision A's and B's)
    make GRADE=1300 signoff # the 1.3 GHz grade: both levels in build/rlu_slice_1300 and build/rlu_top_1300, its
                            # sign-off, the checks on its layouts and the comparison of its abstracts with the
                            # 1.2 GHz grade's, which must be built first; GRADE=1300 works on every target above
    make grade-gap          # a build's final layouts timed at 0.769 ns, endpoints sorted by class

`make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`. `build/` is a working
folder and is never committed. doc/ holds the plan (the specification, with its floorplan and clocking), the
interface specification, integration notes, the test specification and the design review. runs/ holds the runs
table, the run records and pictures. signoff/ holds the sign-off configurations and the specification's locked limits.

## Open

- The 1.3 GHz top's model is 2.4 ps optimistic, within the bound of 3 ps, on the hold check of `rst_n` falling in
  shift and capture at FF, set at SS by the path through the sequencer's copy of the reset bypass into
  `u_mbist_seq.state[2]` (279.0 ps of slack at SS, 126.8 ps at FF). Release 1.4's layout read 3.9 ps on the same
  check with 172.6 ps of slack; that layout was not rebuilt, so why its model and layout differed more was not
  traced.
- Release 1.5's sign-off runs (C13 to C16, commit 3b87d32) ran in the working checkout with a build folder that
  was filled from empty at 5284a77 in the same session and brought up to date by make. No run of 3b87d32 started
  from an empty build folder in a fresh clone.
- Revisions A and B were not signed off again in releases 1.4 and 1.5. Their figures are release 1.3's (runs S28, T36, E5,
  F9, G9 and B5 to B8), and `make signoff-revision` and `make signoff-revb` still run them. The build of release
  1.4's run rebuilt their layouts as the start of revision C's ECOs.
- Revisions A and B keep the TAP fault of design review row 56: a second MBIST_START that meets the TAP's sight of
  done can hold the start level high until `trst_n`. Revision C, the revision handed off, is mended.
- The 1.2 GHz top's ECO global route reports one gcell edge over its adjusted capacity by one track, with free
  tracks on it; detailed routing and DRC are clean (run C14).
- The query of changed cones proposes the reuse of released nets by simulation, which cannot tell two nets apart on
  conditions that its vectors seldom meet. Revision C copies the sequencer's cones whole for that reason, and the
  proofs of equivalence (eqcheck on the slices, sign-off's `rtl` and `equiv` on the tops) are what show each ECO
  netlist right.
- Revision B's override path in the 1.2 GHz slice lost 50.4 ps, more than the plan's 30 ps, and is now the slice's
  worst path at +72.6 ps (sign-off) and +58.8 ps (the project's own timing of the changed endpoints, without
  sign-off's settings). The cause of the 14 ps between the two figures was not looked into.
- The four-state check's top bench (`tests/scan/xcheck_top_tb.sv`) still takes the expected IDCODE from the RTL
  package, as revision A's testbench did, so a wrong value there would pass that check. Revision B's testbench
  compares with the value typed in from the specification.
- The 1.3 GHz slice's global routing ends one track over the capacity that the platform leaves, on one vertical gcell
  edge beside a destination trie macro's pin edge, in the first route and after repair; the edge has free tracks and
  detailed routing is clean. It stands in `signoff/pending` after three attempts. A placement aimed at 90% of each
  gcell's capacity cleared it, but the slice's new timing model then moved the top to one track over in the spine's
  centre and 2.5 ps short of setup (run record Closing the 1.3 GHz grade).
- In the 1.3 GHz top, flat timing holds the input paths at FF with only +3.5 ps (run G8, sign-off's
  extraction in the release run), because flat timing's reference stands 21.2 ps ahead of the top's own, and the layout flow pads
  the `tck` falling-edge crossings into `clk` for a hold check that only shift and capture make (design review,
  row 40).
- Sign-off's DRC draws about a fifth of each die's windows, and further seeds draw others. On the released layouts,
  21 draws of the slice and 13 of the top found no violation and covered 95 of the slice's 192 windows and 914 of the
  top's 1,530, with 294 of the 306 windows over the spine (run record Sign-off from a clean checkout, section DRC
  windows). The draw keeps returning to the same windows, and the other 97 and 616 were not checked. On the ECO's
  layout the full run's draw and seed 9 found no violation and reach all six corridors, but take in only about 50 of
  their 90 um of width (run record Monitor access ECO, section DRC at the corridors).
- The corridors are sized for 16 monitor signals and each monitor is allowed 1 mW, allowances that the chip must
  confirm, since the specification does not size the monitor. Sign-off's IR analysis has no load at the keep-outs.
  The plan estimates 0.23% of the supply at a single strap tap of a 1 mW monitor, and the chip's own IR analysis must
  include the monitors.
- The TAP's update on the falling edge of `tck` is checked at the ports for MBIST_START in Update-DR and, through the
  reset bypass that test mode opens, for SCAN_MODE in Update-IR. IDCODE, BYPASS and MBIST_STATUS share that
  instruction register but show nothing at the ports until the next Capture-DR, so their own update edge is not
  seen there.
- The top's sign-off configurations need the bump feed points that `make top-power-sources` writes from the placed
  top, so CI places the top before its function run.
- The top's setup margin fell from +38.3 to +15.8 ps with the full adder barred. Its worst path runs from `req1_valid`
  into the port end's result counter (`u_port_end_1.result_count[5]`) in function and MBIST at SS. The core reset's
  recovery check at `u_port_end_1.rsp_valid` holds +239.2 ps there (run T32).
