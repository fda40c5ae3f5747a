name,figure,value
reef_hdrm,bench_stall_cycles,1
reef_hdrm,bench_stripe_throughput,0.7965
reef_hdrm,bench_throughput,1
reef_hdrm,bench_throughput_w16,1
reef_hdrm,bench_throughput_w64,1
reef_hdrm,cell_area_um2,17962.2
reef_hdrm,core_area_um2,65701.9
reef_hdrm,die_area_um2,68034.9
reef_hdrm,excepted_endpoints,1292
reef_hdrm,exceptions,16
reef_hdrm,hold_slack_ns,0.002668
reef_hdrm,max_delays_ns,7.943
reef_hdrm,period_ns,0.943
reef_hdrm,power_mw,112.17
reef_hdrm,setup_slack_ns,0.018598
reef_hdrm,synth_cells,104014
reef_hdrm,timed_endpoints,91580
reef_hdrm,wire_length_um,959515
