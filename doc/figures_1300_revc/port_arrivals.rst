.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

===================  ===========  ======  ====================================================================================  =================  ===========================
Level (run)          Clock        Corner  Register the budgets count from                                                       Early / late (ps)  Modes
===================  ===========  ======  ====================================================================================  =================  ===========================
``rlu_slice`` (C15)  ``clk``      SS      ``destination_stage4[13]$_DFF_P_/CLK``                                                211.7 / 253.3      func, mbist, shift, capture
``rlu_slice`` (C15)  ``clk``      FF      ``u_source_trie.gen_level[2].gen_inner.u_level.gen_later.index_node[7]$_DFF_P_/CLK``  122.8 / 143.9      func, mbist, shift, capture
``rlu_top`` (C16)    ``clk``      SS      ``g_queue[3].u_slice_queue.g_entry[1].word[60]$_DFF_P_/CLK``                          413.3 / 475.0      func, mbist, shift, capture
``rlu_top`` (C16)    ``clk``      FF      ``g_spine[1].u_landing_buffer.g_entry[1].word[84]$_DFF_P_/CLK``                       276.4 / 314.1      func, mbist, shift, capture
``rlu_top`` (C16)    ``csr_clk``  SS      ``u_table_ctrl_csr.scratch[25]$_SDFFE_PP0P_/CLK``                                     441.5 / 498.5      func, mbist, shift, capture
``rlu_top`` (C16)    ``csr_clk``  FF      ``u_table_ctrl_csr.csr_rdata[43]$_SDFFE_PP0P_/CLK``                                   291.4 / 327.3      func, mbist, shift, capture
``rlu_top`` (C16)    ``tck``      SS      ``scan_lockup_40_tck/CLK``                                                            99.1 / 114.8       func, mbist, shift, capture
``rlu_top`` (C16)    ``tck``      FF      ``u_tap.data_shift[5]$_DFFE_PP_/CLK``                                                 64.5 / 74.6        func, mbist, shift, capture
===================  ===========  ======  ====================================================================================  =================  ===========================
