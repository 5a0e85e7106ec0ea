source [file join [file dirname [info script]] util.tcl]

load_stage pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 along the rows, straps from M5 up to M9, and the block's supply pins on M9.
define_pdn_grid -name core -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $grid_rail_width -followpins
# Straps on the pin layers (M5 to M7) stop at the core edge to keep clear of the signal pins.
# Only the M9 straps run out to the die edge, where they become the supply pins.
dict for {layer strap} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset] {*}[expr {$layer eq $grid_pin_layer ? "-extend_to_boundary" : ""}]
}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules,
# so those two connections get an explicit cut pitch.
set lower M1
foreach upper {M2 M5 M6 M7 M8 M9} {
  if {[dict exists $grid_cut_pitch $lower]} {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch [dict get $grid_cut_pitch $lower]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper]
  }
  set lower $upper
}

# MACRO GRIDS
# The macros' supply pins are M4 bars across their width, so M5 straps cross them and join the
# core grid's M6 straps.
foreach {name master strap} [list banks $bank_master $macro_strap state $state_master $state_strap] {
  define_pdn_grid -macro -cells $master -name $name -halo $macro_grid_halo -grid_over_boundary
  add_pdn_stripe -grid $name -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}

pdngen

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/grid.$net.rpt
}

save_stage grid
