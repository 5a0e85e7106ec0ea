source flow/util.tcl

# The correlation register file and its read-add-write loop are timed at the slow corner with
# the functional constraints and extracted parasitics. Every path into and out of its registers
# must be a single-cycle check of clk, under no exception, with non-negative slack.
read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $constraints_func
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

set report [open $report_dir/loop.rpt w]
set period [get_property [get_clocks clk] period]
set registers [get_cells u_corr.* -filter "is_sequential == true"]
set data_pins [concat [get_pins -of_objects $registers -filter "lib_pin_name == D"] [get_pins -of_objects $registers -filter "lib_pin_name == ENA"]]
set clock_pins [get_pins -of_objects $registers -filter "lib_pin_name == CLK"]
puts $report "registers in u_corr: [llength $registers]"
puts $report "clock period: $period ps"

# EXCEPTIONS
# The constraints as read are written out with every exception's objects named, so that none
# can reach the loop through a wildcard or a clock.
set written $build_dir/loop_constraints.sdc
write_sdc -no_timestamp $written
set file [open $written]
set exceptions [regexp -all -inline -line {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)[^\n]*} [read $file]]
close $file
set covering 0
set loop_names [lmap register $registers { get_full_name $register }]
foreach exception $exceptions {
  foreach name $loop_names {
    if {[string first $name $exception] >= 0} {
      puts $report "EXCEPTION on $name: $exception"
      incr covering
      break
    }
  }
  # An exception to a whole clock covers the loop if its start points reach the loop.
  if {[regexp {\-from \[get_(cells|pins|ports) \{?([^\]\}]*)\}?\]} $exception -> kind objects] && [regexp {\-to \[get_clocks \{?clk\}?\]} $exception]} {
    set reached [all_fanout -flat -endpoints_only -from [get_$kind $objects]]
    foreach pin $reached {
      if {[string match u_corr.* [get_full_name $pin]]} {
        puts $report "EXCEPTION reaching [get_full_name $pin]: $exception"
        incr covering
        break
      }
    }
  }
}
puts $report "exceptions covering the loop: $covering"

# SETUP
# Each endpoint's worst path ends at the next clk edge, so a multicycle path or a bound shows.
set checked 0
set worst ""
set faults $covering
foreach {direction pins} [list to $data_pins from $clock_pins] {
  set ends [find_timing_paths -$direction $pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach end $ends {
    incr checked
    # The path objects give seconds.
    set slack [expr {[$end slack] * 1e12}]
    set edge [expr {[$end target_clk_time] * 1e12}]
    set pin [get_full_name [[$end vertex] pin]]
    if {[$end is_path_delay] || [$end is_unconstrained]} {
      puts $report "NOT SINGLE CYCLE $pin"
      incr faults
    } elseif {abs($edge - $period) > 0.01} {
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
set unreached [expr {[llength $data_pins] - [llength [find_timing_paths -to $data_pins -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]}]
if {$unreached > 0} {
  puts $report "data pins of the loop without a timed path: $unreached"
  incr faults
}
puts $report "paths checked: $checked"
puts $report [format "worst setup slack through u_corr: %.2f ps" $worst]
puts $report ""
close $report
report_checks -through $data_pins -path_delay max -group_path_count 3 -format full_clock_expanded >> $report_dir/loop.rpt

set file [open $report_dir/loop.rpt]
puts [read $file]
close $file
if {$faults} { fail "$faults faults in the loop report" }
puts "loop report passed"
