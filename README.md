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

**Status: not signed off.** The slice gives SIGNOFF PASS on the current RTL (run S8 of `runs/runs.rst`). The top has passed every check
of its sign-off in one run or another, but its static IR drop misses the top's 1.8% share once the slices draw their
peak power, so the block is not signed off. The open items are listed below and in `signoff/pending`. Each figure
names the run that gave it; the runs table gives each run's commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, all four modes, SS and FF | 0.833 ns | slice +45.2 ps setup, +10.6 ps hold; top +34.6 ps, +9.0 ps; flat +41.5 ps, +1.9 ps | S8, T9, T8 |
| Uncertainty, OCV | 25 ps setup, 8 ps hold, 5% | as specified in every mode; 10% on the typical-only SRAM views | constraints/ |
| Request 375 ps in, response 330 ps out, register port 5 ns | met | met, port skew 8.6 ps | T9 |
| Lookups a cycle, tenants spread over 192 | at least 1.99 | 1.9995 | bench `workload` |
| Latency, accepted to `rspP_valid` | at most 30 cycles | 28 | bench `latency` |
| MBIST | under 5,000 core cycles | 2,669 | bench `mbist` |
| Slice cells (limit 54,000) | 27,000 planned | 9,318 synthesized, 11,785 placed | S8 |
| Top cells (limit 34,000) | 17,000 planned | 18,805 synthesized, 32,189 placed | T9 |
| Whole block | about 179,000 cells, 120 macros | 102,899 logic cells as routed, 120 macros | doc/plan.rst |
| Slice utilization | 53% | 54.0% placed, 55.0% routed | S1, S8 |
| Top channels | at most 12 um | 10.26 to 10.37 um | `make check-top-floorplan` |
| SLVT share | at most 35% of cells | slice 4.3%, top 5.4% | S4, T6 |
| Chain balance | within 2% at each level | slice 0.31% (317 to 318), top 0.21% (470 to 471) | `make check-chains` |
| Static IR drop, slice (share 0.6%) | at 1.25 x peak | 0.293% at one lookup a cycle, 41.7 mW | S8 |
| Static IR drop, top (share 1.8%) | at 1.25 x peak | 1.658% with the slices at 33.2 mW (T9); **2.08%** with six slices at 41.7 mW, **1.85%** at MBIST power | runs/ir.rst |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | slice 100%, 100%, 29/30, 19/20; top 99.7%, 99.7%, 29/30, 20/20 | function runs |
| Scan shift, MBIST on final netlists | pass | 48 chains shift; MBIST clean and planted fault pass | `make sim-scan-top`, `sim-mbist-top` |

The cell counts are well under the plan's estimates, which were upper figures. No logic was added to reach a size.
Power and IR figures rest on the specification's SRAM power (2.5 and 1.5 mW a macro), not on a model of the macros,
and are estimates in that sense. The SRAM timing views are typical only and carry a 10% derate.

## Using it

The project needs the installed `signoff` command, which judges every level, together with OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 kit. The synthesis, layout, simulation and equivalence tools, and
the step each runs, are listed in tools/README.rst.

    .ci/run                 # the test command, as CI runs it (about 16 minutes)
    make slice              # the slice through placement (SLICE_STAGE=views for the whole flow)
    make top-place          # the top through placement
    make handoff            # both levels' GDS, LEF, Liberty, netlists, SPEF, constraints and pin order files
    make signoff            # every level from a clean checkout, then the sign-off command and the project's checks

`build/` is a working folder and is never committed. doc/ holds the plan (the specification, with its floorplan and
clocking), the interface specification, integration notes, the test specification and the design review. runs/ holds
the runs table, the run records and pictures. signoff/ holds the sign-off configurations and the specification's locked
limits.

## Open

- The routed top predates commit f324523, which keeps the ports closed after a core reset while an MBIST start is
  pending (found by the testbench's mbist run). The top's layout and its sign-off have to be run again on that RTL;
  its second full run (T9) failed only on the levels check for this reason and on exceptions read while the
  constraints file was being edited, and the exceptions check alone on the committed file passes. The slice has
  since passed on the new RTL (S8). Until the top is laid out again, its netlists fail the testbench's mbist run in
  gate-level simulation on that bug.
- Top IR drop: 2.08% with all six slices at their hot-slice power, and 1.85% at their MBIST power, against the top's
  1.8% share (`signoff/pending`). The grid over the slices needs strengthening; it has not been changed yet.
- Global routing ends with overflow (87 tracks in the slice, 346 in the top, against a capacity cut to 75%), although
  detailed routing is clean at both levels. The slice's overflow comes from the table read-back bringing all 20 macro
  words to the centre.
- The routed slice's final DEF has lost the keep-out's routing obstructions, which the stock final step removes, so
  the floorplan check passes 28 of 29 items on it (it passes all on the placed slice). The abstracts block M1 to M6
  (slice) and M1 to M9 (top) over their whole outlines, keep-outs included, so the chip cannot yet place the process
  and voltage monitor in a keep-out without an abstract that leaves it open.
- Sign-off's DRC draws a sample of windows. In windows it did not draw, both levels show markers of three kinds
  (stacked clock gates, joins between decap cells, short M4 stubs).
- One top mutant (the arbiter's age term) survives: it shows only when a broadcast write lands in one exact queue
  state, which random traffic reached once in 500 writes and the committed runs do not reach. The new settle counter
  of the MBIST sequencer is thinly tested. The TAP's
  falling-edge update has no check at the ports.
- The equivalence check in CI proves the placed slice with registers matched freely; the one-to-one pairing gives no
  answer.
- The top's sign-off configuration needs the bump feed points that `make top-power-sources` writes from the placed
  top, so CI places the top before its function run.
