source [file join [file dirname [info script]] util.tcl]

load_stage spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# Each scan flop is traced from its clock pin back through buffers and clock gates to a clock port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains {clk {} cfg_clk {}}
set second_stage {}
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[string match spare_* $name]} {
    incr spare_flops
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} { fail "scan flop $name is clocked from '$port'" }
  # A synchronizer's second stage follows its first stage in the chain, so that the first
  # stage's output reaches nothing but the second stage.
  if {[regexp {^(.*_sync)\.q\$} $name -> prefix]} {
    dict set second_stage $prefix $inst
    continue
  }
  dict lappend domains $port [list $inst {*}[centre $inst]]
}

# CHAIN ORDER
# A domain's flops are cut by height into bands of equal count. Each band is one chain: it runs
# east along its lower half and back west along its upper half, so that both ends lie near the
# scan ports on the west edge.
proc band_order {flops} {
  set flops [lsort -integer -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 1 [lrange $flops $half end]]
  return [concat $lower $upper]
}

proc with_second_stages {flops second_stage} {
  set chain {}
  foreach entry $flops {
    set inst [lindex $entry 0]
    lappend chain $inst
    if {[regexp {^(.*_sync)\.first_stage\$} [$inst getName] -> prefix] && [dict exists $second_stage $prefix]} {
      lappend chain [dict get $second_stage $prefix]
    }
  }
  return $chain
}

set chains {}
set core_flops [lsort -integer -index 2 [dict get $domains clk]]
set core_chains [expr {$scan_chain_count - 1}]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [with_second_stages [band_order [lrange $core_flops $first $last]] $second_stage]
}
lappend chains [with_second_stages [band_order [dict get $domains cfg_clk]] $second_stage]

set placed 0
foreach chain $chains { incr placed [llength $chain] }
set expected 0
foreach inst [$block getInsts] { if {[string match SDF* [[$inst getMaster] getName]]} { incr expected } }
if {$placed + $spare_flops != $expected} { fail "chains hold $placed of $expected scan flops with $spare_flops spares left out" }
puts "Scan flops: $placed in chains, $spare_flops spares left out"

# OLD SCAN OUTPUT DRIVERS
# The scan outputs are tied low until now. Their drivers are removed back to the tie cell.
proc remove_dead_drivers {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  $driver disconnect
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    if {[llength [$input getBTerms]]} continue
    if {[llength [$input getITerms]] == 1} { remove_dead_drivers $input }
    if {[llength [$input getITerms]] == 0} { odb::dbNet_destroy $input }
  }
}

# STITCHING
# SDFH has QN only, so the data is inverted at every flop along a chain.
set scan_enable [$block findNet scan_en]
set out_buffer [[ord::get_db] findMaster $scan_out_buffer]
set listing [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set source $scan_in
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $source
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_${index}_[incr links($index)]"]
      $qn connect $net
    }
    set source [$qn getNet]
  }
  remove_dead_drivers $scan_out
  set last [lindex $chain end]
  set driver [odb::dbInst_create $block $out_buffer "scan_out_driver_$index"]
  lassign [centre $last] x y
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
  [$driver findITerm A] connect $source
  [$driver findITerm Y] connect $scan_out
  puts $listing "chain $index [lindex {clk cfg_clk} [expr {$index == $core_chains}]] [llength $chain]"
  foreach inst $chain { puts $listing "  [$inst getName]" }
  puts "Chain $index: [llength $chain] flops"
  incr index
}
close $listing
global_connect

# SCAN ENABLE TREE AND LONG SCAN WIRES
estimate_parasitics -placement
repair_design
check_supplies
check_constraints scan_chains

report_worst_slack -max
report_worst_slack -min
save_stage scan_chains
write_verilog $build_dir/scan_chains.v
