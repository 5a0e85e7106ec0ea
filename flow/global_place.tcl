source [file join [file dirname [info script]] util.tcl]

load_stage grid

# PORT BUFFERS
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
check_supplies
check_constraints global_place

report_design_area
report_threshold_mix global_place
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/global_place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/global_place.electrical.rpt

save_stage global_place
write_verilog $build_dir/global_place.v
