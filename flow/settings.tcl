# DESIGN
set design tabora_rcb
set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(PNR_DIR)
set report_dir $::env(REPORT_DIR)
set constraints $::env(SDC)
set constraints_func constraints/func.sdc
set constraints_shift constraints/shift.sdc

# FLOORPLAN
set core_utilization 0.54
set core_aspect 4.0                ;# width over height
set core_size {341.334 85.32}     ;# frozen at RTL freeze; empty sizes the core from the netlist
set die_margin 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# MACROS
set bank_master fakeram_256x64
set state_master fakeregfile_32x46
set macro_halo 2.0
set pin_channel 8.0                ;# from a bank's pin edge to the next bank
set centre_gap 32.0                ;# between the pin edges of the reference and state macros

# PINS
set pin_positions flow/pin_positions.txt   ;# frozen at release 1.0; empty places the pins by edge region
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_keepout 4.0

# POWER GRID
set grid_rail_width 0.018
set grid_straps {
  M5 {width 0.12  spacing 0.072 pitch 5.4  offset 2.0}
  M6 {width 0.288 spacing 0.096 pitch 5.4  offset 2.0}
  M7 {width 0.544 spacing 0.256 pitch 10.8 offset 4.0}
  M8 {width 1.6   spacing 1.6   pitch 10.8 offset 4.0}
  M9 {width 1.6   spacing 1.6   pitch 10.8 offset 6.0}
}
set grid_pin_layer M9
# The macro grid's halo is kept inside the row cut, so that the rails next to a macro still meet
# the core straps.
set macro_grid_halo 1.0
set macro_strap {width 0.12 spacing 0.072 pitch 2.16 offset 0.5}
# The register file draws about 8 mW through 6 um of width, so its straps are wider and denser.
set state_strap {width 0.216 spacing 0.072 pitch 1.08 offset 0.3}
set grid_cut_pitch {M6 0.078 M8 0.114}

# PLACEMENT
# Repair keeps flops and clock gates off SLVT and uses no cell without a scan twin.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFF*_SL SDF*_SL ICG*_SL DFFHQx4* DFFLQx4* DHL* DLL*}
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.65

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, rather than by the platform's
# average clock wire.
set clock_wire_layer M5
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_gate_levels 1            ;# tree levels above the nearest leaf's input that feed a macro's gate
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_cluster_size 24
# Clusters of up to 30 um: at 20 um the 1228.8 MHz grade's leaves drove 7.8 registers on average
# against 24 allowed, with slew to spare, and the tree took 10 levels and 412 ps.
set cts_cluster_diameter 30
set cts_max_skew 30
set cts_max_slew 50
# The fakeram inputs ask for 50 ps of hold at every corner, which the fast corner's repair meets.
set setup_margin 10
set hold_margin 5
# The routed repair leaves 12 ps of hold on every path by the flow's extraction, so that at least
# 10 ps remain at sign-off, since the top's flat timing can read hold inside the block 4 to 6 ps
# worse than the block alone.
set eco_hold_margin 12
set eco_setup_margin 0              ;# setup slack that the routed repair keeps in hand

# ROUTING
set route_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# SPARE CELLS
# Groups stand on a regular grid over the core. Points that fall on a macro, its halo or a bank's
# pin channel get no group. Each kind is listed with its thresholds, one cell each, and every
# spare input is tied low to one of the group's tie cells.
set spare_grid {17 4}              ;# columns and rows over the core
set spare_kinds {
  sdfh  {SDFHx1 L R}
  inv   {INVx1 L R R}
  buf   {BUFx2 L R}
  and2  {AND2x2 L R}
  and3  {AND3x1 R}
  nand2 {NAND2x1 L R}
  nand3 {NAND3x1 L R}
  nor2  {NOR2x1 L R}
  nor3  {NOR3x1 R}
  ao21  {AO21x1 R}
  oai21 {OAI21x1 R}
  ao22  {AO22x1 R}
  xnor2 {XNOR2x1 L L R R}
}
set spare_tie {TIELOx1 R R R}
set spare_radius 6.0               ;# um from a group's grid point that its cells may stand

# SCAN
set scan_chain_count 8             ;# chains 0 to 6 on clk, chain 7 on cfg_clk
set scan_out_buffer BUFx2_ASAP7_75t_R
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# SPEED GRADE
# A speed grade's own settings follow the base grade's and override them.
if {[info exists ::env(GRADE_SETTINGS)]} { source $::env(GRADE_SETTINGS) }
