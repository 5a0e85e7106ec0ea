source flow/util.tcl

# At the slow corner: utilization, clock insertion delay and skew of the final layout. At the
# fast corner: the hold slack of every port path against the hand-off margin. Each corner and
# mode is read in a session of its own, with extracted parasitics.
set utilization_limit 65.0
set insertion_limit 400.0
set skew_limit 100.0
set handoff_margin 8.0
set corner [expr {[info exists ::env(LAYOUT_CORNER)] ? $::env(LAYOUT_CORNER) : "slow"}]
set mode [expr {[info exists ::env(LAYOUT_MODE)] ? $::env(LAYOUT_MODE) : "func"}]
set mode_constraints [expr {[info exists ::env(LAYOUT_SDC)] ? $::env(LAYOUT_SDC) : [set constraints_$mode]}]

read_libraries $corner
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $mode_constraints
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

set faults 0
set report_file $report_dir/layout_${corner}_$mode.rpt
set report [open $report_file w]
puts $report "corner $corner, mode $mode, constraints $mode_constraints"

if {$corner eq "slow"} {
  # UTILIZATION
  with_output_to_variable area { report_design_area }
  if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization]} {
    fail "no design area in: $area"
  }
  puts $report [format "%-28s %10.1f um2" "cell and macro area" $cell_area]
  puts $report [format "%-28s %10.1f %%  (limit %.0f %%)" "utilization" $utilization $utilization_limit]
  if {$utilization > $utilization_limit} { incr faults }
}

# PORT HOLD MARGIN
# Every path from an input port and to an output port keeps the hand-off margin of hold slack at
# the fast corner, for the flat timing of the top. Ports without a hold path are listed.
if {$corner eq "fast"} {
  set checked 0
  set worst ""
  set untimed {}
  foreach {direction ports} [list from [all_inputs] to [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in {clk cfg_clk VDD VSS}} continue
      set paths [find_timing_paths -$direction $port -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        lappend untimed $name
        continue
      }
      incr checked
      set slack [expr {[[lindex $paths 0] slack] * 1e12}]
      if {$slack < $handoff_margin} {
        puts $report [format "UNDER MARGIN %-20s %7.2f ps" $name $slack]
        incr faults
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port $name
      }
    }
  }
  if {$worst eq ""} { fail "no port path was timed" }
  puts $report [format "%-28s %10d" "port paths checked" $checked]
  puts $report [format "%-28s %10.1f ps  (at least %.0f ps) at %s" "worst port hold slack" $worst $handoff_margin $worst_port]
  puts $report "ports without a hold path: [llength $untimed]"
  puts $report "  [join $untimed { }]"
  with_output_to_variable port_paths { report_checks -from [all_inputs] -path_delay min -group_path_count 3 -format full_clock_expanded }
}

# CLOCKED REGISTERS
# Every logic register must be reached by a clock, so that the tree's figures below cover it.
# Spare flops have their clock pins tied, so they are found by name and counted apart.
set clocked {}
foreach clock [all_clocks] {
  foreach register [all_registers -clock $clock] { dict set clocked [get_full_name $register] 1 }
}
set logic_registers 0
set spare_registers 0
set spares_clocked 0
set unclocked {}
foreach register [all_registers] {
  set name [get_full_name $register]
  if {[string match spare_* $name]} {
    incr spare_registers
    if {[dict exists $clocked $name]} { incr spares_clocked }
  } else {
    incr logic_registers
    if {![dict exists $clocked $name]} { lappend unclocked $name }
  }
}
puts $report [format "%-28s %10d" "logic registers" $logic_registers]
puts $report [format "%-28s %10d" "logic registers unclocked" [llength $unclocked]]
puts $report [format "%-28s %10d  (%d clocked)" "spare registers, apart" $spare_registers $spares_clocked]
if {[llength $unclocked]} {
  puts $report "  [join [lrange $unclocked 0 9] { }]"
  incr faults
}

# CLOCK INSERTION AND SKEW
# Latency runs from the clock port to the clock pins of flops and macros on the rising edge.
# The derates are taken off, so that the spread is that of the tree and not of the margins.
if {$mode eq "func"} {
  unset_timing_derate
  foreach clock {clk cfg_clk} {
    with_output_to_variable latency { report_clock_latency -clock $clock }
    set earliest ""
    set latest ""
    regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $latency -> earliest latest
    if {$earliest eq ""} {
      puts $report "no latency found for $clock"
      incr faults
      continue
    }
    set skew [expr {$latest - $earliest}]
    puts $report [format "%-28s %10.1f ps  (limit %.0f ps)" "$clock insertion delay" $latest $insertion_limit]
    puts $report [format "%-28s %10.1f ps  (limit %.0f ps)" "$clock latency spread" $skew $skew_limit]
    if {$latest > $insertion_limit || $skew > $skew_limit} { incr faults }
  }
}

close $report

if {$corner eq "slow" && $mode eq "func"} {
  report_clock_latency >> $report_file
  report_clock_skew >> $report_file
}
if {$corner eq "fast"} {
  set file [open $report_file a]
  puts $file $port_paths
  close $file
}

set file [open $report_file]
puts [read $file]
close $file
if {$faults} { fail "$faults layout figures miss their limits" }
puts "layout report passed"
