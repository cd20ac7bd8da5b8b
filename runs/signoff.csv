name,figure,value
pbuf,bench_cycles,5488
pbuf,bench_egress_cycles_per_packet,2
pbuf,bench_egress_latency_cycles,9
pbuf,bench_idle_end_ns,1834.4
pbuf,bench_idle_start_ns,166.7
pbuf,bench_ingress_cycles_per_packet,2
pbuf,bench_random_egress_cycles_per_packet,2
pbuf,bench_random_egress_drops,0
pbuf,bench_window_end_ns,2197.4
pbuf,bench_window_start_ns,834.1
pbuf,bench_workload_drops,0
pbuf,cell_area_um2,14089.8
pbuf,core_area_um2,319416
pbuf,die_area_um2,322080
pbuf,excepted_endpoints,7407
pbuf,exceptions,27
pbuf,hold_slack_ns,0.006066
pbuf,max_delays_ns,36.8333
pbuf,period_ns,0.8333
pbuf,power_mw,563.023
pbuf,setup_slack_ns,0.013041
pbuf,synth_cells,58822
pbuf,timed_endpoints,209762
pbuf,wire_length_um,1.20819e+06
pbuf_slice,bench_cycles,5488
pbuf_slice,bench_egress_cycles_per_packet,2
pbuf_slice,bench_egress_latency_cycles,9
pbuf_slice,bench_idle_end_ns,1834.4
pbuf_slice,bench_idle_start_ns,166.7
pbuf_slice,bench_ingress_cycles_per_packet,2
pbuf_slice,bench_random_egress_cycles_per_packet,2
pbuf_slice,bench_random_egress_drops,0
pbuf_slice,bench_window_end_ns,2197.4
pbuf_slice,bench_window_start_ns,834.1
pbuf_slice,bench_workload_drops,0
pbuf_slice,cell_area_um2,4632.68
pbuf_slice,core_area_um2,29785.2
pbuf_slice,die_area_um2,29785.2
pbuf_slice,excepted_endpoints,3792
pbuf_slice,exceptions,8
pbuf_slice,hold_slack_ns,0.008528
pbuf_slice,multicycles,3
pbuf_slice,period_ns,0.8333
pbuf_slice,power_mw,64.7313
pbuf_slice,setup_slack_ns,0.008715
pbuf_slice,synth_cells,19819
pbuf_slice,timed_endpoints,49268
pbuf_slice,wire_length_um,713458
