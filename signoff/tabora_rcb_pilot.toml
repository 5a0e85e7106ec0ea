include = ["signoff/tabora_rcb.limits.toml", "signoff/tabora_rcb.common.toml"]
design = "build/pilot/design.json"

[files]
synth = "build/pilot/flow/synth/tabora_rcb.v"
def = "build/pilot/flow/pnr/final.def"
gds = "build/pilot/flow/views/tabora_rcb.gds"

[power]
workload = "+test=workload +case_dir=build/pilot/src/tests/cases"

# Release 1.1's routed database is the start. The two new flops join clock leaves of the frozen
# tree, which the clock tree item counts as changes.
[frozen]
start = "build/flow/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_in.drop_pilot*", "u_table.status[3]*"]
reason = "the pilot check's two new flops hang on the ungated leaves that clock drop_range and status[0]"

# ECO size: 17 cells of logic and a few hold buffers on their nets, with nothing frozen moved,
# resized or removed (specification, Release 1.2).
[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60
