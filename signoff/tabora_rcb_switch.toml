include = ["signoff/tabora_rcb.limits.toml", "signoff/tabora_rcb.common.toml"]
design = "build/switch/design.json"

[files]
synth = "build/switch/flow/synth/tabora_rcb.v"
def = "build/switch/flow/pnr/final.def"
gds = "build/switch/flow/views/tabora_rcb.gds"

[power]
workload = "+test=workload +case_dir=build/switch/src/tests/cases"

# Release 1.3's delivered layout is the start. Only the metal and via layers from M1 to M5 may
# change: the base layers and M6 to M9 with their vias are held. M1 cannot be held, because
# every via that lands on a spare's pin, or leaves a tied one, carries an M1 shape.
[frozen]
start = "build/flow/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M6", "V5", "V6", "M7", "V7", "M8", "V8", "M9"]
except = ["spare_29_sdfh_1"]
reason = "the spare flop that holds pilot_off joins the clk leaf clknet_leaf_43_clk, which clocks context-table registers, as a new sink of the tree"

# A metal-only change: nothing added, removed, moved or resized. The ceiling on rerouted nets is
# the edit's planned list (20 existing nets that gain or lose pins and 11 new ones).
[[goal]]
figure = "cells_added"
max = 0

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
max = 31

# The switch's faults stand in for mutants, which the default draw may not put on its lines. Each
# patch applies to the patched copy of the sources.
[[fault]]
patch = "eco/faults/switch_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/switch_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/switch_core_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/switch_port_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/switch_read_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/switch_early.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/switch_late.patch"
fails = "bench"
