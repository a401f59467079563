name,figure,value
pib_slice,bench_inserts_per_cycle,0.5
pib_slice,cell_area_um2,5103.71
pib_slice,core_area_um2,17937.9
pib_slice,die_area_um2,17937.9
pib_slice,excepted_endpoints,18474
pib_slice,exceptions,11
pib_slice,hold_slack_ns,0.010232
pib_slice,max_delays_ns,11
pib_slice,period_ns,1
pib_slice,power_mw,53.1145
pib_slice,setup_slack_ns,0.109328
pib_slice,synth_cells,19247
pib_slice,timed_endpoints,46122
pib_slice,wire_length_um,194370
