source [file join [file dirname [info script]] util.tcl]

load_stage scan

set block [ord::get_db_block]

if {$pin_positions ne ""} {
  # FROZEN PINS
  # Every signal pin keeps the layer, centre and size that the top was built for.
  set file [open $pin_positions]
  set placed {}
  foreach line [split [read $file] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} { fail "$pin_positions names $name, which is no port" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    lappend placed $name
  }
  close $file
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} { fail "port [$bterm getName] has no frozen position" }
  }
  puts "Placed [llength $placed] pins at their frozen positions"
} else {
  # PIN REGIONS
  # Stream pins use the centre of the north and south edges, between the pin channels of the two
  # lanes' nearest banks. The west edge is used above the banks.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set lane0 [lindex [macro_instances $bank_master u_acc0.u_bank0.u_mem] 0]
  set lane1 [lindex [macro_instances $bank_master u_acc1.u_bank0.u_mem] 0]
  set centre_x0 [expr {double([[$lane0 getBBox] xMax]) / $dbu + $pin_channel}]
  set centre_x1 [expr {double([[$lane1 getBBox] xMin]) / $dbu - $pin_channel}]
  set west_y0 [expr {double([[$lane0 getBBox] yMax]) / $dbu + $macro_halo}]
  set west_y1 [expr {double([$die yMax]) / $dbu - $pin_corner_keepout}]

  set ports [open $build_dir/ports.txt w]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $ports "[$bterm getName] [$bterm getIoType]"
  }
  close $ports
  exec python3 [file join [file dirname [info script]] pin_order.py] $build_dir/ports.txt $build_dir/pin_constraints.tcl \
    [format %.2f-%.2f $centre_x0 $centre_x1] [format %.2f-%.2f $centre_x0 $centre_x1] [format %.2f-%.2f $west_y0 $west_y1]
  source $build_dir/pin_constraints.tcl

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance $pin_corner_keepout
}

save_stage pins
