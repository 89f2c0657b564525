.. Written by scripts/doc_figures.py (make doc-figures) from the top's final DEF of run C14.

=====  =====  ====  ====================  ==============================================================================================================================================================================================================================================
Edge   Layer  Pins  Span (um)             Ports
=====  =====  ====  ====================  ==============================================================================================================================================================================================================================================
east   M4     146   y 121.068 to 170.796  ``rsp1_ready``, ``rsp1_data``, ``rsp1_valid``, ``req1_ready``, ``req1_data``, ``req1_valid``, ``scan_en``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
north  M5     48    x 73.404 to 430.716   ``scan_in``, ``scan_out``
south  M5     48    x 73.404 to 430.716   ``scan_in``, ``scan_out``
west   M4     292   y 120.972 to 170.892  ``rsp0_ready``, ``rsp0_data``, ``rsp0_valid``, ``csr_clk``, ``csr_rst_n``, ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``, ``csr_ack``, ``csr_err``, ``csr_rdata``, ``rst_n``, ``clk``, ``req0_ready``, ``req0_data``, ``req0_valid``
=====  =====  ====  ====================  ==============================================================================================================================================================================================================================================
