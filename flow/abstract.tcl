source [file join [file dirname [info script]] util.tcl]

read_libraries
read_db $build_dir/final.odb

# BLOCK ABSTRACT
# Every layer that the block uses is blocked over its area, apart from the pins.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $::env(VIEW_DIR)/$design.v
file copy -force $build_dir/final.spef $::env(VIEW_DIR)/$design.spef
