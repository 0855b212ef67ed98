name,figure,value
cdd_slice,bench_sweep_cycles,384.0
cdd_slice,cell_area_um2,5928.79662
cdd_slice,core_area_um2,11444.7168
cdd_slice,die_area_um2,11496.0384
cdd_slice,excepted_endpoints,0
cdd_slice,exceptions,7
cdd_slice,hold_slack_ns,0.003486
cdd_slice,period_ns,0.943
cdd_slice,power_mw,29.654935450515243
cdd_slice,setup_slack_ns,0.063043
cdd_slice,synth_cells,34527
cdd_slice,timed_endpoints,39625
cdd_slice,wire_length_um,205995.849
cdd_top,bench_sweep_cycles,384.0
cdd_top,cell_area_um2,4507.97562
cdd_top,core_area_um2,122851.77984
cdd_top,die_area_um2,123075.96192
cdd_top,excepted_endpoints,290
cdd_top,exceptions,34
cdd_top,hold_slack_ns,0.00539
cdd_top,max_delays_ns,0.943
cdd_top,period_ns,0.943
cdd_top,power_mw,261.1993524948731
cdd_top,setup_slack_ns,0.005277
cdd_top,synth_cells,26063
cdd_top,timed_endpoints,29860
cdd_top,wire_length_um,405018.545
