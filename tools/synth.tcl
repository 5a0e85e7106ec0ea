# LIBRARIES
set_thread_count $::env(THREADS)
read_liberty {*}$::env(SLOW_LIBS)
# The macros' Liberty is in ns and pF, so it is read after the cells, which set ps and fF.
read_liberty {*}$::env(MACRO_LIBS)
read_lef {*}$::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)

# CELLS
# Every flop must have a scan twin (DFFHQN to SDFH, DFFLQN to SDFL), so the Q-output flops and the
# latches are barred. Scan flops come in after the floorplan, and no clock gate is inferred. Flops
# and clock gates stay LVT or RVT. The fractional-drive cells are barred for pin access, as in the
# platform's own setting.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  SDF* ICG*
  DFFHQx4* DFFLQx4* DHL* DLL*
  DFF*_SL
}

# REGISTERS
# Registers keep their names and stored values, so that the equivalence check and signoff's rtl
# check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

synthesize -stages $::env(OUT)/stages
report_results
report_cell_usage > $::env(OUT)/cells.rpt
report_design_area
write_netlist $::env(OUT)/$::env(TOP).v
