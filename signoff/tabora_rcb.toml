include = ["signoff/tabora_rcb.limits.toml", "signoff/tabora_rcb.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/tabora_rcb.v"
def = "build/flow/pnr/final.def"
gds = "build/flow/views/tabora_rcb.gds"

[power]
workload = "test=workload"

[[fault]]
patch = "tests/cases/faults/pilot_enable.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pilot_range.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pilot_clear.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pilot_write.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pilot_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pilot_count.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/pilot_clear_write.patch"
fails = "bench"
