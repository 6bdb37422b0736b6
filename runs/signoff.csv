name,figure,value
mlse_tile,bench_decoded_symbols_per_kcycle,23953
mlse_tile,cell_area_um2,3975.15
mlse_tile,core_area_um2,7418.3
mlse_tile,die_area_um2,7605.51
mlse_tile,excepted_endpoints,0
mlse_tile,exceptions,2
mlse_tile,hold_slack_ns,0.010466
mlse_tile,period_ns,0.903
mlse_tile,power_mw,20.5849
mlse_tile,setup_slack_ns,0.0116
mlse_tile,synth_cells,25927
mlse_tile,timed_endpoints,15830
mlse_tile,wire_length_um,140708
