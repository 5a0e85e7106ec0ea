source [file join [file dirname [info script]] util.tcl]

# OpenROAD ends a GUI session with status 0 whatever exit is given, so a fault here raises a Tcl
# error instead of calling fail. Highlights and display controls only work in a GUI session.
if {![gui::enabled]} { error "the pictures need openroad -gui" }

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build_dir/final.def

# VIEW
# The margin keeps the pin markers, which stand outside the die, in the picture.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set margin 3.0
set view [list -$margin -$margin [expr {$die_width + $margin}] [expr {$die_height + $margin}]]
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# ROUTED LAYOUT
# The supply straps are left out, so that the macros and the signal routing show.
save_image -area $view -width 1000 $report_dir/layout_routed.png

# PLACEMENT DENSITY AND ESTIMATED CONGESTION
gui::set_display_controls "Nets/*" visible false
save_image -area $view -width 800 -display_option {Heat\ Maps/Placement\ Density true} $report_dir/placement.png
save_image -area $view -width 800 -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) true} $report_dir/congestion.png

# UNITS
# Each unit gets a highlight group of its own. The colours are those of OpenROAD's fixed
# highlight palette, in which groups 6 and 9 are the same purple, so neither is used.
set units {
  u_in      {1  yellow    #ffff00}
  u_table   {8  orange    #ffa500}
  u_phasor  {3  magenta   #ff00ff}
  u_cmul    {12 pink      #ffc0cb}
  u_corr    {4  red       #ff0000}
  u_drift   {2  cyan      #00ffff}
  u_acc0    {0  green     #00ff00}
  u_acc1    {10 lime      #bfff00}
  u_out     {7  blue      #0000ff}
  u_regport {15 turquoise #40e0d0}
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible false

# Synthesis keeps the unit in the names of registers, clock gates and tie cells only. A
# highlighted cell is drawn although standard cells are hidden, so any other cell stays out.
set neutral {u_core_reset u_core_reset_cfg u_port_reset u_ref}   ;# reset synchronizers and the reference store's gate
set counts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} continue
  if {$unit in $neutral} continue
  if {![dict exists $units $unit]} { error "cell [$inst getName] belongs to no unit in the colour table" }
  gui::highlight_inst [$inst getName] [lindex [dict get $units $unit] 0]
  dict incr counts $unit
}
foreach unit [dict keys $units] {
  if {![dict exists $counts $unit]} { error "no cell of $unit is in the layout" }
}

# SPARE GROUPS
# A group's 27 cells take about 2 um, too small to see at this scale, so each group is also
# ringed in white at the centre of its cells.
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} continue
  gui::highlight_inst [$inst getName] 5
  lassign [$inst getLocation] x y
  dict lappend groups $group [list $x $y]
}
if {![dict size $groups]} { error "no spare group is in the layout" }
dict for {group places} $groups {
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  set centre [list [ord::dbu_to_microns [expr {round($x / [llength $places])}]] [ord::dbu_to_microns [expr {round($y / [llength $places])}]]]
  add_label -position $centre -anchor "center" -color white -size 12 "\u25cb"
}

# LEGEND
set legend_y [expr {-$margin - 8.0}]
set step [expr {$die_width / ([dict size $units] + 1)}]
set x 0.0
dict for {unit colour} $units {
  add_label -position [list $x $legend_y] -anchor "left center" -color [lindex $colour 2] -size 14 "\u2588"
  add_label -position [list [expr {$x + 7.5}] $legend_y] -anchor "left center" -color white -size 11 $unit
  set x [expr {$x + $step}]
}
add_label -position [list $x $legend_y] -anchor "left center" -color white -size 14 "\u25cb"
add_label -position [list [expr {$x + 7.5}] $legend_y] -anchor "left center" -color white -size 11 spares
set legend_view [lreplace $view 1 1 [expr {$legend_y - 5.0}]]
save_image -area $legend_view -width 1000 $report_dir/layout.png

# UNIT KEY
set file [open $report_dir/layout_units.txt w]
puts $file [format "%-10s %-10s %6s" unit colour cells]
dict for {unit colour} $units {
  puts $file [format "%-10s %-10s %6d" $unit [lindex $colour 1] [dict get $counts $unit]]
}
puts $file [format "%-10s %-10s %6d groups" spares white [dict size $groups]]
close $file
