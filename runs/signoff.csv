name,figure,value
cdd_slice,bench_sweep_cycles,768.0
cdd_slice,cell_area_um2,4691.17332
cdd_slice,core_area_um2,9076.3416
cdd_slice,die_area_um2,9122.4144
cdd_slice,excepted_endpoints,0
cdd_slice,exceptions,7
cdd_slice,hold_slack_ns,0.005239
cdd_slice,period_ns,0.943
cdd_slice,power_mw,24.904002210424835
cdd_slice,setup_slack_ns,0.042685
cdd_slice,synth_cells,26175
cdd_slice,timed_endpoints,34390
cdd_slice,wire_length_um,161247.123
cdd_top,bench_sweep_cycles,768.0
cdd_top,cell_area_um2,4606.31772
cdd_top,core_area_um2,100664.9856
cdd_top,die_area_um2,100867.9392
cdd_top,excepted_endpoints,290
cdd_top,exceptions,34
cdd_top,hold_slack_ns,0.005395
cdd_top,max_delays_ns,0.943
cdd_top,period_ns,0.943
cdd_top,power_mw,221.8746046278839
cdd_top,setup_slack_ns,0.003151
cdd_top,synth_cells,26479
cdd_top,timed_endpoints,29872
cdd_top,wire_length_um,387226.393
