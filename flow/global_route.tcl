source [file join [file dirname [info script]] util.tcl]

set ::clock_tree_built 1
load_stage clock_tree 1 {slow fast}

# GLOBAL ROUTE
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $report_dir/global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
check_supplies
check_constraints global_route

estimate_parasitics -global_routing
report_design_area
report_threshold_mix global_route
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/global_route.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/global_route.hold.rpt

save_stage global_route
