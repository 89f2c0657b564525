.. Written by scripts/doc_figures.py (make doc-figures) from build/ports/model_check.tsv (make check-models).

==================  ======  ====================  ====  ======================  =====================================
Level (run)         Corner  Arc                   Arcs  Model less layout (ps)  Most optimistic arc, mode
==================  ======  ====================  ====  ======================  =====================================
``rlu_slice`` (B5)  SS      setup                 880   -4.9 to +0.6            ``op_data[67]`` late fall, func
``rlu_slice`` (B5)  SS      hold                  880   -6.4 to +0.3            ``bist_start`` early rise, func
``rlu_slice`` (B5)  SS      clock to output, max  1096  -1.6 to -0.9            ``bist_fail_map[3]`` late fall, shift
``rlu_slice`` (B5)  SS      clock to output, min  1096  +0.2 to +0.8            ``scan_out[4]`` early fall, shift
``rlu_slice`` (B5)  FF      setup                 880   -2.4 to +0.8            ``op_data[76]`` late fall, shift
``rlu_slice`` (B5)  FF      hold                  880   -3.8 to +0.1            ``bist_start`` early fall, func
``rlu_slice`` (B5)  FF      clock to output, max  1096  -1.6 to -1.0            ``bist_fail_map[3]`` late fall, func
``rlu_slice`` (B5)  FF      clock to output, min  1096  +0.7 to +1.3            ``scan_out[4]`` early fall, func
``rlu_top`` (B6)    SS      setup                 2636  -10.8 to +0.1           ``req1_data[4]`` late fall, shift
``rlu_top`` (B6)    SS      hold                  2636  -11.1 to +0.2           ``scan_in[10]`` early rise, func
``rlu_top`` (B6)    SS      clock to output, max  1592  -0.6 to +0.6            ``scan_out[16]`` late rise, func
``rlu_top`` (B6)    SS      clock to output, min  1592  -0.7 to +0.1            ``scan_out[15]`` early fall, func
``rlu_top`` (B6)    FF      setup                 2636  -7.1 to +0.1            ``req0_data[59]`` late rise, shift
``rlu_top`` (B6)    FF      hold                  2636  -5.7 to +0.1            ``csr_wdata[15]`` early fall, func
``rlu_top`` (B6)    FF      clock to output, max  1592  -0.5 to +0.2            ``csr_rdata[50]`` late rise, func
``rlu_top`` (B6)    FF      clock to output, min  1592  -0.3 to +0.2            ``scan_out[13]`` early fall, func
==================  ======  ====================  ====  ======================  =====================================

The most optimistic arc over all modes is ``scan_out[4]`` early fall (clock to output, min) of ``rlu_slice`` at FF in func mode, +1.3 ps, so the check passes at the bound of 3 ps.
