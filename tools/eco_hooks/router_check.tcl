# the router's own check of the routed database, which routes nothing
detailed_route -check_only -output_drc $::router_check_report -verbose 0
