# SIMULATION COMMANDS
# Four-state runs use the team simulator; two-state runs use Verilator, as sign-off does.
SIMULATE_BENCH = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 --top $(1) $(2) $(3)
BUILD_TWO_STATE_BENCH = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module $(1) -Mdir $(3) $(2)
RUN_TWO_STATE_BENCH = $(2)/V$(1)

# Gate-level pattern bench: a C++ harness built with the simulator's Verilator-compatible front
# end, run once a part and seed. The placeholders are filled by scripts/pattern_sim.py.
BUILD_HARNESS = poppy verilate --cc --exe --build -Wno-fatal -j 4 --top-module {top} -Mdir {dir} -f {files}
RUN_HARNESS = {dir}/V{top} +verilator+rand+reset+2 +verilator+seed+{seed} {args}
