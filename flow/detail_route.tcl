source [file join [file dirname [info script]] util.tcl]

set ::clock_tree_built 1
load_stage global_route 1 {slow fast}

# DETAILED ROUTE
detailed_route -output_drc $report_dir/detail_route.drc.rpt -verbose 1
check_route_violations detail_route

save_stage detail_route
