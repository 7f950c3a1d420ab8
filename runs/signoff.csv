name,figure,value
pma_fit,cell_area_um2,5856.04
pma_fit,core_area_um2,8865.34
pma_fit,die_area_um2,9299.94
pma_fit,excepted_endpoints,0
pma_fit,exceptions,4
pma_fit,hold_slack_ns,0.016776
pma_fit,period_ns,0.98
pma_fit,power_mw,8.87827
pma_fit,setup_slack_ns,0.000566
pma_fit,synth_cells,35824
pma_fit,timed_endpoints,21082
pma_fit,wire_length_um,128325
pma_slice,cell_area_um2,4836.38
pma_slice,core_area_um2,17378
pma_slice,die_area_um2,17959.1
pma_slice,excepted_endpoints,0
pma_slice,exceptions,4
pma_slice,hold_slack_ns,0.017084
pma_slice,period_ns,0.98
pma_slice,power_mw,43.2136
pma_slice,setup_slack_ns,0.012827
pma_slice,synth_cells,29869
pma_slice,timed_endpoints,15722
pma_slice,wire_length_um,180171
pma_top,bench_symbol_cycles,513
pma_top,cell_area_um2,7029.72
pma_top,core_area_um2,158508
pma_top,die_area_um2,160146
pma_top,excepted_endpoints,800
pma_top,exceptions,30
pma_top,hold_slack_ns,0.00977
pma_top,max_delays_ns,32.94
pma_top,period_ns,0.98
pma_top,power_mw,213.684
pma_top,setup_slack_ns,0.0246
pma_top,synth_cells,26722
pma_top,timed_endpoints,44348
pma_top,wire_length_um,463694
