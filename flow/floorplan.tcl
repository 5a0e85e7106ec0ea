source [file join [file dirname [info script]] util.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints
check_constraints floorplan

# CORE SIZE
# The core is sized for the scan netlist: each flop counts with the area of its scan twin.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set twin {}
foreach {plain scan} $scan_cells { dict set twin $plain $scan }
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> base corner] && [dict exists $twin $base]} {
    set scan_master [$db findMaster [dict get $twin $base]_$corner]
    set area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set row_height 0.27
set site_width 0.054
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_height [expr {2 * $row_height * ceil(sqrt($core_area / $core_aspect) / (2 * $row_height))}]
  set core_width [expr {$site_width * ceil($core_aspect * $core_height / $site_width)}]
}
set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$die_margin + $core_width}]
set core_y1 [expr {$die_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $die_margin}] [expr {$core_y1 + $die_margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set summary [open $report_dir/floorplan.rpt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f %.3f" $core_width $core_height]
puts $summary [format "utilization %.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $summary

# ACCUMULATION BANKS
# Lane 0 sits at the west end with its pins turned east (MY), lane 1 mirrors it at the east end
# (R0). Bank 0 of each lane is nearest the centre, and every bank has a pin channel in front.
proc um {value} { expr {round($value * $::dbu)} }
set bank [$db findMaster $bank_master]
set bank_width [expr {double([$bank getWidth]) / $dbu}]
set bank_height [expr {double([$bank getHeight]) / $dbu}]
set bank_step [expr {$bank_width + $pin_channel}]
set channels {}
foreach lane {0 1} {
  set banks [macro_instances $bank_master "u_acc$lane.u_bank*.u_mem"]
  if {[llength $banks] != 4} { fail "lane $lane has [llength $banks] banks" }
  foreach inst $banks {
    regexp {u_bank(\d+)} [$inst getName] -> index
    set outward [expr {3 - $index}]
    if {$lane == 0} {
      set x [expr {$core_x0 + $outward * $bank_step}]
      set orientation MY
      set pins_x [expr {$x + $bank_width}]
      lappend channels [list $pins_x [expr {$pins_x + $pin_channel}]]
    } else {
      set x [expr {$core_x1 - $outward * $bank_step - $bank_width}]
      set orientation R0
      lappend channels [list [expr {$x - $pin_channel}] $x]
    }
    place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation $orientation
  }
}

# REFERENCE AND STATE MACROS
# Both stand at mid-height in the centre with their pins facing each other across the gap
# that takes the context register file, the reference turned east and the state macro west.
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set reference [macro_instances $bank_master u_ref.u_mem]
set state [macro_instances $state_master u_drift.u_state.u_mem]
if {[llength $reference] != 1 || [llength $state] != 1} { fail "reference or state macro not found" }
set state_cell [$db findMaster $state_master]
set state_height [expr {double([$state_cell getHeight]) / $dbu}]
place_macro -macro_name [[lindex $reference 0] getName] -orientation MY \
  -location [list [expr {$centre_x - $centre_gap / 2 - $bank_width}] [expr {$centre_y - $bank_height / 2}]]
place_macro -macro_name [[lindex $state 0] getName] -orientation R0 \
  -location [list [expr {$centre_x + $centre_gap / 2}] [expr {$centre_y - $state_height / 2}]]

# KEEP-OUTS
# Each macro gets a halo. The rest of each bank's pin channel is a soft blockage, so that global
# placement keeps logic out while legalization can still put hold buffers there.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst setPlacementStatus FIRM
  set halo [um $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach channel $channels {
  lassign $channel x0 x1
  set blockage [odb::dbBlockage_create $block [um $x0] [um $core_y0] [um $x1] [um [expr {$core_y0 + $bank_height}]]]
  $blockage setSoft
}
check_macros

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage floorplan
