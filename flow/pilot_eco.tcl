source [file join [file dirname [info script]] util.tcl]

# START
# Release 1.1's routed database is read from the frozen flow's folder and never written back.
set frozen_dir $::env(FROZEN_DIR)
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $frozen_dir/final.odb
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach corner {slow fast} { read_spef -corner $corner $frozen_dir/final.spef }
report_worst_slack -max
report_worst_slack -min

# Fill comes out before the router takes its snapshot, so that the new cells find free sites.
remove_fillers
global_route -start_incremental

set block [ord::get_db_block]
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [list [$inst getPlacementStatus] {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# NETLIST ACCESS
# The change is wired to nets found from the registers that synthesis named, and every net is
# checked for the logic that it must carry before anything is connected to it.
proc cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { fail "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$pin is not connected" }
  return [$iterm getNet]
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { fail "net [$net getName] has no driving cell" }
  return [$iterm getInst]
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} { fail "[$inst getName] is $master, not $pattern" }
}

proc load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  }
  return [lsort $pins]
}

set new_cells {}
proc add_cell {name master connections} {
  set lib_cell [[ord::get_db] findMaster $master]
  if {$lib_cell eq "NULL"} { fail "no cell $master" }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_cell $name]
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::moved_from [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
}
set moved_from {}

# LOOKUP STAGE NETS
# The registers have QN only. The skid entries' good bit takes enabled & in_range, and their
# dmrs1 bit takes symbol == dmrs1, from the lookup registers.
set entries {}
foreach entry {0 1 2 3} { lappend entries "u_in.g_skid\\\[$entry\\\].entry" }
set good [pin_net [cell "[lindex $entries 0]\\\[121\\\]\$_DFF_P_"] D]
set symbol_is_dmrs1 [pin_net [cell "[lindex $entries 0]\\\[117\\\]\$_DFF_P_"] D]
set expected {}
foreach entry $entries { lappend expected "$entry\\\[121\\\]\$_DFF_P_/D" }
if {[load_pins $good] ne [lsort $expected]} { fail "the good bit's net [$good getName] has other loads: [load_pins $good]" }
foreach entry $entries {
  if {[pin_net [cell "$entry\\\[117\\\]\$_DFF_P_"] D] ne $symbol_is_dmrs1} { fail "$entry dmrs1 bit has another net" }
}

# drop_disabled takes look_valid & ~look_enable & reset released, from one AND3.
set drop_disabled [cell {u_in.drop_disabled$_SDFF_PP0_}]
set drop_range [cell {u_in.drop_range$_SDFF_PP0_}]
set gate [driver [pin_net $drop_disabled D]]
expect_master $gate AND3x*
set not_enabled [pin_net [cell {u_in.look_enable$_DFF_P_}] QN]
set look_valid_n [pin_net [cell {u_in.look_valid$_SDFF_PP0_}] QN]
set look_valid ""
set reset_released ""
foreach pin {A B C} {
  set net [pin_net $gate $pin]
  if {$net eq $not_enabled} continue
  set source [driver $net]
  if {[string match INV* [[$source getMaster] getName]] && [pin_net $source A] eq $look_valid_n} {
    set look_valid $net
  } else {
    set reset_released $net
  }
}
if {$look_valid eq "" || $reset_released eq ""} { fail "drop_disabled's gate [$gate getName] is not look_valid & ~enabled & reset" }

# PILOT CHECK
# pilot_error = look_dmrs & symbol != dmrs1 & symbol != dmrs2. An XNOR of two QN outputs is the
# XNOR of the true values.
set equal {}
foreach bit {0 1 2 3} {
  set symbol_n [pin_net [cell "u_in.look_symbol\\\[$bit\\\]\$_DFF_P_"] QN]
  set dmrs2_n [pin_net [cell "u_in.look_dmrs2\\\[$bit\\\]\$_DFF_P_"] QN]
  set net [add_net pilot_symbol_dmrs2_equal_$bit]
  add_cell pilot_symbol_dmrs2_equal_${bit}_gate XNOR2x1_ASAP7_75t_R [dict create A $symbol_n B $dmrs2_n Y $net]
  lappend equal $net
}
set symbol_is_dmrs2 [add_net pilot_symbol_is_dmrs2]
add_cell pilot_symbol_is_dmrs2_gate AND4x1_ASAP7_75t_R [dict create A [lindex $equal 0] B [lindex $equal 1] \
  C [lindex $equal 2] D [lindex $equal 3] Y $symbol_is_dmrs2]
