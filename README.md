# Partridge-RLU

Partridge-RLU is the policy route lookup engine of an 800G DPU. It takes up to two lookups a cycle at 1.2 GHz from two
400G packet pipelines, steers each by tenant to one of six identical slices, and returns a 40-bit result to the port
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
its monitor corridor after the ECO of release 1.1.

**Release 1.1 is commit 7fc4de5.** One `make signoff SIGNOFF_FLAGS=--release` (with `SIGNOFF_TOP_JOBS=4`) from a
clean checkout at that commit (runs S25, T34 and E2 of the runs table, run record Release 1.1) built both levels to
GDS, the released top's slew and hold ECOs included, then ran the monitor access ECO on the top's final database. It gave SIGNOFF PASS with
`--release` for `rlu_slice`, for `rlu_top` and for the ECO's configuration `rlu_top_monitor`, passed the MBIST
workload's power and IR drop on the ECO's layout, and passed every project check on it, flat timing of the whole
hierarchy included. The run ended `signoff: PASS, every level signed off and every check passed`, and `make handoff`
then built the hand-off set from the same checkout with the ECO's views. Only SIGNOFF PASS from the sign-off command
counts as signed off. Nothing is open in `signoff/pending`: global routing of both levels ends with no overflow, and
neither timing model reads any port arc more than 1.3 ps optimistic against its layout.

The ECO opens each slice keep-out to the chip's process and voltage monitor (design plan, section Monitor access).
It blocks a 15 x 4.32 um corridor from each keep-out to the nearest die edge on M2, M3 and M5 and routes again the
three scan input nets that crossed one, with no cell added, removed, resized or moved. The abstract leaves each
corridor open on those layers and gives the six M7 straps over each keep-out as supply pins, and the integration
notes tell the chip how to reach each monitor. Its configuration holds the layout to the released one with a frozen
table, and every sign-off figure equals release 1.0.1's (run record Monitor access ECO). The RTL, the slice and the
top's flow up to its final database are those of release 1.0.1 (commit 9931beb, runs S24 and T33), whose databases
the release run rebuilt byte for byte. The hand-off set also ships `scripts/shift_liberty.py`, which writes the
edited sequential Liberty that shift timing in OpenSTA needs from your own kit. The RTL is frozen at commit f324523,
and three changes have been made since, each with its reason in its commit and a row in the design review:
`QUEUE_DEPTH` 3, the trie read-back registers of the slice, and the next-hop stage's unread product bits. Each figure
names the run that gave it, and the runs table gives each run's commit.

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

The cell counts are far below the specification's estimates, and the plan (section Levels, clocks and modes) shows
what sets them. No logic was added to reach a size. Power and IR figures rest on the specification's SRAM power (2.5
and 1.5 mW a macro), not on a model of the macros, and are estimates in that sense. The SRAM timing views are typical
only and carry a 10% derate. The top's IR analysis gives every slice the power of the slice that the hot-slice run
keeps at one lookup a cycle, the strictest reading of "full-rate lookups on all slices".

## Using it

The project needs the installed `signoff` command, which judges every level, together with OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 kit. Only SIGNOFF PASS from that command counts as signed off. The
synthesis, layout, simulation and equivalence tools, and the step each runs, are listed in the README of tools/.

    .ci/run                 # the test command, as CI runs it (509 s on a fresh clone of c44e6c0)
    make slice              # the slice through placement (SLICE_STAGE=views for the whole flow)
    make top-place          # the top through placement
    make top-final          # the top to its final database and GDS, with the input slew and hold ECOs after fill
    make monitor-final      # the monitor access ECO on the top's final database, and its GDS
    make monitor-views      # the ECO's timing views, parasitics and abstract with the corridors and supply pins
    make signoff            # every level from a clean checkout, then the sign-off command and the project's checks
                            # (SIGNOFF_FLAGS=--release for the release bars, --record to write runs/signoff.csv)
    make drc-seeds          # after make signoff: further DRC window draws of both levels and of the ECO, each in
                            # its own folder
    make handoff-constraints check-models doc-figures handoff
                            # after make signoff: each mode's constraints with the clock arrivals resolved, the
                            # models against the layouts, the documents' tables, and the hand-off set with MANIFEST

`make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`. `build/` is a working
folder and is never committed. doc/ holds the plan (the specification, with its floorplan and clocking), the
interface specification, integration notes, the test specification and the design review. runs/ holds the runs
table, the run records and pictures. signoff/ holds the sign-off configurations and the specification's locked limits.

## Open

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
