.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

==================  ===========  ======  ==========================================================================  =================  ===========================
Level (run)         Clock        Corner  Register the budgets count from                                             Early / late (ps)  Modes
==================  ===========  ======  ==========================================================================  =================  ===========================
``rlu_slice`` (C5)  ``clk``      SS      ``u_source_trie.gen_level[1].gen_inner.u_level.child_base[3]$_DFF_P_/CLK``  201.1 / 237.5      func, mbist, shift, capture
``rlu_slice`` (C5)  ``clk``      FF      ``u_destination_trie.gen_level[2].gen_inner.u_level.active$_DFF_P_/CLK``    112.3 / 130.8      func, mbist, shift, capture
``rlu_top`` (C6)    ``clk``      SS      ``u_port_end_1.g_entry[23].word[20]$_DFF_P_/CLK``                           389.9 / 446.6      func, mbist, shift, capture
``rlu_top`` (C6)    ``clk``      FF      ``u_port_end_0.g_entry[5].word[37]$_DFF_P_/CLK``                            259.3 / 295.2      func, mbist, shift, capture
``rlu_top`` (C6)    ``csr_clk``  SS      ``u_table_ctrl_csr.csr_rdata[36]$_SDFFE_PP0P_/CLK``                         405.7 / 458.4      func, mbist, shift, capture
``rlu_top`` (C6)    ``csr_clk``  FF      ``u_table_ctrl_csr.scratch[34]$_SDFFE_PP0P_/CLK``                           267.3 / 300.4      func, mbist, shift, capture
``rlu_top`` (C6)    ``tck``      SS      ``u_tap.data_shift[96]$_DFFE_PP_/CLK``                                      97.2 / 113.7       func, mbist, shift, capture
``rlu_top`` (C6)    ``tck``      FF      ``u_tap.data_shift[65]$_DFFE_PP_/CLK``                                      63.3 / 73.4        func, mbist, shift, capture
==================  ===========  ======  ==========================================================================  =================  ===========================
