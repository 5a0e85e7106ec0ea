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

# BUILD FOLDERS
BUILD_ROOT ?= build
FLOW_DIR := $(BUILD_ROOT)/flow
SYNTH_DIR := $(FLOW_DIR)/synth
PNR_DIR := $(FLOW_DIR)/pnr
REPORT_DIR := $(FLOW_DIR)/reports
LOG_DIR := $(FLOW_DIR)/logs

# PLATFORM
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
THRESHOLDS := L R SL
SLOW_LIBS := $(foreach vt,$(THRESHOLDS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib)
MACRO_LIBS := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(THRESHOLDS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

export THREADS PLATFORM_DIR SLOW_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export PNR_DIR REPORT_DIR
export SDC := $(SDC_FUNC)
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: synth floorplan place equivalence early check-floorplan check-floorplan-demo ci-flow clean-flow
.DELETE_ON_ERROR:

include tools/tools.mk
-include tb/sim.mk

$(SYNTH_DIR) $(PNR_DIR) $(REPORT_DIR) $(LOG_DIR):
	mkdir -p $@

synth: $(SYNTH_DIR)/$(DESIGN).v

# LAYOUT STAGES
# Each stage starts from the database of the one before and saves its own, with a DEF beside it.
FLOW_COMMON := flow/settings.tcl flow/util.tcl $(SDC_FUNC)
define stage
$(PNR_DIR)/$(1).odb: $(2) flow/$(1).tcl $(FLOW_COMMON) $(3) | $(PNR_DIR) $(REPORT_DIR) $(LOG_DIR)
	$$(RUN_STAGE) flow/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 || (tail -30 $(LOG_DIR)/$(1).log; exit 1)
endef
$(eval $(call stage,floorplan,$(SYNTH_DIR)/$(DESIGN).v))
$(eval $(call stage,scan,$(PNR_DIR)/floorplan.odb))
$(eval $(call stage,pins,$(PNR_DIR)/scan.odb,flow/pin_order.py))
$(eval $(call stage,grid,$(PNR_DIR)/pins.odb))
$(eval $(call stage,global_place,$(PNR_DIR)/grid.odb))
$(eval $(call stage,detail_place,$(PNR_DIR)/global_place.odb))

floorplan: $(PNR_DIR)/grid.odb
place: $(PNR_DIR)/detail_place.odb

# CHECKS
equivalence: $(BUILD_ROOT)/equivalence/result.txt

SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
PLACED_DEF ?= $(PNR_DIR)/global_place.def
early: $(PNR_DIR)/global_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD_ROOT)/signoff-early

check-floorplan: $(PNR_DIR)/global_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(PNR_DIR)/scan.def --settings flow/settings.tcl

# The check must reject a layout in which one stream input has moved to the west edge.
check-floorplan-demo: $(PNR_DIR)/global_place.odb
	awk '/- s_axis_tvalid \+ NET/ {moved = 1} moved && /PLACED/ {sub(/\( -?[0-9]+ -?[0-9]+ \) [NSEW]+/, "( 12 40000 ) N"); moved = 0} {print}' \
	  $(PLACED_DEF) > $(PNR_DIR)/moved_pin.def
	! python3 scripts/check_floorplan.py --def $(PNR_DIR)/moved_pin.def --floorplan-def $(PNR_DIR)/scan.def --settings flow/settings.tcl

ci-flow: synth $(PNR_DIR)/global_place.odb check-floorplan check-floorplan-demo equivalence early

clean-flow:
	rm -rf $(FLOW_DIR) $(BUILD_ROOT)/equivalence $(BUILD_ROOT)/signoff-early
