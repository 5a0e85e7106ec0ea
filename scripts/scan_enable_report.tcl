source flow/util.tcl

# Capture starts with scan_en falling at the start of a dead tester cycle, and the clock pulses
# into the cycle after it, so scan_en has one cycle and the pulse offset to settle at every SE
# pin of a scan flop and every test enable of a clock gate.
set tester_cycle 10000.0           ;# ps
set pulse_offset 5000.0            ;# ps into the next cycle
set dead_time [expr {[info exists ::env(SCAN_EN_DEAD_TIME)] ? $::env(SCAN_EN_DEAD_TIME) : $tester_cycle + $pulse_offset}]
set database [expr {[info exists ::env(SCAN_EN_DB)] ? $::env(SCAN_EN_DB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(SCAN_EN_SPEF)] ? $::env(SCAN_EN_SPEF) : "$build_dir/final.spef"}]
set chain_file [expr {[info exists ::env(SCAN_EN_CHAINS)] ? $::env(SCAN_EN_CHAINS) : "$build_dir/scan_chains.txt"}]
set report_file [expr {[info exists ::env(SCAN_EN_REPORT)] ? $::env(SCAN_EN_REPORT) : "$report_dir/scan_enable.rpt"}]
foreach file [list $database $parasitics $chain_file] {
  if {![file exists $file]} { fail "$file does not exist" }
}

read_libraries slow
read_db $database
read_spef $parasitics

# TEST CONSTRAINTS
# scan_en is launched by a virtual clock at 0 ns, and both functional clocks rise at the dead
# time with the tree propagated, so each setup check's required time is the dead time plus the
# clock's arrival at the pin, less the pin's setup. The derates are those of the modes.
set period [expr {$dead_time + $tester_cycle}]
create_clock -name scan_en_launch -period $period
foreach clock {clk cfg_clk} {
  create_clock -name $clock -period $period -waveform [list $dead_time [expr {$dead_time + $tester_cycle / 2}]] [get_ports $clock]
}
set_propagated_clock [get_clocks {clk cfg_clk}]
set_input_delay 0 -clock scan_en_launch [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_en]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
source $platform_dir/setRC.tcl

# TEST PINS FROM THE LIBERTY
# The kit marks no scan signal types, so a flop's scan enable is found from its next_state: the
# input that makes it follow one data input when high and another when low. A clock gate's test
# enable is its clock_gate_test_pin.
proc liberty_cell_text {path name} {
  if {![dict exists $::liberty_texts $path]} {
    set file [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $file }
    dict set ::liberty_texts $path [read $file]
    close $file
  }
  set text [dict get $::liberty_texts $path]
  if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$name\"?\\s*\\)" $text span]} { fail "no cell $name in $path" }
  set start [lindex $span 1]
  set end [string first "\n  cell (" $text $start]
  if {$end < 0} { set end [string length $text] }
  return [string range $text $start $end]
}

proc function_value {function assignment} {
  set expression [string map {! ~ * & + |} $function]
  dict for {pin value} $assignment { set expression [regsub -all "\\m$pin\\M" $expression $value] }
  return [expr "($expression) & 1"]
}

