.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

==================  ===========  ======  =================================================================  =================  ===========================
Level (run)         Clock        Corner  Register the budgets count from                                    Early / late (ps)  Modes
==================  ===========  ======  =================================================================  =================  ===========================
``rlu_slice`` (B5)  ``clk``      SS      ``u_source_trie.gen_level[7].gen_last.u_leaf.active$_DFF_P_/CLK``  200.8 / 236.3      func, mbist, shift, capture
``rlu_slice`` (B5)  ``clk``      FF      ``gen_node[1].u_source_memory.u_collar.bist_fail$_DFFE_PP_/CLK``   112.0 / 130.3      func, mbist, shift, capture
``rlu_top`` (B6)    ``clk``      SS      ``u_port_end_0.spine_request[9]$_DFF_P_/CLK``                      388.9 / 444.5      func, mbist, shift, capture
``rlu_top`` (B6)    ``clk``      FF      ``u_port_end_0.g_entry[3].word[28]$_DFF_P_/CLK``                   257.8 / 294.6      func, mbist, shift, capture
``rlu_top`` (B6)    ``csr_clk``  SS      ``u_table_ctrl_csr.csr_rdata[36]$_SDFFE_PP0P_/CLK``                405.7 / 458.4      func, mbist, shift, capture
``rlu_top`` (B6)    ``csr_clk``  FF      ``u_table_ctrl_csr.scratch[34]$_SDFFE_PP0P_/CLK``                  267.3 / 300.4      func, mbist, shift, capture
``rlu_top`` (B6)    ``tck``      SS      ``u_tap.data_shift[96]$_DFFE_PP_/CLK``                             97.2 / 113.7       func, mbist, shift, capture
``rlu_top`` (B6)    ``tck``      FF      ``u_tap.data_shift[65]$_DFFE_PP_/CLK``                             63.3 / 73.4        func, mbist, shift, capture
==================  ===========  ======  =================================================================  =================  ===========================
