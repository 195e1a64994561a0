name,figure,value
hcu,bench_accum_bubbles,0
hcu,bench_accum_flits_per_kcycle,500
hcu,bench_cycles,7712
hcu,bench_lanes,8
hcu,bench_link_rx_single_vc_flits_per_kcycle,500
hcu,bench_node_rx_single_vc_flits_per_kcycle,500
hcu,bench_repl_flits_per_kcycle,1000
hcu,bench_rtr_rx_single_vc_flits_per_kcycle,1000
hcu,synth_cells,87200
