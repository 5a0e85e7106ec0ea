source [file join [file dirname [info script]] util.tcl]

# HAND-OFF CONSTRAINTS OF ONE MODE AND CORNER
# The block's constraints count port delays from a register's clock arrival (-reference_pin),
# which the top cannot see. Here they become plain figures, each timed on the routed block in a
# session of its own, because with several corners loaded the arrivals mix them.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $build_dir/final.odb

set ::clock_tree_built 1
set source_constraints [set constraints_$mode]
read_sdc $source_constraints
read_spef $build_dir/final.spef

proc picoseconds {seconds} { format %.2f [expr {$seconds * 1e12}] }

# REFERENCE ARRIVALS
# An output's setup check captures at the reference register's early arrival and its hold check
# at the late one. Input delays use the same two figures the other way round.
set arrivals {}
foreach delay {max min} {
  set side [expr {$delay eq "max" ? "early" : "late"}]
  foreach end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
    if {![$end is_output_delay]} continue
    set clock [get_name [$end target_clk]]
    set arrival [picoseconds [$end target_clk_delay]]
    set reference [get_full_name [[$end target_clk_path] pin]]
    if {[dict exists $arrivals $clock $side] && [dict get $arrivals $clock $side] != $arrival} {
      fail "outputs of $clock count from more than one $side arrival"
    }
    if {[dict exists $arrivals $clock reference] && [dict get $arrivals $clock reference] ne $reference} {
      fail "outputs of $clock count from more than one reference register"
    }
    dict set arrivals $clock $side $arrival
    dict set arrivals $clock reference $reference
  }
}

# RESET BOUNDS
# A Liberty model's reset arc runs from the clock pin, so it already takes off the clock's
# insertion delay to the synchronizer. The bound is shortened by the same amount, counted from
# the clock pin, so that the model meets the block's own bound exactly.
# A reset that has a synchronizer in each of two domains gets one bound for each clock.
proc synchronizer_insertions {port} {
  set insertions {}
  foreach clock [all_clocks] {
    set name [get_property $clock name]
    set end [lindex [find_timing_paths -from [get_ports $port] -to [get_clocks $name] -path_delay max] 0]
    if {$end eq ""} continue
    set clock_path [$end target_clk_path]
    dict set insertions $name [picoseconds [expr {[$clock_path arrival] - [[$clock_path start_path] arrival]}]]
  }
  if {![dict size $insertions]} { fail "no timed path from $port" }
  return $insertions
}

# TRANSLATION
# Comments stay with the command below them. Commands that name cells, pins or library cells
# inside the block are left out with their comments: the timing models hold no path between
# inner cells, and none of the port paths passes a macro, so the macros' derates do not reach
# the ports either.
set file [open $source_constraints]
set lines [split [string trimright [read $file]] \n]
close $file

proc names_inner_cells {line} {
  if {[regexp {get_(cells|pins|lib_cells|nets) } $line]} { return 1 }
  foreach {match variable} [regexp -all -inline {\$(\w+)} $line] {
    if {$variable in $::inner_variables} { return 1 }
  }
  return 0
}

proc close_section {} {
  if {!$::section_left_out} return
  while {[llength $::output] && [lindex $::output end] eq ""} { set ::output [lrange $::output 0 end-1] }
  if {$::heading ne ""} {
    if {[llength $::output]} { lappend ::output "" }
    lappend ::output $::heading
  }
  lappend ::output "# Left out: $::section_left_out commands on cells inside the block, whose paths do not reach the ports." ""
  set ::section_left_out 0
}

