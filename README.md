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

**Status: signed off.** The slice (run S9 of `runs/runs.rst`) and the top (run T13) each give SIGNOFF PASS on the
frozen RTL, the MBIST workload passes power and IR drop as a second run of the top's configuration, and the project's
own checks pass on the final layouts, flat timing of the whole hierarchy included. The top's final layout carries a
scripted hold ECO on its routed database (`runs/rlu_top_eco.rst`). `signoff/pending` is empty. The RTL is frozen at
commit f324523: from there on an RTL change needs a reason from a report, a review or a failing test, stated in its
commit. The steps of `make signoff` were run one at a time on the working build, not as one run from a clean
checkout. Each figure names the run that gave it, and the runs table gives each run's commit.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, all four modes, SS and FF | 0.833 ns | slice +31.0 ps setup, +11.1 ps hold; top +24.2 ps, +9.4 ps; flat +24.2 ps, +4.1 ps | S9, T13, T13 |
| Uncertainty, OCV | 25 ps setup, 8 ps hold, 5% | as specified in every mode; 10% on the typical-only SRAM views | constraints/ |
| Request 375 ps in, response 330 ps out, register port 5 ns | met | met, port skew 13.9 ps | T13 |
| Lookups a cycle, tenants spread over 192 | at least 1.99 | 2.0000 | bench `workload` |
| Latency, accepted to `rspP_valid` | at most 30 cycles | 28 | bench `latency` |
| MBIST | under 5,000 core cycles | 2,669 | bench `mbist` |
| Slice cells (limit 54,000) | 27,000 planned | 9,309 logic cells, 12,129 placed | S9 |
| Top cells (limit 34,000) | 17,000 planned | 18,799 synthesized, 31,278 placed | T13 |
| Whole block | about 179,000 cells, 120 macros | 104,052 cells as routed, 120 macros | `make check-slvt-top` |
| Slice utilization | 53% | 53.1% planned outline, 55.2% routed | S9 |
| Top channels | at most 12 um | 10.26 to 10.37 um | `make check-top-floorplan` |
| SLVT share | at most 35% of cells | slice 5.1%, whole block 6.0% | `make check-slvt`, `check-slvt-top` |
| Chain balance | within 2% at each level | slice 0.31% (317 to 318), top 0.21% (470 to 471) | `make check-chains` |
| Static IR drop, slice (share 0.6%) | at 1.25 x peak | 0.300% at one lookup a cycle, 41.8 mW | S9 |
| Static IR drop, top (share 1.8%) | at 1.25 x peak | 1.574% with all six slices at 41.8 mW (254.3 mW); 1.573% in the MBIST workload | T13, `runs/ir.rst` |
| Coverage, mutants | 90% lines and branches; 85% and 70% mutants | slice 100%, 100%, 29/30, 19/20; top 99.7%, 99.7%, 29/30, 20/20 | S9, T13 |
| Scan shift, MBIST on final netlists | pass | 8 and 48 chains shift; MBIST clean and with a planted fault pass at both levels | `make sim-scan-*`, `sim-mbist-*` |

The cell counts are well under the plan's estimates, which were upper figures. No logic was added to reach a size.
Power and IR figures rest on the specification's SRAM power (2.5 and 1.5 mW a macro), not on a model of the macros,
and are estimates in that sense. The SRAM timing views are typical only and carry a 10% derate. The top's IR analysis
gives every slice the power of the slice that the hot-slice run keeps at one lookup a cycle, the strictest reading of
"full-rate lookups on all slices".

## Using it

The project needs the installed `signoff` command, which judges every level, together with OpenROAD-flow-scripts,
OpenROAD, Yosys, Verilator, KLayout and the ASAP7 kit. The synthesis, layout, simulation and equivalence tools, and
the step each runs, are listed in tools/README.rst.

    .ci/run                 # the test command, as CI runs it (about 15 minutes)
    make slice              # the slice through placement (SLICE_STAGE=views for the whole flow)
    make top-place          # the top through placement
    make top-final          # the top to its final database and GDS, with the hold ECO after fill
    make handoff            # both levels' GDS, LEF, Liberty, netlists, SPEF, constraints and pin order files
    make signoff            # every level from a clean checkout, then the sign-off command and the project's checks

`build/` is a working folder and is never committed. doc/ holds the plan (the specification, with its floorplan and
clocking), the interface specification, integration notes, the test specification and the design review. runs/ holds
the runs table, the run records and pictures. signoff/ holds the sign-off configurations and the specification's locked
limits.

## Open

- One top mutant survives, the arbiter's age term between stored heads (`rtl/rlu_issue_arbiter.sv` line 84) held at 0
  for queues 0 and 5. It can only let a word into a full queue whose stored head has two older stored heads of the
  same port. At queue depth 3 no traffic was found that reaches this state: a port holds three stored heads only in
  the cycle after a table slot, and the youngest of them then stands in a queue of at most two words. This was found
  by analysis and by random traffic, with and without table slots, on a cycle model of the spine that gives the RTL's
  issue order, and is not proved. All twelve bench runs also pass on a copy of the RTL with that term held at
  0 for every pair of queues, so no run reaches the state. At depth 2 the `twoslices` run reached it for the other
  pairs, and the message of commit 006b211 says that this traffic kills the mutant, which held only for the fault on
  every pair.
- The TAP's update on the falling edge of `tck` is checked at the ports for MBIST_START alone, since an instruction
  update has no port-visible effect of its own.
- Global routing ends with overflow (88 tracks in the slice, 103 in the top, against a capacity cut to 75%), although
  detailed routing is clean at both levels.
- Sign-off's DRC draws a fifth of the windows. The markers that its window reports show outside their windows come
  from the window cut (`runs/rlu_top_grid.rst`); 59 of them lie in windows that no run drew and were not checked further.
- The equivalence check in CI proves the placed slice with registers matched freely; the one-to-one pairing gives no
  answer.
- The top's sign-off configuration needs the bump feed points that `make top-power-sources` writes from the placed
  top, so CI places the top before its function run.
