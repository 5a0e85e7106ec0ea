source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] switch_settings.tcl]

# START
# Release 1.3's routed database is read from the base flow's folder and never written back.
set base_dir $::env(BASE_DIR)
read_libraries slow
read_db $base_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NETLIST ACCESS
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

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
  regexp {^(BUF|INV)x} [[$inst getMaster] getName]
}

# Metal and via layers that each net's wiring uses now.
proc net_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $layers }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach box [$via getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  return [lsort [dict keys $layers]]
}

proc on_held_layer {net} {
  foreach layer [net_layers $net] {
    if {$layer in $::eco_held_layers} { return 1 }
  }
  return 0
}

# LOGIC FUNCTIONS
# A net's function of a few named registers is its truth table, held as one integer with a bit
# for each assignment. Cells are evaluated from their Liberty functions, and the walk fails on
# any register or port outside the set.
proc begin_truth {registers} {
  global truth variable_mask full_mask
  set truth {}
  set variable_mask {}
  set count [llength $registers]
  set full_mask [expr {(1 << (1 << $count)) - 1}]
  for {set index 0} {$index < $count} {incr index} {
    set mask 0
    for {set assignment 0} {$assignment < (1 << $count)} {incr assignment} {
      if {($assignment >> $index) & 1} { set mask [expr {$mask | (1 << $assignment)}] }
    }
    dict set variable_mask [[cell [lindex $registers $index]] getName] $mask
  }
}

proc liberty_function {master pin} {
  global functions
  set key $master/$pin
  if {![info exists functions($key)]} {
    set functions($key) [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
  }
  return $functions($key)
}

proc net_truth {net {depth 0}} {
  global truth variable_mask full_mask
  set name [$net getName]
  if {[dict exists $truth $name]} { return [dict get $truth $name] }
  if {$depth > 12} { return -code error "too deep" }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} { return -code error "undriven" }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isSequential]} {
    if {![dict exists $variable_mask [$inst getName]]} { return -code error "outside" }
    set value [dict get $variable_mask [$inst getName]]
    if {$pin eq "QN"} { set value [expr {~$value & $full_mask}] }
  } else {
    set function [liberty_function $master $pin]
    if {$function eq ""} { return -code error "no function" }
    set expression [string map {! ~ * & + |} $function]
    foreach input [$inst getITerms] {
      if {![$input isInputSignal]} continue
      set input_net [$input getNet]
      if {$input_net eq "NULL"} { return -code error "open input" }
      set values([[$input getMTerm] getName]) [net_truth $input_net [expr {$depth + 1}]]
    }
    regsub -all {\m([A-Z][A-Z0-9]*)\M} $expression {$values(\1)} expression
    set value [expr [subst -nocommands $expression]]
    set value [expr {$value & $full_mask}]
  }
  dict set truth $name $value
  return $value
}

# The literals of a net whose function is one product of them, as register-value pairs, or an
# empty list.
proc product_literals {value registers} {
  global variable_mask full_mask
  if {$value == 0} { return {} }
  set literals {}
  set free 0
  foreach register $registers {
    set register [[cell $register] getName]
    set mask [dict get $variable_mask $register]
    if {($value & $mask) == $value} {
      lappend literals [list $register 1]
    } elseif {($value & $mask) == 0} {
      lappend literals [list $register 0]
    } else {
      incr free
    }
  }
  set product $full_mask
  foreach literal $literals {
    lassign $literal register level
    set mask [dict get $variable_mask $register]
    set product [expr {$product & ($level ? $mask : ~$mask)}]
  }
  if {($product & $full_mask) != $value} { return {} }
  return $literals
}

