include tools/simulator.mk

# TESTBENCH
TB_TOP := tabora_rcb_tb
TB_FILES ?= tb/tabora_rcb_tb.sv
TB_PERIOD_NS ?= 0.8138
TB_RUNS := workload backpressure bubbles core_reset cfg_reset regport errors review wrap_carrier \
  saturation ctx_write pilot
TB_ARGS ?=

# The clock gate cell comes from the library in sign-off, and from this model in our own runs.
TB_CELL_MODELS := tb/cells/ICGx2_ASAP7_75t_R.sv
TB_SOURCES = $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES)) $(MACRO_MODELS) \
  $(TB_CELL_MODELS) $(TB_FILES)

SIM_DIR ?= $(BUILD_ROOT)/sim
FOUR_STATE_DIR := $(SIM_DIR)/four_state
TWO_STATE_DIR := $(SIM_DIR)/two_state
TWO_STATE_BUILD := $(TWO_STATE_DIR)/build

# A run passes when the simulator exits cleanly, no check failed and the last verdict is a pass.
# The plusargs end with the clock period, as in sign-off.
tb_plusargs = +test=$(1) $(TB_ARGS) +period_ns=$(TB_PERIOD_NS)
tb_verdict = status=$$?; verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1); \
  printf '%-14s %s\n' $(2) "$${verdict:-no verdict}"; \
  test $$status -eq 0 && ! grep -q '^BENCH FAIL' $(1) && test "$$verdict" = "BENCH PASS"

.PHONY: sim sim-two-state $(addprefix sim-,$(TB_RUNS)) $(addprefix sim-two-state-,$(TB_RUNS))

$(FOUR_STATE_DIR) $(TWO_STATE_DIR):
	mkdir -p $@

# FOUR-STATE RUNS
sim: $(addprefix sim-,$(TB_RUNS))

$(addprefix sim-,$(TB_RUNS)): sim-%: | $(FOUR_STATE_DIR)
	@$(call SIMULATE_BENCH,$(TB_TOP),$(TB_SOURCES),$(call tb_plusargs,$*)) > $(FOUR_STATE_DIR)/$*.log 2>&1; \
	  $(call tb_verdict,$(FOUR_STATE_DIR)/$*.log,$*)

# TWO-STATE RUNS
# One build serves every run, as in sign-off.
sim-two-state: $(addprefix sim-two-state-,$(TB_RUNS))

$(TWO_STATE_BUILD)/stamp: $(TB_SOURCES) tb/sim.mk | $(TWO_STATE_DIR)
	$(call BUILD_TWO_STATE_BENCH,$(TB_TOP),$(TB_SOURCES),$(TWO_STATE_BUILD)) > $(TWO_STATE_DIR)/build.log 2>&1 || \
	  { tail -20 $(TWO_STATE_DIR)/build.log; exit 1; }
	touch $@

$(addprefix sim-two-state-,$(TB_RUNS)): sim-two-state-%: $(TWO_STATE_BUILD)/stamp
	@$(call RUN_TWO_STATE_BENCH,$(TB_TOP),$(TWO_STATE_BUILD)) $(call tb_plusargs,$*) > $(TWO_STATE_DIR)/$*.log 2>&1; \
	  $(call tb_verdict,$(TWO_STATE_DIR)/$*.log,$*)

# FOUR-STATE RUNS OF THE FINAL NETLIST
# The routed netlist runs with cell models written from the typical Liberty functions, as in the
# scan shift check, and with scan_en held low by the bench.
NETLIST_SIM_DIR := $(SIM_DIR)/final_netlist
NETLIST_CELLS := $(NETLIST_SIM_DIR)/cells.v
NETLIST_SOURCES = $(NETLIST_CELLS) $(MACRO_MODELS) $(PNR_DIR)/final.v $(TB_FILES)

.PHONY: sim-netlist $(addprefix sim-netlist-,$(TB_RUNS))
sim-netlist: $(addprefix sim-netlist-,$(TB_RUNS))

$(NETLIST_CELLS): $(STAMP_DIR)/final scripts/netlist_cells.py scripts/scan_shift.py
	mkdir -p $(NETLIST_SIM_DIR)
	python3 scripts/netlist_cells.py --netlist $(PNR_DIR)/final.v --libs $(TYPICAL_LIBS) --macros $(MACRO_MODELS) --out $@

$(addprefix sim-netlist-,$(TB_RUNS)): sim-netlist-%: $(NETLIST_CELLS)
	@$(call SIMULATE_BENCH,$(TB_TOP),$(NETLIST_SOURCES),$(call tb_plusargs,$*)) > $(NETLIST_SIM_DIR)/$*.log 2>&1; \
	  $(call tb_verdict,$(NETLIST_SIM_DIR)/$*.log,$*)
