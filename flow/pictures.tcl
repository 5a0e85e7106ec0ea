source [file join [file dirname [info script]] util.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build_dir/final.def
set no_fill {-display_option {Instances/Physical/Fill\ cell false}}

# ROUTED LAYOUT
# The supply straps are left out, so that the macros and the signal routing show.
save_image -width 800 {*}$no_fill -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/layout.png

# PLACEMENT DENSITY AND ESTIMATED CONGESTION
set no_nets {}
foreach kind {Signal Power Ground Clock Reset} { lappend no_nets -display_option [list Nets/$kind false] }
save_image -width 800 {*}$no_fill {*}$no_nets -display_option {Heat\ Maps/Placement\ Density true} $report_dir/placement.png
save_image -width 800 {*}$no_fill {*}$no_nets -display_option {Heat\ Maps/Placement\ Density false} \
  -display_option {Heat\ Maps/Estimated\ Congestion\ (RUDY) true} $report_dir/congestion.png