# Nets reached from the registers through at most a few gates.
proc fanout_nets {registers depth} {
  set nets {}
  set front {}
  foreach name $registers {
    foreach iterm [[cell $name] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
  }
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $front {
      if {[dict exists $nets [$net getName]]} continue
      dict set nets [$net getName] $net
      foreach iterm [input_pins $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} continue
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set front $next
  }
  return [dict values $nets]
}

# PILOT ERROR TERM
# drop_pilot's next state is an AND of the pilot-error term with the valid and range terms. The
# pilot-error term is the input of that gate whose function depends on the lookup registers of
# the symbol, the two DMRS symbols and the DMRS flag alone, and is their pilot error. Its other
# load must lead to the skid entries' good bit alone.
set lookup_registers [list {u_in.look_dmrs$_DFF_P_}]
foreach field {look_symbol look_dmrs1 look_dmrs2} {
  foreach bit {0 1 2 3} { lappend lookup_registers "u_in.$field\[$bit\]\$_DFF_P_" }
}
foreach name $lookup_registers { cell $name }
begin_truth $lookup_registers
set pilot_error_value 0
for {set assignment 0} {$assignment < (1 << 13)} {incr assignment} {
  set field {}
  foreach index {1 5 9} { lappend field [expr {($assignment >> $index) & 15}] }
  lassign $field symbol dmrs1 dmrs2
  if {($assignment & 1) && $symbol != $dmrs1 && $symbol != $dmrs2} {
    set pilot_error_value [expr {$pilot_error_value | (1 << $assignment)}]
  }
}
set drop_pilot [cell {u_in.drop_pilot$_SDFF_PP0_}]
set drop_gate [driver [pin_net $drop_pilot D]]
set pilot_error ""
foreach iterm [$drop_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[catch {net_truth [$iterm getNet]} value]} continue
  if {$value == $pilot_error_value} { set pilot_error [$iterm getNet] }
}
if {$pilot_error eq ""} { fail "no input of drop_pilot's gate [$drop_gate getName] is the pilot-error term" }
set good_loads {}
foreach iterm [input_pins $pilot_error] {
  if {[$iterm getInst] ne $drop_gate} { lappend good_loads $iterm }
}
if {[llength $good_loads] != 1} { fail "the pilot-error net [$pilot_error getName] has [llength $good_loads] loads besides drop_pilot's gate" }
set net [pin_net [[lindex $good_loads 0] getInst] Y]
for {set level 0} {$level < 4 && [llength [input_pins $net]] == 1} {incr level} {
  set net [pin_net [[lindex [input_pins $net] 0] getInst] Y]
}
set good_flops {}
foreach iterm [input_pins $net] { lappend good_flops [[$iterm getInst] getName] }
set expected {}
foreach entry {0 1 2 3} { lappend expected [[cell "u_in.g_skid\[$entry\].entry\[121\]\$_DFF_P_"] getName] }
if {[lsort $good_flops] ne [lsort $expected]} { fail "the pilot-error term's other load reaches [join $good_flops], not the skid entries' good bit" }
puts "pilot-error term [$pilot_error getName] from [$drop_gate getName], also reaching the good bit through [[[lindex $good_loads 0] getInst] getName]"

# ADDRESS DECODE
# CHECKS is word 0x803. Bits 11 to 2 of the address are taken from existing decode nets whose
# functions are products of the address registers' literals, fewest nets first, and bits 1 and
# 0 from the registers' own outputs.
set address_registers {}
for {set bit 0} {$bit < 12} {incr bit} { lappend address_registers "u_regport.address_q\[$bit\]\$_DFF_P_" }
set checks_address 0x803
set wanted {}
for {set bit 2} {$bit < 12} {incr bit} { dict set wanted [[cell [lindex $address_registers $bit]] getName] [expr {($checks_address >> $bit) & 1}] }
begin_truth $address_registers
set products {}
foreach net [fanout_nets $address_registers 6] {
  if {[catch {net_truth $net} value]} continue
  set literals [product_literals $value $address_registers]
  if {![llength $literals]} continue
  set covered {}
  set consistent 1
  foreach literal $literals {
    lassign $literal register level
    if {![dict exists $wanted $register] || [dict get $wanted $register] != $level} { set consistent 0 }
    lappend covered $register
  }
  if {$consistent && ![on_held_layer $net]} { lappend products [list $net $covered] }
}
set upper_decode {}
foreach first $products {
  lassign $first net covered
  if {[llength $covered] == [dict size $wanted]} { set upper_decode [list $net] }
}
if {![llength $upper_decode]} {
  foreach first $products {
    foreach second $products {
      set union [lsort -unique [concat [lindex $first 1] [lindex $second 1]]]
      if {[llength $union] != [dict size $wanted]} continue
      set pair [list [lindex $first 0] [lindex $second 0]]
      set pins [expr {[llength [[lindex $pair 0] getITerms]] + [llength [[lindex $pair 1] getITerms]]}]
      if {![llength $upper_decode] || $pins < [lindex $upper_decode 2]} { set upper_decode [list {*}$pair $pins] }
    }
  }
  set upper_decode [lrange $upper_decode 0 1]
}
if {![llength $upper_decode]} { fail "no one or two decode nets give address bits 11 to 2 of CHECKS" }
set address_0_n [pin_net [cell [lindex $address_registers 0]] QN]
set address_1_n [pin_net [cell [lindex $address_registers 1]] QN]
set access_n [pin_net [cell {u_regport.access_q$_SDFF_PP0_}] QN]
set write_n [pin_net [cell {u_regport.write_enable_q$_DFF_P_}] QN]
set write_data_0_n [pin_net [cell {u_regport.write_data_q[0]$_DFF_P_}] QN]
puts "address bits 11 to 2 of 0x803 from [join [lmap net $upper_decode {$net getName}]]"

