Slice sign-off runs 1 to 3
==========================

Runs S5 and S6 of the runs table: ``signoff run signoff/rlu_slice.toml`` on the routed slice. Excerpts of run 1 are in
``rlu_slice_signoff_1.txt``.

Run 1
-----

``SIGNOFF FAIL``: coverage, mutants, structure, power, IR, parasitics, slack, sdc and record failed. The
telling items were::

    fail SS: 32 of 14439 loaded nets have no or partial parasitics (unrouted or open?): scan_in[0], ...
    fail hold/func/FF: -0.005102 ns (at least 0), scan_in[2] to res_data[28]$_DFF_P_/SI
    error run: the parasitics do not fit the layout (instance scan_in\[0\]_scan_buffer:A not found)

The scan port buffers carried bracketed names (``scan_in[0]_scan_buffer``) that the netlist and the parasitics
spelled differently, so 32 nets lost their parasitics, power and IR stopped, and the port hold miss was read
without its wires. The buffers were renamed. Wire estimates in the flow now follow the extraction rules, since
the estimates had read that port hold path about 7 ps better than extraction.

Run 2
-----

Only coverage, mutants, structure and record failed. Power was 68.4 mW, of which 67.2 mW came from the kit's
placeholder macro power, and the drop was 0.43% against the 0.6% limit. The macro power is now the specification's
(32 mW a slice, see the plan, section Memories), so this drop figure is superseded.

Run 3
-----

All 72 slack items passed: +45.2 ps setup, +10.6 ps hold at the worst corner, 23.9 ps skew, 218 ps latency and
28.4 ps clock slew. The run still failed, on checks outside the layout:

- bench, coverage, gatesim, power and IR: the hot-slice run of the testbench failed on the RTL at that time (the
  bench's own trie self-check). It passes since commit f6377e0.
- structure: the 8 lockup latches and the unread tenant bit 5 were not listed. Both are listed now, with reasons.
- mutants: 22 of 30 caught (73%, 85% needed).
- record: ``runs/signoff.csv`` had no row for the slice.

Not run since: a whole sign-off with the passing bench and the specification's SRAM power.