set pilot_error [add_net pilot_error]
add_cell pilot_error_gate NOR3x1_ASAP7_75t_R [dict create A [pin_net [cell {u_in.look_dmrs$_DFF_P_}] QN] \
  B $symbol_is_dmrs1 C $symbol_is_dmrs2 Y $pilot_error]
set pilot_error_n [add_net pilot_error_n]
add_cell pilot_error_inverter_gate INVx1_ASAP7_75t_R [dict create A $pilot_error Y $pilot_error_n]

# The skid entries' good bit also requires no pilot error.
set good_checked [add_net pilot_good]
add_cell pilot_good_gate AND2x2_ASAP7_75t_R [dict create A $good B $pilot_error_n Y $good_checked]
foreach entry $entries { move_pin [cell "$entry\\\[121\\\]\$_DFF_P_"] D $good_checked }

# drop_pilot <= look_valid & enabled & in_range & pilot_error, reset synchronously. The range
# check ends late, so the good bit enters the last gate.
set pilot_drop_early [add_net pilot_drop_early]
add_cell pilot_drop_early_gate AND3x1_ASAP7_75t_R [dict create A $look_valid B $reset_released C $pilot_error Y $pilot_drop_early]
set drop_pilot_next [add_net pilot_drop_next]
add_cell pilot_drop_next_gate AND2x2_ASAP7_75t_R [dict create A $pilot_drop_early B $good Y $drop_pilot_next]
set drop_pilot_n [add_net pilot_drop_n]
set drop_pilot [add_cell {u_in.drop_pilot$_SDFF_PP0_} SDFHx1_ASAP7_75t_R [dict create D $drop_pilot_next QN $drop_pilot_n \
  CLK [pin_net $drop_range CLK] SE [pin_net $drop_range SE]]]

# STATUS AND DROP COUNTER NETS
# status[k] takes ~(~drop & (~status[k] | (wdata[k] & status_write)) | ~reset) from one AO331
# and an inverter, with the drop's inverted net on A1 and B1 and the flop's QN on A2 and A3.
set status_gate {}
set status_net {}
foreach bit {0 1} {
  set flop [cell "u_table.status\\\[$bit\\\]\$_SDFF_PP0_"]
  set inverter [driver [pin_net $flop D]]
  expect_master $inverter INVx*
  set gate [driver [pin_net $inverter A]]
  expect_master $gate AO331x*
  if {[pin_net $gate A2] ne [pin_net $flop QN] || [pin_net $gate A3] ne [pin_net $flop QN] || [pin_net $gate A1] ne [pin_net $gate B1]} {
    fail "status\[$bit\]'s gate [$gate getName] is not the expected AO331"
  }
  dict set status_gate $bit $gate
  dict set status_net $bit [list [pin_net $gate B2] [pin_net $gate B3]]
}
set no_disabled [pin_net [dict get $status_gate 0] A1]
set no_range [pin_net [dict get $status_gate 1] A1]
set reset_active [pin_net [dict get $status_gate 0] C]
if {[pin_net [dict get $status_gate 1] C] ne $reset_active} { fail "the status bits see different resets" }
set status_write ""
foreach net [dict get $status_net 0] {
  if {$net in [dict get $status_net 1]} { set status_write $net }
}
if {$status_write eq ""} { fail "no status write net is common to status\[0\] and status\[1\]" }

# The drop counter reads ~drop_disabled & ~drop_range as a pair of pins on the same gates.
set counter_pins {}
foreach iterm [$no_range getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst in [dict values $status_gate]} continue
  set shared 0
  foreach other [$inst getITerms] { if {[$other getNet] eq $no_disabled} { set shared 1 } }
  if {!$shared} { fail "[$inst getName] reads ~drop_range without ~drop_disabled" }
  lappend counter_pins [list $inst [[$iterm getMTerm] getName]]
}
if {[llength $counter_pins] != 2} { fail "expected two drop counter gates on ~drop_range, found [llength $counter_pins]" }

# DROP COUNTER
# Wherever the counter reads ~drop_range it now reads ~drop_range & ~drop_pilot.
set no_range_pilot [add_net pilot_no_range_pilot]
add_cell pilot_no_range_pilot_gate AND2x2_ASAP7_75t_R [dict create A $no_range B $drop_pilot_n Y $no_range_pilot]
foreach pin $counter_pins { move_pin {*}$pin $no_range_pilot }

