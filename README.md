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
the south edge. The top (504.1 x 291.9 um, `runs/rlu_top_route.png`) holds two rows of three slices around the spine.
Both pictures are drawn from the layouts of commit 3fb1b11, which the top's input slew ECO changes by two buffers.

**Status: not signed off.** Both levels were built and judged by one `make signoff` from a clean checkout at commit
ebf8a49 (runs S20 and T20 of `runs/runs.rst`, record `runs/signoff_clean.rst`). The slice gives SIGNOFF PASS. The top
gives SIGNOFF PASS too (T20), with a scripted input slew ECO and the hold ECO stage on its routed database, and the
MBIST workload passes power and IR drop. Every project check of the run passes but one: flat timing of the whole
hierarchy misses hold at FF by 0.9 ps on three request inputs (see Open). The run therefore ends FAIL as a whole, and
the block is **not signed off** by the project's definition, which needs both levels at SIGNOFF PASS and every check
passing in one run. The RTL is frozen at commit f324523, and three changes have been made since, each with its reason
in its commit and a row in the design review: `QUEUE_DEPTH` 3, the trie read-back registers of the slice, and the
next-hop stage's unread product bits. `signoff/pending` lists what is still open. Release 1.0 has not been made: the
release run of the sign-off command needs nothing open. Each figure names the run that gave it, and the runs table
gives each run's commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, all four modes, SS and FF | 0.833 ns | slice +92.6 ps setup, +14.7 ps hold; top +38.3 ps, +5.6 ps; flat timing +48.1 ps setup at SS, -0.9 ps hold at FF (fails, see Open) | S20, T20 |
| Uncertainty, OCV | 25 ps setup, 8 ps hold, 5% | as specified in every mode; 10% on the typical-only SRAM views | constraints/ |
| Request 375 ps in, response 330 ps out, register port 5 ns | met | met, port skew 12.1 ps (slice), 19.0 ps (top) | S20, T20 |
| Lookups a cycle, tenants spread over 192 | at least 1.99 | 2.0000 | bench `workload` |
| Latency, accepted to `rspP_valid` | at most 30 cycles | 28 | bench `latency` |
| MBIST | under 5,000 core cycles | 2,669 | bench `mbist` |
| Slice cells (limit 54,000) | about 27,000 | 9,602 synthesized, 12,231 placed | S20 |
| Top cells (limit 34,000) | about 17,000 | 20,981 synthesized, 29,953 placed | T20 |
| Whole block | about 179,000 cells, 120 macros | 103,339 cells placed, 120 macros | `make check-slvt-top` |
| Slice utilization | 53% | 53.4% planned in the outline fixed at RTL freeze, 55.4% routed | S20 |
| Top channels | at most 12 um | 10.26 to 10.37 um | `make check-top-floorplan` |
| SLVT share | at most 35% of cells | slice 6.4%, whole block 6.5% | `make check-slvt`, `check-slvt-top` |
| Chain balance | within 2% at each level | slice 0.30% (333 to 334), top 0.20% (499 to 500) | `make check-chains` |
| Static IR drop, slice (share 0.6%) | at 1.25 x peak | 0.216% at one lookup a cycle, 41.5 mW | S20 |
| Static IR drop, top (share 1.8%) | at 1.25 x peak | 1.570% with all six slices at 41.5 mW; 1.569% in the MBIST workload (251.8 mW) | T20 |
| Global-route overflow | none | slice 0 tracks; top 17 tracks (M2 5, M4 9, M6 3), detailed route clean | S20, T20 |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | slice 100%, 100%, 30/30, 20/20; top 99.7%, 99.7%, 29/30, 20/20 | S20, T20 |
| Scan shift, MBIST on final netlists | pass | 8 and 48 chains shift; MBIST clean and with a planted fault pass at both levels | `make sim-scan-*`, `sim-mbist-*` in the run of T20 |
| Equivalence in CI | proof | the placed slice, with registers matched freely and one to one | `make ci` |

The cell counts are far below the specification's estimates, and the plan (section Levels, clocks and modes) shows
what sets them. No logic was added to reach a size. Power and IR figures rest on the specification's SRAM power (2.5
and 1.5 mW a macro), not on a model of the macros, and are estimates in that sense. The SRAM timing views are typical
only and carry a 10% derate. The top's IR analysis gives every slice the power of the slice that the hot-slice run
keeps at one lookup a cycle, the strictest reading of "full-rate lookups on all slices".

## Using it

