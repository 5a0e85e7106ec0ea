include = ["signoff/tabora_rcb.limits.toml", "signoff/tabora_rcb.common.toml"]
design = "build/switch/design.json"

[files]
synth = "build/switch/flow/synth/tabora_rcb.v"
def = "build/switch/flow/pnr/final.def"
gds = "build/switch/flow/views/tabora_rcb.gds"

[power]
workload = "+test=workload +case_dir=build/switch/src/tests/cases"
