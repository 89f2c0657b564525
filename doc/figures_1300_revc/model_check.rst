.. Written by scripts/doc_figures.py (make doc-figures) from build/ports/model_check.tsv (make check-models).

===================  ======  ====================  ====  ======================  =====================================
Level (run)          Corner  Arc                   Arcs  Model less layout (ps)  Most optimistic arc, mode
===================  ======  ====================  ====  ======================  =====================================
``rlu_slice`` (C15)  SS      setup                 880   -4.5 to +0.0            ``op_data[69]`` late fall, func
``rlu_slice`` (C15)  SS      hold                  880   -5.8 to +0.6            ``op_data[83]`` early fall, func
``rlu_slice`` (C15)  SS      clock to output, max  1096  -0.6 to +0.7            ``bist_fail_map[3]`` late rise, func
``rlu_slice`` (C15)  SS      clock to output, min  1096  -0.7 to +0.1            ``scan_out[3]`` early rise, func
``rlu_slice`` (C15)  FF      setup                 880   -2.8 to +0.2            ``op_data[72]`` late fall, shift
``rlu_slice`` (C15)  FF      hold                  880   -3.2 to +0.4            ``op_data[83]`` early fall, func
``rlu_slice`` (C15)  FF      clock to output, max  1096  -0.5 to +0.0            ``bist_fail_map[3]`` late fall, func
``rlu_slice`` (C15)  FF      clock to output, min  1096  +0.0 to +0.3            ``bist_fail_map[0]`` early rise, func
``rlu_top`` (C16)    SS      setup                 2636  -9.9 to +0.1            ``scan_in[5]`` late rise, func
``rlu_top`` (C16)    SS      hold                  2636  -11.5 to +1.2           ``rst_n`` early fall, shift
``rlu_top`` (C16)    SS      clock to output, max  1592  -0.7 to +0.5            ``csr_rdata[3]`` late rise, func
``rlu_top`` (C16)    SS      clock to output, min  1592  -0.7 to +0.1            ``scan_out[13]`` early fall, func
``rlu_top`` (C16)    FF      setup                 2636  -5.9 to +0.1            ``req0_data[5]`` late fall, func
``rlu_top`` (C16)    FF      hold                  2636  -6.7 to +2.4            ``rst_n`` early fall, shift
``rlu_top`` (C16)    FF      clock to output, max  1592  -0.5 to +0.2            ``csr_rdata[40]`` late rise, shift
``rlu_top`` (C16)    FF      clock to output, min  1592  -0.3 to +0.2            ``scan_out[22]`` early fall, func
===================  ======  ====================  ====  ======================  =====================================

The most optimistic arc over all modes is ``rst_n`` early fall (hold) of ``rlu_top`` at FF in shift mode, +2.4 ps, so the check passes at the bound of 3 ps.