The project needs the installed `signoff` command, which judges every level, together with OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 kit. Only SIGNOFF PASS from that command counts as signed off. The
synthesis, layout, simulation and equivalence tools, and the step each runs, are listed in tools/README.rst.

    .ci/run                 # the test command, as CI runs it (about 15 minutes)
    make slice              # the slice through placement (SLICE_STAGE=views for the whole flow)
    make top-place          # the top through placement
    make top-final          # the top to its final database and GDS, with the input slew and hold ECOs after fill
    make signoff            # every level from a clean checkout, then the sign-off command and the project's checks
    make drc-seeds          # after make signoff: further DRC window draws of both levels, each in its own folder
    make handoff-constraints check-models doc-figures handoff
                            # after make signoff: each mode's constraints with the clock arrivals resolved, the
                            # models against the layouts, the documents' tables, and the hand-off set with MANIFEST

`make signoff SIGNOFF_FLAGS=--record` also writes the runs' figures to `runs/signoff.csv`. `build/` is a working
folder and is never committed. doc/ holds the plan (the specification, with its floorplan and clocking), the
interface specification, integration notes, the test specification and the design review. runs/ holds the runs
table, the run records and pictures. signoff/ holds the sign-off configurations and the specification's locked limits.

## Open

- Flat timing of the whole hierarchy missed hold at FF by 0.9 ps (TNS -5.5 ps) on request inputs of port 1 into
  `u_port_end_1.spine_request` (`req1_data[92]`, `[18]` and `[95]` worst) on the layout of commit 3fb1b11 (run T18),
  in all four modes, while setup passed with +48.1 ps. Its port reference is the mean clock arrival over every
  register, the slices' included, which lies earlier than the top's own. The layout tool's timing of the top alone
  reads those paths at 12 ps or more, so the flow's repair leaves them. The input slew ECO of T20 does not touch these
  paths. The same check on the layout of T20 gives the same miss. The next step is to give the hold ECO every
  core-clock input endpoint under its margin instead of one named pin. It is listed in `signoff/pending`.
- Global routing of the top ends 17 tracks over capacity on T20 (first route and after repair alike, M2 5, M4 9, M6 3)
  and 63 on T21 (first route 90) in the north half of the spine's centre, down from 103 at depth 2 and 630 at depth 3 with the old scripts
  (`runs/rlu_top_congestion.rst`). Detailed routing is clean. Placement density, read-back regions and other seeds
  moved the figure by less than its spread. The remaining cause is structural: the six slices' read words meet in an
  AND-OR whose order synthesis picks, so about 192 wires cross the spine's centre where a chain in spine order would
  take 64. The slice ends with 0.
- The top's timing model was 13.5 ps optimistic on input hold at the scan inputs on T20, whose nets crossed a slice on
  M7 to their first buffer in the spine. Every scan input now drives a buffer beside its pin, in rows kept in the edge
  channel, and the input buffers at the spine's ends are returned beside their pins after global placement. On the
  layout of T21 (`make check-models`, `runs/timing_models.rst`) every input arc then agrees within 0.3 ps but one of
  `rsp0_ready`, whose setup for a falling pin reads 4.3 ps optimistic at SS against the 3 ps bound. The slice's model
  lies within +1.3 ps. T21 was judged by sign-off's slack and electrical checks only (setup +29.0 ps, hold +1.7 ps).
  It is listed in `signoff/pending`.
- One top mutant survives (29/30, the arbiter's age term, `rtl/rlu_issue_arbiter.sv` line 84, for one pair of queues).
  At queue depth 3 it shows only when a full queue's stored head has two older stored heads of its port, which no
  traffic tried (the `twoslices` run, 8,000 random bursts and a cycle model of the spine) reaches, and all bench runs
  pass even with the term held at 0 for every pair of queues. The term may serve no function at depth 3. A formal
  proof ran out of time after about 10 minutes.
- Sign-off's DRC draws about a fifth of each die's windows. On the final slice, seeds 2 and 3 drew 39 windows each and
  found no violation, 65 distinct windows in all with the default draw (the commands of `make drc-seeds`, recorded
  in `runs/signoff_clean.rst`). The top's further draws were started and stopped unfinished, so the top has only the
  default draw of each run.
- The TAP's update on the falling edge of `tck` is checked at the ports for MBIST_START alone, since an instruction
  update has no port-visible effect of its own.
- The top's abstract encloses each slice keep-out on every layer, and the block has no pin for the monitor that the
  keep-out holds; the integration notes say so.
- The top's sign-off configuration needs the bump feed points that `make top-power-sources` writes from the placed
  top, so CI places the top before its function run.
