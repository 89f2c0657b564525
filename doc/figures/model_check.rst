.. Written by scripts/doc_figures.py (make doc-figures) from build/ports/model_check.tsv (make check-models).

==================  ======  ====================  ====  ======================  ======================================
Level (run)         Corner  Arc                   Arcs  Model less layout (ps)  Most optimistic arc, mode
==================  ======  ====================  ====  ======================  ======================================
``rlu_slice`` (S9)  SS      setup                 880   -0.2 to +0.5            ``op_data[25]`` late fall, func
``rlu_slice`` (S9)  SS      hold                  880   -3.2 to +0.0            ``op_data[87]`` early rise, func
``rlu_slice`` (S9)  SS      clock to output, max  1096  -1.4 to -0.4            ``bist_fail_map[15]`` late fall, func
``rlu_slice`` (S9)  SS      clock to output, min  1096  +0.2 to +0.7            ``tab_rdata[59]`` early fall, func
``rlu_slice`` (S9)  FF      setup                 880   +0.0 to +0.7            ``op_data[74]`` late rise, shift
``rlu_slice`` (S9)  FF      hold                  880   -3.7 to -0.2            ``op_data[87]`` early fall, func
``rlu_slice`` (S9)  FF      clock to output, max  1096  -1.3 to -0.8            ``bist_fail_map[15]`` late rise, shift
``rlu_slice`` (S9)  FF      clock to output, min  1096  +0.5 to +0.9            ``scan_out[5]`` early rise, func
``rlu_top`` (T13)   SS      setup                 2636  -9.3 to +0.0            ``req0_valid`` late rise, shift
``rlu_top`` (T13)   SS      hold                  2636  -11.9 to +5.6           ``scan_in[25]`` early fall, func
``rlu_top`` (T13)   SS      clock to output, max  1592  -0.8 to +0.1            ``scan_out[24]`` late fall, func
``rlu_top`` (T13)   SS      clock to output, min  1592  -0.6 to +0.1            ``rsp0_data[10]`` early fall, func
``rlu_top`` (T13)   FF      setup                 2636  -5.9 to +0.1            ``csr_rst_n`` late rise, shift
``rlu_top`` (T13)   FF      hold                  2636  -7.2 to +5.2            ``scan_in[25]`` early fall, func
``rlu_top`` (T13)   FF      clock to output, max  1592  -0.5 to +0.1            ``scan_out[47]`` late fall, func
``rlu_top`` (T13)   FF      clock to output, min  1592  -0.3 to +0.1            ``csr_rdata[7]`` early fall, func
==================  ======  ====================  ====  ======================  ======================================

The most optimistic arc over all modes is ``scan_in[25]`` early fall (hold) of ``rlu_top`` at SS in func mode, +5.6 ps, so the check fails on 544 of 24,816 arcs at the bound of 3 ps.
