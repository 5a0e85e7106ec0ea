source flow/util.tcl

# SETUP SLACK BY UNIT AND PATH CLASS
# Every clk endpoint's worst setup path at the slow corner, sorted into the path classes of the
# speed grade's closure plan by its end and start points. CLASS_STAGE names the saved stage to
# read; with CLASS_PLACE=1 the grid stage is placed again as the global placement stage places it,
# and timed before any repair. CLASS_PARASITICS is placement, global_route or spef (final stage).
# Writes $report_dir/classes_<name>.rpt, where CLASS_NAME defaults to the stage.
set stage [expr {[info exists ::env(CLASS_STAGE)] ? $::env(CLASS_STAGE) : "detail_place"}]
set parasitics [expr {[info exists ::env(CLASS_PARASITICS)] ? $::env(CLASS_PARASITICS) : "placement"}]
set name [expr {[info exists ::env(CLASS_NAME)] ? $::env(CLASS_NAME) : $stage}]
set place [expr {[info exists ::env(CLASS_PLACE)] && $::env(CLASS_PLACE)}]

if {$place} {
  load_stage grid
  buffer_ports -inputs -outputs
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  if {$stage in {clock_tree global_route detail_route eco final}} { set ::clock_tree_built 1 }
  load_stage $stage
}
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_route { estimate_parasitics -global_routing }
  spef { read_spef $build_dir/$stage.spef }
  default { fail "unknown parasitics $parasitics" }
}

# First match wins. Patterns are matched against the end point, then the start point.
set classes {
  stream    {end {^(s_axis_tready|m_axis_tvalid)$}}
  ports     {end {^(s_axis|m_axis|scan_out)} start {^(s_axis|m_axis|scan_in)}}
  checks    {end {^u_table\.access_rdata}}
  loop      {end {^u_corr\.}}
  cordic    {end {^u_drift\.g_cordic}}
  products  {end {^u_cmul\.}}
  bank      {end {^u_acc[01]\.(u_bank|g_bank)} start {^u_acc[01]\.u_bank}}
  ramp      {end {^u_phasor\.}}
  output    {end {^u_out\.}}
}

proc classify {start end} {
  foreach {class rules} $::classes {
    if {[dict exists $rules end] && [regexp [dict get $rules end] $end]} { return $class }
    if {[dict exists $rules start] && [regexp [dict get $rules start] $start]} { return $class }
  }
  return other
}

proc unit_of {pin} {
  if {[regexp {^(u_[a-z0-9_]+)\.} $pin -> unit]} { return $unit }
  if {[regexp {^spare_} $pin]} { return spares }
  return top
}

set period [expr {[get_property [get_clocks clk] period]}]
set ends [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max $period]
set stats {}
set worst {}
set total 0
foreach end $ends {
  set clock [get_name [$end target_clk]]
  if {$clock ne "clk"} continue
  set slack [expr {[$end slack] * 1e12}]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  set class [classify $start $finish]
  set unit [unit_of $finish]
  set key "$class $unit"
  if {![dict exists $stats $key]} { dict set stats $key [list 0 0 1e9 "" ""] }
  lassign [dict get $stats $key] count failing least least_start least_end
  incr count
  if {$slack < 0} { incr failing }
  if {$slack < $least} { set least $slack; set least_start $start; set least_end $finish }
  dict set stats $key [list $count $failing $least $least_start $least_end]
  incr total
}

set file [open $report_dir/classes_$name.rpt w]
puts $file "stage $stage, parasitics $parasitics, placed again [expr {$place ? "yes" : "no"}], clk period $period ps"
puts $file "clk endpoints read: $total (slack within one period)"
puts $file [format "%-9s %-10s %9s %8s %9s  %s" class unit endpoints failing "worst ps" "worst path"]
set rows {}
dict for {key values} $stats { lappend rows [concat $key $values] }
foreach row [lsort -real -index 4 $rows] {
  lassign $row class unit count failing least start finish
  puts $file [format "%-9s %-10s %9d %8d %9.1f  %s -> %s" $class $unit $count $failing $least $start $finish]
}

# CLOCK INSERTION
# The mean arrival of clk at its registers' clock pins, and the part of it that the 5% derates
# could take from a path whose launch and capture share none of the tree.
if {$stage in {clock_tree global_route detail_route eco final}} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count} {
    set mean [expr {$sum / $count}]
    puts $file [format "clk insertion, mean over %d clock pins: %.1f ps; 10%% of it (late +5%% on launch, early -5%% on capture): %.1f ps" $count $mean [expr {0.1 * $mean}]]
  }
}
close $file
puts "classes written to $report_dir/classes_$name.rpt"