proc depends_on {function pins fixed} {
  set found {}
  foreach pin $pins {
    if {[dict exists $fixed $pin]} continue
    set others [lsearch -all -inline -not -exact $pins $pin]
    set others [lmap other $others { if {[dict exists $fixed $other]} continue; set other }]
    for {set value 0} {$value < (1 << [llength $others])} {incr value} {
      set assignment $fixed
      set bit 0
      foreach other $others { dict set assignment $other [expr {($value >> $bit) & 1}]; incr bit }
      if {[function_value $function [dict replace $assignment $pin 0]] != [function_value $function [dict replace $assignment $pin 1]]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

proc test_pin {lib_cell} {
  set text [liberty_cell_text [get_property $lib_cell filename] [get_property $lib_cell name]]
  if {[get_property $lib_cell is_clock_gate]} {
    foreach {match pin body} [regexp -all -inline {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\{\}]*)} $text] {
      if {[regexp {clock_gate_test_pin\s*:\s*true} $body]} { return [list gate $pin] }
    }
    return [list gate ""]
  }
  if {![regexp {\mff\s*\([^\)]*\)\s*\{[^\}]*next_state\s*:\s*"([^"]*)"} $text -> next_state]} { return {} }
  set pins [lsort -unique [regexp -all -inline {[A-Za-z_]\w*} $next_state]]
  foreach pin $pins {
    set high [depends_on $next_state $pins [dict create $pin 1]]
    set low [depends_on $next_state $pins [dict create $pin 0]]
    if {[llength $high] == 1 && [llength $low] == 1 && $high ne $low} { return [list flop $pin] }
  }
  return {}
}

# TEST PINS BY INSTANCE
set liberty_texts {}
set kinds {}
set test_pins {}
set flop_instances {}
set gate_count 0
foreach inst [get_cells *] {
  set lib_cell [get_lib_cells -of_objects $inst]
  if {$lib_cell eq "" || ![get_property $lib_cell is_sequential]} continue
  set master [get_property $lib_cell name]
  if {![dict exists $kinds $master]} { dict set kinds $master [test_pin $lib_cell] }
  lassign [dict get $kinds $master] role pin_name
  if {$role eq ""} continue
  if {$pin_name eq ""} { fail "clock gate $master has no test pin in its Liberty" }
  set pin [get_pins -quiet [get_full_name $inst]/$pin_name]
  if {![llength $pin]} { fail "no pin $pin_name on [get_full_name $inst]" }
  lappend test_pins [list $pin $role]
  if {$role eq "flop"} {
    dict set flop_instances [get_full_name $inst] $pin
  } else {
    incr gate_count
  }
}

# COUNTS AGAINST THE NETLIST
# Every flop of the chain listing must be a scan flop found above. A scan flop outside the chains
# must have its scan enable on a constant, which the spares have.
set chained {}
set file [open $chain_file]
foreach line [split [read $file] \n] {
  set words [split [string trim $line]]
  if {[llength $words] == 0 || [lindex $words 0] eq "chain"} continue
  dict set chained [string map {\\ {}} [lindex $words 0]] 1
}
close $file
set faults 0
set unscanned 0
foreach name [dict keys $chained] {
  if {![dict exists $flop_instances $name]} {
    puts "NOT A SCAN FLOP $name"
    incr unscanned
  }
}
set constant_enables 0
set expected_pins {}
dict for {name pin} $flop_instances {
  if {[dict exists $chained $name]} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set function [expr {[llength $driver] == 1 ? [get_property [get_property $driver liberty_port] function] : ""}]
  if {$function in {0 1}} {
    incr constant_enables
  } else {
    puts "UNCHAINED SCAN FLOP $name with its scan enable on [get_full_name [get_nets -of_objects $pin]]"
    incr faults
  }
}
foreach entry $test_pins {
  lassign $entry pin role
  set name [get_full_name [get_property $pin instance]]
  if {$role eq "gate" || [dict exists $chained $name]} { lappend expected_pins $pin }
}
incr faults $unscanned

# ARRIVALS AND SLACK
set rows {}
set timed {}
foreach edge {rise fall} {
  set ends [find_timing_paths -from [get_ports scan_en] -${edge}_to $expected_pins -path_delay max \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    set pin [get_full_name [[$end vertex] pin]]
    set arrival [[$end path] arrival]
    set required [[$end path] required]
    dict set timed $pin $edge [list $arrival $required [$end slack]]
  }
}
set missing {}
foreach pin $expected_pins {
  set name [get_full_name $pin]
  if {![dict exists $timed $name rise] || ![dict exists $timed $name fall]} { lappend missing $name; continue }
  lassign [dict get $timed $name rise] rise_arrival rise_required rise_slack
  lassign [dict get $timed $name fall] fall_arrival fall_required fall_slack
  lappend rows [list $name [expr {min($rise_slack, $fall_slack)}] $rise_arrival $fall_arrival [expr {min($rise_required, $fall_required)}]]
}

# REPORT
# Times from the path objects are in seconds.
set report [open $report_file w]
puts $report "database $database"
puts $report "parasitics $parasitics, slow corner, derates 0.95 early and 1.05 late"
puts $report [format "dead time %.0f ps (scan_en changes at 0, the clock edge follows; tester cycle %.0f ps, pulse %.0f ps into the next)" $dead_time $tester_cycle $pulse_offset]
puts $report ""
puts $report "scan flops in the netlist            [dict size $flop_instances]"
puts $report "  in the chain listing               [dict size $chained]"
puts $report "  outside it, scan enable constant   $constant_enables"
puts $report "chain flops that are no scan flop    $unscanned"
puts $report "clock gates                          $gate_count"
puts $report "test enable pins timed               [llength $rows] of [llength $expected_pins]"
dict for {master role} $kinds {
  if {$role ne ""} { puts $report "  [format %-28s $master] [lindex $role 0], test enable [lindex $role 1]" }
}
if {[llength $missing]} {
  puts $report "NOT REACHED FROM scan_en: [llength $missing]"
  foreach name [lrange $missing 0 19] { puts $report "  $name" }
  incr faults [llength $missing]
}
if {![llength $rows]} {
  close $report
  fail "no test enable pin was timed"
}

set rows [lsort -real -index 1 $rows]
set misses 0
foreach row $rows { if {[lindex $row 1] < 0} { incr misses } }
lassign [lindex $rows 0] worst_pin worst_slack
set latest 0.0
foreach row $rows { set latest [expr {max($latest, [lindex $row 2], [lindex $row 3])}] }
puts $report [format "latest scan_en arrival               %.1f ps" [expr {$latest * 1e12}]]
puts $report [format "worst slack against the dead time    %.1f ps at %s" [expr {$worst_slack * 1e12}] $worst_pin]
puts $report "pins missing the dead time           $misses"
puts $report ""
puts $report [format "%-70s %10s %10s %10s %10s" "worst pins" "rise ps" "fall ps" "required" "slack ps"]
foreach row [lrange $rows 0 19] {
  lassign $row name slack rise fall required
  puts $report [format "%-70s %10.1f %10.1f %10.1f %10.1f" $name [expr {$rise * 1e12}] [expr {$fall * 1e12}] [expr {$required * 1e12}] [expr {$slack * 1e12}]]
}

# HISTOGRAM
# Latest arrival of either edge, in bins of 50 ps.
set bins {}
foreach row $rows {
  set bin [expr {int(max([lindex $row 2], [lindex $row 3]) * 1e12 / 50.0)}]
  dict incr bins $bin
}
puts $report ""
puts $report "latest arrival histogram"
set largest [tcl::mathfunc::max {*}[dict values $bins]]
foreach bin [lsort -integer [dict keys $bins]] {
  set count [dict get $bins $bin]
  puts $report [format "  %5d - %5d ps %7d %s" [expr {$bin * 50}] [expr {$bin * 50 + 50}] $count [string repeat # [expr {int(ceil(60.0 * $count / $largest))}]]]
}
puts $report ""
puts $report "every pin: rise, fall, required and slack in ps"
foreach row $rows {
  lassign $row name slack rise fall required
  puts $report [format "%s %.1f %.1f %.1f %.1f" $name [expr {$rise * 1e12}] [expr {$fall * 1e12}] [expr {$required * 1e12}] [expr {$slack * 1e12}]]
}
close $report

set file [open $report_file]
set text [read $file]
puts [string range $text 0 [string first "every pin:" $text]-1]
close $file
incr faults $misses
if {$faults} { fail "$faults faults in the scan enable report" }
puts "scan enable report passed"
