source [file join [file dirname [info script]] settings.tcl]

# From the clock tree on, setup is repaired at the slow corner and hold at the fast one. The
# macros have one view, which serves both corners.
proc read_libraries {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
  if {$corners eq "slow"} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
  } else {
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] { read_liberty -corner $corner $lib }
    }
  }
  set_dont_use $::dont_use_cells
}

# A constraint that names nothing, or that a later step dropped, stops the flow.
proc read_constraints {} {
  with_output_to_variable messages { read_sdc $::constraints }
  puts -nonewline $messages
  # The fast corner's Liberty lacks a few arcs of the XOR cells (STA-1122), which says nothing
  # about the constraints.
  foreach warning [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages] {
    if {![string match {*STA-1122*} $warning]} { fail "constraints are incomplete: $warning" }
  }
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc load_stage {stage {constrained 1} {corners slow}} {
  read_libraries $corners
  read_db $::build_dir/$stage.odb
  if {$constrained} { read_constraints }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc fail {message} {
  puts "Error: $message"
  exit 1
}

# CHECKS
# Scan inputs stay open until the chains are stitched, so open SI pins are left out of the
# count of unconstrained endpoints. Spare flops have their clocks tied, so their pins are
# counted apart by name.
proc check_constraints {stage} {
  with_output_to_variable clocks { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
  with_output_to_variable endpoints { check_setup -verbose -unconstrained_endpoints }
  set block [ord::get_db_block]
  set unconstrained {}
  set spare_pins {}
  foreach line [split $endpoints \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} continue
    # An input that nothing reads shows up as an endpoint once the tree is built.
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ![llength [[$bterm getNet] getITerms]]} continue
    if {[string match spare_*_sdfh_*/* $pin]} {
      lappend spare_pins $pin
      continue
    }
    if {[regexp {^(.*)/SI$} $pin -> name]} {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} continue
    }
    lappend unconstrained $pin
  }
  set faults {}
  set heading ""
  set listed 0
  foreach line [concat [split $clocks \n] end] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
      incr listed
      if {[string match spare_*_sdfh_*/* $pin]} {
        lappend spare_pins $pin
      } else {
        lappend faults "$heading $pin"
      }
      continue
    }
    if {$heading ne "" && !$listed} { lappend faults $heading }
    set heading [string trim $line]
    set listed 0
  }
  set file [open $::report_dir/$stage.check_setup.rpt w]
  puts $file $clocks
  puts $file "unconstrained endpoints: [llength $unconstrained]"
  puts $file "spare flop pins, not counted: [llength $spare_pins]"
  foreach pin $unconstrained { puts $file "  $pin" }
  close $file
  if {[llength $faults]} {
    puts $clocks
    fail "check_setup found clock faults or loops"
  }
  if {[llength $unconstrained]} {
    puts [join [lrange $unconstrained 0 19] \n]
    fail "[llength $unconstrained] endpoints are unconstrained"
  }
}

proc macro_instances {master {pattern *}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} { string compare [$a getName] [$b getName] }

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![$inst isPlaced]} { fail "macro [$inst getName] is not placed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 10} { fail "expected 10 macros, found [llength $macros]" }
}

proc report_threshold_mix {stage} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set file [open $::report_dir/$stage.threshold.rpt w]
  dict for {flavour count} $counts { puts $file [format "%-2s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]] }
  close $file
}

proc check_supplies {} {
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "Error: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr missing
      }
    }
  }
  if {$missing} { fail "$missing supply pins are not connected" }
}

# The router's remaining violations stop the flow.
proc check_route_violations {stage} {
  set report $::report_dir/$stage.drc.rpt
  set count 0
  if {[file exists $report]} {
    set file [open $report]
    set count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
  }
  puts "Router violations after $stage: $count"
  if {$count} { fail "$count routing violations remain after $stage" }
}
