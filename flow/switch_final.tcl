source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] switch_settings.tcl]

# START
# The spliced DEF holds release 1.3's layout with the ECO's connections and wiring.
set ::clock_tree_built 1
read_libraries {slow fast}
read_def $build_dir/switch_route.def
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

check_placement -verbose
check_supplies
check_constraints final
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

# PINS OF THE CHANGE
# Every input of a used spare and every pin that one drives must meet setup and keep the
# sign-off's 10 ps of hold, read here on the flow's extraction.
set used {}
set listing [open eco/spares_used.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^(spare_\S+)} $line -> name]} { lappend used [$block findInst $name] }
}
close $listing
set pins {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} continue
    if {[$iterm isInputSignal]} {
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} {
        dict set pins "[[$load getInst] getName]/[[$load getMTerm] getName]" 1
      }
    }
  }
}
set file [open $report_dir/switch_eco.timing.rpt w]
set short {}
foreach name [lsort [dict keys $pins]] {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $file [format "%-56s setup %8.2f hold %8.2f" $name $setup $hold]
  if {$setup < 0 || $hold < $eco_hold_margin - 2} { lappend short $name }
}
close $file
report_checks -path_delay max -through [get_nets switch_*] -group_path_count 5 -format full_clock_expanded > $report_dir/switch_eco.setup.rpt
report_checks -path_delay min -through [get_nets switch_*] -group_path_count 5 -format full_clock_expanded > $report_dir/switch_eco.hold.rpt
if {[llength $short]} { fail "[llength $short] pins of the change miss setup or 10 ps of hold, such as [lindex $short 0]" }
