source [file join [file dirname [info script]] util.tcl]

set ::clock_tree_built 1
load_stage eco 1 {slow fast}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $build_dir/final.v

# PARASITICS AND FINAL TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/final.spef }
report_design_area
report_threshold_mix final
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > $report_dir/final.skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/final.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final.electrical.rpt
