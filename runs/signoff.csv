name,figure,value
kokum_pib,bench_drain_cycles,4801
kokum_pib,bench_records_per_cycle,2
kokum_pib,cell_area_um2,7444.83
kokum_pib,core_area_um2,174799
kokum_pib,die_area_um2,175043
kokum_pib,excepted_endpoints,23160
kokum_pib,exceptions,15
kokum_pib,hold_slack_ns,0.004779
kokum_pib,max_delays_ns,11
kokum_pib,period_ns,1
kokum_pib,power_mw,444.968
kokum_pib,setup_slack_ns,0.050221
kokum_pib,synth_cells,33738
kokum_pib,timed_endpoints,60430
kokum_pib,wire_length_um,633370
kokum_pib_eco,bench_drain_cycles,4801
kokum_pib_eco,bench_records_per_cycle,2
kokum_pib_eco,cell_area_um2,7484.56
kokum_pib_eco,core_area_um2,174799
kokum_pib_eco,die_area_um2,175043
kokum_pib_eco,eco_changed_share,0.0231016
kokum_pib_eco,excepted_endpoints,23160
kokum_pib_eco,exceptions,15
kokum_pib_eco,hold_slack_ns,0.006576
kokum_pib_eco,max_delays_ns,11
kokum_pib_eco,period_ns,1
kokum_pib_eco,power_mw,445.758
kokum_pib_eco,setup_slack_ns,0.018178
kokum_pib_eco,synth_cells,33738
kokum_pib_eco,timed_endpoints,60430
kokum_pib_eco,wire_length_um,634318
kokum_pib_metal,bench_drain_cycles,4801
kokum_pib_metal,bench_records_per_cycle,2
kokum_pib_metal,cell_area_um2,7484.56
kokum_pib_metal,core_area_um2,174799
kokum_pib_metal,die_area_um2,175043
kokum_pib_metal,excepted_endpoints,23160
kokum_pib_metal,exceptions,15
kokum_pib_metal,hold_slack_ns,0.006195
kokum_pib_metal,max_delays_ns,11
kokum_pib_metal,period_ns,1
kokum_pib_metal,power_mw,445.756
kokum_pib_metal,setup_slack_ns,0.017846
kokum_pib_metal,synth_cells,34560
kokum_pib_metal,timed_endpoints,60430
kokum_pib_metal,wire_length_um,634728
pib_slice,bench_inserts_per_cycle,0.5
pib_slice,cell_area_um2,4895.15
pib_slice,core_area_um2,17937.9
pib_slice,die_area_um2,17937.9
pib_slice,excepted_endpoints,18474
pib_slice,exceptions,11
pib_slice,hold_slack_ns,0.008663
pib_slice,max_delays_ns,11
pib_slice,period_ns,1
pib_slice,power_mw,53.4854
pib_slice,setup_slack_ns,0.131913
pib_slice,synth_cells,18976
pib_slice,timed_endpoints,46122
pib_slice,wire_length_um,193332
pib_slice_eco,bench_inserts_per_cycle,0.5
pib_slice_eco,cell_area_um2,4918.33
pib_slice_eco,core_area_um2,17937.9
pib_slice_eco,die_area_um2,17937.9
pib_slice_eco,eco_changed_share,0.0149651
pib_slice_eco,excepted_endpoints,18474
pib_slice_eco,exceptions,11
pib_slice_eco,hold_slack_ns,0.008844
pib_slice_eco,max_delays_ns,11
pib_slice_eco,period_ns,1
pib_slice_eco,power_mw,53.5201
pib_slice_eco,setup_slack_ns,0.111975
pib_slice_eco,synth_cells,18976
pib_slice_eco,timed_endpoints,46122
pib_slice_eco,wire_length_um,193621
pib_slice_metal,bench_inserts_per_cycle,0.5
pib_slice_metal,cell_area_um2,4918.33
pib_slice_metal,core_area_um2,17937.9
pib_slice_metal,die_area_um2,17937.9
pib_slice_metal,excepted_endpoints,18474
pib_slice_metal,exceptions,11
pib_slice_metal,hold_slack_ns,0.008844
pib_slice_metal,max_delays_ns,11
pib_slice_metal,period_ns,1
pib_slice_metal,power_mw,53.5202
pib_slice_metal,setup_slack_ns,0.111974
pib_slice_metal,synth_cells,18988
pib_slice_metal,timed_endpoints,46122
pib_slice_metal,wire_length_um,193706
