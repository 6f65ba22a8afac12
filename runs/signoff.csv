name,figure,value
pacaya_rpe,bench_drain_latency,11
pacaya_rpe,bench_rebuild_unit_cycles,593
pacaya_rpe,bench_unit_cycles,590
pacaya_rpe,bench_verify_unit_cycles,723
pacaya_rpe,cell_area_um2,829143
pacaya_rpe,core_area_um2,5.45568e+06
pacaya_rpe,die_area_um2,5.55787e+06
pacaya_rpe,excepted_endpoints,222
pacaya_rpe,exceptions,15
pacaya_rpe,hold_slack_ns,0.053088
pacaya_rpe,max_delays_ns,7.5
pacaya_rpe,period_ns,7.5
pacaya_rpe,power_mw,320.303
pacaya_rpe,setup_slack_ns,0.10131
pacaya_rpe,synth_cells,38974
pacaya_rpe,timed_endpoints,27316
pacaya_rpe,wire_length_um,3.65766e+06
rpe_slice,bench_drain_latency,11
rpe_slice,bench_rebuild_unit_cycles,593
rpe_slice,bench_unit_cycles,590
rpe_slice,bench_verify_unit_cycles,723
rpe_slice,cell_area_um2,392564
rpe_slice,core_area_um2,982029
rpe_slice,die_area_um2,994705
rpe_slice,excepted_endpoints,0
rpe_slice,exceptions,4
rpe_slice,hold_slack_ns,0.047376
rpe_slice,period_ns,7.5
rpe_slice,power_mw,59.1103
rpe_slice,setup_slack_ns,0.215393
rpe_slice,synth_cells,15136
rpe_slice,timed_endpoints,12234
rpe_slice,wire_length_um,1.17948e+06
