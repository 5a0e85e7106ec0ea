source [file join [file dirname [info script]] util.tcl]

# TIMING VIEW OF ONE CORNER
# Each corner is written in a session of its own, because with several corners loaded the fast
# view takes the slow clock-to-output. The constraints are the functional ones without
# set_driving_cell, which would count the port driver into every arc.
set corner $::env(VIEW_CORNER)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $build_dir/final.odb

set view_constraints $build_dir/view.sdc
set source [open $constraints_func]
set text [read $source]
close $source
set sink [open $view_constraints w]
puts $sink [regsub -all -line {^set_driving_cell.*$} $text ""]
close $sink

set ::clock_tree_built 1
read_sdc $view_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
