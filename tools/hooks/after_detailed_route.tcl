# Setup, hold and the electrical limits get one more repair on extracted
# parasitics. The command reroutes and extracts after each round and takes
# back a round that made things worse.
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# The router's report is written again, for the wires as they now stand.
detailed_route -check_only -output_drc $report_dir/route_drc.rpt
