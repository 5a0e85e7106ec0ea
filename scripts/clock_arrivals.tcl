source flow/util.tcl

# One corner per session, because a session with several corners loaded mixes their latencies.
set corner $::env(ARRIVAL_CORNER)
if {$corner ni {slow fast}} { fail "unknown corner $corner" }
set database $::env(ARRIVAL_DB)
set parasitics $::env(ARRIVAL_SPEF)
set out $::env(ARRIVAL_OUT)
foreach file [list $database $parasitics] {
  if {![file exists $file]} { fail "$file does not exist" }
}

read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_sdc $constraints_func
source $platform_dir/setRC.tcl
read_spef $parasitics
set_propagated_clock [all_clocks]

# The derates are taken off, so that a change is that of the tree and its loads. Early and late
# still differ, because the cells' input capacitances have a low and a high value.
unset_timing_derate

# SINKS
# Register clock pins come from the timing graph. A macro's write clock is no register pin
# there, so every clock pin of a macro is added by name, and kept where the clock reaches it.
set sinks {}
foreach clock {clk cfg_clk} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $macro_clock_pins {
      set pin [get_pins -quiet [$inst getName]/$name]
      if {[llength $pin]} { dict set sinks "$clock [get_full_name $pin]" [list $pin macro] }
    }
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set key "$clock [get_full_name $pin]"
    if {![dict exists $sinks $key]} { dict set sinks $key [list $pin register] }
  }
}

# ARRIVALS
# Each sink's arrival of the clock's rising edge in ps, at the pin's rise transition, or at its
# fall where the path inverts.
set number {([-0-9.]+|---)}
set file [open $out w]
puts $file "# corner $corner, database $database, parasitics $parasitics, derates off"
puts $file "# clock pin transition early_ps late_ps"
set counts {}
foreach key [lsort [dict keys $sinks]] {
  lassign $key clock name
  lassign [dict get $sinks $key] pin kind
  with_output_to_variable text { report_arrival -digits 4 $pin }
  set found [regexp "\\($clock \\^\\) r $number:$number f $number:$number" $text -> rise_early rise_late fall_early fall_late]
  if {$found && $rise_late ne "---"} {
    puts $file "$clock $name rise $rise_early $rise_late"
  } elseif {$found && $fall_late ne "---"} {
    puts $file "$clock $name fall $fall_early $fall_late"
  } elseif {$kind eq "macro"} {
    continue
  } else {
    fail "no arrival of $clock at $name: $text"
  }
  dict incr counts "$clock $kind"
}
puts $file "# sinks [tcl::mathop::+ {*}[dict values $counts]]"
close $file

foreach clock {clk cfg_clk} {
  if {![dict exists $counts "$clock register"]} { fail "no register clocked by $clock" }
  set macros [expr {[dict exists $counts "$clock macro"] ? [dict get $counts "$clock macro"] : 0}]
  puts "sinks of $clock: [dict get $counts "$clock register"] register pins, $macros macro pins"
}
puts "clock arrivals at the $corner corner written to $out"
