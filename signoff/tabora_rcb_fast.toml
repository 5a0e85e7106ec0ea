# The 1474.56 MHz grade: the base grade's function in a base layout of its own. It takes the base
# grade's macros, scan, crossings, scan port budgets and allowances, with its own functional
# constraints; the base grade's 80 mW goal does not apply, the grade's 96 mW goal is in its limits.
include = ["signoff/tabora_rcb_fast.limits.toml"]
design = "build/fast/design.json"

[files]
synth = "build/fast/flow/synth/tabora_rcb.v"
def = "build/fast/flow/pnr/final.def"
gds = "build/fast/flow/views/tabora_rcb.gds"

[power]
workload = "+test=workload +case_dir=build/fast/src/tests/cases"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop reset synchronizer in each domain that it resets (u_core_reset and u_core_reset_cfg for rst_n, u_port_reset for cfg_rst_n); on cfg_clk the assertion of u_core_reset_cfg is sampled by cfg_ack_q alone, which orders it against the acknowledge, and by the clears of the acknowledge synchronizer, whose output is used a cycle later"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.core_request_q*", "u_regport.acknowledge_q*", "u_core_reset_cfg.rst_out_n*"]
reason = "the register port request and acknowledge each cross through a two-flop rcb_sync (u_regport.u_request_sync, u_regport.u_acknowledge_sync), and the register port side's copy of the core reset returns to the core side through another (u_regport.u_cfg_reset_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regport.address_q*", "u_regport.write_data_q*", "u_regport.write_enable_q*", "u_regport.read_data_q*"]
reason = "address, write data and write enable change only when a request is taken, while the core request is low, and are held until it falls; read data is loaded only while the core acknowledge is low, and after a core reset the core side reads again only once the register port side has left the reset, so cfg_rdata is never loaded while read data changes"

# In functional mode the scan ports still time against their chain's clock: scan_in reaches only
# scan inputs, which scan_en = 0 holds off, and scan_out follows the last flop of its chain.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.325]

[[timing.port]]
name = ["scan_in[7]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[allow]]
what = "unread_input"
names = ["s_axis_tuser[24]", "s_axis_tuser[25]", "s_axis_tuser[26]", "s_axis_tuser[27]", "s_axis_tuser[28]", "s_axis_tuser[29]", "s_axis_tuser[30]", "s_axis_tuser[31]"]
reason = "bits 31:24 of s_axis_tuser are ignored (interface, s_axis_tuser)"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no register word holds a bit in these positions, and writes to unused bits are ignored (interface, Register map)"

[[allow]]
what = "constant_output"
names = ["m_axis_tuser[21]", "m_axis_tuser[22]", "m_axis_tuser[23]", "m_axis_tuser[24]", "m_axis_tuser[25]", "m_axis_tuser[26]", "m_axis_tuser[27]", "m_axis_tuser[28]", "m_axis_tuser[29]", "m_axis_tuser[30]", "m_axis_tuser[31]"]
reason = "bits 31:21 of m_axis_tuser are sent as zero (interface, m_axis_tuser)"

# The copy's faults, written again for the grade's copy by its source step, show that the
# patched copy's bench judges the grade's copy.

[[fault]]
patch = "build/fast/faults/pilot_enable.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/pilot_range.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/pilot_clear.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/pilot_write.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/pilot_reset.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/pilot_count.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/pilot_clear_write.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/regport_taken.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/regport_request.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/regport_core_side.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/switch_ignored.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/switch_inverted.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/switch_core_reset.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/switch_port_reset.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/switch_read_bit.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/switch_early.patch"
fails = "bench"

[[fault]]
patch = "build/fast/faults/switch_late.patch"
fails = "bench"
