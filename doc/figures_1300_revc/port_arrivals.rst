.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

==================  ===========  ======  ====================================================================================  =================  ===========================
Level (run)         Clock        Corner  Register the budgets count from                                                       Early / late (ps)  Modes
==================  ===========  ======  ====================================================================================  =================  ===========================
``rlu_slice`` (C7)  ``clk``      SS      ``destination_stage4[13]$_DFF_P_/CLK``                                                211.7 / 253.3      func, mbist, shift, capture
``rlu_slice`` (C7)  ``clk``      FF      ``u_source_trie.gen_level[2].gen_inner.u_level.gen_later.index_node[7]$_DFF_P_/CLK``  122.8 / 143.9      func, mbist, shift, capture
``rlu_top`` (C8)    ``clk``      SS      ``g_spine[0].u_landing_buffer.g_entry[3].word[69]$_DFF_P_/CLK``                       412.2 / 475.1      func, mbist, shift, capture
``rlu_top`` (C8)    ``clk``      FF      ``g_queue[1].u_slice_queue.g_entry[1].word[1]$_DFF_P_/CLK``                           276.7 / 312.8      func, mbist, shift, capture
``rlu_top`` (C8)    ``csr_clk``  SS      ``u_table_ctrl_csr.scratch[25]$_SDFFE_PP0P_/CLK``                                     441.5 / 498.5      func, mbist, shift, capture
``rlu_top`` (C8)    ``csr_clk``  FF      ``u_table_ctrl_csr.csr_rdata[43]$_SDFFE_PP0P_/CLK``                                   291.4 / 327.3      func, mbist, shift, capture
``rlu_top`` (C8)    ``tck``      SS      ``scan_lockup_40_tck/CLK``                                                            99.1 / 114.7       func, mbist, shift, capture
``rlu_top`` (C8)    ``tck``      FF      ``u_tap.data_shift[5]$_DFFE_PP_/CLK``                                                 64.5 / 74.6        func, mbist, shift, capture
==================  ===========  ======  ====================================================================================  =================  ===========================
