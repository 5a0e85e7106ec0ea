# Layout constraints of the 1474.56 MHz grade, as the base grade's on the grade's own functional ones.
# The layout is built and repaired in functional mode with scan_en free, so that the shift
# paths get hold repair and scan_en a buffer tree. Sign-off holds scan_en in each mode.
source constraints/fast/func.sdc

# SCAN ENABLE
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
# scan_en changes only while the clocks are stopped, so its way to the register port's flops is
# bounded rather than timed against the core clock.
set_max_delay -ignore_clock_latency 2500 -from [get_ports scan_en] -to [get_clocks cfg_clk]
# For the same reason the core clock's hold check does not apply there.
set_false_path -hold -from [get_ports scan_en] -to [get_clocks cfg_clk]

# PORT HOLD MARGIN
# Port paths are repaired 12 ps beyond their hold budgets, so that the block hands over at least
# 8 ps of hold at the fast corner after the sign-off's extraction.
set port_hold_margin 12
set_input_delay {*}$core_clock -min -$port_hold_margin [concat $stream_inputs $core_scan_inputs]
set_output_delay {*}$core_clock -min -$port_hold_margin [concat $stream_outputs $core_scan_outputs]
set_input_delay {*}$register_clock -min -$port_hold_margin [concat $register_inputs [get_ports {scan_in[7]}]]
set_output_delay {*}$register_clock -min -$port_hold_margin [concat $register_outputs [get_ports {scan_out[7]}]]
