source flow/util.tcl

# Utilization, clock insertion delay and skew of the final layout at the slow corner, with the
# functional constraints and extracted parasitics.
set utilization_limit 65.0
set insertion_limit 400.0
set skew_limit 100.0

read_libraries
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $constraints_func
source $platform_dir/setRC.tcl
read_spef $build_dir/final.spef

set faults 0
set report [open $report_dir/layout.rpt w]

# UTILIZATION
with_output_to_variable area { report_design_area }
regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $area -> cell_area utilization
puts $report [format "%-28s %10.1f um2" "cell and macro area" $cell_area]
puts $report [format "%-28s %10.1f %%  (limit %.0f %%)" "utilization" $utilization $utilization_limit]
if {$utilization > $utilization_limit} { incr faults }

# CLOCK INSERTION AND SKEW
# Latency runs from the clock port to the clock pins of flops and macros on the rising edge.
# The derates are taken off, so that the spread is that of the tree and not of the margins.
unset_timing_derate
foreach clock {clk cfg_clk} {
  with_output_to_variable latency { report_clock_latency -clock $clock }
  set earliest ""
  set latest ""
  regexp {rise -> rise.*?\n\s*([0-9.]+)\s+([0-9.]+) latency} $latency -> earliest latest
  if {$earliest eq ""} {
    puts $report "no latency found for $clock"
    incr faults
    continue
  }
  set skew [expr {$latest - $earliest}]
  puts $report [format "%-28s %10.1f ps  (limit %.0f ps)" "$clock insertion delay" $latest $insertion_limit]
  puts $report [format "%-28s %10.1f ps  (limit %.0f ps)" "$clock latency spread" $skew $skew_limit]
  if {$latest > $insertion_limit || $skew > $skew_limit} { incr faults }
}
close $report
report_clock_latency >> $report_dir/layout.rpt
report_clock_skew >> $report_dir/layout.rpt

set file [open $report_dir/layout.rpt]
puts [read $file]
close $file
if {$faults} { fail "$faults layout figures miss their limits" }
puts "layout report passed"
