source flow/util.tcl

# The block is timed either as routed, with extracted parasitics and its functional constraints,
# or as the top reads it: the corner's Liberty model in a one-instance wrapper, with the hand-off
# constraints of that corner.
set corner $::env(CHECK_CORNER)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
if {$::env(CHECK_SIDE) eq "block"} {
  foreach lef $::env(MACRO_LEFS) { read_lef $lef }
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
  read_db $build_dir/final.odb
  set ::clock_tree_built 1
  read_sdc $constraints_func
  read_spef $build_dir/final.spef
} else {
  read_lef $::env(CHECK_LEF)
  foreach lib $::env([string toupper $corner]_LIBS) { read_liberty $lib }
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $::env(CHECK_WRAPPER)
  link_design ${design}_wrapper
  with_output_to_variable messages { read_sdc $::env(CHECK_CONSTRAINTS) }
  puts -nonewline $messages
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $messages warning]} { fail "hand-off constraints: $warning" }
}

# SLACK AT EACH PORT
# An input's load in fF, then the worst setup and hold path from an input or to an output, for
# a rising and a falling edge at the port, in ps, with the credit for the clock path that it
# shares with the reference register and, for an input, the delay of its driving cell.
set report [open $::env(CHECK_OUT) w]
foreach port [get_ports *] {
  set direction [get_property $port direction]
  if {$direction ni {input output}} continue
  set line [list [get_full_name $port] $direction]
  set net [get_nets -quiet -of_objects $port]
  set load -
  if {$direction eq "input" && $net ne ""} {
    with_output_to_variable text { report_net -digits 3 $net }
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> load]} { fail "no load found for [get_full_name $port]" }
  }
  lappend line $load
  foreach delay {max min} {
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        set end [lindex [find_timing_paths -${edge}_from $port -path_delay $delay] 0]
      } else {
        # An output driven through logic from several registers has a credit for each of them.
        # The path kept is the one with the least slack once its credit is taken off, which is
        # the one that the model, with no credit, shows as the worst.
        set end ""
        set sign [expr {$delay eq "max" ? 1 : -1}]
        foreach path [find_timing_paths -${edge}_to $port -path_delay $delay -group_path_count 50 \
                        -endpoint_path_count 50 -unique_paths_to_endpoint] {
          set bare [expr {[$path slack] - $sign * [$path crpr]}]
          if {$end eq "" || $bare < $least} {
            set end $path
            set least $bare
          }
        }
      }
      if {$end eq ""} {
        lappend line - - -
        continue
      }
      lappend line [format %.3f [expr {[$end slack] * 1e12}]] [format %.3f [expr {[$end crpr] * 1e12}]]
      if {$direction eq "output"} {
        lappend line -
        continue
      }
      with_output_to_variable text { report_checks -${edge}_from $port -path_delay $delay -digits 3 }
      if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+ [v^] \S+ \(in\)$} $text -> driver]} {
        fail "no driving cell delay found for [get_full_name $port]"
      }
      lappend line $driver
    }
  }
  puts $report [join $line " "]
}
close $report
puts "port slack written to $::env(CHECK_OUT)"
