.. Written by scripts/doc_figures.py (make doc-figures) from the port timing sessions (make handoff-constraints).

==================  ===========  ======  =========================================================================  =================  ===========================
Level (run)         Clock        Corner  Register the budgets count from                                            Early / late (ps)  Modes
==================  ===========  ======  =========================================================================  =================  ===========================
``rlu_slice`` (S9)  ``clk``      SS      ``gen_hash[21].hash[10]$_DFF_P_/CLK``                                      196.9 / 237.3      func, mbist, shift, capture
``rlu_slice`` (S9)  ``clk``      FF      ``u_source_trie.gen_level[4].gen_inner.u_level.hit_count[2]$_DFF_P_/CLK``  111.1 / 131.4      func, mbist, shift, capture
``rlu_top`` (T13)   ``clk``      SS      ``g_issue[0].u_issue_register.op_data[11]$_DFF_P_/CLK``                    376.2 / 427.5      func, mbist, shift, capture
``rlu_top`` (T13)   ``clk``      FF      ``g_queue[2].u_slice_queue.g_entry[0].word[79]$_DFF_P_/CLK``               250.6 / 285.1      func, mbist, shift, capture
``rlu_top`` (T13)   ``csr_clk``  SS      ``u_table_ctrl_csr.scratch[5]$_SDFFE_PP0P_/CLK``                           386.7 / 437.3      func, mbist, shift, capture
``rlu_top`` (T13)   ``csr_clk``  FF      ``u_table_ctrl_csr.scratch[47]$_SDFFE_PP0P_/CLK``                          254.3 / 286.1      func, mbist, shift, capture
``rlu_top`` (T13)   ``tck``      SS      ``u_tap.fail_map_held[44]$_DFFE_PP_/CLK``                                  98.3 / 114.8       func, mbist, shift, capture
``rlu_top`` (T13)   ``tck``      FF      ``u_tap.data_shift[81]$_DFFE_PP_/CLK``                                     64.4 / 74.5        func, mbist, shift, capture
==================  ===========  ======  =========================================================================  =================  ===========================
