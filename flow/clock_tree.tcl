source [file join [file dirname [info script]] util.tcl]

load_stage detail_place 1 {slow fast}

set block [ord::get_db_block]

# MACRO CLOCK GATES
# Each macro clock pin has a clock gate of its own. The tree builder would put the gates on a
# tree of their own, clocked well ahead of the registers around them, so the gates leave the
# clock before the tree is built and join the register tree next to their macro afterwards.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    if {[llength [$net getITerms]] != 2} { fail "[$gate getName] drives more than its macro pin" }
    set gate_clock [$gate findITerm CLK]
    lappend macro_gates [list $gate $iterm [[$gate_clock getNet] getName]]
    $gate_clock disconnect
  }
}
puts "Took [llength $macro_gates] macro clock gates off the clock"

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# SPARE FLOPS
# The tree builder stops on a marked flop, so spare flops are marked only now that the tree
# is built. Repair would otherwise resize them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_sdfh_* [$inst getName]]} { $inst setDoNotTouch 1 }
}

# MACRO CLOCK GATES BACK ON THE TREE
# A gate and a buffer after it are placed beside the leaf buffer nearest to the macro pin. The
# gate is slower than a buffer, so it is fed macro_gate_levels above that leaf's input net. The
# macro pin is then clocked about as late as the flops around it, as a single buffer on that
# leaf's input net would clock it.

proc buffer_input {inst} {
  [$inst findITerm A] getNet
}

proc clock_root_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return [$net getName] }
    set net [buffer_input $inst]
  }
  return ""
}

# Only nets that clock flops count as leaves. Nets that feed clock gates sit higher in the tree
# and would clock the macro early.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { incr sinks }
  }
  if {$sinks} { dict lappend leaves [clock_root_of $net] [$driver getInst] }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
foreach entry $macro_gates {
  lassign $entry gate pin root
  set macro_pin "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  if {![dict exists $leaves $root]} { fail "no leaf of the tree on $root for $macro_pin" }
  lassign [centre [$pin getBBox]] x y
  set best ""
  foreach leaf [dict get $leaves $root] {
    lassign [centre [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set feed [buffer_input $best]
  for {set level 0} {$level < $macro_gate_levels} {incr level} {
    set driver [$feed getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      fail "the tree has no buffer $macro_gate_levels levels above [$best getName]"
    }
    set feed [buffer_input [$driver getInst]]
  }
  [$gate findITerm CLK] connect $feed

  set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro_pin _]"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  foreach inst [list $gate $buffer] {
    $inst setLocation [[$best getBBox] xMin] [[$best getBBox] yMin]
    $inst setPlacementStatus PLACED
  }
  puts [format "%s: gate %s fed from %s, buffer %s beside %s, %.1f um away" $macro_pin [$gate getName] \
    [$feed getName] $name [$best getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}
global_connect

# TIMING WITH THE TREE
# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew > $report_dir/clock_tree.skew.rpt
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints clock_tree

estimate_parasitics -placement
report_clock_skew > $report_dir/clock_tree.skew.rpt
report_threshold_mix clock_tree
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/clock_tree.setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/clock_tree.hold.rpt

save_stage clock_tree
