.. Written by scripts/doc_figures.py (make doc-figures) from build/ports/model_check.tsv (make check-models).

===================  ======  ====================  ====  ======================  =====================================
Level (run)          Corner  Arc                   Arcs  Model less layout (ps)  Most optimistic arc, mode
===================  ======  ====================  ====  ======================  =====================================
``rlu_slice`` (C13)  SS      setup                 880   -4.8 to +0.7            ``op_data[67]`` late fall, shift
``rlu_slice`` (C13)  SS      hold                  880   -6.4 to +0.3            ``bist_start`` early rise, func
``rlu_slice`` (C13)  SS      clock to output, max  1096  -1.6 to -0.9            ``res_data[34]`` late rise, func
``rlu_slice`` (C13)  SS      clock to output, min  1096  +0.3 to +0.9            ``scan_out[4]`` early fall, shift
``rlu_slice`` (C13)  FF      setup                 880   -2.4 to +0.9            ``op_data[76]`` late fall, func
``rlu_slice`` (C13)  FF      hold                  880   -3.8 to +0.1            ``bist_start`` early fall, func
``rlu_slice`` (C13)  FF      clock to output, max  1096  -1.7 to -1.0            ``bist_fail_map[3]`` late fall, shift
``rlu_slice`` (C13)  FF      clock to output, min  1096  +0.7 to +1.3            ``scan_out[4]`` early fall, func
``rlu_top`` (C14)    SS      setup                 2636  -10.8 to +0.1           ``req1_data[4]`` late fall, shift
``rlu_top`` (C14)    SS      hold                  2636  -11.1 to +1.1           ``rst_n`` early rise, shift
``rlu_top`` (C14)    SS      clock to output, max  1592  -0.6 to +0.6            ``csr_rdata[7]`` late rise, func
``rlu_top`` (C14)    SS      clock to output, min  1592  -0.7 to +0.1            ``scan_out[15]`` early fall, func
``rlu_top`` (C14)    FF      setup                 2636  -7.1 to +0.1            ``req0_data[59]`` late rise, func
``rlu_top`` (C14)    FF      hold                  2636  -5.7 to +1.6            ``rst_n`` early rise, shift
``rlu_top`` (C14)    FF      clock to output, max  1592  -0.5 to +0.2            ``csr_rdata[50]`` late rise, shift
``rlu_top`` (C14)    FF      clock to output, min  1592  -0.3 to +0.2            ``scan_out[28]`` early fall, func
===================  ======  ====================  ====  ======================  =====================================

The most optimistic arc over all modes is ``rst_n`` early rise (hold) of ``rlu_top`` at FF in shift mode, +1.6 ps, so the check passes at the bound of 3 ps.
