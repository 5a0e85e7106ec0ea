source [file join [file dirname [info script]] util.tcl]

set ::clock_tree_built 1
load_stage detail_route 1 {slow fast}

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/detail_route.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/detail_route.spef }
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR
# Cells that the repair adds, resizes or moves lose their wires, and the incremental route
# connects them again.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
detailed_placement

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] $net
  }
}
puts "ECO touches [dict size $touched] nets"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
if {[dict size $touched]} {
  detailed_route -output_drc $report_dir/eco.drc.rpt -verbose 1
  check_route_violations eco
}
global_connect
check_supplies
check_constraints eco

save_stage eco
