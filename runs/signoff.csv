name,figure,value
helenium_dpd,bench_cycles_per_sample,2
helenium_dpd,bench_passthrough_cycles,2
helenium_dpd,bench_taps,2
helenium_dpd,bench_update_cycles,15240
helenium_dpd,cell_area_um2,911772
helenium_dpd,core_area_um2,2.82083e+06
helenium_dpd,die_area_um2,2.9768e+06
helenium_dpd,excepted_endpoints,1070
helenium_dpd,exceptions,10
helenium_dpd,hold_slack_ns,0.093035
helenium_dpd,max_delays_ns,8.333
helenium_dpd,period_ns,8.333
helenium_dpd,power_mw,63.2981
helenium_dpd,setup_slack_ns,0.755071
helenium_dpd,synth_cells,54410
helenium_dpd,timed_endpoints,35531
helenium_dpd,update_cycles_at_three_taps,22860
helenium_dpd,wire_length_um,3.00936e+06
helenium_dpd-eco,bench_cycles_per_sample,2
helenium_dpd-eco,bench_passthrough_cycles,2
helenium_dpd-eco,bench_taps,2
helenium_dpd-eco,bench_update_cycles,15240
helenium_dpd-eco,cell_area_um2,912440
helenium_dpd-eco,core_area_um2,2.82083e+06
helenium_dpd-eco,die_area_um2,2.9768e+06
helenium_dpd-eco,eco_added_or_moved_pct,0.13542
helenium_dpd-eco,excepted_endpoints,1070
helenium_dpd-eco,exceptions,10
helenium_dpd-eco,hold_slack_ns,0.073427
helenium_dpd-eco,max_delays_ns,8.333
helenium_dpd-eco,period_ns,8.333
helenium_dpd-eco,power_mw,63.2831
helenium_dpd-eco,setup_slack_ns,0.760647
helenium_dpd-eco,synth_cells,54410
helenium_dpd-eco,timed_endpoints,35531
helenium_dpd-eco,update_cycles_at_three_taps,22860
helenium_dpd-eco,wire_length_um,3.00898e+06
