.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

==================  ===========  ======  ==================================================================  =================  ===========================
Level (run)         Clock        Corner  Register the budgets count from                                     Early / late (ps)  Modes
==================  ===========  ======  ==================================================================  =================  ===========================
``rlu_slice`` (B7)  ``clk``      SS      ``u_destination_trie.gen_level[3].gen_inner.rest[13]$_DFF_P_/CLK``  211.4 / 252.7      func, mbist, shift, capture
``rlu_slice`` (B7)  ``clk``      FF      ``gen_hash[17].hash[10]$_DFF_P_/CLK``                               122.1 / 144.1      func, mbist, shift, capture
``rlu_top`` (B8)    ``clk``      SS      ``g_issue[5].u_issue_register.op_data[49]$_DFF_P_/CLK``             414.4 / 470.5      func, mbist, shift, capture
``rlu_top`` (B8)    ``clk``      FF      ``g_spine[1].u_landing_buffer.g_entry[0].word[68]$_DFF_P_/CLK``     274.7 / 312.5      func, mbist, shift, capture
``rlu_top`` (B8)    ``csr_clk``  SS      ``u_table_ctrl_csr.scratch[25]$_SDFFE_PP0P_/CLK``                   441.5 / 498.5      func, mbist, shift, capture
``rlu_top`` (B8)    ``csr_clk``  FF      ``u_table_ctrl_csr.csr_rdata[43]$_SDFFE_PP0P_/CLK``                 291.4 / 327.3      func, mbist, shift, capture
``rlu_top`` (B8)    ``tck``      SS      ``scan_lockup_40_tck/CLK``                                          99.1 / 114.7       func, mbist, shift, capture
``rlu_top`` (B8)    ``tck``      FF      ``u_tap.data_shift[5]$_DFFE_PP_/CLK``                               64.5 / 74.6        func, mbist, shift, capture
==================  ===========  ======  ==================================================================  =================  ===========================
