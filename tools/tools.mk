# TOOL COMMANDS
SYNTHESIZE = gatesyn tools/synth.tcl
RUN_STAGE = laypnr -no_init -no_splash -threads $(THREADS) -exit
REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck
SIMULATE = poppy sim --threads $(THREADS) --top {top} -f {files}

# SYNTHESIS
# The netlist keeps register names and polarity, and the inner stages guide the equivalence check.
$(STAMP_DIR)/synth: $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl FORCE | $(SYNTH_DIR) $(LOG_DIR)
	@if $(STAMP) check $@ $(NETLIST) $(inputs); then echo "synth: up to date"; else \
	  echo "synth: tools/synth.tcl"; \
	  rm -rf $(SYNTH_DIR)/stages; \
	  TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" SDC=$(SDC_FUNC) OUT=$(SYNTH_DIR) \
	    $(SYNTHESIZE) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }; \
	  grep -E "FLOW-04[0-2]|^area|^cells" $(LOG_DIR)/synth.log; \
	  $(STAMP) write $@ $(NETLIST) $(inputs); \
	fi

# EQUIVALENCE
# The checker refuses paths through links and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below. Scan outputs are left out of both sides and
# scan_en is held low; the two clocks make the glitch rule meaningless, so it is off.
EQUIV_DIR = $(realpath $(GRADE_ROOT))/equivalence
EQUIV_NETLIST ?= scan_chains

$(STAMP_DIR)/equivalence: $(STAMP_DIR)/$(EQUIV_NETLIST) $(STAMP_DIR)/synth tools/tools.mk tools/strip_scan_ports.tcl FORCE
	@if $(STAMP) check $@ $(GRADE_ROOT)/equivalence/result.txt $(inputs); then echo "equivalence: up to date"; else \
	  $(MAKE) --no-print-directory equivalence-run && $(STAMP) write $@ $(GRADE_ROOT)/equivalence/result.txt $(inputs); \
	fi

.PHONY: equivalence-run
equivalence-run:
	rm -rf $(GRADE_ROOT)/equivalence && mkdir -p $(GRADE_ROOT)/equivalence/in
	$(REFERENCE) --top $(DESIGN) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
	  > $(LOG_DIR)/equivalence_ref.log 2>&1 || (tail -20 $(LOG_DIR)/equivalence_ref.log; exit 1)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	STAGE=$(EQUIV_NETLIST) NETLIST_OUT=$(EQUIV_DIR)/in/net.v $(RUN_STAGE) tools/strip_scan_ports.tcl > $(LOG_DIR)/equivalence_netlist.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN)'" \
	  "verilog_design2_top: '$(DESIGN)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "report_json: 'report.json'" \
	  "log_file: 'check.log'" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; echo "exit $$status" > result.txt; exit $$status
