name,figure,value
reef_hdrm,bench_stall_cycles,1
reef_hdrm,bench_stripe_throughput,0.3984
reef_hdrm,bench_stripe_throughput_tall,0.4846
reef_hdrm,bench_throughput,0.5
reef_hdrm,bench_throughput_tall,0.5
reef_hdrm,bench_throughput_w16,0.501
reef_hdrm,bench_throughput_w64,0.5001
reef_hdrm,cell_area_um2,14237.3
reef_hdrm,core_area_um2,59382.5
reef_hdrm,die_area_um2,61601.7
reef_hdrm,excepted_endpoints,1292
reef_hdrm,exceptions,16
reef_hdrm,hold_slack_ns,0.005252
reef_hdrm,max_delays_ns,7.943
reef_hdrm,period_ns,0.943
reef_hdrm,power_mw,103.564
reef_hdrm,setup_slack_ns,0.028093
reef_hdrm,synth_cells,76248
reef_hdrm,timed_endpoints,92330
reef_hdrm,wire_length_um,663334
reef_hdrm-layout,bench_stall_cycles,1
reef_hdrm-layout,bench_stripe_throughput,0.3984
reef_hdrm-layout,bench_stripe_throughput_tall,0.4846
reef_hdrm-layout,bench_throughput,0.5
reef_hdrm-layout,bench_throughput_tall,0.5
reef_hdrm-layout,bench_throughput_w16,0.501
reef_hdrm-layout,bench_throughput_w64,0.5001
reef_hdrm-layout,cell_area_um2,14105
reef_hdrm-layout,core_area_um2,59382.5
reef_hdrm-layout,die_area_um2,61601.7
reef_hdrm-layout,excepted_endpoints,1294
reef_hdrm-layout,exceptions,16
reef_hdrm-layout,hold_slack_ns,0.014085
reef_hdrm-layout,max_delays_ns,7.943
reef_hdrm-layout,period_ns,0.943
reef_hdrm-layout,power_mw,94.4694
reef_hdrm-layout,setup_slack_ns,0.033842
reef_hdrm-layout,synth_cells,74504
reef_hdrm-layout,timed_endpoints,92357
reef_hdrm-layout,wire_length_um,666015
reef_hdrm_fast-layout,bench_stall_cycles,1
reef_hdrm_fast-layout,bench_stripe_throughput,0.3984
reef_hdrm_fast-layout,bench_stripe_throughput_tall,0.4846
reef_hdrm_fast-layout,bench_throughput,0.5
reef_hdrm_fast-layout,bench_throughput_tall,0.5
reef_hdrm_fast-layout,bench_throughput_w16,0.501
reef_hdrm_fast-layout,bench_throughput_w64,0.5001
reef_hdrm_fast-layout,cell_area_um2,14490
reef_hdrm_fast-layout,core_area_um2,59382.5
reef_hdrm_fast-layout,die_area_um2,61601.7
reef_hdrm_fast-layout,excepted_endpoints,1294
reef_hdrm_fast-layout,exceptions,16
reef_hdrm_fast-layout,hold_slack_ns,0.011745
reef_hdrm_fast-layout,max_delays_ns,7.833
reef_hdrm_fast-layout,period_ns,0.833
reef_hdrm_fast-layout,power_mw,108.529
reef_hdrm_fast-layout,setup_slack_ns,0.022206
reef_hdrm_fast-layout,synth_cells,74511
reef_hdrm_fast-layout,timed_endpoints,92357
reef_hdrm_fast-layout,wire_length_um,657090
