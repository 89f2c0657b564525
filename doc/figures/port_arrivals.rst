.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

===================  ===========  ======  ===============================================================================  =================  ===========================
Level (run)          Clock        Corner  Register the budgets count from                                                  Early / late (ps)  Modes
===================  ===========  ======  ===============================================================================  =================  ===========================
``rlu_slice`` (S22)  ``clk``      SS      ``u_destination_trie.gen_level[1].gen_inner.rest[1]$_DFF_P_/CLK``                200.4 / 236.6      func, mbist, shift, capture
``rlu_slice`` (S22)  ``clk``      FF      ``u_destination_trie.gen_level[6].gen_inner.u_level.child_base[5]$_DFF_P_/CLK``  111.8 / 130.4      func, mbist, shift, capture
``rlu_top`` (E2)     ``clk``      SS      ``u_port_end_0.g_entry[2].word[38]$_DFF_P_/CLK``                                 387.7 / 445.8      func, mbist, shift, capture
``rlu_top`` (E2)     ``clk``      FF      ``u_port_end_0.g_entry[3].word[28]$_DFF_P_/CLK``                                 257.8 / 294.6      func, mbist, shift, capture
``rlu_top`` (E2)     ``csr_clk``  SS      ``u_table_ctrl_csr.csr_rdata[36]$_SDFFE_PP0P_/CLK``                              405.7 / 458.4      func, mbist, shift, capture
``rlu_top`` (E2)     ``csr_clk``  FF      ``u_table_ctrl_csr.scratch[34]$_SDFFE_PP0P_/CLK``                                267.3 / 300.4      func, mbist, shift, capture
``rlu_top`` (E2)     ``tck``      SS      ``u_tap.data_shift[96]$_DFFE_PP_/CLK``                                           97.2 / 113.7       func, mbist, shift, capture
``rlu_top`` (E2)     ``tck``      FF      ``u_tap.data_shift[65]$_DFFE_PP_/CLK``                                           63.3 / 73.4        func, mbist, shift, capture
===================  ===========  ======  ===============================================================================  =================  ===========================
