name,figure,value
hcu,accum_throughput_pct,100
hcu,bench_accum_bubbles,0
hcu,bench_accum_flits_per_kcycle,500
hcu,bench_cycles,7712
hcu,bench_lanes,8
hcu,bench_link_rx_single_vc_flits_per_kcycle,500
hcu,bench_node_rx_single_vc_flits_per_kcycle,500
hcu,bench_repl_flits_per_kcycle,1000
hcu,bench_rtr_rx_single_vc_flits_per_kcycle,1000
hcu,cell_area_um2,19224.4
hcu,core_area_um2,33062.3
hcu,die_area_um2,34684.1
hcu,excepted_endpoints,4834
hcu,exceptions,20
hcu,hold_slack_ns,0.00216
hcu,max_delays_ns,15.889
hcu,period_ns,0.889
hcu,power_mw,98.0363
hcu,setup_slack_ns,0.003706
hcu,synth_cells,87615
hcu,timed_endpoints,123900
hcu,wire_length_um,986182