# READ DATA
set read_flop [cell {u_table.access_rdata[0]$_DFF_P_}]
set read_next [pin_net $read_flop D]

# SPARE CELLS
# Groups are found by their cells' names. A spare is free while every input sits on its
# group's tie net; each function takes the free spare of its kind in the group nearest to the
# cells that it connects with.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group kind index]} continue
  dict lappend groups $group $inst
}
set group_centre {}
dict for {group members} $groups {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  dict set group_centre $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc is_free {inst} {
  if {[info exists ::taken([$inst getName])]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_tielo_*_net [$net getName]]} { return 0 }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

proc take_spare {kind anchor {flavour ""}} {
  global groups group_centre
  set best ""
  dict for {group members} $groups {
    foreach inst $members {
      if {![string match "${group}_${kind}_*" [$inst getName]] || ![is_free $inst]} continue
      if {$flavour ne "" && ![string match *_$flavour [[$inst getMaster] getName]]} continue
      set gap [distance $anchor [dict get $group_centre $group]]
      if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $inst] }
    }
  }
  if {$best eq ""} { fail "no free spare of kind $kind" }
  set inst [lindex $best 1]
  set ::taken([$inst getName]) 1
  return $inst
}

# Centre of the placed cells on the given nets, leaving out wide nets.
proc anchor_of {nets fallback} {
  set xs {}
  set ys {}
  foreach net $nets {
    if {[llength [$net getITerms]] > 12} continue
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} { return $fallback }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# PLAN
# Each used spare is listed with its function and its pin connections. New nets are named after
# the function that they carry.
set plan {}
set new_nets {}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] switch_$name]
  $net setSigType SIGNAL
  lappend ::new_nets $net
  return $net
}

proc use {kind function connections fallback {flavour ""}} {
  set existing {}
  dict for {pin net} $connections {
    if {[lsearch -exact $::new_nets $net] < 0} { lappend existing $net }
  }
  set inst [take_spare $kind [anchor_of $existing $fallback] $flavour]
  lappend ::plan [list $inst $function $connections]
  return $inst
}

set table_anchor [anchor_of [list $read_next [pin_net [cell {u_table.status[0]$_SDFF_PP0_}] D]] {0 0}]

# CHECKS register: pilot_off is the spare flop's true value, which only its QN gives. Read data
# bit 0 comes late from the table's read multiplexer, so its OR with the CHECKS term takes the
# low-threshold NOR and inverter of the nearest group, chosen first.
set pilot_off_n [new_net pilot_off_n]
set checks_select_n [new_net checks_select_n]
set address_low [new_net address_low]
set checks_write [new_net checks_write]
set checks_write_n [new_net checks_write_n]
set pilot_off_next_n [new_net pilot_off_next_n]
set pilot_off_reset [new_net pilot_off_reset]
set read_term [new_net read_term]
set read_any_n [new_net read_any_n]
set read_checks [new_net read_checks]
set pilot_error_checked [new_net pilot_error_checked]

use nor2 "read data bit 0 or CHECKS, inverted" [dict create A $read_next B $read_term Y $read_any_n] $table_anchor L
use inv "read data bit 0 or CHECKS" [dict create A $read_any_n Y $read_checks] $table_anchor L
use nor2 "address bits 1 and 0 of CHECKS" [dict create A $address_1_n B $address_0_n Y $address_low] $table_anchor
if {[llength $upper_decode] == 2} {
  use nand3 "CHECKS address select, inverted" [dict create A [lindex $upper_decode 0] B [lindex $upper_decode 1] C $address_low Y $checks_select_n] $table_anchor
} else {
  use nand2 "CHECKS address select, inverted" [dict create A [lindex $upper_decode 0] B $address_low Y $checks_select_n] $table_anchor
}
use nor2 "CHECKS read term" [dict create A $checks_select_n B $pilot_off_n Y $read_term] $table_anchor
use nor3 "CHECKS write" [dict create A $checks_select_n B $access_n C $write_n Y $checks_write] $table_anchor
use inv "CHECKS write, inverted" [dict create A $checks_write Y $checks_write_n] $table_anchor
use ao22 "pilot_off next state, inverted" [dict create A1 $checks_write A2 $write_data_0_n B1 $checks_write_n B2 $pilot_off_n Y $pilot_off_next_n] $table_anchor
use and2 "pilot-error term gated by pilot_off" [dict create A $pilot_error B $pilot_off_n Y $pilot_error_checked] $table_anchor L
set flop [take_spare sdfh $table_anchor R]
set flop_centre [centre $flop]

