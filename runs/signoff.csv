name,figure,value
kokum_pib,bench_drain_cycles,4801
kokum_pib,bench_records_per_cycle,2
kokum_pib,cell_area_um2,7296.56
kokum_pib,core_area_um2,174799
kokum_pib,die_area_um2,175043
kokum_pib,excepted_endpoints,23160
kokum_pib,exceptions,15
kokum_pib,hold_slack_ns,0.003362
kokum_pib,max_delays_ns,11
kokum_pib,period_ns,1
kokum_pib,power_mw,439.831
kokum_pib,setup_slack_ns,0.024525
kokum_pib,synth_cells,33738
kokum_pib,timed_endpoints,60430
kokum_pib,wire_length_um,626996
kokum_pib_eco,bench_drain_cycles,4801
kokum_pib_eco,bench_records_per_cycle,2
kokum_pib_eco,cell_area_um2,7331.23
kokum_pib_eco,core_area_um2,174799
kokum_pib_eco,die_area_um2,175043
kokum_pib_eco,eco_changed_share,0.0212705
kokum_pib_eco,excepted_endpoints,23160
kokum_pib_eco,exceptions,15
kokum_pib_eco,hold_slack_ns,0.003727
kokum_pib_eco,max_delays_ns,11
kokum_pib_eco,period_ns,1
kokum_pib_eco,power_mw,440.604
kokum_pib_eco,setup_slack_ns,0.026724
kokum_pib_eco,synth_cells,33738
kokum_pib_eco,timed_endpoints,60430
kokum_pib_eco,wire_length_um,627712
pib_slice,bench_inserts_per_cycle,0.5
pib_slice,cell_area_um2,4900.21
pib_slice,core_area_um2,17937.9
pib_slice,die_area_um2,17937.9
pib_slice,excepted_endpoints,18474
pib_slice,exceptions,11
pib_slice,hold_slack_ns,0.004258
pib_slice,max_delays_ns,11
pib_slice,period_ns,1
pib_slice,power_mw,52.8445
pib_slice,setup_slack_ns,0.119248
pib_slice,synth_cells,18976
pib_slice,timed_endpoints,46122
pib_slice,wire_length_um,198501
pib_slice_eco,bench_inserts_per_cycle,0.5
pib_slice_eco,cell_area_um2,4923.39
pib_slice_eco,core_area_um2,17937.9
pib_slice_eco,die_area_um2,17937.9
pib_slice_eco,eco_changed_share,0.0147993
pib_slice_eco,excepted_endpoints,18474
pib_slice_eco,exceptions,11
pib_slice_eco,hold_slack_ns,0.004184
pib_slice_eco,max_delays_ns,11
pib_slice_eco,period_ns,1
pib_slice_eco,power_mw,52.8783
pib_slice_eco,setup_slack_ns,0.113853
pib_slice_eco,synth_cells,18976
pib_slice_eco,timed_endpoints,46122
pib_slice_eco,wire_length_um,198829
