name,figure,value
mlse_tile,bench_decoded_symbols_per_kcycle,23953
mlse_tile,cell_area_um2,3980.38
mlse_tile,core_area_um2,7418.3
mlse_tile,die_area_um2,7605.51
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.009945
mlse_tile,period_ns,0.903
mlse_tile,power_mw,20.6289
mlse_tile,setup_slack_ns,0.018595
mlse_tile,synth_cells,25927
mlse_tile,timed_endpoints,15830
mlse_tile,wire_length_um,140663
portree_mlse,bench_decoded_symbols_per_kcycle,23953
portree_mlse,cell_area_um2,6092.52
portree_mlse,core_area_um2,97360.8
portree_mlse,die_area_um2,98791.3
portree_mlse,excepted_endpoints,632
portree_mlse,exceptions,12
portree_mlse,hold_slack_ns,0.000757
portree_mlse,max_delays_ns,0.903
portree_mlse,period_ns,0.903
portree_mlse,power_mw,203.434
portree_mlse,setup_slack_ns,0.026192
portree_mlse,synth_cells,26045
portree_mlse,timed_endpoints,27545
portree_mlse,wire_length_um,755491
