.. Written by scripts/doc_figures.py (make doc-figures) from rlu_top_chains.json, traced in the final netlist of run C16.

``rlu_top`` has 48 chains of 499 to 500 flip-flops (spread 0.20%), so a shift takes 500 cycles.

===============  ================  ==========  =======  ===========================================================================================================================================================
Scan in          Scan out          Flip-flops  Inverts  Shift order from the scan input
===============  ================  ==========  =======  ===========================================================================================================================================================
``scan_in[0]``   ``scan_out[0]``   500         no       333 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_0`` (clk), then 167 on clk
``scan_in[1]``   ``scan_out[1]``   500         no       334 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_1`` (clk), then 166 on clk
``scan_in[2]``   ``scan_out[2]``   500         no       334 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_2`` (clk), then 166 on clk
``scan_in[3]``   ``scan_out[3]``   500         no       334 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_3`` (clk), then 166 on clk
``scan_in[4]``   ``scan_out[4]``   500         no       333 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_4`` (clk), then 167 on clk
``scan_in[5]``   ``scan_out[5]``   500         no       334 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_5`` (clk), then 166 on clk
``scan_in[6]``   ``scan_out[6]``   500         no       334 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_6`` (clk), then 5 on csr_clk, then latch ``scan_lockup_6_csr_clk`` (csr_clk), then 161 on clk
``scan_in[7]``   ``scan_out[7]``   500         no       334 on clk in u_slice_0, then latch ``u_slice_0/scan_lockup_7`` (clk), then 83 on csr_clk, then latch ``scan_lockup_7_csr_clk`` (csr_clk), then 83 on clk
``scan_in[8]``   ``scan_out[8]``   500         no       333 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_0`` (clk), then 167 on clk
``scan_in[9]``   ``scan_out[9]``   500         no       334 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_1`` (clk), then 166 on clk
``scan_in[10]``  ``scan_out[10]``  500         no       334 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_2`` (clk), then 166 on clk
``scan_in[11]``  ``scan_out[11]``  500         no       334 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_3`` (clk), then 166 on clk
``scan_in[12]``  ``scan_out[12]``  500         no       333 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_4`` (clk), then 167 on clk
``scan_in[13]``  ``scan_out[13]``  500         no       334 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_5`` (clk), then 166 on clk
``scan_in[14]``  ``scan_out[14]``  500         no       334 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_6`` (clk), then 166 on clk
``scan_in[15]``  ``scan_out[15]``  500         no       334 on clk in u_slice_1, then latch ``u_slice_1/scan_lockup_7`` (clk), then 166 on clk
``scan_in[16]``  ``scan_out[16]``  500         no       333 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_0`` (clk), then 83 on tck, then latch ``scan_lockup_16_tck`` (tck), then 84 on clk
``scan_in[17]``  ``scan_out[17]``  500         no       334 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_1`` (clk), then 41 on tck, then latch ``scan_lockup_17_tck`` (tck), then 125 on clk
``scan_in[18]``  ``scan_out[18]``  500         no       334 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_2`` (clk), then 166 on clk
``scan_in[19]``  ``scan_out[19]``  500         no       334 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_3`` (clk), then 166 on clk
``scan_in[20]``  ``scan_out[20]``  500         no       333 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_4`` (clk), then 167 on clk
``scan_in[21]``  ``scan_out[21]``  500         no       334 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_5`` (clk), then 166 on clk
``scan_in[22]``  ``scan_out[22]``  500         no       334 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_6`` (clk), then 166 on clk
``scan_in[23]``  ``scan_out[23]``  500         no       334 on clk in u_slice_2, then latch ``u_slice_2/scan_lockup_7`` (clk), then 166 on clk
``scan_in[24]``  ``scan_out[24]``  500         no       333 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_0`` (clk), then 83 on csr_clk, then latch ``scan_lockup_24_csr_clk`` (csr_clk), then 84 on clk
``scan_in[25]``  ``scan_out[25]``  500         no       334 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_1`` (clk), then 43 on csr_clk, then latch ``scan_lockup_25_csr_clk`` (csr_clk), then 123 on clk
``scan_in[26]``  ``scan_out[26]``  500         no       334 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_2`` (clk), then 166 on clk
``scan_in[27]``  ``scan_out[27]``  500         no       334 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_3`` (clk), then 166 on clk
``scan_in[28]``  ``scan_out[28]``  500         no       333 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_4`` (clk), then 167 on clk
``scan_in[29]``  ``scan_out[29]``  500         no       334 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_5`` (clk), then 166 on clk
``scan_in[30]``  ``scan_out[30]``  500         no       334 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_6`` (clk), then 166 on clk
``scan_in[31]``  ``scan_out[31]``  500         no       334 on clk in u_slice_3, then latch ``u_slice_3/scan_lockup_7`` (clk), then 166 on clk
``scan_in[32]``  ``scan_out[32]``  500         no       333 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_0`` (clk), then 167 on clk
``scan_in[33]``  ``scan_out[33]``  500         no       334 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_1`` (clk), then 166 on clk
``scan_in[34]``  ``scan_out[34]``  500         no       334 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_2`` (clk), then 166 on clk
``scan_in[35]``  ``scan_out[35]``  500         no       334 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_3`` (clk), then 166 on clk
``scan_in[36]``  ``scan_out[36]``  500         no       333 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_4`` (clk), then 167 on clk
``scan_in[37]``  ``scan_out[37]``  500         no       334 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_5`` (clk), then 166 on clk
``scan_in[38]``  ``scan_out[38]``  500         no       334 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_6`` (clk), then 166 on clk
``scan_in[39]``  ``scan_out[39]``  499         yes      334 on clk in u_slice_4, then latch ``u_slice_4/scan_lockup_7`` (clk), then 165 on clk
``scan_in[40]``  ``scan_out[40]``  499         yes      333 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_0`` (clk), then 83 on tck, then latch ``scan_lockup_40_tck`` (tck), then 83 on clk
``scan_in[41]``  ``scan_out[41]``  499         yes      334 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_1`` (clk), then 35 on tck, then latch ``scan_lockup_41_tck`` (tck), then 130 on clk
``scan_in[42]``  ``scan_out[42]``  499         yes      334 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_2`` (clk), then 165 on clk
``scan_in[43]``  ``scan_out[43]``  499         yes      334 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_3`` (clk), then 165 on clk
``scan_in[44]``  ``scan_out[44]``  499         yes      333 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_4`` (clk), then 166 on clk
``scan_in[45]``  ``scan_out[45]``  499         yes      334 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_5`` (clk), then 165 on clk
``scan_in[46]``  ``scan_out[46]``  499         yes      334 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_6`` (clk), then 165 on clk
``scan_in[47]``  ``scan_out[47]``  499         yes      334 on clk in u_slice_5, then latch ``u_slice_5/scan_lockup_7`` (clk), then 165 on clk
===============  ================  ==========  =======  ===========================================================================================================================================================
