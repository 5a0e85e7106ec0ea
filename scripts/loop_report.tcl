source flow/util.tcl

# The correlation register file and its read-add-write loop are timed with the functional
# constraints and extracted parasitics, setup at the slow corner and hold at the fast one, each
# in a session of its own. Every path into and out of its registers must be a single-cycle check
# of clk, under no exception, with non-negative slack.
set corner [expr {[info exists ::env(LOOP_CORNER)] ? $::env(LOOP_CORNER) : "slow"}]
set loop_constraints [expr {[info exists ::env(LOOP_SDC)] ? $::env(LOOP_SDC) : $constraints_func}]
switch $corner {
  slow { set check setup; set delay max }
  fast { set check hold; set delay min }
  default { fail "unknown corner $corner" }
}

read_libraries $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $loop_constraints
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

set report [open $report_dir/loop_$corner.rpt w]
set period [get_property [get_clocks clk] period]
set registers [get_cells u_corr.* -filter "is_sequential == true"]
set data_pins [concat [get_pins -of_objects $registers -filter "lib_pin_name == D"] [get_pins -of_objects $registers -filter "lib_pin_name == ENA"]]
set clock_pins [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]
puts $report "constraints: $loop_constraints"
puts $report "corner: $corner, $check"
puts $report "registers in u_corr: [llength $registers]"
# Spare flops are found by name and counted apart. Their clocks are tied, so their pins stay
# untimed until an ECO uses them.
set spare_registers [get_cells spare_* -filter "is_sequential == true"]
puts $report "spare registers, counted apart: [llength $spare_registers]"
puts $report "clock period: $period ps"
if {![llength $registers] || ![llength $data_pins]} { fail "no registers found in u_corr" }

# EXCEPTIONS
# The constraints as read are written out with every exception's objects named, so that none
# can reach the loop through a wildcard or a clock. Long commands are joined first, since
# write_sdc breaks them over several lines.
set written $build_dir/loop_constraints_$corner.sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [regsub -all {\\\n\s*} [read $file] { }]
close $file
set exceptions [regexp -all -inline -line {^(?:set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)[^\n]*} $text]
puts $report "exceptions in the constraints: [llength $exceptions]"
set covering 0
foreach exception $exceptions {
  set names {}
  foreach {match name} [regexp -all -inline {get_(?:cells|pins|ports) \{([^\}]*)\}} $exception] { lappend names $name }
  set named [lsearch -all -inline -glob $names u_corr.*]
  if {[llength $named]} {
    puts $report "EXCEPTION on [lindex $named 0]: [string range $exception 0 200]"
    incr covering
    continue
  }
  # An exception from some start points to a whole clock, or to anything, covers the loop if
  # those start points reach it.
  if {![regexp {^set_(false_path|multicycle_path|max_delay|min_delay)} $exception]} continue
  if {![regexp {\-from (.*?)(?: -to | -through |$)} $exception -> from]} continue
  if {[regexp {\-to } $exception] && ![regexp {\-to \[get_clocks} $exception]} continue
  foreach {match kind name} [regexp -all -inline {get_(cells|pins|ports) \{([^\}]*)\}} $from] {
    set reaching [find_timing_paths -from [get_$kind $name] -to $data_pins -path_delay min_max -unconstrained -group_path_count 1]
    if {[llength $reaching]} {
      puts $report "EXCEPTION reaching the loop from $name: [string range $exception 0 200]"
      incr covering
      break
    }
  }
}
puts $report "exceptions covering the loop: $covering"

# PATHS
# Each endpoint's worst path must end at the next clk edge for setup and at the same edge for
# hold, so a multicycle path or a bound shows.
set expected_edge [expr {$check eq "setup" ? $period : 0.0}]
set checked 0
set spare_endpoints 0
set worst ""
set faults $covering
foreach {direction pins} [list to $data_pins from $clock_pins] {
  set ends [find_timing_paths -$direction $pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    incr checked
    # The path objects give seconds.
    set slack [expr {[$end slack] * 1e12}]
    set edge [expr {[$end target_clk_time] * 1e12}]
    set pin [get_full_name [[$end vertex] pin]]
    if {[string match spare_* $pin]} { incr spare_endpoints }
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      puts $report "NOT SINGLE CYCLE $pin"
      incr faults
    } elseif {abs($edge - $expected_edge) > 0.01} {
      puts $report "NOT SINGLE CYCLE $pin (target edge $edge ps)"
      incr faults
    }
    if {$slack < 0} {
      puts $report [format "NEGATIVE %s %.2f" $pin $slack]
      incr faults
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
}
if {$worst eq ""} { fail "no timed path through u_corr" }
# A pin can end paths from more than one clock, so timed pins are counted by name.
set timed {}
foreach path [find_timing_paths -to $data_pins -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  dict set timed [get_full_name [[$path vertex] pin]] 1
}
set unreached 0
foreach pin $data_pins {
  if {![dict exists $timed [get_full_name $pin]]} { incr unreached }
}
puts $report "data pins of the loop without a timed $check path: $unreached"
if {$unreached > 0} { incr faults }
puts $report "paths checked: $checked"
puts $report "paths checked that end at spare cells: $spare_endpoints"
puts $report [format "worst %s slack through u_corr: %.2f ps" $check $worst]
puts $report ""
close $report
report_checks -through $data_pins -path_delay $delay -group_path_count 3 -format full_clock_expanded >> $report_dir/loop_$corner.rpt

set file [open $report_dir/loop_$corner.rpt]
puts [read $file]
close $file
if {$faults} { fail "$faults faults in the loop report at the $corner corner" }
puts "loop report passed at the $corner corner"
