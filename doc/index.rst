Partridge-RLU
=============

Partridge-RLU is the policy route lookup engine of an 800G DPU, built in ASAP7 at 1.2 GHz as a top level with six
hardened slices. Start with the design plan for the structure and its sizes, and use the interface specification
when you verify or drive the block.

* Design plan: levels, pipeline, spine, memories, floorplan, clocks, power, test structure and resets.
* Interface specification: ports, formats, the lookup, the register map, the TAP and the outcome of requests that
  meet.
* Test specification: scan chains as built, the TAP, scan and MBIST procedures, the netlist simulations and the
  project's own checks.
* Integration notes: outline, pins, keep-outs, supplies and bumps, clocks, resets, port budgets, timing the block
  from the hand-off set, timing models and the hand-off set.
* Design review: faults found in the plan and in later changes, with their fixes and the runs that show them.