# RESET
# The core's synchronized reset reaches the table through a tree of buffers and inverters from
# u_core_reset. Its nearest leaf net below the held layers is taken, whichever level it carries:
# with the released level the next state is ANDed with it, and with the asserted level the
# inverted next state is NORed with it, which is the same AND.
set reset_register [cell {u_core_reset.rst_out_n$_DFF_PN0_}]
begin_truth [list [$reset_register getName]]
set released [dict get $variable_mask [$reset_register getName]]
set reset_leaf ""
set front [list [pin_net $reset_register QN]]
set seen {}
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [input_pins $net] {
      set inst [$iterm getInst]
      if {[is_buffer $inst]} { lappend next [pin_net $inst Y] } else { set leaf 1 }
    }
    if {!$leaf || [on_held_layer $net]} continue
    set gap ""
    foreach iterm [$net getITerms] {
      set here [distance $flop_centre [centre [$iterm getInst]]]
      if {$gap eq "" || $here < $gap} { set gap $here }
    }
    if {$reset_leaf eq "" || $gap < [lindex $reset_leaf 0]} { set reset_leaf [list $gap $net] }
  }
  set front $next
}
if {$reset_leaf eq ""} { fail "no reset-tree leaf below the held layers" }
set reset_net [lindex $reset_leaf 1]
if {[net_truth $reset_net] == $released} {
  puts "reset from leaf [$reset_net getName] (released level), [expr {[lindex $reset_leaf 0] / double($dbu)}] um from the flop"
  set pilot_off_next [new_net pilot_off_next]
  use inv "pilot_off next state" [dict create A $pilot_off_next_n Y $pilot_off_next] $flop_centre
  use and2 "pilot_off reset" [dict create A $reset_net B $pilot_off_next Y $pilot_off_reset] $flop_centre
} else {
  puts "reset from leaf [$reset_net getName] (asserted level), [expr {[lindex $reset_leaf 0] / double($dbu)}] um from the flop"
  use nor2 "pilot_off reset" [dict create A $reset_net B $pilot_off_next_n Y $pilot_off_reset] $flop_centre
}

# CLOCK
# An ungated leaf of clk, reached from the port through buffers alone, that already clocks
# context-table registers.
set clock_leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [on_held_layer $net]} continue
  set table_sink 0
  set gap ""
  foreach iterm [input_pins $net] {
    set inst [$iterm getInst]
    if {[string match u_table.* [$inst getName]] && [[$inst getMaster] isSequential]} { set table_sink 1 }
    set here [distance $flop_centre [centre $inst]]
    if {$gap eq "" || $here < $gap} { set gap $here }
  }
  if {!$table_sink} continue
  set source $net
  set ungated 1
  while {![llength [$source getBTerms]]} {
    set inst [driver $source]
    if {![string match BUF* [[$inst getMaster] getName]]} { set ungated 0; break }
    set source [pin_net $inst A]
  }
  if {!$ungated || [[lindex [$source getBTerms] 0] getName] ne "clk"} continue
  if {$clock_leaf eq "" || $gap < [lindex $clock_leaf 0]} { set clock_leaf [list $gap $net] }
}
if {$clock_leaf eq ""} { fail "no ungated clk leaf that clocks the context table lies below the held layers" }
set clock_net [lindex $clock_leaf 1]
puts "clock from leaf [$clock_net getName], [expr {[lindex $clock_leaf 0] / double($dbu)}] um from the flop"

# SCAN
# The flop joins the core chain that passes nearest to it, after an inner flop, as long as the
# core chains stay within two flops of each other. Its scan enable is that of the flop that it
# follows.
set listing [open $base_dir/scan_chains.txt]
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
set lengths {}
dict for {chain names} $chains {
  if {[dict get $chain_clock $chain] eq "clk"} { dict set lengths $chain [llength $names] }
}
set best ""
dict for {chain length} $lengths {
  set grown [dict values [dict replace $lengths $chain [expr {$length + 1}]]]
  if {[tcl::mathfunc::max {*}$grown] - [tcl::mathfunc::min {*}$grown] > 2} continue
  set names [dict get $chains $chain]
  for {set position 0} {$position < [llength $names] - 1} {incr position} {
    set before [cell [lindex $names $position]]
    set after [cell [lindex $names [expr {$position + 1}]]]
    set gap [distance $flop_centre [centre $before]]
    if {$best ne "" && $gap >= [lindex $best 0]} continue
    if {[on_held_layer [pin_net $before QN]] || [on_held_layer [pin_net $before SE]]} continue
    set best [list $gap $chain $position]
  }
}
if {$best eq ""} { fail "no core chain can take the flop within the balance and below the held layers" }
lassign $best gap chain position
set names [dict get $chains $chain]
set chain_before [cell [lindex $names $position]]
set chain_after [cell [lindex $names [expr {$position + 1}]]]
puts "scan: chain $chain after [$chain_before getName], [expr {$gap / double($dbu)}] um away"
lappend plan [list $flop "pilot_off register (CHECKS bit 0)" [dict create D $pilot_off_reset CLK $clock_net \
  SE [pin_net $chain_before SE] SI [pin_net $chain_before QN] QN $pilot_off_n]]

