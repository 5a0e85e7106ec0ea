source [file join [file dirname [info script]] util.tcl]

load_stage detail_place 1 {slow fast}

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a tree of their own, clocked well ahead of the
# registers around them. Their clock pins leave the clock before the tree is built and join the
# register tree next to them afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "Took [llength $macro_clocks] macro clock pins off the clock"

# TREE
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -max_skew $cts_max_skew -max_slew $cts_max_slew

# MACRO CLOCK PINS BACK ON THE TREE
# Each macro gets a buffer of its own beside the nearest leaf buffer that descends from the net
# its pins were taken from, driven from the same net as that leaf. The macro is then clocked with
# the flops around it, and the leaf keeps its load and slew.
proc clock_root_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} { return [$net getName] }
    set net [[$inst findITerm A] getNet]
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
set macro_nets {}
foreach entry $macro_clocks {
  lassign $entry iterm root
  set macro [$iterm getInst]
  if {![dict exists $macro_nets [$macro getName]]} {
    if {![dict exists $leaves $root]} { fail "no leaf of the tree on $root for [$macro getName]" }
    lassign [centre [$iterm getBBox]] x y
    set best ""
    foreach leaf [dict get $leaves $root] {
      lassign [centre [$leaf getBBox]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set name "clkbuf_macro_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]"
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [[$best getBBox] xMin] [[$best getBBox] yMin]
    $buffer setPlacementStatus PLACED
    dict set macro_nets [$macro getName] $net
    puts [format "%s clocked by %s beside %s, %.1f um away" [$macro getName] $name [$best getName] \
      [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
  $iterm connect [dict get $macro_nets [$macro getName]]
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
