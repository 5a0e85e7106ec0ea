# SIMULATION COMMANDS
# Four-state runs use the team simulator; two-state runs use Verilator, as sign-off does.
SIMULATE_BENCH = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 2 --top $(1) $(2) $(3)
BUILD_TWO_STATE_BENCH = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --top-module $(1) -Mdir $(3) $(2)
RUN_TWO_STATE_BENCH = $(2)/V$(1)
