# The 1228.8 MHz grade, built from the patched copy of the sources (rtl/ with the patches in eco/,
# which add the pilot check switch). Every fault applies to that copy.
include = ["signoff/tabora_rcb.limits.toml", "signoff/tabora_rcb.common.toml"]
design = "build/switch/design.json"

[files]
synth = "build/flow/synth/tabora_rcb.v"
def = "build/flow/pnr/final.def"
gds = "build/flow/views/tabora_rcb.gds"

[power]
workload = "+test=workload +case_dir=build/switch/src/tests/cases"

[[fault]]
patch = "build/switch/faults/pilot_enable.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/pilot_range.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/pilot_clear.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/pilot_write.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/pilot_reset.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/pilot_count.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/pilot_clear_write.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/regport_taken.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/regport_request.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/regport_core_side.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/switch_ignored.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/switch_inverted.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/switch_core_reset.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/switch_port_reset.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/switch_read_bit.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/switch_early.patch"
fails = "bench"

[[fault]]
patch = "build/switch/faults/switch_late.patch"
fails = "bench"