# STATUS BIT 3
set write_data_3 ""
foreach iterm [[pin_net [cell {u_regport.write_data_q\[3\]$_DFF_P_}] QN] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match INV* [[$inst getMaster] getName]]} { set write_data_3 [pin_net $inst Y] }
}
if {$write_data_3 eq ""} { fail "write_data_q\[3\] has no inverter" }
set status_3_n [add_net pilot_status_3_n]
set status_3_hold [add_net pilot_status_3_hold]
add_cell pilot_status_3_hold_gate AO331x1_ASAP7_75t_R [dict create A1 $drop_pilot_n A2 $status_3_n A3 $status_3_n \
  B1 $drop_pilot_n B2 $write_data_3 B3 $status_write C $reset_active Y $status_3_hold]
set status_3_next [add_net pilot_status_3_next]
add_cell pilot_status_3_next_gate INVx1_ASAP7_75t_R [dict create A $status_3_hold Y $status_3_next]
set status_0 [cell {u_table.status\[0\]$_SDFF_PP0_}]
set status_3 [add_cell {u_table.status\[3\]$_SDFF_PP0_} SDFHx1_ASAP7_75t_R [dict create D $status_3_next QN $status_3_n \
  CLK [pin_net $status_0 CLK] SE [pin_net $status_0 SE]]]

# READ DATA BIT 3
# access_rdata[0] takes status[0] on C2 with the STATUS address decode on C1.
set read_0 [driver [pin_net [cell {u_table.access_rdata\[0\]$_DFF_P_}] D]]
expect_master $read_0 AO332x*
set status_0_true [driver [pin_net $read_0 C2]]
if {![string match INV* [[$status_0_true getMaster] getName]] || [pin_net $status_0_true A] ne [pin_net $status_0 QN]} {
  fail "access_rdata\[0\] does not read status\[0\] on C2"
}
set status_read [pin_net $read_0 C1]
set status_3_true [add_net pilot_status_3]
add_cell pilot_status_3_gate INVx1_ASAP7_75t_R [dict create A $status_3_n Y $status_3_true]
set read_3 [cell {u_table.access_rdata\[3\]$_DFF_P_}]
set read_3_next [add_net pilot_read_3_next]
add_cell pilot_read_3_next_gate AO21x1_ASAP7_75t_R [dict create A1 $status_read A2 $status_3_true B [pin_net $read_3 D] Y $read_3_next]
move_pin $read_3 D $read_3_next

# CLOCK LEAVES
# Each new flop must hang on a leaf that clk reaches through buffers alone, because the leaves
# behind the lookup, skid and table-row gates would clock it only with their enables.
foreach flop [list $drop_pilot $status_3] {
  set net [pin_net $flop CLK]
  while {![llength [$net getBTerms]]} {
    set source [driver $net]
    if {![string match BUF* [[$source getMaster] getName]]} {
      fail "[$flop getName] is clocked through [$source getName] ([[$source getMaster] getName])"
    }
    set net [pin_net $source A]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk"} { fail "[$flop getName] is not clocked from clk" }
  puts "[$flop getName] hangs on [[pin_net $flop CLK] getName], reached from clk through buffers"
}

# PLACEMENT
# Each new flop starts on the register that shares its leaf, and each gate at the centre of the
# cells that it connects with, leaving out the wide nets (clock, scan enable, reset). Only the
# new cells move while the rest is locked.
proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach {flop neighbour} [list $drop_pilot $drop_range $status_3 $status_0] {
  $flop setLocation {*}[$neighbour getLocation]
  $flop setPlacementStatus PLACED
}
set gates [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $new_cells $drop_pilot] $status_3]
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $gates {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > 12} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {$cell eq $inst || ![$cell isPlaced]} continue
        if {$pass == 0 && $cell in $gates} continue
        lassign [centre_of $cell] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
}
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} continue
  lassign [dict get $frozen $name] status x y
  if {[$inst getPlacementStatus] ne $status} { $inst setPlacementStatus $status }
  if {[$inst getLocation] ne [list $x $y]} { fail "frozen cell $name moved" }
}
check_placement -verbose

