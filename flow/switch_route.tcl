source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] switch_settings.tcl]

# SCRATCH SESSION
# The router moves wiring that an ECO never touched, the clock root included, so the changed
# nets are routed in a session of their own, read from the edited DEF. Every other net there is
# made special, with its wiring turned into special shapes that the router only avoids.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build_dir/switch_edit.def
set block [ord::get_db_block]

set listing [open $build_dir/switch_nets.txt]
set changed {}
foreach name [split [string trim [read $listing]] \n] { dict set changed $name 1 }
close $listing

# HELD NETS
set held 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} { fail "changed net [$net getName] still has wiring" }
    continue
  }
  if {[$net isSpecial]} continue
  $net setSpecial
  incr held
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
puts "[dict size $changed] nets to route, $held nets held as special wiring"

# ROUTE
set_routing_layers -signal $eco_route_bottom-$eco_route_top
global_route -congestion_report_file $report_dir/switch_route.congestion.rpt
detailed_route -bottom_routing_layer $eco_route_bottom -top_routing_layer $eco_route_top \
  -output_drc $report_dir/switch_route.drc.rpt -verbose 1
check_route_violations switch_route

foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} { fail "net $name was not routed" }
}
write_def $build_dir/switch_scratch.def
