source [file join [file dirname [info script]] util.tcl]

load_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# ROW SEGMENTS
# Rows are cut round the macros and their halos, so a site outside every segment is taken.
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set index [expr {($y - $core_y0) / $row_height}]
  set first [expr {($x - $core_x0) / $site_width}]
  lappend segments($index) [list $first [expr {$first + [$row getSiteCount]}]]
  set orientation($index) [$row getOrient]
}
set row_count [llength [array names segments]]

# OCCUPIED SITES
# Global placement is not yet legal, so each cell takes the sites under it in its nearest row.
# The banks' pin channels count as taken.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set index [expr {round(double([$box yMin] - $core_y0) / $row_height)}]
  set first [expr {int(floor(double([$box xMin] - $core_x0) / $site_width))}]
  set last [expr {int(ceil(double([$box xMax] - $core_x0) / $site_width))}]
  for {set s $first} {$s < $last} {incr s} { set used($index,$s) 1 }
}
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set first [expr {int(floor(double([$box xMin] - $core_x0) / $site_width))}]
  set last [expr {int(ceil(double([$box xMax] - $core_x0) / $site_width))}]
  set bottom [expr {int(floor(double([$box yMin] - $core_y0) / $row_height))}]
  set top [expr {int(ceil(double([$box yMax] - $core_y0) / $row_height))}]
  for {set index $bottom} {$index < $top} {incr index} {
    for {set s $first} {$s < $last} {incr s} { set used($index,$s) 1 }
  }
}

proc in_channel {x y} {
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

# Free runs of sites in one row between two site indices.
proc free_runs {index low high} {
  global segments used
  set runs {}
  if {![info exists segments($index)]} { return $runs }
  foreach segment $segments($index) {
    lassign $segment first last
    set start ""
    set end [expr {min($last, $high)}]
    for {set s [expr {max($first, $low)}]} {$s <= $end} {incr s} {
      set free [expr {$s < $end && ![info exists used($index,$s)]}]
      if {$free && $start eq ""} {
        set start $s
      } elseif {!$free && $start ne ""} {
        lappend runs [list $start $s]
        set start ""
      }
    }
  }
  return $runs
}

# GRID
lassign $spare_grid columns rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]
set radius_sites [expr {round($spare_radius * $dbu / $site_width)}]
set radius_rows [expr {round($spare_radius * $dbu / $row_height)}]
set points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($core_x0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($core_y0 + ($row + 0.5) * $pitch_y)}]
    set index [expr {int(($y - $core_y0) / $row_height)}]
    set s [expr {int(($x - $core_x0) / $site_width)}]
    set inside 0
    foreach segment [expr {[info exists segments($index)] ? $segments($index) : {}}] {
      lassign $segment first last
      if {$s >= $first && $s < $last} { set inside 1 }
    }
    if {!$inside || [in_channel $x $y]} continue
    lappend points [list $column $row $x $y]
  }
}

# GROUPS
# The widest cells go first, each on the free sites nearest the grid point.
set cells {}
foreach {kind entry} $spare_kinds {
  set base [lindex $entry 0]
  set index 0
  foreach flavour [lrange $entry 1 end] {
    lappend cells [list $kind $index ${base}_ASAP7_75t_$flavour]
    incr index
  }
}
set tie_base [lindex $spare_tie 0]
set tie_count [expr {[llength $spare_tie] - 1}]
set index 0
foreach flavour [lrange $spare_tie 1 end] {
  lappend cells [list tielo $index ${tie_base}_ASAP7_75t_$flavour]
  incr index
}
proc master_width {entry} { [[ord::get_db] findMaster [lindex $entry 2]] getWidth }
set cells [lsort -command {apply {{a b} {expr {[master_width $b] - [master_width $a]}}}} $cells]

set report [open $report_dir/spares.rpt w]
puts $report [format "grid %d x %d, pitch %.3f x %.3f um, %d groups" $columns $rows \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] [llength $points]]
set group 0
set spares {}
foreach point $points {
  lassign $point column row gx gy
  set name [format "spare_%02d" $group]
  set centre_site [expr {double($gx - $core_x0) / $site_width}]
  set centre_row [expr {double($gy - $core_y0) / $row_height - 0.5}]
  set farthest 0.0
  set members {}
  set low [expr {int($centre_site) - $radius_sites}]
  set high [expr {int($centre_site) + $radius_sites}]
  array unset runs
  for {set r [expr {int($centre_row) - $radius_rows}]} {$r <= int($centre_row) + $radius_rows} {incr r} {
    set runs($r) [free_runs $r $low $high]
  }
  foreach entry $cells {
    lassign $entry kind index master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no cell $master_name" }
    set width [expr {[$master getWidth] / $site_width}]
    set best ""
    for {set r [expr {int($centre_row) - $radius_rows}]} {$r <= int($centre_row) + $radius_rows} {incr r} {
      foreach run $runs($r) {
        lassign $run first last
        if {$last - $first < $width} continue
        set s [expr {max($first, min($last - $width, round($centre_site - $width / 2.0)))}]
        set distance [expr {hypot(($s + $width / 2.0 - $centre_site) * $site_width, ($r - $centre_row) * $row_height) / $dbu}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $r $s] }
      }
    }
    if {$best eq ""} { fail "$name: no free sites for $kind within $spare_radius um of its grid point" }
    lassign $best distance r s
    for {set k $s} {$k < $s + $width} {incr k} { set used($r,$k) 1 }
    set runs($r) [free_runs $r $low $high]
    set inst [odb::dbInst_create $block $master "${name}_${kind}_$index"]
    $inst setOrient $orientation($r)
    $inst setLocation [expr {$core_x0 + $s * $site_width}] [expr {$core_y0 + $r * $row_height}]
    $inst setPlacementStatus PLACED
    set farthest [expr {max($farthest, $distance)}]
    lappend members $inst
  }

  # TIES
  # Inputs go to the tie cells in turn, cell by cell, so that each tie carries about a third.
  set ties {}
  foreach inst $members {
    if {[string match *_tielo_* [$inst getName]]} {
      set net [odb::dbNet_create $block "[$inst getName]_net"]
      [$inst findITerm L] connect $net
      lappend ties $net
    }
  }
  set turn 0
  foreach inst $members {
    if {[string match *_tielo_* [$inst getName]]} continue
    set net [lindex $ties [expr {$turn % [llength $ties]}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
    }
    incr turn
  }

  # Gates and ties are kept as they are. Flops stay free, since the clock tree builder stops
  # on a flop that is marked, and their tied clock pins keep them out of the tree.
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
  }
  foreach net $ties { $net setDoNotTouch 1 }
  puts $report [format "%s column %2d row %d at %8.3f %7.3f  %d cells, farthest %.2f um" $name $column $row \
    [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}] [llength $members] $farthest]
  lappend spares {*}$members
  incr group
}

# SUMMARY
set area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr kinds [[$inst getMaster] getName]
}
puts $report [format "spare cells %d, area %.2f um2" [llength $spares] $area]
dict for {master count} $kinds { puts $report [format "  %-22s %5d" $master $count] }
close $report
puts "Spare groups: $group, cells [llength $spares], area [format %.2f $area] um2"

global_connect
check_supplies
check_constraints spares

save_stage spares
write_verilog $build_dir/spares.v