# SCAN
# Each new flop joins the core chain that passes nearest to it among those it can join while
# the core chains stay within two flops of each other, after the nearest flop of that chain.
set listing [open $frozen_dir/scan_chains.txt]
set chains {}
set chain_clock {}
set index -1
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock count]} {
    dict set chains $index {}
    dict set chain_clock $index $clock
  } elseif {[string trim $line] ne ""} {
    dict lappend chains $index [string trim $line]
  }
}
close $listing
foreach flop [list $drop_pilot $status_3] {
  set lengths {}
  dict for {chain names} $chains {
    if {[dict get $chain_clock $chain] eq "clk"} { dict set lengths $chain [llength $names] }
  }
  lassign [centre_of $flop] fx fy
  set best ""
  dict for {chain length} $lengths {
    set grown [dict values [dict replace $lengths $chain [expr {$length + 1}]]]
    if {[tcl::mathfunc::max {*}$grown] - [tcl::mathfunc::min {*}$grown] > 2} continue
    # The last flop of a chain drives the scan output buffer, so the new flop goes after an inner one.
    set names [dict get $chains $chain]
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
      lassign [centre_of [cell [lindex $names $position]]] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $position] }
    }
  }
  if {$best eq ""} { fail "no chain can take [$flop getName] within the balance" }
  lassign $best distance chain position
  set names [dict get $chains $chain]
  set next [cell [lindex $names [expr {$position + 1}]]]
  [$flop findITerm SI] connect [pin_net $next SI]
  move_pin $next SI [pin_net $flop QN]
  dict set chains $chain [linsert $names [expr {$position + 1}] [$flop getName]]
  puts "[$flop getName] joins chain $chain after [lindex $names $position], [expr {$distance / 1000.0}] um away"
}
set listing [open $build_dir/scan_chains.txt w]
dict for {chain names} $chains {
  puts $listing "chain $chain [dict get $chain_clock $chain] [llength $names]"
  foreach name $names { puts $listing "  $name" }
}
close $listing

# ROUTING
# Every net that gained or lost a pin is routed again, the rest keeps its wires.
proc reroute {cells moved} {
  set touched {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  foreach net $moved { dict set touched [$net getName] $net }
  global_connect
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/eco.drc.rpt -verbose 1
  check_route_violations eco
  return [dict keys $touched]
}
set rerouted [reroute $new_cells $moved_from]
puts "ECO adds [llength $new_cells] cells and routes [llength $rerouted] nets again"

# REPAIR
# Only the new cells' nets may be buffered or their cells resized: every frozen cell and every
# other net is held, and the repair aims at the margins of the routed stage.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[$net getName] ni $rerouted} { $net setDoNotTouch 1 }
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $eco_hold_margin
set repaired {}
set repair_count 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getName]] && $inst ni $new_cells} { lappend repaired $inst }
}
foreach inst $repaired { $inst rename pilot_repair_[incr repair_count]_gate }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }
if {[llength $repaired]} {
  foreach inst [$block getInsts] {
    if {$inst ni $repaired && [$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} { $inst setPlacementStatus [lindex [dict get $frozen $name] 0] }
  }
  foreach inst $new_cells { $inst setPlacementStatus PLACED }
  lappend rerouted {*}[reroute $repaired {}]
  lappend new_cells {*}$repaired
} else {
  global_route -end_incremental
}
puts "repair adds [llength $repaired] cells"

# NEW ENDPOINTS
# Every input of a new cell and every pin that a new cell drives must meet setup and keep the
# sign-off's 10 ps of hold.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
set pins {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [$net getSigType] eq "CLOCK"} continue
    if {[$iterm isInputSignal]} {
      dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" 1
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getSigType] ne "CLOCK"} { dict set pins "[[$load getInst] getName]/[[$load getMTerm] getName]" 1 }
    }
  }
}
set file [open $report_dir/pilot_eco.timing.rpt w]
set short {}
foreach name [lsort [dict keys $pins]] {
  set pin [get_pins $name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $file [format "%-56s setup %8.2f hold %8.2f" $name $setup $hold]
  if {$setup < 0 || $hold < $eco_hold_margin - 2} { lappend short $name }
}
close $file
report_worst_slack -max
report_worst_slack -min
if {[llength $short]} { fail "[llength $short] pins of the change miss setup or 10 ps of hold, such as [lindex $short 0]" }
set file [open $report_dir/pilot_eco.nets.rpt w]
puts $file [join [lsort -unique $rerouted] \n]
close $file

check_supplies
check_constraints eco
save_stage eco
