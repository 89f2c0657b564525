.. Written by scripts/doc_figures.py (make doc-figures) from rlu_slice_chains.json, traced in the final netlist of run C13.

``rlu_slice`` has 8 chains of 333 to 334 flip-flops (spread 0.30%), so a shift takes 334 cycles.

==============  ===============  ==========  =======  ==============================================
Scan in         Scan out         Flip-flops  Inverts  Shift order from the scan input
==============  ===============  ==========  =======  ==============================================
``scan_in[0]``  ``scan_out[0]``  333         yes      333 on clk, then latch ``scan_lockup_0`` (clk)
``scan_in[1]``  ``scan_out[1]``  334         no       334 on clk, then latch ``scan_lockup_1`` (clk)
``scan_in[2]``  ``scan_out[2]``  334         no       334 on clk, then latch ``scan_lockup_2`` (clk)
``scan_in[3]``  ``scan_out[3]``  334         no       334 on clk, then latch ``scan_lockup_3`` (clk)
``scan_in[4]``  ``scan_out[4]``  333         yes      333 on clk, then latch ``scan_lockup_4`` (clk)
``scan_in[5]``  ``scan_out[5]``  334         no       334 on clk, then latch ``scan_lockup_5`` (clk)
``scan_in[6]``  ``scan_out[6]``  334         no       334 on clk, then latch ``scan_lockup_6`` (clk)
``scan_in[7]``  ``scan_out[7]``  334         no       334 on clk, then latch ``scan_lockup_7`` (clk)
==============  ===============  ==========  =======  ==============================================
