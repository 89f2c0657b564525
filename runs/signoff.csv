name,figure,value
rlu_slice,bench_hotslice_end_ns,4262.8
rlu_slice,bench_hotslice_start_ns,2846.4
rlu_slice,bench_latency_cycles,28
rlu_slice,bench_lookups_per_cycle,2
rlu_slice,bench_mbist_cycles,2669
rlu_slice,bench_workload_end_ns,35142.9
rlu_slice,bench_workload_start_ns,33476.5
rlu_slice,cell_area_um2,1881.23
rlu_slice,core_area_um2,16675.3
rlu_slice,die_area_um2,17822.1
rlu_slice,excepted_endpoints,0
rlu_slice,exceptions,3
rlu_slice,hold_slack_ns,0.014684
rlu_slice,period_ns,0.833
rlu_slice,power_mw,41.4757
rlu_slice,setup_slack_ns,0.092626
rlu_slice,synth_cells,9602
rlu_slice,timed_endpoints,27615
rlu_slice,wire_length_um,146914
rlu_slice_1300,bench_hotslice_end_ns,4063.7
rlu_slice_1300,bench_hotslice_start_ns,2756.4
rlu_slice_1300,bench_latency_cycles,28
rlu_slice_1300,bench_lookups_per_cycle,2
rlu_slice_1300,bench_mbist_cycles,2657
rlu_slice_1300,bench_workload_end_ns,31785.4
rlu_slice_1300,bench_workload_start_ns,30247
rlu_slice_1300,cell_area_um2,1878.44
rlu_slice_1300,core_area_um2,16675.3
rlu_slice_1300,die_area_um2,17822.1
rlu_slice_1300,excepted_endpoints,0
rlu_slice_1300,exceptions,3
rlu_slice_1300,hold_slack_ns,0.013147
rlu_slice_1300,period_ns,0.769
rlu_slice_1300,power_mw,45.126
rlu_slice_1300,setup_slack_ns,0.047244
rlu_slice_1300,synth_cells,9661
rlu_slice_1300,timed_endpoints,27615
rlu_slice_1300,wire_length_um,146176
rlu_slice_1300_revb,bench_hotslice_end_ns,4063.7
rlu_slice_1300_revb,bench_hotslice_start_ns,2756.4
rlu_slice_1300_revb,bench_latency_cycles,28
rlu_slice_1300_revb,bench_lookups_per_cycle,2
rlu_slice_1300_revb,bench_mbist_cycles,2657
rlu_slice_1300_revb,bench_workload_end_ns,31785.4
rlu_slice_1300_revb,bench_workload_start_ns,30247
rlu_slice_1300_revb,cell_area_um2,1879.17
rlu_slice_1300_revb,core_area_um2,16675.3
rlu_slice_1300_revb,die_area_um2,17822.1
rlu_slice_1300_revb,excepted_endpoints,0
rlu_slice_1300_revb,exceptions,3
rlu_slice_1300_revb,hold_slack_ns,0.013165
rlu_slice_1300_revb,period_ns,0.769
rlu_slice_1300_revb,power_mw,45.1344
rlu_slice_1300_revb,setup_slack_ns,0.04716
rlu_slice_1300_revb,synth_cells,9583
rlu_slice_1300_revb,timed_endpoints,27615
rlu_slice_1300_revb,wire_length_um,145962
rlu_slice_1300_revc,bench_hotslice_end_ns,4063.7
rlu_slice_1300_revc,bench_hotslice_start_ns,2756.4
rlu_slice_1300_revc,bench_latency_cycles,28
rlu_slice_1300_revc,bench_lookups_per_cycle,2
rlu_slice_1300_revc,bench_mbist_cycles,2657
rlu_slice_1300_revc,bench_workload_end_ns,31785.4
rlu_slice_1300_revc,bench_workload_start_ns,30247
rlu_slice_1300_revc,cell_area_um2,1877.89
rlu_slice_1300_revc,core_area_um2,16675.3
rlu_slice_1300_revc,die_area_um2,17822.1
rlu_slice_1300_revc,excepted_endpoints,0
rlu_slice_1300_revc,exceptions,3
rlu_slice_1300_revc,hold_slack_ns,0.013748
rlu_slice_1300_revc,period_ns,0.769
rlu_slice_1300_revc,power_mw,45.146
rlu_slice_1300_revc,setup_slack_ns,0.047246
rlu_slice_1300_revc,synth_cells,9609
rlu_slice_1300_revc,timed_endpoints,27615
rlu_slice_1300_revc,wire_length_um,149595
rlu_slice_revb,bench_hotslice_end_ns,4262.8
rlu_slice_revb,bench_hotslice_start_ns,2846.4
rlu_slice_revb,bench_latency_cycles,28
rlu_slice_revb,bench_lookups_per_cycle,2
rlu_slice_revb,bench_mbist_cycles,2669
rlu_slice_revb,bench_workload_end_ns,35142.9
rlu_slice_revb,bench_workload_start_ns,33476.5
rlu_slice_revb,cell_area_um2,1882.04
rlu_slice_revb,core_area_um2,16675.3
rlu_slice_revb,die_area_um2,17822.1
rlu_slice_revb,excepted_endpoints,0
rlu_slice_revb,exceptions,3
rlu_slice_revb,hold_slack_ns,0.014601
rlu_slice_revb,period_ns,0.833
rlu_slice_revb,power_mw,41.4873
rlu_slice_revb,setup_slack_ns,0.072565
rlu_slice_revb,synth_cells,9611
rlu_slice_revb,timed_endpoints,27615
rlu_slice_revb,wire_length_um,147158
rlu_slice_revc,bench_hotslice_end_ns,4262.8
rlu_slice_revc,bench_hotslice_start_ns,2846.4
rlu_slice_revc,bench_latency_cycles,28
rlu_slice_revc,bench_lookups_per_cycle,2
rlu_slice_revc,bench_mbist_cycles,2669
rlu_slice_revc,bench_workload_end_ns,35142.9
rlu_slice_revc,bench_workload_start_ns,33476.5
rlu_slice_revc,cell_area_um2,1884.55
rlu_slice_revc,core_area_um2,16675.3
rlu_slice_revc,die_area_um2,17822.1
rlu_slice_revc,excepted_endpoints,0
rlu_slice_revc,exceptions,3
rlu_slice_revc,hold_slack_ns,0.014553
rlu_slice_revc,period_ns,0.833
rlu_slice_revc,power_mw,41.4968
rlu_slice_revc,setup_slack_ns,0.065199
rlu_slice_revc,synth_cells,9586
rlu_slice_revc,timed_endpoints,27615
rlu_slice_revc,wire_length_um,151349
rlu_top,bench_hotslice_end_ns,4262.8
rlu_top,bench_hotslice_start_ns,2846.4
rlu_top,bench_latency_cycles,28
rlu_top,bench_lookups_per_cycle,2
rlu_top,bench_mbist_cycles,2669
rlu_top,bench_workload_end_ns,35142.9
rlu_top,bench_workload_start_ns,33476.5
rlu_top,cell_area_um2,5106.43
rlu_top,core_area_um2,145367
rlu_top,die_area_um2,147145
rlu_top,excepted_endpoints,2780
rlu_top,exceptions,14
rlu_top,hold_slack_ns,0.006133
rlu_top,max_delays_ns,10.833
rlu_top,period_ns,0.833
rlu_top,power_mw,252.211
rlu_top,setup_slack_ns,0.015772
rlu_top,synth_cells,20945
rlu_top,timed_endpoints,68008
rlu_top,wire_length_um,490504
rlu_top_1300,bench_hotslice_end_ns,4063.7
rlu_top_1300,bench_hotslice_start_ns,2756.4
rlu_top_1300,bench_latency_cycles,28
rlu_top_1300,bench_lookups_per_cycle,2
rlu_top_1300,bench_mbist_cycles,2657
rlu_top_1300,bench_workload_end_ns,31785.4
rlu_top_1300,bench_workload_start_ns,30247
rlu_top_1300,cell_area_um2,5171.04
rlu_top_1300,core_area_um2,145367
rlu_top_1300,die_area_um2,147145
rlu_top_1300,excepted_endpoints,2788
rlu_top_1300,exceptions,14
rlu_top_1300,hold_slack_ns,0.008353
rlu_top_1300,max_delays_ns,10.769
rlu_top_1300,period_ns,0.769
rlu_top_1300,power_mw,274.503
rlu_top_1300,setup_slack_ns,0.019895
rlu_top_1300,synth_cells,20999
rlu_top_1300,timed_endpoints,68012
rlu_top_1300,wire_length_um,495069
rlu_top_1300_revb,bench_hotslice_end_ns,4063.7
rlu_top_1300_revb,bench_hotslice_start_ns,2756.4
rlu_top_1300_revb,bench_latency_cycles,28
rlu_top_1300_revb,bench_lookups_per_cycle,2
rlu_top_1300_revb,bench_mbist_cycles,2657
rlu_top_1300_revb,bench_workload_end_ns,31785.4
rlu_top_1300_revb,bench_workload_start_ns,30247
rlu_top_1300_revb,cell_area_um2,5173.65
rlu_top_1300_revb,core_area_um2,145367
rlu_top_1300_revb,die_area_um2,147145
rlu_top_1300_revb,excepted_endpoints,2788
rlu_top_1300_revb,exceptions,14
rlu_top_1300_revb,hold_slack_ns,0.008353
rlu_top_1300_revb,max_delays_ns,10.769
rlu_top_1300_revb,period_ns,0.769
rlu_top_1300_revb,power_mw,274.554
rlu_top_1300_revb,setup_slack_ns,0.019895
rlu_top_1300_revb,synth_cells,21069
rlu_top_1300_revb,timed_endpoints,68012
rlu_top_1300_revb,wire_length_um,495204
rlu_top_1300_revc,bench_hotslice_end_ns,4063.7
rlu_top_1300_revc,bench_hotslice_start_ns,2756.4
rlu_top_1300_revc,bench_latency_cycles,28
rlu_top_1300_revc,bench_lookups_per_cycle,2
rlu_top_1300_revc,bench_mbist_cycles,2657
rlu_top_1300_revc,bench_workload_end_ns,31785.4
rlu_top_1300_revc,bench_workload_start_ns,30247
rlu_top_1300_revc,cell_area_um2,5178.58
rlu_top_1300_revc,core_area_um2,145367
rlu_top_1300_revc,die_area_um2,147145
rlu_top_1300_revc,excepted_endpoints,2788
rlu_top_1300_revc,exceptions,14
rlu_top_1300_revc,hold_slack_ns,0.008353
rlu_top_1300_revc,max_delays_ns,10.769
rlu_top_1300_revc,period_ns,0.769
rlu_top_1300_revc,power_mw,274.628
rlu_top_1300_revc,setup_slack_ns,0.015927
rlu_top_1300_revc,synth_cells,20878
rlu_top_1300_revc,timed_endpoints,68004
rlu_top_1300_revc,wire_length_um,503295
rlu_top_monitor,bench_hotslice_end_ns,4262.8
rlu_top_monitor,bench_hotslice_start_ns,2846.4
rlu_top_monitor,bench_latency_cycles,28
rlu_top_monitor,bench_lookups_per_cycle,2
rlu_top_monitor,bench_mbist_cycles,2669
rlu_top_monitor,bench_workload_end_ns,35142.9
rlu_top_monitor,bench_workload_start_ns,33476.5
rlu_top_monitor,cell_area_um2,5106.43
rlu_top_monitor,core_area_um2,145367
rlu_top_monitor,die_area_um2,147145
rlu_top_monitor,excepted_endpoints,2780
rlu_top_monitor,exceptions,14
rlu_top_monitor,hold_slack_ns,0.006133
rlu_top_monitor,max_delays_ns,10.833
rlu_top_monitor,period_ns,0.833
rlu_top_monitor,power_mw,252.211
rlu_top_monitor,setup_slack_ns,0.015772
rlu_top_monitor,synth_cells,20945
rlu_top_monitor,timed_endpoints,68008
rlu_top_monitor,wire_length_um,490508
rlu_top_revb,bench_hotslice_end_ns,4262.8
rlu_top_revb,bench_hotslice_start_ns,2846.4
rlu_top_revb,bench_latency_cycles,28
rlu_top_revb,bench_lookups_per_cycle,2
rlu_top_revb,bench_mbist_cycles,2669
rlu_top_revb,bench_workload_end_ns,35142.9
rlu_top_revb,bench_workload_start_ns,33476.5
rlu_top_revb,cell_area_um2,5106.41
rlu_top_revb,core_area_um2,145367
rlu_top_revb,die_area_um2,147145
rlu_top_revb,excepted_endpoints,2780
rlu_top_revb,exceptions,14
rlu_top_revb,hold_slack_ns,0.006133
rlu_top_revb,max_delays_ns,10.833
rlu_top_revb,period_ns,0.833
rlu_top_revb,power_mw,252.281
rlu_top_revb,setup_slack_ns,0.017028
rlu_top_revb,synth_cells,21259
rlu_top_revb,timed_endpoints,68008
rlu_top_revb,wire_length_um,490559
rlu_top_revc,bench_hotslice_end_ns,4262.8
rlu_top_revc,bench_hotslice_start_ns,2846.4
rlu_top_revc,bench_latency_cycles,28
rlu_top_revc,bench_lookups_per_cycle,2
rlu_top_revc,bench_mbist_cycles,2669
rlu_top_revc,bench_workload_end_ns,35142.9
rlu_top_revc,bench_workload_start_ns,33476.5
rlu_top_revc,cell_area_um2,5109.36
rlu_top_revc,core_area_um2,145367
rlu_top_revc,die_area_um2,147145
rlu_top_revc,excepted_endpoints,2780
rlu_top_revc,exceptions,14
rlu_top_revc,hold_slack_ns,0.006154
rlu_top_revc,max_delays_ns,10.833
rlu_top_revc,period_ns,0.833
rlu_top_revc,power_mw,252.342
rlu_top_revc,setup_slack_ns,0.014927
rlu_top_revc,synth_cells,20839
rlu_top_revc,timed_endpoints,68000
rlu_top_revc,wire_length_um,497910
