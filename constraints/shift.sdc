# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The macros have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46}]

source /opt/signoff/sdc.tcl

# CORE CLOCK: PORTS
# Chains 0 to 6 shift on clk, chain 7 on cfg_clk.
set core_clock [at_mean_arrival clk]
set core_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {s_axis_tready m_axis_tvalid m_axis_tdata[*] m_axis_tuser[*] m_axis_tlast scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CORE CLOCK: RESET
# rst_n is asserted asynchronously and released through the core reset synchronizer, and
# through a second one on cfg_clk for the register port's side, so the wires to both are bounded
# and have no hold check.
set_max_delay -ignore_clock_latency 500 -from [get_ports rst_n]
# Removal at the synchronizer is asynchronous by design, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# REGISTER PORT CLOCK: PORTS
set register_clock [at_mean_arrival cfg_clk]
set register_inputs [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] scan_in[7]}]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[7]}]
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# REGISTER PORT CLOCK: RESET
# cfg_rst_n is released through the register port's reset synchronizer, as rst_n is.
set_max_delay -ignore_clock_latency 2500 -from [get_ports cfg_rst_n]
# Removal at the synchronizer is asynchronous by design, so no hold check applies.
set_false_path -hold -from [get_ports cfg_rst_n]

# REGISTER PORT CROSSING
# The two clocks stay asynchronous while shifting, and no chain crosses between them. The
# functional crossing keeps the bounds of functional mode.
set request_source [get_cells u_regport.core_request_q*]
set request_sync [get_pins u_regport.u_request_sync.first_stage*/D]
# The request is bounded to one core period on its way into the core domain.
set_max_delay -ignore_clock_latency 813.8 -from $request_source -to $request_sync
# The request synchronizer samples asynchronously, so no hold check applies.
set_false_path -hold -from $request_source -to $request_sync

set acknowledge_source [get_cells u_regport.acknowledge_q*]
set acknowledge_sync [get_pins u_regport.u_acknowledge_sync.first_stage*/D]
# The acknowledge crosses back the same way, bounded to one core period.
set_max_delay -ignore_clock_latency 813.8 -from $acknowledge_source -to $acknowledge_sync
# The acknowledge synchronizer samples asynchronously, so no hold check applies.
set_false_path -hold -from $acknowledge_source -to $acknowledge_sync

set reset_source [get_cells u_core_reset_cfg.rst_out_n*]
set reset_sync [get_pins u_regport.u_cfg_reset_sync.first_stage*/D]
# The register port side's copy of the core reset returns to the core side the same way, so
# that the core side leaves the reset after it.
set_max_delay -ignore_clock_latency 813.8 -from $reset_source -to $reset_sync
# Its synchronizer samples asynchronously, so no hold check applies.
set_false_path -hold -from $reset_source -to $reset_sync

set register_held [get_cells {u_regport.address_q* u_regport.write_data_q* u_regport.write_enable_q*}]
# Held address, write data and write enable reach the core domain within one core period.
set_max_delay -ignore_clock_latency 813.8 -from $register_held -to [get_clocks clk]
# Held address and write data change only while the core request is low, so no hold check applies.
set_false_path -hold -from $register_held -to [get_clocks clk]

set core_held [get_cells u_regport.read_data_q*]
# Held read data crosses to the register port under the same bound.
set_max_delay -ignore_clock_latency 813.8 -from $core_held -to [get_clocks cfg_clk]
# Read data is loaded only while the core acknowledge is low, and after a core reset the core
# side reads again only once the register port side has left the reset, so cfg_rdata is never
# loaded while read data changes and no hold check applies.
set_false_path -hold -from $core_held -to [get_clocks cfg_clk]
