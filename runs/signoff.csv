name,figure,value
kv_gather,bench_lanes,16
kv_gather,bench_peak_page_cycles,128
kv_gather,bench_rstall_cycles,104
kv_gather,bench_sustained_page_cycles,128
kv_gather,cell_area_um2,14376.2
kv_gather,core_area_um2,46713.3
kv_gather,die_area_um2,48643
kv_gather,excepted_endpoints,8
kv_gather,exceptions,6
kv_gather,hold_slack_ns,0.000349
kv_gather,max_delays_ns,0.4445
kv_gather,peak_page_cycles_32_lanes,64
kv_gather,period_ns,0.889
kv_gather,power_mw,110.356
kv_gather,setup_slack_ns,0.002327
kv_gather,sustained_page_cycles_32_lanes,64
kv_gather,synth_cells,84122
kv_gather,timed_endpoints,87370
kv_gather,wire_length_um,820703
kv_gather_eco,bench_lanes,16
kv_gather_eco,bench_peak_page_cycles,128
kv_gather_eco,bench_rstall_cycles,64
kv_gather_eco,bench_sustained_page_cycles,128
kv_gather_eco,cell_area_um2,14246.9
kv_gather_eco,core_area_um2,46616.1
kv_gather_eco,die_area_um2,48581.3
kv_gather_eco,excepted_endpoints,8
kv_gather_eco,exceptions,6
kv_gather_eco,hold_slack_ns,0.004122
kv_gather_eco,max_delays_ns,0.4445
kv_gather_eco,peak_page_cycles_32_lanes,64
kv_gather_eco,period_ns,0.889
kv_gather_eco,power_mw,110.464
kv_gather_eco,setup_slack_ns,0.005414
kv_gather_eco,sustained_page_cycles_32_lanes,64
kv_gather_eco,synth_cells,84228
kv_gather_eco,timed_endpoints,87168
kv_gather_eco,wire_length_um,819015
