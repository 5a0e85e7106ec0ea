source [file join [file dirname [info script]] util.tcl]

# OpenROAD ends a GUI session with status 0 whatever exit is given, so a fault raises a Tcl error.
if {![gui::enabled]} { error "the picture needs openroad -gui" }

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build_dir/final.def

# ECO CELLS
# The pilot check's cells carry the prefix pilot_, and its two flops the names that synthesis
# gave them. They are drawn in red.
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match pilot_* $name] || [string match {u_in.drop_pilot*} $name] || [string match {u_table.status\\\[3\\\]*} $name]} {
    lappend cells $inst
  }
}
if {[llength $cells] < 17} { error "found [llength $cells] of the pilot check's cells, expected at least 17" }

set xs {}
set ys {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend xs [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]
  lappend ys [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]
  gui::highlight_inst [$inst getName] 4
}
# The cells that the change joins, on nets of twelve pins or fewer, are drawn in another colour.
foreach inst $cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 12} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ni $cells} { gui::highlight_inst [$neighbour getName] 1 }
    }
  }
}
set margin 4.0
set view [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# VIEW
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
save_image -area $view -width 1400 $report_dir/pilot_eco.png