set output {}
set heading {}
set comments {}
set reference_clocks {}
set inner_variables {}
set section_left_out 0
set left_out 0
set number 0
foreach line $lines {
  incr number
  if {[string trim $line] eq ""} {
    if {[llength $comments]} { fail "$source_constraints:$number: a comment that stands before no command" }
    if {[llength $output] && [lindex $output end] ne ""} { lappend output "" }
    continue
  }
  if {[regexp {^# [A-Z][A-Z :]*$} $line]} {
    close_section
    set heading $line
    continue
  }
  if {[string index $line 0] eq "#"} {
    lappend comments $line
    continue
  }

  set kept {}
  if {[regexp {^source } $line]} {
    set comments {}
    continue
  } elseif {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> variable clock]} {
    if {![dict exists $arrivals $clock]} { fail "no output of $clock shows its reference arrival" }
    dict set reference_clocks $variable $clock
    set early [dict get $arrivals $clock early]
    set late [dict get $arrivals $clock late]
    lappend kept "# Port delays on $clock count from the clock edge at its port: the budget plus the clock's"
    lappend kept "# arrival at [dict get $arrivals $clock reference],"
    lappend kept "# $early ps early and $late ps late at the $corner corner."
  } elseif {[regexp {^set (\w+) \[get_(cells|pins|lib_cells|nets) } $line -> variable]} {
    lappend inner_variables $variable
  } elseif {[names_inner_cells $line]} {
  } elseif {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$(\w+) -(max|min) ([-0-9.]+) (.+)$} $line -> command variable delay budget objects]} {
    if {![dict exists $reference_clocks $variable]} { fail "$source_constraints:$number: \$$variable is no clock reference" }
    set clock [dict get $reference_clocks $variable]
    set early [dict get $arrivals $clock early]
    set late [dict get $arrivals $clock late]
    if {$command eq "set_input_delay"} {
      set figure [expr {$budget + ($delay eq "max" ? $late : $early)}]
    } else {
      set figure [expr {$budget - ($delay eq "max" ? $early : $late)}]
    }
    lappend kept [format "%s -clock %s -%s %.2f %s" $command $clock $delay $figure $objects]
  } elseif {[regexp {^set_max_delay -ignore_clock_latency ([0-9.]+) -from \[get_ports (\w+)\]$} $line -> bound port]} {
    set insertions [synchronizer_insertions $port]
    dict for {clock insertion} $insertions {
      lappend kept "# The timing model's arc from $port to $clock counts from the clock pin, which takes off the"
      lappend kept "# synchronizer's clock insertion of $insertion ps, so the bound is the block's $bound ps less that figure."
      if {[dict size $insertions] == 1} {
        lappend kept [format "set_max_delay -ignore_clock_latency %.2f -from \[get_ports %s\]" [expr {$bound - $insertion}] $port]
      } else {
        lappend kept [format "set_max_delay -ignore_clock_latency %.2f -from \[get_ports %s\] -to \[get_clocks %s\]" \
          [expr {$bound - $insertion}] $port $clock]
      }
    }
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\{\*\}} $line]} {
    fail "$source_constraints:$number: no plain figure for: $line"
  } else {
    lappend kept $line
  }

  if {![llength $kept]} {
    incr section_left_out
    incr left_out
    set comments {}
    continue
  }
  if {$heading ne ""} {
    if {[llength $output] && [lindex $output end] ne ""} { lappend output "" }
    lappend output $heading
    set heading {}
  }
  if {[regexp {^set_timing_derate } $line] && ![string match "*set_timing_derate*" [join $output]]} {
    lappend output "# The timing models' clock-to-output arcs carry no derate, so these apply to them as they did"
    lappend output "# to the block's cells. Their setup and hold arcs already hold the block's derates."
  }
  lappend output {*}$comments {*}$kept
  set comments {}

  if {[regexp {^create_clock } $line] && ![string match "create_clock*" [lindex $lines $number]]} {
    lappend output "# The port delays include the block's clock insertion, and the timing models count from their"
    lappend output "# clock pins, so the clocks must be propagated."
    lappend output "set_propagated_clock \[all_clocks\]"
  }
}
close_section
while {[lindex $output end] eq ""} { set output [lrange $output 0 end-1] }

set handoff $::env(VIEW_DIR)/${design}_${mode}_$corner.sdc
set file [open $handoff w]
puts $file [join $output \n]
close $file

# INSERTION TABLE
set table [open $build_dir/handoff_${mode}_$corner.txt w]
dict for {clock figures} $arrivals {
  puts $table [format "%-6s %-8s %-8s %8.2f %8.2f %8.2f  %s" $mode $corner $clock [dict get $figures early] [dict get $figures late] \
    [mean_clock_arrival $clock] [dict get $figures reference]]
}
close $table

puts "$handoff: $left_out commands on cells inside the block left out"
