source [file join [file dirname [info script]] util.tcl]

read_libraries
read_db $build_dir/final.odb

# BLOCK ABSTRACT
# Every layer that the block uses is blocked over its area, apart from the pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef

# NETLISTS
# The timing netlist leaves out taps and fill. The netlist with supplies keeps them, for the
# top's LVS.
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $::env(VIEW_DIR)/$design.v
write_verilog -include_pwr_gnd $::env(VIEW_DIR)/${design}_pg.v

# PARASITICS
# Every timing model is timed with the one extraction of the final stage, so the SPEF is handed
# off once and named by its RC corner.
file copy -force $build_dir/final.spef $::env(VIEW_DIR)/${design}_$::env(VIEW_RC_CORNER).spef
