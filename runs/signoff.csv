name,figure,value
pacaya_rpe,bench_drain_latency,11
pacaya_rpe,bench_rebuild_unit_cycles,593
pacaya_rpe,bench_unit_cycles,590
pacaya_rpe,bench_verify_unit_cycles,723
pacaya_rpe,cell_area_um2,855170
pacaya_rpe,core_area_um2,5.09219e+06
pacaya_rpe,die_area_um2,5.19089e+06
pacaya_rpe,excepted_endpoints,224
pacaya_rpe,exceptions,15
pacaya_rpe,hold_slack_ns,0.048122
pacaya_rpe,max_delays_ns,7.5
pacaya_rpe,period_ns,7.5
pacaya_rpe,power_mw,322.009
pacaya_rpe,setup_slack_ns,0.167867
pacaya_rpe,synth_cells,39022
pacaya_rpe,timed_endpoints,27391
pacaya_rpe,wire_length_um,3.775e+06
pacaya_rpe_eco,bench_drain_latency,11
pacaya_rpe_eco,bench_rebuild_unit_cycles,593
pacaya_rpe_eco,bench_unit_cycles,590
pacaya_rpe_eco,bench_verify_unit_cycles,723
pacaya_rpe_eco,cell_area_um2,855172
pacaya_rpe_eco,core_area_um2,5.09219e+06
pacaya_rpe_eco,die_area_um2,5.19089e+06
pacaya_rpe_eco,excepted_endpoints,224
pacaya_rpe_eco,exceptions,15
pacaya_rpe_eco,hold_slack_ns,0.04853
pacaya_rpe_eco,max_delays_ns,7.5
pacaya_rpe_eco,period_ns,7.5
pacaya_rpe_eco,power_mw,324.385
pacaya_rpe_eco,setup_slack_ns,0.204757
pacaya_rpe_eco,synth_cells,39022
pacaya_rpe_eco,timed_endpoints,27391
pacaya_rpe_eco,wire_length_um,3.77501e+06
rpe_slice,bench_drain_latency,11
rpe_slice,bench_rebuild_unit_cycles,593
rpe_slice,bench_unit_cycles,590
rpe_slice,bench_verify_unit_cycles,723
rpe_slice,cell_area_um2,327100
rpe_slice,core_area_um2,895000
rpe_slice,die_area_um2,907109
rpe_slice,excepted_endpoints,0
rpe_slice,exceptions,4
rpe_slice,hold_slack_ns,0.040145
rpe_slice,period_ns,7.5
rpe_slice,power_mw,58.2714
rpe_slice,setup_slack_ns,0.170188
rpe_slice,synth_cells,13142
rpe_slice,timed_endpoints,10238
rpe_slice,wire_length_um,1.04178e+06
rpe_slice_eco,bench_drain_latency,11
rpe_slice_eco,bench_rebuild_unit_cycles,593
rpe_slice_eco,bench_unit_cycles,590
rpe_slice_eco,bench_verify_unit_cycles,723
rpe_slice_eco,cell_area_um2,331284
rpe_slice_eco,core_area_um2,895000
rpe_slice_eco,die_area_um2,907109
rpe_slice_eco,eco_instances,214
rpe_slice_eco,excepted_endpoints,0
rpe_slice_eco,exceptions,4
rpe_slice_eco,hold_slack_ns,0.031162
rpe_slice_eco,period_ns,7.5
rpe_slice_eco,power_mw,58.8653
rpe_slice_eco,setup_slack_ns,0.001044
rpe_slice_eco,synth_cells,13199
rpe_slice_eco,timed_endpoints,10238
rpe_slice_eco,wire_length_um,1.09604e+06
