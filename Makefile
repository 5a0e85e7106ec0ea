DESIGN := tabora_rcb
THREADS ?= 8
EQUIV_BUDGET ?= 1800

# SOURCES
RTL_DIR ?= rtl
RTL_FILES ?= $(sort $(wildcard $(RTL_DIR)/*.sv))
MACRO_NAMES := fakeram_256x64 fakeregfile_32x46
MACRO_MODELS := $(foreach macro,$(MACRO_NAMES),macros/$(macro).sv)
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SDC_LAYOUT := constraints/layout.sdc

# BUILD FOLDERS
# Both grades are built from the patched copy of the sources in build/switch/src: the sources
# with the patches in eco/ applied, which add the pilot check switch to the sources and its tests
# to the bench, cases and model. The copy is laid anew whenever a patch
# or a patched file changes. By default every target builds the 1228.8 MHz grade in build/flow.
# With GRADE=fast every target builds the 1474.56 MHz grade instead: the copy with the grade's
# own RTL diffs in fast/, its own constraints and flow settings, and a layout of its own in
# build/fast/. The metal-only ECO that made release 1.4 on release 1.3's layout is built from
# the commit that the README names for it.
BUILD_ROOT ?= build
GRADE ?=
BASE_FLOW_DIR := $(BUILD_ROOT)/flow
SWITCH_DIR := $(BUILD_ROOT)/switch
SWITCH_SOURCE := $(SWITCH_DIR)/src
FAST_DIR := $(BUILD_ROOT)/fast
FAST_SOURCE := $(FAST_DIR)/src
GRADE_ROOT := $(BUILD_ROOT)
SETTINGS_FILE := flow/settings.tcl
ifneq ($(ECO),)
$(error ECO=$(ECO): the metal-only ECO is no longer built here; the README names the commit that builds it)
endif
ifneq ($(filter-out fast,$(GRADE)),)
$(error GRADE=$(GRADE) names no grade; the one other grade is fast)
else ifeq ($(GRADE),fast)
GRADE_ROOT := $(FAST_DIR)
FLOW_DIR := $(FAST_DIR)/flow
RTL_FILES := $(addprefix $(FAST_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
TB_FILES := $(FAST_SOURCE)/tb/tabora_rcb_tb.sv
TB_ARGS += +case_dir=$(FAST_SOURCE)/tests/cases
TB_PERIOD_NS := 0.678168
SIM_DIR := $(FAST_DIR)/sim
SIGNOFF_CONFIG := signoff/$(DESIGN)_fast.toml
COMPARE_DIR := $(FAST_DIR)/compare
SDC_FUNC := constraints/fast/func.sdc
SDC_LAYOUT := constraints/fast/layout.sdc
export GRADE_SETTINGS := flow/fast_settings.tcl
# Scripts that read the settings as text read the base's and the grade's as one file.
SETTINGS_FILE := $(FAST_DIR)/settings.tcl
else
FLOW_DIR := $(BASE_FLOW_DIR)
RTL_FILES := $(addprefix $(SWITCH_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
TB_FILES := $(SWITCH_SOURCE)/tb/tabora_rcb_tb.sv
TB_ARGS += +case_dir=$(SWITCH_SOURCE)/tests/cases
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
endif
ifneq ($(GRADE),fast)
GRADE_SETTINGS :=
unexport GRADE_SETTINGS
endif
SPARES_USED := flow/spares_used.txt
SYNTH_DIR := $(FLOW_DIR)/synth
PNR_DIR := $(FLOW_DIR)/pnr
VIEW_DIR := $(FLOW_DIR)/views
REPORT_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs
STAMP_DIR := $(FLOW_DIR)/stamps
SIGNOFF_DIR := $(BUILD_ROOT)/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := L R SL
corner_libs = $(foreach vt,$(THRESHOLDS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
SLOW_LIBS := $(call corner_libs,SS)
TYPICAL_LIBS := $(call corner_libs,TT)
FAST_LIBS := $(call corner_libs,FF)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(THRESHOLDS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)
CELL_GDS := $(foreach vt,$(THRESHOLDS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

export THREADS PLATFORM_DIR SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS CELL_GDS
export PNR_DIR VIEW_DIR REPORT_DIR
export SDC := $(SDC_LAYOUT)
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: synth floorplan place route final views equivalence early check-floorplan check-floorplan-demo \
  switch-source fast-source fast-source-demo signoff-layout \
  scan-shift scan-shift-demo loop-report loop-report-demo threshold-report layout-report layout-report-demo \
  endpoint-classes wire-by-layer wire-by-layer-demo clock-arrivals clock-arrivals-demo drc-windows drc-windows-demo \
  signoff ci ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

include tools/tools.mk
-include tb/sim.mk

$(SYNTH_DIR) $(PNR_DIR) $(VIEW_DIR) $(REPORT_DIR) $(LOG_DIR):
	mkdir -p $@

# CONTENT STAMPS
# A step runs only when the hash of its inputs differs from the one in its stamp, so a fresh
# checkout with the build folder kept rebuilds nothing. Each step's inputs are its scripts,
# its settings and the stamp of the step before.
STAMP := scripts/stamp.sh
FLOW_SETTINGS := platform=$(PLATFORM_DIR) run=$(subst $(space),_,$(RUN_STAGE))
inputs = $(filter-out FORCE,$^) $(FLOW_SETTINGS)

synth: $(STAMP_DIR)/synth

# LAYOUT STAGES
# Each stage starts from the database of the one before and saves its own, with a DEF beside it.
FLOW_COMMON := flow/settings.tcl flow/util.tcl $(SDC_LAYOUT) $(SDC_FUNC) $(GRADE_SETTINGS)
define stage
$(STAMP_DIR)/$(1): $(STAMP_DIR)/$(2) flow/$(1).tcl $(FLOW_COMMON) $(3) FORCE | $(PNR_DIR) $(REPORT_DIR) $(LOG_DIR)
	@if $(STAMP) check $$@ $(PNR_DIR)/$(1).odb $$(inputs); then echo "$(1): up to date"; else \
	  echo "$(1): flow/$(1).tcl"; \
	  $$(RUN_STAGE) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }; \
	  $(STAMP) write $$@ $(PNR_DIR)/$(1).odb $$(inputs); \
	fi
endef

# PATCHED SOURCES
# The copy also holds every fault of tests/cases/faults, rewritten for the copy's paths, and those
# of eco/faults, in build/switch/faults.
SWITCH_PATCHES := $(sort $(wildcard eco/*.patch))
SWITCH_ORIGINALS := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/cases/*.*)) design.json
BASE_FAULTS := $(sort $(wildcard tests/cases/faults/*.patch))
SWITCH_FAULTS := $(sort $(wildcard eco/faults/*.patch))
$(SWITCH_DIR)/source.stamp: $(SWITCH_PATCHES) $(SWITCH_ORIGINALS) $(BASE_FAULTS) $(SWITCH_FAULTS) scripts/eco_design.py FORCE
	@if $(STAMP) check $@ $(SWITCH_DIR)/design.json $(inputs); then echo "switch source: up to date"; else \
	  echo "switch source: $(SWITCH_PATCHES)"; \
	  rm -rf $(SWITCH_SOURCE) && mkdir -p $(SWITCH_SOURCE) && cp -r rtl model tb tests design.json $(SWITCH_SOURCE)/ && \
	  for patch in $(SWITCH_PATCHES); do patch -s -p1 -d $(SWITCH_SOURCE) < $$patch || exit 1; done && \
	  python3 scripts/eco_design.py --source $(SWITCH_SOURCE) --out $(SWITCH_DIR)/design.json && \
	  rm -rf $(SWITCH_DIR)/faults && mkdir -p $(SWITCH_DIR)/faults && \
	  for fault in $(BASE_FAULTS); do \
	    sed -E 's#^(diff .*|---|\+\+\+) a/rtl/#\1 a/$(SWITCH_SOURCE)/rtl/#; s# b/rtl/# b/$(SWITCH_SOURCE)/rtl/#g' $$fault \
	      > $(SWITCH_DIR)/faults/$$(basename $$fault) || exit 1; \
	  done && \
	  cp $(SWITCH_FAULTS) $(SWITCH_DIR)/faults/ && \
	  $(STAMP) write $@ $(SWITCH_DIR)/design.json $(inputs); \
	fi

switch-source: $(SWITCH_DIR)/source.stamp

ifneq ($(GRADE),fast)
$(RTL_FILES) $(TB_FILES): $(SWITCH_DIR)/source.stamp ;
$(addprefix sim-,$(TB_RUNS)) $(TWO_STATE_BUILD)/stamp: $(SWITCH_DIR)/source.stamp
endif

ifeq ($(GRADE),fast)
# FAST GRADE SOURCES
# Release 1.4's patched copy is written by the switch's source step, and the grade's diffs are
# applied to a copy of it, laid anew whenever a diff or the patched copy changes. The step stops
# on a diff outside rtl/ and on any difference in the copy's bench, cases, model or design
# description.
# The copy's faults are written again for the grade's copy, in build/fast/faults.
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
GRADE_SOURCE = python3 scripts/grade_source.py --base $(SWITCH_SOURCE)
$(FAST_DIR)/source.stamp: $(FAST_PATCHES) scripts/grade_source.py scripts/eco_design.py $(SWITCH_DIR)/source.stamp FORCE
	@if $(STAMP) check $@ $(FAST_DIR)/design.json $(inputs) $(SWITCH_DIR)/source.stamp; then echo "fast source: up to date"; else \
	  echo "fast source: $(FAST_PATCHES)"; mkdir -p $(FAST_DIR); \
	  $(GRADE_SOURCE) --out $(FAST_SOURCE) $(FAST_PATCHES) > $(FAST_DIR)/source.rpt || { cat $(FAST_DIR)/source.rpt; exit 1; }; \
	  cat $(FAST_DIR)/source.rpt; \
	  python3 scripts/eco_design.py --source $(FAST_SOURCE) --out $(FAST_DIR)/design.json --clock clk=$(TB_PERIOD_NS) \
	    --sdc $(SDC_FUNC) --sdc constraints/shift.sdc && \
	  rm -rf $(FAST_DIR)/faults && mkdir -p $(FAST_DIR)/faults && \
	  for fault in $(SWITCH_DIR)/faults/*.patch; do \
	    sed 's#$(SWITCH_SOURCE)/#$(FAST_SOURCE)/#g' $$fault > $(FAST_DIR)/faults/$$(basename $$fault) || exit 1; \
	  done && \
	  $(STAMP) write $@ $(FAST_DIR)/design.json $(inputs) $(SWITCH_DIR)/source.stamp; \
	fi

$(RTL_FILES) $(TB_FILES): $(FAST_DIR)/source.stamp ;
$(addprefix sim-,$(TB_RUNS)) $(TWO_STATE_BUILD)/stamp: $(FAST_DIR)/source.stamp

$(SETTINGS_FILE): flow/settings.tcl $(GRADE_SETTINGS)
	mkdir -p $(dir $@)
	{ echo "# Written by the Makefile: the base grade's settings followed by the fast grade's."; cat $^; } > $@

fast-source: $(FAST_DIR)/source.stamp

# The step must refuse a diff that edits the bench's estimate hold, one that reaches the bench
# through rtl/.., and a copy whose bench differs by one byte from the reference.
FAST_DEMO_DIR := $(FAST_DIR)/source_demo
fast-source-demo: $(FAST_DIR)/source.stamp
	rm -rf $(FAST_DEMO_DIR) && mkdir -p $(FAST_DEMO_DIR)/a/tb $(FAST_DEMO_DIR)/b/tb $(FAST_DEMO_DIR)/reference
	cp $(SWITCH_SOURCE)/tb/tabora_rcb_tb.sv $(FAST_DEMO_DIR)/a/tb/
	sed 's/HOLD_UNSTALLED = 59;/HOLD_UNSTALLED = 60;/' $(SWITCH_SOURCE)/tb/tabora_rcb_tb.sv > $(FAST_DEMO_DIR)/b/tb/tabora_rcb_tb.sv
	{ echo "Class: other"; cd $(FAST_DEMO_DIR) && diff -u a/tb/tabora_rcb_tb.sv b/tb/tabora_rcb_tb.sv; } > $(FAST_DEMO_DIR)/bench.patch || true
	sed -E 's#^(---|\+\+\+) ([ab])/tb/#\1 \2/rtl/../tb/#' $(FAST_DEMO_DIR)/bench.patch > $(FAST_DEMO_DIR)/dotdot.patch
	cp -r $(SWITCH_SOURCE)/. $(FAST_DEMO_DIR)/reference/
	printf ' ' >> $(FAST_DEMO_DIR)/reference/tb/tabora_rcb_tb.sv
	for case in bench:'tb/tabora_rcb_tb.sv lies outside rtl/' dotdot:'is not a plain path'; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  if $(GRADE_SOURCE) --out $(FAST_DEMO_DIR)/src $(FAST_PATCHES) $(FAST_DEMO_DIR)/$$name.patch > $(FAST_DEMO_DIR)/$$name.log; then \
	    echo "the source step took $$name.patch"; exit 1; fi; \
	  cat $(FAST_DEMO_DIR)/$$name.log; grep -q "^ERROR .*$$fault" $(FAST_DEMO_DIR)/$$name.log || exit 1; \
	done
	if $(GRADE_SOURCE) --reference $(FAST_DEMO_DIR)/reference --out $(FAST_DEMO_DIR)/src $(FAST_PATCHES) \
	  > $(FAST_DEMO_DIR)/reference.log; then echo "the source step took a bench that differs from the reference"; exit 1; fi
	grep '^ERROR' $(FAST_DEMO_DIR)/reference.log
	grep -q '^ERROR tb/tabora_rcb_tb.sv differs' $(FAST_DEMO_DIR)/reference.log
endif
$(eval $(call stage,floorplan,synth))
$(eval $(call stage,scan,floorplan))
$(eval $(call stage,pins,scan,flow/pin_order.py flow/pin_positions.txt))
$(eval $(call stage,grid,pins))
$(eval $(call stage,global_place,grid))
$(eval $(call stage,spares,global_place))
$(eval $(call stage,scan_chains,spares))
$(eval $(call stage,detail_place,scan_chains))
$(eval $(call stage,clock_tree,detail_place))
$(eval $(call stage,global_route,clock_tree))
$(eval $(call stage,detail_route,global_route))
$(eval $(call stage,eco,detail_route))
$(eval $(call stage,final,eco))

floorplan: $(STAMP_DIR)/grid
place: $(STAMP_DIR)/detail_place
route: $(STAMP_DIR)/detail_route
final: $(STAMP_DIR)/final

# HAND-OFF VIEWS
# GDS, LEF, two netlists, the SPEF, and for each corner a timing model and the hand-off
# constraints of both modes (one session each), pictures of the layout and a manifest. RUN names
# the run in the manifest (make views RUN=010).
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
RC_CORNER := nominal
RUN ?= unrecorded
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib)
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_FILES := $(addprefix $(VIEW_DIR)/$(DESIGN),.gds .lef .v _pg.v _$(RC_CORNER).spef) $(VIEW_MODELS) \
  $(foreach case,$(VIEW_CASES),$(VIEW_DIR)/$(DESIGN)_$(case).sdc) $(VIEW_DIR)/$(DESIGN)_insertion.txt
VIEW_STAMPS := $(STAMP_DIR)/gds $(STAMP_DIR)/lef $(foreach corner,$(VIEW_CORNERS),$(STAMP_DIR)/liberty_$(corner)) \
  $(foreach case,$(VIEW_CASES),$(STAMP_DIR)/constraints_$(case))

.PHONY: views-check views-check-demo

views: $(VIEW_DIR)/$(DESIGN)_manifest.txt $(STAMP_DIR)/pictures

# The manifest is written at every call, because the commit and the run can change while the
# views stay up to date.
$(VIEW_DIR)/$(DESIGN)_manifest.txt: $(VIEW_STAMPS) $(VIEW_DIR)/$(DESIGN)_insertion.txt scripts/views_manifest.py FORCE
	python3 scripts/views_manifest.py --out $@ --design $(DESIGN) --run $(RUN) --rc-corner $(RC_CORNER) \
	  $(foreach model,$(VIEW_MODELS),--model $(notdir $(model))) $(VIEW_FILES)

$(VIEW_DIR)/$(DESIGN)_insertion.txt: $(foreach case,$(VIEW_CASES),$(STAMP_DIR)/constraints_$(case))
	{ echo "Clock arrival in ps at each clock's reference register, early and late, and the mean over its registers,"; \
	  echo "from the clock edge at the block's clock port with the port's driving cell."; \
	  printf '%-6s %-8s %-8s %8s %8s %8s  %s\n' mode corner clock early late mean "reference register"; \
	  cat $(foreach case,$(VIEW_CASES),$(PNR_DIR)/handoff_$(case).txt); } > $@

MERGE_GDS = klayout -zz -r flow/merge_gds.py -rd def_file=$(PNR_DIR)/final.def -rd out=$(VIEW_DIR)/$(DESIGN).gds
DRAW_LAYOUT = QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash -exit flow/pictures.tcl

$(STAMP_DIR)/gds: $(STAMP_DIR)/final flow/merge_gds.py FORCE | $(VIEW_DIR)
	@if $(STAMP) check $@ $(VIEW_DIR)/$(DESIGN).gds $(inputs); then echo "gds: up to date"; else \
	  echo "gds: flow/merge_gds.py"; \
	  $(MERGE_GDS) > $(LOG_DIR)/gds.log 2>&1 || { tail -20 $(LOG_DIR)/gds.log; exit 1; }; \
	  $(STAMP) write $@ $(VIEW_DIR)/$(DESIGN).gds $(inputs); \
	fi

$(STAMP_DIR)/lef: $(STAMP_DIR)/final flow/abstract.tcl FORCE | $(VIEW_DIR)
	@if $(STAMP) check $@ $(VIEW_DIR)/$(DESIGN).lef $(inputs) rc=$(RC_CORNER); then echo "lef: up to date"; else \
	  echo "lef: flow/abstract.tcl"; \
	  VIEW_RC_CORNER=$(RC_CORNER) $(RUN_STAGE) flow/abstract.tcl > $(LOG_DIR)/lef.log 2>&1 || { tail -20 $(LOG_DIR)/lef.log; exit 1; }; \
	  $(STAMP) write $@ $(VIEW_DIR)/$(DESIGN).lef $(inputs) rc=$(RC_CORNER); \
	fi

$(STAMP_DIR)/liberty_%: $(STAMP_DIR)/final flow/timing_view.tcl $(SDC_FUNC) FORCE | $(VIEW_DIR)
	@if $(STAMP) check $@ $(VIEW_DIR)/$(DESIGN)_$*.lib $(inputs); then echo "liberty $*: up to date"; else \
	  echo "liberty $*: flow/timing_view.tcl"; \
	  VIEW_CORNER=$* $(RUN_STAGE) flow/timing_view.tcl > $(LOG_DIR)/liberty_$*.log 2>&1 || { tail -20 $(LOG_DIR)/liberty_$*.log; exit 1; }; \
	  $(STAMP) write $@ $(VIEW_DIR)/$(DESIGN)_$*.lib $(inputs); \
	fi

# Each mode and corner is timed in a session of its own, as the timing models are.
$(STAMP_DIR)/constraints_%: $(STAMP_DIR)/final flow/handoff_constraints.tcl $(SDC_FUNC) $(SDC_SHIFT) FORCE | $(VIEW_DIR)
	@if $(STAMP) check $@ $(VIEW_DIR)/$(DESIGN)_$*.sdc $(inputs); then echo "constraints $*: up to date"; else \
	  echo "constraints $*: flow/handoff_constraints.tcl"; \
	  VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(RUN_STAGE) flow/handoff_constraints.tcl \
	    > $(LOG_DIR)/constraints_$*.log 2>&1 || { tail -20 $(LOG_DIR)/constraints_$*.log; exit 1; }; \
	  $(STAMP) write $@ $(VIEW_DIR)/$(DESIGN)_$*.sdc $(inputs); \
	fi

$(STAMP_DIR)/pictures: $(STAMP_DIR)/final flow/pictures.tcl FORCE | $(REPORT_DIR)
	@if $(STAMP) check $@ $(REPORT_DIR)/layout.png $(inputs); then echo "pictures: up to date"; else \
	  echo "pictures: flow/pictures.tcl"; \
	  $(DRAW_LAYOUT) > $(LOG_DIR)/pictures.log 2>&1 || { tail -20 $(LOG_DIR)/pictures.log; exit 1; }; \
	  $(STAMP) write $@ $(REPORT_DIR)/layout.png $(inputs); \
	fi

# VIEWS CHECK
# The block is read as the top reads it, from its LEF and each corner's model with that corner's
# hand-off constraints, and every port's slack must come within 2 ps of the routed block's own.
# The demo hands the check slow constraints whose port delays count from the mean clock arrival
# instead of the reference register's early and late arrivals, which it must reject.
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEW_DIR) --design $(DESIGN) --interface doc/interface.rst \
  --settings $(SETTINGS_FILE) --run "$(RUN_STAGE)"
DEMO_DIR := $(FLOW_DIR)/views_check_demo

# Both depend on the views rather than on the views target, so that they leave the manifest alone.
views-check: $(VIEW_STAMPS) $(SETTINGS_FILE)
	$(CHECK_VIEWS) --work $(FLOW_DIR)/views_check --corners $(VIEW_CORNERS)

views-check-demo: $(VIEW_STAMPS) $(VIEW_DIR)/$(DESIGN)_insertion.txt $(SETTINGS_FILE)
	mkdir -p $(DEMO_DIR)
	awk 'FNR == NR { if ($$1 == "func" && $$2 == "slow") { early[$$3] = $$4; late[$$3] = $$5; mean[$$3] = $$6 } next } \
	  /^set_input_delay -clock/ { $$5 += mean[$$3] - ($$4 == "-max" ? late[$$3] : early[$$3]) } \
	  /^set_output_delay -clock/ { $$5 -= mean[$$3] - ($$4 == "-max" ? early[$$3] : late[$$3]) } { print }' \
	  $(VIEW_DIR)/$(DESIGN)_insertion.txt $(VIEW_DIR)/$(DESIGN)_func_slow.sdc > $(DEMO_DIR)/$(DESIGN)_func_slow.sdc
	! $(CHECK_VIEWS) --work $(DEMO_DIR) --corners slow --constraints slow=$(DEMO_DIR)/$(DESIGN)_func_slow.sdc

# CHECKS
equivalence: $(STAMP_DIR)/equivalence

PLACED_DEF ?= $(PNR_DIR)/detail_place.def
early: $(STAMP_DIR)/detail_place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(GRADE_ROOT)/signoff-early

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --floorplan-def $(FLOW_DIR)/pnr/scan.def --settings $(SETTINGS_FILE) \
  --spares-used $(SPARES_USED)
check-floorplan: $(STAMP_DIR)/detail_place $(SETTINGS_FILE)
	$(CHECK_FLOORPLAN) --def $(PLACED_DEF)

# The check must reject a layout in which one stream input has moved to the west edge, one
# without spare group 20, and one in which an unused spare's input has left its tie net. The
# spare cases must fail for that reason and no other.
check-floorplan-demo: $(STAMP_DIR)/detail_place $(SETTINGS_FILE)
	awk '/- s_axis_tvalid \+ NET/ {moved = 1} moved && /(PLACED|FIXED)/ {sub(/\( -?[0-9]+ -?[0-9]+ \) [NSEW]+/, "( 12 40000 ) N"); moved = 0} {print}' \
	  $(PLACED_DEF) > $(PNR_DIR)/moved_pin.def
	! $(CHECK_FLOORPLAN) --def $(PNR_DIR)/moved_pin.def
	awk '/^ *- spare_20_/ {skip = 1} !skip {print} /;$$/ {skip = 0}' $(PLACED_DEF) > $(PNR_DIR)/missing_group.def
	sed 's/ ( spare_20_nand2_0 A )//' $(PLACED_DEF) > $(PNR_DIR)/untied_spare.def
	for case in missing_group:'group spare_20 is missing' untied_spare:'spare_20_nand2_0 is used (A off'; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  if $(CHECK_FLOORPLAN) --def $(PNR_DIR)/$$name.def > $(LOG_DIR)/floorplan_$$name.log; then \
	    echo "floorplan check passed $$name.def"; exit 1; fi; \
	  grep '^FAIL' $(LOG_DIR)/floorplan_$$name.log; \
	  test "$$(grep -c '^FAIL' $(LOG_DIR)/floorplan_$$name.log)" = 1 && grep -qF "FAIL $$fault" $(LOG_DIR)/floorplan_$$name.log || exit 1; \
	done

# SCAN SHIFT
# Every chain shifts a random pattern from scan_in to scan_out in the final netlist. The demo
# shifts the placed netlist, then cuts one link of chain 3 and must see the simulation fail. It
# also hands the check a chain listing that holds the unused spare flop spare_20_sdfh_0.
SCAN_NETLIST ?= $(PNR_DIR)/final.v
SCAN_CHAINS := $(PNR_DIR)/scan_chains.txt
SCAN_SHIFT = python3 scripts/scan_shift.py --libs $(TYPICAL_LIBS) --models $(MACRO_MODELS) --simulator "$(SIMULATE)"
scan-shift: $(STAMP_DIR)/final
	$(SCAN_SHIFT) --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --work $(FLOW_DIR)/scan_shift > $(REPORT_DIR)/scan_shift.rpt; \
	  status=$$?; tail -13 $(REPORT_DIR)/scan_shift.rpt; exit $$status

scan-shift-demo: $(STAMP_DIR)/detail_place
	$(SCAN_SHIFT) --chains $(SCAN_CHAINS) --netlist $(PNR_DIR)/detail_place.v --work $(FLOW_DIR)/scan_shift_placed
	! $(SCAN_SHIFT) --chains $(SCAN_CHAINS) --netlist $(PNR_DIR)/detail_place.v --work $(FLOW_DIR)/scan_shift_demo --break-chain 3
	awk '{print} /^chain 3 / {print "  spare_20_sdfh_0"}' $(SCAN_CHAINS) > $(PNR_DIR)/spare_in_chain.txt
	if $(SCAN_SHIFT) --chains $(PNR_DIR)/spare_in_chain.txt --netlist $(PNR_DIR)/detail_place.v \
	  --work $(FLOW_DIR)/scan_shift_spare > $(LOG_DIR)/scan_shift_spare.log; then \
	  echo "scan shift passed a chain with an unused spare flop"; exit 1; fi
	grep '^FAIL unused spare flop spare_20_sdfh_0 is in a scan chain' $(LOG_DIR)/scan_shift_spare.log

# SIGN-OFF SCRIPTS
LOOP_REPORT = $(RUN_STAGE) scripts/loop_report.tcl
loop-report: $(STAMP_DIR)/final
	status=0; for corner in slow fast; do \
	  LOOP_CORNER=$$corner $(LOOP_REPORT) > $(LOG_DIR)/loop_report_$$corner.log 2>&1 || status=1; \
	  grep -E '^(corner|spare|paths checked|worst|data pins|exceptions|NOT|NEGATIVE|EXCEPTION|Error|loop report)' $(LOG_DIR)/loop_report_$$corner.log | head -20; \
	done; exit $$status

# The report must reject constraints that put one entry of the register file under a two-cycle
# multicycle path, at both corners, and a hold exception from the multipliers to the whole clock.
LOOP_DEMO_SDC = $(PNR_DIR)/loop_demo.sdc
LOOP_DEMO_CLOCK_SDC = $(PNR_DIR)/loop_demo_clock.sdc
loop-report-demo: $(STAMP_DIR)/final
	{ cat $(SDC_FUNC); \
	  echo 'set_multicycle_path -setup 2 -to [get_pins {u_corr.g_entry[5].g_row.row_i[*]$$_DFF_P_/D}]'; \
	  echo 'set_multicycle_path -hold 1 -to [get_pins {u_corr.g_entry[5].g_row.row_i[*]$$_DFF_P_/D}]'; } > $(LOOP_DEMO_SDC)
	{ cat $(SDC_FUNC); \
	  echo 'set_false_path -hold -from [get_cells {u_cmul.g_lane[1].g_part[0].product_q*}] -to [get_clocks clk]'; } > $(LOOP_DEMO_CLOCK_SDC)
	for run in slow:$(LOOP_DEMO_SDC) fast:$(LOOP_DEMO_SDC) fast:$(LOOP_DEMO_CLOCK_SDC); do \
	  corner=$${run%%:*}; constraints=$${run#*:}; \
	  if LOOP_CORNER=$$corner LOOP_SDC=$$constraints $(LOOP_REPORT) > $(LOG_DIR)/loop_demo.log 2>&1; then \
	    echo "loop report passed $$constraints at the $$corner corner"; exit 1; fi; \
	  grep -E '^(constraints|corner|exceptions|EXCEPTION|Error)' $(LOG_DIR)/loop_demo.log | cut -c1-160; \
	done

# Setup slack of every clk endpoint by unit and path class at one saved stage (CLASS_STAGE), with
# CLASS_PARASITICS placement, global_route or spef; CLASS_PLACE=1 places the grid stage again and
# times it before any repair. Read in the speed grade's closure, not a sign-off check.
CLASS_STAGE ?= detail_place
CLASS_PARASITICS ?= placement
CLASS_PLACE ?= 0
CLASS_NAME ?= $(CLASS_STAGE)
endpoint-classes: | $(REPORT_DIR) $(LOG_DIR)
	CLASS_STAGE=$(CLASS_STAGE) CLASS_PARASITICS=$(CLASS_PARASITICS) CLASS_PLACE=$(CLASS_PLACE) CLASS_NAME=$(CLASS_NAME) \
	  $(RUN_STAGE) scripts/endpoint_classes.tcl > $(LOG_DIR)/classes_$(CLASS_NAME).log 2>&1 || { tail -20 $(LOG_DIR)/classes_$(CLASS_NAME).log; exit 1; }
	cat $(REPORT_DIR)/classes_$(CLASS_NAME).rpt

threshold-report: $(STAMP_DIR)/final
	python3 scripts/threshold_share.py --def $(PNR_DIR)/final.def --limit 0.35 > $(REPORT_DIR)/threshold.rpt; \
	  status=$$?; cat $(REPORT_DIR)/threshold.rpt; exit $$status

# The slow corner gives utilization and the clock tree; the fast corner the port hold margin in
# both modes.
layout-report: $(STAMP_DIR)/final
	status=0; for session in slow:func fast:func fast:shift; do \
	  corner=$${session%:*}; mode=$${session#*:}; \
	  LAYOUT_CORNER=$$corner LAYOUT_MODE=$$mode $(RUN_STAGE) scripts/layout_report.tcl > $(LOG_DIR)/layout_report_$${corner}_$$mode.log 2>&1 || status=1; \
	  awk '/^(Startpoint|Clock )/ {exit} {print}' $(REPORT_DIR)/layout_$${corner}_$$mode.rpt; \
	  grep -E '^(Error|layout report)' $(LOG_DIR)/layout_report_$${corner}_$$mode.log; \
	done; exit $$status

# The report must reject a layout whose port paths are judged against a hold budget 20 ps
# tighter than the interface gives.
LAYOUT_DEMO_SDC = $(PNR_DIR)/layout_demo.sdc
layout-report-demo: $(STAMP_DIR)/final
	{ cat $(SDC_FUNC); echo 'set_input_delay {*}$$register_clock -min -20 $$register_inputs'; } > $(LAYOUT_DEMO_SDC)
	if LAYOUT_CORNER=fast LAYOUT_SDC=$(LAYOUT_DEMO_SDC) $(RUN_STAGE) scripts/layout_report.tcl > $(LOG_DIR)/layout_demo.log 2>&1; then \
	  echo "layout report passed the bad constraints"; exit 1; fi
	grep -E '^(UNDER MARGIN|worst port|Error)' $(LOG_DIR)/layout_demo.log | head -8

# ONE LAYOUT AGAINST ANOTHER
# Run records compare two layouts with these targets, which read both as built and build
# neither. COMPARE_BEFORE and COMPARE_AFTER name the two layout folders, by default the two
# grades' (release 1.4's record compared its metal-only ECO with release 1.3 this way).
COMPARE_BEFORE ?= $(BASE_FLOW_DIR)/pnr
COMPARE_AFTER ?= $(FAST_DIR)/flow/pnr
COMPARE_DIR ?= $(BUILD_ROOT)/compare
WIRE_BY_LAYER = python3 scripts/wire_by_layer.py --lef $(TECH_LEF)
REROUTED_NETS := $(COMPARE_DIR)/rerouted_nets.txt

$(COMPARE_DIR):
	mkdir -p $@

# Wire length by layer, vias by cut layer and the nets that differ
wire-by-layer: | $(COMPARE_DIR)
	rm -f $(REROUTED_NETS)
	$(WIRE_BY_LAYER) --before $(COMPARE_BEFORE)/final.def --after $(COMPARE_AFTER)/final.def \
	  --rerouted-out $(REROUTED_NETS) > $(COMPARE_DIR)/wire_by_layer.rpt; \
	  status=$$?; cat $(COMPARE_DIR)/wire_by_layer.rpt; exit $$status

# The base layout compared with itself must show no difference. Three broken copies of its DEF
# must each stop the script at the broken line: a via that neither the LEF nor the DEF defines,
# a point with a fourth value, and a net that has lost its closing semicolon.
WIRE_DEMO_DEF = $(COMPARE_BEFORE)/final.def
wire-by-layer-demo: | $(COMPARE_DIR)
	$(WIRE_BY_LAYER) --before $(WIRE_DEMO_DEF) --after $(WIRE_DEMO_DEF) --same > $(COMPARE_DIR)/wire_demo_same.rpt
	grep -A6 '^nets that differ' $(COMPARE_DIR)/wire_demo_same.rpt
	line=$$(grep -n -m1 ' VIA34$$' $(WIRE_DEMO_DEF) | cut -d: -f1); \
	  sed "$${line}s/ VIA34$$/ VIA35/" $(WIRE_DEMO_DEF) > $(COMPARE_DIR)/broken_via.def; echo "$$line" > $(COMPARE_DIR)/broken_via.line
	line=$$(grep -n -m1 -E '^ +NEW M[0-9] \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)$$' $(WIRE_DEMO_DEF) | cut -d: -f1); \
	  sed -E "$${line}s/\( \* ([0-9]+) \)$$/( * \1 7 8 )/" $(WIRE_DEMO_DEF) > $(COMPARE_DIR)/broken_point.def; \
	  echo "$$line" > $(COMPARE_DIR)/broken_point.line
	line=$$(awk '/^NETS / {nets = 1; next} nets && / ;$$/ {print NR; exit}' $(WIRE_DEMO_DEF)); \
	  sed "$${line}s/ ;$$//" $(WIRE_DEMO_DEF) > $(COMPARE_DIR)/broken_end.def; echo "$$(($$line + 1))" > $(COMPARE_DIR)/broken_end.line
	for case in broken_via broken_point broken_end; do \
	  if $(WIRE_BY_LAYER) --before $(COMPARE_DIR)/$$case.def --after $(COMPARE_DIR)/$$case.def > $(COMPARE_DIR)/$$case.log; then \
	    echo "wire by layer passed $$case.def"; exit 1; fi; \
	  cat $(COMPARE_DIR)/$$case.log; \
	  grep -q "^ERROR $(COMPARE_DIR)/$$case.def:$$(cat $(COMPARE_DIR)/$$case.line): " $(COMPARE_DIR)/$$case.log || exit 1; \
	  rm $(COMPARE_DIR)/$$case.def; \
	done

# Clock arrival at every register and macro clock pin, one session for each layout and corner
CLOCK_ARRIVALS = $(RUN_STAGE) scripts/clock_arrivals.tcl
COMPARE_ARRIVALS = python3 scripts/compare_arrivals.py
clock-arrivals: | $(COMPARE_DIR)
	status=0; for corner in slow fast; do \
	  for side in before:$(COMPARE_BEFORE) after:$(COMPARE_AFTER); do \
	    name=$${side%%:*}_$$corner; folder=$${side#*:}; rm -f $(COMPARE_DIR)/arrivals_$$name.txt; \
	    ARRIVAL_CORNER=$$corner ARRIVAL_DB=$$folder/final.odb ARRIVAL_SPEF=$$folder/final.spef \
	      ARRIVAL_OUT=$(COMPARE_DIR)/arrivals_$$name.txt $(CLOCK_ARRIVALS) > $(COMPARE_DIR)/arrivals_$$name.log 2>&1 || status=1; \
	    grep -E '^(sinks of|Error)' $(COMPARE_DIR)/arrivals_$$name.log; \
	  done; \
	  $(COMPARE_ARRIVALS) --before $(COMPARE_DIR)/arrivals_before_$$corner.txt --after $(COMPARE_DIR)/arrivals_after_$$corner.txt \
	    > $(COMPARE_DIR)/arrivals_$$corner.rpt || status=1; \
	  head -60 $(COMPARE_DIR)/arrivals_$$corner.rpt; \
	done; exit $$status

# Two sessions on the base layout must agree at every sink. The comparison must reject a slow
# file against a fast one and a file cut short, and the session must stop on a missing SPEF.
clock-arrivals-demo: | $(COMPARE_DIR)
	for run in 1 2; do \
	  ARRIVAL_CORNER=slow ARRIVAL_DB=$(COMPARE_BEFORE)/final.odb ARRIVAL_SPEF=$(COMPARE_BEFORE)/final.spef \
	    ARRIVAL_OUT=$(COMPARE_DIR)/arrivals_demo_$$run.txt $(CLOCK_ARRIVALS) > $(COMPARE_DIR)/arrivals_demo_$$run.log 2>&1 || exit 1; \
	done
	$(COMPARE_ARRIVALS) --before $(COMPARE_DIR)/arrivals_demo_1.txt --after $(COMPARE_DIR)/arrivals_demo_2.txt > $(COMPARE_DIR)/arrivals_demo.rpt
	grep -E '^(sinks|largest)' $(COMPARE_DIR)/arrivals_demo.rpt
	grep -q '^sinks changed by more than 0.1 ps: 0$$' $(COMPARE_DIR)/arrivals_demo.rpt
	grep -q '^largest change: late +0.0000 ps, early +0.0000 ps' $(COMPARE_DIR)/arrivals_demo.rpt
	ARRIVAL_CORNER=fast ARRIVAL_DB=$(COMPARE_BEFORE)/final.odb ARRIVAL_SPEF=$(COMPARE_BEFORE)/final.spef \
	  ARRIVAL_OUT=$(COMPARE_DIR)/arrivals_demo_fast.txt $(CLOCK_ARRIVALS) > $(COMPARE_DIR)/arrivals_demo_fast.log 2>&1
	head -1000 $(COMPARE_DIR)/arrivals_demo_1.txt > $(COMPARE_DIR)/arrivals_demo_short.txt
	for case in fast:'at the slow corner' short:'no closing sink count'; do \
	  name=$${case%%:*}; fault=$${case#*:}; \
	  if $(COMPARE_ARRIVALS) --before $(COMPARE_DIR)/arrivals_demo_1.txt --after $(COMPARE_DIR)/arrivals_demo_$$name.txt \
	    > $(COMPARE_DIR)/arrivals_demo_$$name.rpt; then echo "arrival comparison passed arrivals_demo_$$name.txt"; exit 1; fi; \
	  cat $(COMPARE_DIR)/arrivals_demo_$$name.rpt; grep -q "^ERROR .*$$fault" $(COMPARE_DIR)/arrivals_demo_$$name.rpt || exit 1; \
	done
	if ARRIVAL_CORNER=slow ARRIVAL_DB=$(COMPARE_BEFORE)/final.odb ARRIVAL_SPEF=$(COMPARE_DIR)/missing.spef \
	  ARRIVAL_OUT=$(COMPARE_DIR)/arrivals_demo_missing.txt $(CLOCK_ARRIVALS) > $(COMPARE_DIR)/arrivals_demo_missing.log 2>&1; then \
	  echo "clock arrival session ran without its SPEF"; exit 1; fi
	grep '^Error' $(COMPARE_DIR)/arrivals_demo_missing.log

# DRC windows that a grade's sign-off run and its seeded draws read. Seeded draws go to folders of
# their own under the grade's signoff-drc folder, such as build/signoff-drc/seed1 for --only drc
# --seed 1. With DRC_NETS or DRC_INSTANCES the target fails while a listed net or instance lies
# in a window that no run read; without them it counts the windows read. DRC_RECORD names a file
# for the record of the windows read (which run read each first), and DRC_EARLIER an earlier
# record of the same layout, whose windows count in the tally.
DRC_WINDOWS = python3 scripts/drc_windows.py --lef $(TECH_LEF) --cell-lef $(CELL_LEFS) $(MACRO_LEFS) \
  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --threads $(THREADS)
DRC_DEF ?= $(PNR_DIR)/final.def
DRC_NETS ?=
DRC_INSTANCES ?=
DRC_TALLY := $(if $(DRC_NETS)$(DRC_INSTANCES),,--tally)
DRC_RUNS ?= $(SIGNOFF_DIR) $(sort $(wildcard $(GRADE_ROOT)/signoff-drc/*))
drc-windows: | $(COMPARE_DIR)
	$(DRC_WINDOWS) --def $(DRC_DEF) $(if $(DRC_NETS),--nets $(DRC_NETS)) $(if $(DRC_INSTANCES),--instances $(DRC_INSTANCES)) $(DRC_TALLY) \
	  $(if $(DRC_EARLIER),--earlier $(DRC_EARLIER)) $(if $(DRC_RECORD),--record $(DRC_RECORD)) $(DRC_RUNS) \
	  > $(COMPARE_DIR)/drc_windows.rpt; status=$$?; cat $(COMPARE_DIR)/drc_windows.rpt; exit $$status

# With every spare cell of the base listed, the base's own sign-off run alone must leave some
# unread. A copy of the base DEF with one more line must be refused as another layout, and so
# must a record of the windows read that names another layout, and a folder without window files.
DRC_DEMO_DEF = $(COMPARE_BEFORE)/final.def
DRC_DEMO_RUNS ?= $(BUILD_ROOT)/signoff/$(DESIGN)
drc-windows-demo: | $(COMPARE_DIR)
	grep -oE '^ +- spare_[0-9]+_[a-z0-9]+_[0-9]+ ' $(DRC_DEMO_DEF) | awk '{print $$2}' > $(COMPARE_DIR)/base_spares.txt
	if $(DRC_WINDOWS) --def $(DRC_DEMO_DEF) --instances $(COMPARE_DIR)/base_spares.txt $(DRC_DEMO_RUNS) \
	  > $(COMPARE_DIR)/drc_demo_spares.rpt; then echo "DRC windows passed every spare on one run"; exit 1; fi
	grep -E '^(windows|listed objects)' $(COMPARE_DIR)/drc_demo_spares.rpt
	grep '^FAIL some listed objects lie in windows that no run read' $(COMPARE_DIR)/drc_demo_spares.rpt
	{ cat $(DRC_DEMO_DEF); echo; } > $(COMPARE_DIR)/drc_demo_other.def
	if $(DRC_WINDOWS) --def $(COMPARE_DIR)/drc_demo_other.def --instances $(COMPARE_DIR)/base_spares.txt $(DRC_DEMO_RUNS) \
	  > $(COMPARE_DIR)/drc_demo_other.rpt; then echo "DRC windows took a run of another layout"; exit 1; fi
	rm $(COMPARE_DIR)/drc_demo_other.def
	$(DRC_WINDOWS) --def $(DRC_DEMO_DEF) --instances $(COMPARE_DIR)/base_spares.txt \
	  --record $(COMPARE_DIR)/drc_demo_record.txt $(DRC_DEMO_RUNS) > $(COMPARE_DIR)/drc_demo_record.rpt || true
	sed -E 's/SHA-256 [0-9a-f]{64}/SHA-256 another/' $(COMPARE_DIR)/drc_demo_record.txt > $(COMPARE_DIR)/drc_demo_other_record.txt
	if $(DRC_WINDOWS) --def $(DRC_DEMO_DEF) --instances $(COMPARE_DIR)/base_spares.txt \
	  --earlier $(COMPARE_DIR)/drc_demo_other_record.txt $(DRC_DEMO_RUNS) \
	  > $(COMPARE_DIR)/drc_demo_other_record.rpt; then echo "DRC windows took a record of another layout"; exit 1; fi
	grep '^ERROR .*records another layout' $(COMPARE_DIR)/drc_demo_other_record.rpt
	grep '^ERROR .*the run read another layout' $(COMPARE_DIR)/drc_demo_other.rpt
	if $(DRC_WINDOWS) --def $(DRC_DEMO_DEF) --instances $(COMPARE_DIR)/base_spares.txt $(COMPARE_DIR) \
	  > $(COMPARE_DIR)/drc_demo_empty.rpt; then echo "DRC windows took a folder without windows"; exit 1; fi
	grep '^ERROR .*holds no DRC window files' $(COMPARE_DIR)/drc_demo_empty.rpt

# MANUFACTURING TEST
# Stuck-at patterns for the grade's delivered netlist. The test
# model, fault list and chain table are read from the netlist, the ATPG writes the patterns and
# their coverage, and the STIL file is what a tester takes. The SAT solver is installed in a
# Python environment of the build's own. DFT_STAGE and DFT_NETLIST name another netlist, as CI
# does with the placed one.
DFT_STAGE ?= final
DFT_NETLIST ?= $(PNR_DIR)/$(DFT_STAGE).v
DFT_CHAINS ?= $(PNR_DIR)/scan_chains.txt
DFT_DIR ?= $(FLOW_DIR)/dft
DFT_VENV := $(BUILD_ROOT)/dft-venv
DFT_PYTHON := $(DFT_VENV)/bin/python
export DFT_BUILD_DIR := $(abspath $(BUILD_ROOT))/dft-lib
ATPG_SEED ?= 1
ATPG_BUDGET ?= 10000
ATPG_SETTINGS := seed=$(ATPG_SEED) budget=$(ATPG_BUDGET) threads=$(THREADS)
ATPG = $(DFT_PYTHON) dft/atpg.py --seed $(ATPG_SEED) --threads $(THREADS) --budget $(ATPG_BUDGET)

.PHONY: dft-env atpg atpg-repeat dft-tests cell-check cell-check-demo scan-enable-report scan-enable-report-demo \
  pattern-sim pattern-sim-demo fault-sample fault-sample-demo dft-checks

$(DFT_PYTHON):
	python3 -m venv $(DFT_VENV)
	$(DFT_VENV)/bin/pip install -q 'python-sat==1.9.dev24' 'numpy==2.4.6' pytest

dft-env: $(DFT_PYTHON)

$(DFT_DIR):
	mkdir -p $@

$(STAMP_DIR)/dft_model: $(STAMP_DIR)/$(DFT_STAGE) dft/liberty.py dft/netlist.py dft/model.py FORCE | $(DFT_DIR)
	@if $(STAMP) check $@ $(DFT_DIR)/model.txt $(inputs) $(DFT_NETLIST) $(DFT_CHAINS); then echo "test model: up to date"; else \
	  echo "test model: dft/model.py"; \
	  python3 dft/model.py --netlist $(DFT_NETLIST) --chains $(DFT_CHAINS) --libs $(TYPICAL_LIBS) $(MACRO_LIBS) \
	    --macros $(MACRO_NAMES) --out $(DFT_DIR) > $(LOG_DIR)/dft_model.log 2>&1 || { tail -20 $(LOG_DIR)/dft_model.log; exit 1; }; \
	  $(STAMP) write $@ $(DFT_DIR)/model.txt $(inputs) $(DFT_NETLIST) $(DFT_CHAINS); \
	fi

$(STAMP_DIR)/atpg: $(STAMP_DIR)/dft_model dft/faultsim.py dft/faultsim.cpp dft/atpg.py dft/shift.py dft/stil.py | $(DFT_PYTHON)
	@if $(STAMP) check $@ $(DFT_DIR)/$(DESIGN).stil $(inputs) $(ATPG_SETTINGS); then echo "atpg: up to date"; else \
	  echo "atpg: dft/atpg.py"; \
	  $(ATPG) --model $(DFT_DIR)/model.txt --faults $(DFT_DIR)/faults.txt --chains $(DFT_DIR)/chains.txt --out $(DFT_DIR) \
	    > $(LOG_DIR)/atpg.log 2>&1 || { tail -30 $(LOG_DIR)/atpg.log; exit 1; }; \
	  python3 dft/stil.py --chains $(DFT_DIR)/chains.txt --patterns $(DFT_DIR)/patterns.txt --out $(DFT_DIR)/$(DESIGN).stil \
	    > $(DFT_DIR)/test_time.rpt 2> $(LOG_DIR)/stil.log || { cat $(LOG_DIR)/stil.log; exit 1; }; \
	  $(STAMP) write $@ $(DFT_DIR)/$(DESIGN).stil $(inputs) $(ATPG_SETTINGS); \
	fi

atpg: $(STAMP_DIR)/atpg
	@cat $(DFT_DIR)/coverage.rpt $(DFT_DIR)/test_time.rpt
	@cd $(DFT_DIR) && sha256sum patterns.txt $(DESIGN).stil

# A second run with the same seed and threads must write the same patterns byte for byte.
atpg-repeat: $(STAMP_DIR)/atpg
	rm -rf $(DFT_DIR)/repeat
	$(ATPG) --model $(DFT_DIR)/model.txt --faults $(DFT_DIR)/faults.txt --chains $(DFT_DIR)/chains.txt --out $(DFT_DIR)/repeat > $(LOG_DIR)/atpg_repeat.log 2>&1
	cd $(DFT_DIR) && sha256sum patterns.txt repeat/patterns.txt
	cmp $(DFT_DIR)/patterns.txt $(DFT_DIR)/repeat/patterns.txt

# The tool's own tests, on small circuits and models in tests/cases/dft
dft-tests: | $(DFT_PYTHON)
	$(DFT_PYTHON) -m pytest -q dft/tests

# Every cell kind of the netlist against the kit's own Verilog models, and the bench's and the
# ATPG's readings of the Liberty against both. The demo reads two pins of one flop swapped and
# must fail that kind alone.
CHECK_CELLS = python3 scripts/check_cells.py --libs $(TYPICAL_LIBS) --models $(MACRO_MODELS) \
  --kit $(PLATFORM_DIR)/verilog/stdcell --simulator "$(SIMULATE)"
cell-check: $(STAMP_DIR)/$(DFT_STAGE) | $(REPORT_DIR)
	$(CHECK_CELLS) --netlist $(DFT_NETLIST) --work $(FLOW_DIR)/check_cells --report $(REPORT_DIR)/check_cells.rpt \
	  > $(LOG_DIR)/check_cells.log 2>&1; status=$$?; tail -6 $(LOG_DIR)/check_cells.log; exit $$status

cell-check-demo: $(STAMP_DIR)/$(DFT_STAGE)
	if $(CHECK_CELLS) --netlist $(DFT_NETLIST) --work $(FLOW_DIR)/check_cells_demo --misread SDFHx1_ASAP7_75t_L:D,SI \
	  > $(LOG_DIR)/check_cells_demo.log 2>&1; then echo "the cell check passed a misread flop"; exit 1; fi
	grep '^failed kinds: SDFHx1_ASAP7_75t_L$$' $(LOG_DIR)/check_cells_demo.log

# scan_en's latest arrival at every SE and clock-gate test enable pin at the slow corner, against
# the dead time of the capture procedure. The demo shortens the dead time until the worst pin of
# the layout's own report misses it by 50 ps, so that the bad input is bad for every layout.
SCAN_ENABLE_REPORT = $(RUN_STAGE) scripts/scan_enable_report.tcl
scan-enable-report: $(STAMP_DIR)/final
	$(SCAN_ENABLE_REPORT) > $(LOG_DIR)/scan_enable_report.log 2>&1; status=$$?; \
	  grep -E '^(pins|worst|latest|scan enable|Error)' $(LOG_DIR)/scan_enable_report.log; exit $$status

scan-enable-report-demo: scan-enable-report
	dead=$$(awk '/^dead time / {dead = $$3} /^worst slack against the dead time/ {slack = $$7} \
	  END {if (dead == "" || slack == "") exit 1; printf "%.0f", dead - slack - 50}' $(REPORT_DIR)/scan_enable.rpt) || \
	  { echo "no dead time or worst slack in $(REPORT_DIR)/scan_enable.rpt"; exit 1; }; \
	if SCAN_EN_DEAD_TIME=$$dead SCAN_EN_REPORT=$(REPORT_DIR)/scan_enable_demo.rpt $(SCAN_ENABLE_REPORT) \
	  > $(LOG_DIR)/scan_enable_demo.log 2>&1; then echo "the scan enable report passed a $$dead ps dead time"; exit 1; fi; \
	echo "dead time $$dead ps"; grep -E '^(pins missing|Error)' $(LOG_DIR)/scan_enable_demo.log

# Every pattern of the STIL file is loaded, captured and unloaded on the delivered netlist with
# race-free cell models and the macros' models, with the unknown inputs and macro contents filled
# from two seeds; every unmasked bit must match in both. The demo flips one expected bit.
PATTERN_SIM = python3 scripts/pattern_sim.py --netlist $(DFT_NETLIST) --libs $(TYPICAL_LIBS) --models $(MACRO_MODELS) \
  --compile "$(BUILD_HARNESS)" --simulator "$(RUN_HARNESS)" --jobs $(THREADS) --work $(DFT_DIR)/pattern_sim
DFT_STIL = $(DFT_DIR)/$(DESIGN).stil
pattern-sim: $(STAMP_DIR)/atpg
	$(PATTERN_SIM) patterns --stil $(DFT_STIL) --seeds 1 2 > $(LOG_DIR)/pattern_sim.log 2>&1; \
	  status=$$?; grep -vE '^(building|bench)' $(LOG_DIR)/pattern_sim.log | tail -12; exit $$status

pattern-sim-demo: $(STAMP_DIR)/atpg
	$(PATTERN_SIM) flip --stil $(DFT_STIL) --only "pattern 100" --out $(DFT_DIR)/flipped.stil
	if $(PATTERN_SIM) patterns --stil $(DFT_DIR)/flipped.stil --only "pattern 100" --seeds 1 \
	  > $(LOG_DIR)/pattern_sim_demo.log 2>&1; then echo "the pattern bench passed a flipped expected bit"; exit 1; fi
	grep -E 'pattern_100_seed1: miss \(.*, 1 misses\)' $(LOG_DIR)/pattern_sim_demo.log

# A drawn sample of 200 detected faults, each forced in the bench, must make its pattern miss, and
# 25 redundant or blocked faults must make no pattern of the set miss; unused spares are checked
# for open outputs and tied inputs. The demo presents a detected fault as redundant.
FAULT_SAMPLE = $(PATTERN_SIM) faults --stil $(DFT_STIL) --faults $(DFT_DIR)/faults.txt --report $(DFT_DIR)/faults.rpt --seeds 1
fault-sample: $(STAMP_DIR)/atpg
	$(FAULT_SAMPLE) > $(LOG_DIR)/fault_sample.log 2>&1; \
	  status=$$?; grep -vE '^ok ' $(LOG_DIR)/fault_sample.log | tail -12; exit $$status

fault-sample-demo: $(STAMP_DIR)/atpg
	if $(FAULT_SAMPLE) --plant > $(LOG_DIR)/fault_sample_demo.log 2>&1; then \
	  echo "the fault sample passed a detected fault presented as redundant"; exit 1; fi
	grep -E '^FAIL fault .* UD UR' $(LOG_DIR)/fault_sample_demo.log

# A clean checkout rebuilds every stage, then sign-off and the project's own checks all run,
# and the target fails if any of them does.
# The four-state bench runs stand for the check that no control output is unknown after reset.
# The 1228.8 MHz grade is signed off first, then the 1474.56 MHz grade.
DFT_CHECKS := atpg atpg-repeat dft-tests cell-check cell-check-demo scan-enable-report scan-enable-report-demo \
  pattern-sim pattern-sim-demo fault-sample fault-sample-demo

dft-checks:
	status=0; for check in $(DFT_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

SIGNOFF_CHECKS := sim sim-netlist loop-report scan-shift threshold-report layout-report check-floorplan views-check \
  $(DFT_CHECKS) $(if $(filter fast,$(GRADE)),fast-source-demo)
signoff-layout: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_DIR) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PLACED_DEF=$(PNR_DIR)/final.def || status=1; \
	done; \
	exit $$status

ifneq ($(GRADE),)
signoff: signoff-layout
else
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	$(MAKE) --no-print-directory signoff-layout GRADE=fast || status=1; \
	exit $$status
endif

ci-flow: synth $(STAMP_DIR)/detail_place check-floorplan check-floorplan-demo scan-shift-demo equivalence early

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(FLOW_DIR) $(GRADE_ROOT)/equivalence $(GRADE_ROOT)/signoff-early
