name,figure,value
helenium_dpd,bench_cycles_per_sample,2
helenium_dpd,bench_fabric_reset_error_edges,0
helenium_dpd,bench_passthrough_cycles,2
helenium_dpd,bench_revision,1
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
helenium_dpd-eco,bench_fabric_reset_error_edges,0
helenium_dpd-eco,bench_passthrough_cycles,2
helenium_dpd-eco,bench_revision,1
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
helenium_dpd-rev2,bench_both_resets_error_edges_max,3
helenium_dpd-rev2,bench_both_resets_error_edges_min,2
helenium_dpd-rev2,bench_cycles_per_sample,2
helenium_dpd-rev2,bench_fabric_reset_error_edges,2
helenium_dpd-rev2,bench_passthrough_cycles,2
helenium_dpd-rev2,bench_revision,2
helenium_dpd-rev2,bench_taps,2
helenium_dpd-rev2,bench_update_cycles,15240
helenium_dpd-rev2,cell_area_um2,912474
helenium_dpd-rev2,core_area_um2,2.82083e+06
helenium_dpd-rev2,die_area_um2,2.9768e+06
helenium_dpd-rev2,eco_added_or_moved_pct,0.00943767
helenium_dpd-rev2,excepted_endpoints,1070
helenium_dpd-rev2,exceptions,10
helenium_dpd-rev2,hold_slack_ns,0.073427
helenium_dpd-rev2,max_delays_ns,8.333
helenium_dpd-rev2,period_ns,8.333
helenium_dpd-rev2,power_mw,63.2552
helenium_dpd-rev2,setup_slack_ns,0.760571
helenium_dpd-rev2,synth_cells,54245
helenium_dpd-rev2,timed_endpoints,35531
helenium_dpd-rev2,update_cycles_at_three_taps,22860
helenium_dpd-rev2,wire_length_um,3.00925e+06
helenium_dpd_rev5,bench_both_resets_error_edges_max,3
helenium_dpd_rev5,bench_both_resets_error_edges_min,2
helenium_dpd_rev5,bench_cycles_per_sample,2
helenium_dpd_rev5,bench_fabric_reset_error_edges,2
helenium_dpd_rev5,bench_passthrough_cycles,2
helenium_dpd_rev5,bench_revision,5
helenium_dpd_rev5,bench_taps,2
helenium_dpd_rev5,bench_update_cycles,15240
helenium_dpd_rev5,cell_area_um2,915189
helenium_dpd_rev5,core_area_um2,2.82083e+06
helenium_dpd_rev5,die_area_um2,2.9768e+06
helenium_dpd_rev5,excepted_endpoints,1072
helenium_dpd_rev5,exceptions,10
helenium_dpd_rev5,hold_slack_ns,0.073624
helenium_dpd_rev5,max_delays_ns,8.333
helenium_dpd_rev5,period_ns,8.333
helenium_dpd_rev5,power_mw,63.9329
helenium_dpd_rev5,setup_slack_ns,0.73846
helenium_dpd_rev5,synth_cells,54617
helenium_dpd_rev5,timed_endpoints,35693
helenium_dpd_rev5,update_cycles_at_three_taps,22860
helenium_dpd_rev5,wire_length_um,3.09151e+06
helenium_dpd_taps3,bench_both_resets_error_edges_max,3
helenium_dpd_taps3,bench_both_resets_error_edges_min,2
helenium_dpd_taps3,bench_cycles_per_sample,2
helenium_dpd_taps3,bench_fabric_reset_error_edges,2
helenium_dpd_taps3,bench_passthrough_cycles,2
helenium_dpd_taps3,bench_revision,2
helenium_dpd_taps3,bench_taps,3
helenium_dpd_taps3,bench_update_cycles,21560
helenium_dpd_taps3,cell_area_um2,1.06711e+06
helenium_dpd_taps3,core_area_um2,3.23426e+06
helenium_dpd_taps3,die_area_um2,3.40605e+06
helenium_dpd_taps3,excepted_endpoints,1300
helenium_dpd_taps3,exceptions,10
helenium_dpd_taps3,hold_slack_ns,0.094299
helenium_dpd_taps3,max_delays_ns,8.333
helenium_dpd_taps3,period_ns,8.333
helenium_dpd_taps3,power_mw,74.3105
helenium_dpd_taps3,setup_slack_ns,0.981895
helenium_dpd_taps3,synth_cells,61650
helenium_dpd_taps3,timed_endpoints,40883
helenium_dpd_taps3,update_cycles_at_three_taps,21560
helenium_dpd_taps3,wire_length_um,3.63354e+06
helenium_dpd_taps3_rev3,bench_both_resets_error_edges_max,3
helenium_dpd_taps3_rev3,bench_both_resets_error_edges_min,2
helenium_dpd_taps3_rev3,bench_cycles_per_sample,2
helenium_dpd_taps3_rev3,bench_fabric_reset_error_edges,2
helenium_dpd_taps3_rev3,bench_passthrough_cycles,2
helenium_dpd_taps3_rev3,bench_revision,3
helenium_dpd_taps3_rev3,bench_taps,3
helenium_dpd_taps3_rev3,bench_update_cycles,21560
helenium_dpd_taps3_rev3,cell_area_um2,1.02153e+06
helenium_dpd_taps3_rev3,core_area_um2,3.1363e+06
helenium_dpd_taps3_rev3,die_area_um2,3.30245e+06
helenium_dpd_taps3_rev3,excepted_endpoints,1304
helenium_dpd_taps3_rev3,exceptions,10
helenium_dpd_taps3_rev3,hold_slack_ns,0.099389
helenium_dpd_taps3_rev3,max_delays_ns,8.333
helenium_dpd_taps3_rev3,period_ns,8.333
helenium_dpd_taps3_rev3,power_mw,59.8573
helenium_dpd_taps3_rev3,setup_slack_ns,0.423856
helenium_dpd_taps3_rev3,synth_cells,54377
helenium_dpd_taps3_rev3,timed_endpoints,41031
helenium_dpd_taps3_rev3,update_cycles_at_three_taps,21560
helenium_dpd_taps3_rev3,wire_length_um,3.42947e+06
helenium_dpd_taps3_rev4,bench_both_resets_error_edges_max,3
helenium_dpd_taps3_rev4,bench_both_resets_error_edges_min,2
helenium_dpd_taps3_rev4,bench_cycles_per_sample,2
helenium_dpd_taps3_rev4,bench_fabric_reset_error_edges,2
helenium_dpd_taps3_rev4,bench_passthrough_cycles,2
helenium_dpd_taps3_rev4,bench_revision,4
helenium_dpd_taps3_rev4,bench_taps,3
helenium_dpd_taps3_rev4,bench_update_cycles,21560
helenium_dpd_taps3_rev4,cell_area_um2,1.02153e+06
helenium_dpd_taps3_rev4,core_area_um2,3.1363e+06
helenium_dpd_taps3_rev4,die_area_um2,3.30245e+06
helenium_dpd_taps3_rev4,excepted_endpoints,1304
helenium_dpd_taps3_rev4,exceptions,10
helenium_dpd_taps3_rev4,hold_slack_ns,0.099592
helenium_dpd_taps3_rev4,max_delays_ns,8.333
helenium_dpd_taps3_rev4,period_ns,8.333
helenium_dpd_taps3_rev4,power_mw,59.8699
helenium_dpd_taps3_rev4,setup_slack_ns,0.423856
helenium_dpd_taps3_rev4,synth_cells,54337
helenium_dpd_taps3_rev4,timed_endpoints,41033
helenium_dpd_taps3_rev4,update_cycles_at_three_taps,21560
helenium_dpd_taps3_rev4,wire_length_um,3.43996e+06
helenium_dpd_taps3_rev5,bench_both_resets_error_edges_max,3
helenium_dpd_taps3_rev5,bench_both_resets_error_edges_min,2
helenium_dpd_taps3_rev5,bench_cycles_per_sample,2
helenium_dpd_taps3_rev5,bench_fabric_reset_error_edges,2
helenium_dpd_taps3_rev5,bench_passthrough_cycles,2
helenium_dpd_taps3_rev5,bench_revision,5
helenium_dpd_taps3_rev5,bench_taps,3
helenium_dpd_taps3_rev5,bench_update_cycles,21560
helenium_dpd_taps3_rev5,cell_area_um2,1.02683e+06
helenium_dpd_taps3_rev5,core_area_um2,3.1363e+06
helenium_dpd_taps3_rev5,die_area_um2,3.30245e+06
helenium_dpd_taps3_rev5,excepted_endpoints,1306
helenium_dpd_taps3_rev5,exceptions,10
helenium_dpd_taps3_rev5,hold_slack_ns,0.091642
helenium_dpd_taps3_rev5,max_delays_ns,8.333
helenium_dpd_taps3_rev5,period_ns,8.333
helenium_dpd_taps3_rev5,power_mw,59.8725
helenium_dpd_taps3_rev5,setup_slack_ns,0.881974
helenium_dpd_taps3_rev5,synth_cells,54938
helenium_dpd_taps3_rev5,timed_endpoints,41217
helenium_dpd_taps3_rev5,update_cycles_at_three_taps,21560
helenium_dpd_taps3_rev5,wire_length_um,3.3757e+06
