source [file join [file dirname [info script]] util.tcl]

load_stage scan_chains

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/detail_place.$net.rpt
}

estimate_parasitics -placement
report_design_area
report_threshold_mix detail_place
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/detail_place.setup.rpt

save_stage detail_place
write_verilog $build_dir/detail_place.v
