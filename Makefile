SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

TOP := pue
LANES ?= 4
THREADS ?= 4

BUILD := build/$(TOP)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC ?= constraints/pue.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

ifneq ($(filter-out 1 2 3 4 5 6 7 8,$(THREADS)),)
$(error THREADS is $(THREADS); give 1 to 8)
endif

include tools/tools.mk

# LIBRARIES
# Slow corner only: synthesis and placement repair time setup at SS.
VTS := LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS = AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
             SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz
LIB_FILES := $(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(LIB_GROUPS))) $(LIB_DIR)/fakeram_256x128.lib
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef

export TOP LANES THREADS PLATFORM_DIR LIB_FILES LEF_FILES
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(SDC)
export SDC_HELPER_DIR := /opt/signoff

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes; the stamp keeps its date otherwise.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One layout stage: its script, its log and its run time.
define layout_stage
	/usr/bin/time -f '$(1) %e s' -a -o $(BUILD)/times.txt $(PNR) flow/$(1).tcl > $(BUILD)/$(1).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1).log; exit 1; }
endef

STAGE_INPUTS := flow/settings.tcl $(SDC) tools/tools.mk

.PHONY: ci picture all synth floorplan scan pdn global_place stitch place early equivalence check-floorplan check-floorplan-test tool-versions clean FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.key: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(LANES) $(LIB_FILES) $(RTL_FILES))

$(BUILD)/synth.v: $(BUILD)/synth.key
	rm -rf $(BUILD)/synth_stages
	NETLIST=$@ STAGES_DIR=$(BUILD)/synth_stages REPORT_DIR=$(BUILD) RTL_FILES="$(RTL_FILES)" \
	  /usr/bin/time -f 'synth %e s' -a -o $(BUILD)/times.txt $(SYNTH) > $(BUILD)/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth.log; exit 1; }
	cat $(BUILD)/synth_cells.rpt

# FLOORPLAN
floorplan: $(BUILD)/floorplan.odb

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl $(STAGE_INPUTS),$(LIB_FILES) $(LEF_FILES))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(call layout_stage,floorplan)
	cat $(BUILD)/floorplan.rpt

# SCAN FLOPS
scan: $(BUILD)/scan.odb

$(BUILD)/scan.key: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$< flow/scan_insert.tcl $(STAGE_INPUTS),)

$(BUILD)/scan.odb: $(BUILD)/scan.key
	$(call layout_stage,scan_insert)

# POWER GRID
pdn: $(BUILD)/pdn.odb

$(BUILD)/pdn.key: $(BUILD)/scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(STAGE_INPUTS),)

$(BUILD)/pdn.odb: $(BUILD)/pdn.key
	$(call layout_stage,pdn)

# GLOBAL PLACEMENT
global_place: $(BUILD)/global_place.odb

$(BUILD)/global_place.key: $(BUILD)/pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(STAGE_INPUTS),)

$(BUILD)/global_place.odb: $(BUILD)/global_place.key
	$(call layout_stage,global_place)
	cat $(BUILD)/global_place.rpt

# SCAN STITCHING
stitch: $(BUILD)/stitch.odb

$(BUILD)/stitch.key: $(BUILD)/global_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl $(STAGE_INPUTS),)

$(BUILD)/stitch.odb: $(BUILD)/stitch.key
	$(call layout_stage,scan_stitch)
	cat $(BUILD)/scan_chains.rpt

# PLACEMENT
place: $(BUILD)/place.def

$(BUILD)/place.key: $(BUILD)/stitch.odb FORCE
	$(call stamp,$< flow/place.tcl $(STAGE_INPUTS),)

$(BUILD)/place.def: $(BUILD)/place.key
	$(call layout_stage,place)
	head -2 $(BUILD)/place.rpt
	cat $(BUILD)/place_cells.rpt

# CHECKS
early: $(BUILD)/place.def
	signoff run signoff/$(TOP).toml --early $< --out $(BUILD)/early

check-floorplan: $(BUILD)/place.def
	CHECK_DEF=$< openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan.log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(BUILD)/check_floorplan.log; exit 1; }
	tail -2 $(BUILD)/check_floorplan.log

# The check must fail on a copy of the placed DEF with one pin moved to the wrong edge.
check-floorplan-test: $(BUILD)/place.def
	CHECK_DEF=$< CHECK_TEST=$(BUILD)/check_test/moved_pin.def openroad -no_init -exit scripts/check_floorplan.tcl \
	  > $(BUILD)/check_floorplan_test.log 2>&1 || { tail -5 $(BUILD)/check_floorplan_test.log; exit 1; }
	grep -E '^(FAIL|self test)' $(BUILD)/check_floorplan_test.log

# The checker refuses paths through links, so it gets the build folder's real path.
equivalence: $(BUILD)/place.def
	RTL_FILES="$(RTL_FILES)" $(EQ_RUN) $(BUILD)/place.odb $(realpath $(BUILD))/equivalence

tool-versions:
	@$(TOOL_VERSIONS)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# PICTURE
picture: $(BUILD)/place.def
	$(PYTHON_EXE) scripts/layout_picture.py $< $(BUILD)/place.png 800

clean:
	rm -rf $(BUILD)

FORCE:
