.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

===================  ===========  ======  ==========================================================================  =================  ===========================
Level (run)          Clock        Corner  Register the budgets count from                                             Early / late (ps)  Modes
===================  ===========  ======  ==========================================================================  =================  ===========================
``rlu_slice`` (C13)  ``clk``      SS      ``u_source_trie.gen_level[1].gen_inner.u_level.child_base[3]$_DFF_P_/CLK``  201.1 / 237.5      func, mbist, shift, capture
``rlu_slice`` (C13)  ``clk``      FF      ``u_destination_trie.gen_level[2].gen_inner.u_level.active$_DFF_P_/CLK``    112.3 / 130.8      func, mbist, shift, capture
``rlu_top`` (C14)    ``clk``      SS      ``g_spine[0].u_landing_buffer.g_entry[3].word[54]$_DFF_P_/CLK``             387.0 / 447.2      func, mbist, shift, capture
``rlu_top`` (C14)    ``clk``      FF      ``g_spine[0].u_landing_buffer.g_entry[2].word[31]$_DFF_P_/CLK``             257.3 / 295.5      func, mbist, shift, capture
``rlu_top`` (C14)    ``csr_clk``  SS      ``u_table_ctrl_csr.csr_rdata[36]$_SDFFE_PP0P_/CLK``                         405.7 / 458.4      func, mbist, shift, capture
``rlu_top`` (C14)    ``csr_clk``  FF      ``u_table_ctrl_csr.scratch[34]$_SDFFE_PP0P_/CLK``                           267.3 / 300.4      func, mbist, shift, capture
``rlu_top`` (C14)    ``tck``      SS      ``u_tap.data_shift[96]$_DFFE_PP_/CLK``                                      97.2 / 113.7       func, mbist, shift, capture
``rlu_top`` (C14)    ``tck``      FF      ``u_tap.data_shift[65]$_DFFE_PP_/CLK``                                      63.3 / 73.3        func, mbist, shift, capture
===================  ===========  ======  ==========================================================================  =================  ===========================
