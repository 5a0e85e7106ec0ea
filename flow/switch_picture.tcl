source [file join [file dirname [info script]] util.tcl]

# OpenROAD ends a GUI session with status 0 whatever exit is given, so a fault here raises a Tcl
# error instead of calling fail.
if {![gui::enabled]} { error "the pictures need openroad -gui" }

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build_dir/final.def
set block [ord::get_db_block]

# USED SPARES AND REROUTED NETS
set used {}
set listing [open eco/spares_used.txt]
foreach line [split [read $listing] \n] {
  if {![regexp {^(spare_\S+) switch (.*)$} $line -> name function]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "used spare $name is not in the layout" }
  lappend used $inst
}
close $listing
if {![llength $used]} { error "eco/spares_used.txt lists no spare" }
set listing [open $build_dir/switch_nets.txt]
set nets [split [string trim [read $listing]] \n]
close $listing

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $nets {
  if {[$block findNet $name] eq "NULL"} { error "rerouted net $name is not in the layout" }
  gui::highlight_net $name 1
}
foreach inst $used { gui::highlight_inst [$inst getName] 0 }

# WHOLE BLOCK
# Nets and cells are hidden but for the highlights: the rerouted nets in yellow and the used
# spares marked red.
set die [$block getDieArea]
set view [list -3 -3 [expr {[ord::dbu_to_microns [$die xMax]] + 3}] [expr {[ord::dbu_to_microns [$die yMax]] + 3}]]
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
foreach inst $used {
  set box [$inst getBBox]
  set centre [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  add_label -position $centre -anchor "center" -color red -size 14 "\u25cf"
}
save_image -area $view -width 1000 $report_dir/layout_switch.png

# CLOSE-UP
# The box round the cells that the rerouted nets connect, with cells and wiring shown.
set x0 ""
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      continue
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}
gui::set_display_controls "Instances/StdCells/*" visible true
set area [list [expr {[ord::dbu_to_microns $x0] - 3}] [expr {[ord::dbu_to_microns $y0] - 3}] \
  [expr {[ord::dbu_to_microns $x1] + 3}] [expr {[ord::dbu_to_microns $y1] + 3}]]
save_image -area $area -width 1400 $report_dir/layout_switch_closeup.png