# CUTS
# The gated pilot-error term takes over both loads of the old one, and read data bit 0 takes the
# CHECKS term besides its old next state.
set moves {}
foreach iterm [input_pins $pilot_error] { lappend moves [list $iterm $pilot_error_checked] }
lappend moves [list [$read_flop findITerm D] $read_checks]
lappend moves [list [$chain_after findITerm SI] $pilot_off_n]

# HELD LAYERS
# Every existing net that gains or loses a pin is listed with the layers that it uses now,
# before anything is connected, and none may touch a held layer. The check's demonstration
# holds more layers here alone, after the taps are chosen.
if {[info exists ::env(SWITCH_DEMO_HELD)]} { lappend eco_held_layers {*}$::env(SWITCH_DEMO_HELD) }
set touched {}
foreach step $plan {
  lassign $step inst function connections
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} { dict set touched [[$iterm getNet] getName] [$iterm getNet] }
  }
  dict for {pin net} $connections {
    if {[lsearch -exact $new_nets $net] < 0} { dict set touched [$net getName] $net }
  }
}
foreach move $moves {
  lassign $move iterm net
  dict set touched [[$iterm getNet] getName] [$iterm getNet]
}
set report [open $report_dir/switch_taps.rpt w]
set held {}
dict for {name net} [lsort -stride 2 -index 0 $touched] {
  set layers [net_layers $net]
  puts $report [format "%-36s %3d pins  %s" $name [llength [$net getITerms]] [join $layers " "]]
  if {[on_held_layer $net]} { lappend held $name }
}
close $report
puts "[dict size $touched] existing nets gain or lose pins"
if {[llength $held]} { fail "nets on held layers would be rewired: [join $held]" }

# CONNECT
# Spare gates and tie nets are marked so that no repair touches them. The marks are lifted
# while they are rewired and set again after.
set marked {}
foreach step $plan {
  set inst [lindex $step 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} { dict set marked [[$iterm getNet] getName] [$iterm getNet] }
  }
  if {[$inst isDoNotTouch]} { dict set marked [$inst getName] $inst }
}
dict for {name object} $marked { $object setDoNotTouch 0 }
foreach move $moves {
  lassign $move iterm net
  $iterm disconnect
  $iterm connect $net
}
foreach step $plan {
  lassign $step inst function connections
  dict for {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [string match spare_*_tielo_*_net [[$iterm getNet] getName]]} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
}

dict for {name object} $marked { $object setDoNotTouch 1 }

# USED SPARES
# The list must equal the committed one, which the floorplan check reads on the ECO's layout.
set used [open $build_dir/spares_used.txt w]
puts $used "# spare name, then the ECO and the function that it serves"
foreach step [lsort -index 0 -command compare_names $plan] {
  lassign $step inst function
  puts $used "[$inst getName] switch $function"
}
close $used
if {[catch {exec diff $build_dir/spares_used.txt eco/spares_used.txt} difference]} {
  puts $difference
  fail "the used spares differ from eco/spares_used.txt"
}

# SCAN CHAINS
set names [linsert $names [expr {$position + 1}] [$flop getName]]
dict set chains $chain $names
set listing [open $build_dir/scan_chains.txt w]
dict for {index members} $chains {
  puts $listing "chain $index [dict get $chain_clock $index] [llength $members]"
  foreach name $members { puts $listing "  $name" }
}
close $listing

# UNROUTE
# The changed nets lose their wiring, and the new ones have none. The router takes them all.
set changed [concat [dict values $touched] $new_nets]
set listing [open $build_dir/switch_nets.txt w]
foreach net [lsort -command compare_names $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  puts $listing [$net getName]
}
close $listing
puts "ECO uses [llength $plan] spare cells and routes [llength $changed] nets again"

check_placement -verbose
save_stage switch_edit
