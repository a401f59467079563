# The router's own check of a routed layout, with no routing.
detailed_route -check_only -output_drc $::metal_check_report -verbose 1
