include = ["signoff/tabora_rcb.limits.toml", "signoff/tabora_rcb.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/tabora_rcb.v"
def = "build/flow/pnr/final.def"
gds = "build/flow/views/tabora_rcb.gds"

[power]
workload = "test=workload"
