SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

TOP := pue
LANES ?= 4
# Placement and routing give the same layout again only at the same thread count, so every stage, CI's
# flow and the sign-off run use this one.
PINNED_THREADS := 8
THREADS ?= $(PINNED_THREADS)

BUILD := build/$(TOP)
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SDC ?= constraints/pue.sdc
SHIFT_SDC ?= constraints/pue_shift.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

ifneq ($(THREADS),$(PINNED_THREADS))
$(error THREADS is $(THREADS); the flow is pinned to $(PINNED_THREADS))
endif

include tools/tools.mk

# LIBRARIES
# Synthesis and placement repair time setup at SS. The clock tree and routing stages repair at SS and FF
# together, and each view is written with one corner alone. The SRAM has one view for every corner.
VTS := LVT RVT SLVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LIB_GROUPS = AO_$(vt)_$(corner)_nldm_211120.lib.gz INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
             OA_$(vt)_$(corner)_nldm_211120.lib.gz SEQ_$(vt)_$(corner)_nldm_220123.lib \
             SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz
corner_libs = $(foreach corner,$(1),$(foreach vt,$(VTS),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(LIB_GROUPS)))) \
              $(LIB_DIR)/fakeram_256x128.lib
LIB_FILES := $(call corner_libs,SS)
LIB_FILES_FAST := $(call corner_libs,FF)
LIB_FILES_TYPICAL := $(call corner_libs,TT)
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
             $(PLATFORM_DIR)/lef/fakeram_256x128.lef

export TOP LANES THREADS PLATFORM_DIR LIB_FILES LIB_FILES_FAST LIB_FILES_TYPICAL LEF_FILES
export BUILD_DIR := $(BUILD)
export SDC_FILE := $(SDC)
export SHIFT_SDC_FILE := $(SHIFT_SDC)
export SDC_HELPER_DIR := /opt/signoff

# CONTENT STAMPS
# A stage reruns when the hash of its inputs changes; the stamp keeps its date otherwise. The new hash goes to
# a file of the shell's own, since CI runs several make calls that share the ECO's source stamp.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1) | cut -c1-64; echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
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

# Every pin then comes from the committed list, which holds the pins of the released layouts, so a new
# layout keeps the chip's pins.
$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/power/pins.tcl $(POWER_PINS) $(STAGE_INPUTS),$(LIB_FILES) $(LEF_FILES))

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(call layout_stage,floorplan)
	PIN_LIST=$(POWER_PINS) /usr/bin/time -f 'pins %e s' -a -o $(BUILD)/times.txt $(PNR) flow/power/pins.tcl \
	  >> $(BUILD)/floorplan.log 2>&1 || { tail -20 $(BUILD)/floorplan.log; exit 1; }
	cat $(BUILD)/floorplan.rpt $(BUILD)/pins.rpt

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

# CLOCK TREE
# From the clock tree on, each stage repairs both modes at SS and FF.
LAYOUT_INPUTS := $(STAGE_INPUTS) $(SHIFT_SDC)

.PHONY: cts route global-route eco finish gds views clock-report clock-report-test picture-routed signoff

cts: $(BUILD)/cts.odb

$(BUILD)/cts.key: $(BUILD)/place.def FORCE
	$(call stamp,$(BUILD)/place.odb flow/cts.tcl $(LAYOUT_INPUTS),$(LIB_FILES_FAST))

$(BUILD)/cts.odb: $(BUILD)/cts.key
	$(call layout_stage,cts)
	cat $(BUILD)/cts.rpt

# ROUTING
route: $(BUILD)/route.odb

$(BUILD)/route.key: $(BUILD)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(LAYOUT_INPUTS),$(LIB_FILES_FAST))

$(BUILD)/route.odb: $(BUILD)/route.key
	$(call layout_stage,route)
	cat $(BUILD)/route.rpt

# The route stage as far as repair at global route, for judging a change before detailed routing.
global-route: $(BUILD)/cts.odb
	GLOBAL_ROUTE_ONLY=1 $(PNR) flow/route.tcl > $(BUILD)/global_route.log 2>&1 \
	  || { tail -20 $(BUILD)/global_route.log; exit 1; }
	cat $(BUILD)/global_route.rpt

# ECO ON THE ROUTED DESIGN
# Repairs what extracted wires still show at SS and FF in both modes, lists each change in eco_changes.rpt, and
# fails on a miss that it cannot mend. With no miss the routed database goes on unchanged.
eco: $(BUILD)/eco.odb

$(BUILD)/eco.key: $(BUILD)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(LAYOUT_INPUTS),$(LIB_FILES_FAST))

$(BUILD)/eco.odb: $(BUILD)/eco.key
	$(call layout_stage,eco)
	cat $(BUILD)/eco.rpt $(BUILD)/eco_changes.rpt

# FILL AND OUTPUTS
finish: $(BUILD)/final.def

$(BUILD)/finish.key: $(BUILD)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(LAYOUT_INPUTS),$(LIB_FILES_FAST))

$(BUILD)/final.def: $(BUILD)/finish.key
	$(call layout_stage,finish)
	cat $(BUILD)/final.rpt $(BUILD)/final_cells.rpt

# The stage writes the database, netlist and constraints beside the DEF.
$(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final.sdc: $(BUILD)/final.def ;

# GDS
gds: $(BUILD)/final.gds

$(BUILD)/gds.key: $(BUILD)/final.def FORCE
	$(call stamp,$< flow/gds.py,)

$(BUILD)/final.gds: $(BUILD)/gds.key
	/usr/bin/time -f 'gds %e s' -a -o $(BUILD)/times.txt $(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ $(TOP) \
	  > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	tail -1 $(BUILD)/gds.log

# HAND-OFF VIEWS
# Each corner's Liberty and SPEF in a session of its own; the typical one also writes the LEF abstract, the
# netlist and the constraints.
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib)

views: $(VIEW_FILES) $(BUILD)/final.gds

$(BUILD)/views.key: $(BUILD)/final.def FORCE
	$(call stamp,$(BUILD)/final.odb flow/views.tcl $(STAGE_INPUTS),$(LIB_FILES_TYPICAL) $(LIB_FILES_FAST))

$(BUILD)/views/$(TOP)_%.lib: $(BUILD)/views.key
	VIEW_CORNER=$* /usr/bin/time -f 'views $* %e s' -a -o $(BUILD)/times.txt $(PNR) flow/views.tcl \
	  > $(BUILD)/views_$*.log 2>&1 || { tail -20 $(BUILD)/views_$*.log; exit 1; }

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

# CLOCK TREE REPORT
# Insertion delay and skew of each clock, its SRAM clock pins and its port registers, at SS, TT and FF.
# CLOCK_DB=build/pue/final.odb reports the routed tree on extracted wires.
CLOCK_DB ?= $(BUILD)/cts.odb

clock-report: $(CLOCK_DB)
	CLOCK_DB=$< CLOCK_REPORT=$(BUILD)/clock.rpt $(PNR) scripts/clock_report.tcl > $(BUILD)/clock_report.log 2>&1 \
	  || { tail -20 $(BUILD)/clock_report.log; exit 1; }
	cat $(BUILD)/clock.rpt

# The report must fail on the placed database, which has no tree, and on a clock that does not exist.
clock-report-test: $(BUILD)/cts.odb
	CLOCK_DB=$< CLOCK_TEST=$(BUILD)/place.odb $(PNR) scripts/clock_report.tcl > $(BUILD)/clock_report_test.log 2>&1 \
	  || { tail -20 $(BUILD)/clock_report_test.log; exit 1; }
	grep -E '^(FAIL|self test)' $(BUILD)/clock_report_test.log

tool-versions:
	@$(TOOL_VERSIONS)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# PICTURE
picture: $(BUILD)/place.def
	$(PYTHON_EXE) scripts/layout_picture.py $< $(BUILD)/place.png 800

picture-routed: $(BUILD)/final.def
	$(PYTHON_EXE) scripts/layout_picture.py $< $(BUILD)/final.png 800

# SIGN-OFF
# Brings every stage up to date through the GDS and the views, then runs the sign-off command and the
# project's own checks, on the routed design where they take one, for release 1.0, then for its ECO, release
# 1.2 and release 1.3.
# Every check runs; the target fails at the end if any of them failed.
# SIGNOFF_OPTIONS=--release applies sign-off's release bars. The figures in runs/signoff.csv are written by a
# sign-off run of their own (--record) on the same build, because a release compares its figures with them.
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
SIGNOFF_OPTIONS ?=

# Every release is built first, three stages at a time, then signed off one after another: two sign-offs at
# once ran out of memory in run r32.
signoff: $(BUILD)/final.gds views
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -j3 eco-gds eco-views power-gds power-views grade-gds grade-views || echo build >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory release-1.0-signoff || echo release-1.0 >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-signoff || echo eco >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory power-signoff || echo release-1.2 >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory grade-signoff || echo release-1.3 >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory release-defs || echo release-defs >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: the sign-off command and every own check passed, on release 1.0, the ECO, release 1.2 and release 1.3"

# Release 1.0's sign-off and own checks; every check runs, and the target fails at the end if any failed.
RELEASE_FAILED := $(BUILD)/release_failed.txt

.PHONY: release-1.0-signoff
release-1.0-signoff: $(BUILD)/final.gds views
	rm -f $(RELEASE_FAILED)
	signoff run signoff/$(TOP).toml --out build/signoff/$(TOP) $(SIGNOFF_OPTIONS) || echo sign-off >> $(RELEASE_FAILED)
	$(MAKE) --no-print-directory check-floorplan check-floorplan-test || echo floorplan >> $(RELEASE_FAILED)
	$(MAKE) --no-print-directory clock-report clock-report-test CLOCK_DB=$(BUILD)/final.odb || echo clock-report >> $(RELEASE_FAILED)
	$(MAKE) --no-print-directory scan-shift xprop GATE_NETLIST=$(BUILD)/final.v || echo simulation >> $(RELEASE_FAILED)
	python3 scripts/check_slvt.py $(BUILD)/final.def || echo slvt >> $(RELEASE_FAILED)
	python3 scripts/pin_list.py check $(BUILD)/final.def $(POWER_PINS) || echo pins >> $(RELEASE_FAILED)
	python3 scripts/check_fanout.py --before $(BUILD)/synth.v --after $(BUILD)/final.v \
	  --list $(BUILD)/cloned_registers.rst || echo fanout >> $(RELEASE_FAILED)
	tests/latency/run.sh $(BUILD)/latency || echo latency >> $(RELEASE_FAILED)
	@if [ -s $(RELEASE_FAILED) ]; then echo "release-1.0-signoff: failed: $$(tr '\n' ' ' < $(RELEASE_FAILED))"; exit 1; fi
	@echo "release-1.0-signoff: the sign-off command and every own check passed on release 1.0"

clean:
	rm -rf $(BUILD)

FORCE:

# SCAN SHIFT AND FOUR-STATE CHECKS
# Both run on the placed netlist unless given another, such as GATE_NETLIST=build/pue/final.v after routing.
# XPROP_NETLIST= leaves the four-state check on the RTL alone.
GATE_NETLIST ?= $(BUILD)/place.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.rpt
XPROP_NETLIST ?= $(GATE_NETLIST)

include tools/sim.mk
CHECK_ENV := SIM_RUN=$(SIM_RUN)

.PHONY: scan-shift scan-shift-test xprop xprop-test

$(BUILD)/place.v: $(BUILD)/place.def
	NETLIST_DATABASE=$(BUILD)/place.odb NETLIST_FILE=$@ $(PNR) tests/scan/write_netlist.tcl \
	  > $(BUILD)/place_netlist.log 2>&1 || { tail -20 $(BUILD)/place_netlist.log; exit 1; }

scan-shift: $(GATE_NETLIST)
	$(CHECK_ENV) python3 tests/scan/run.py $< --chains $(SCAN_CHAINS) --build $(BUILD)/scan_shift

# The check must fail on a copy of the netlist in which one chain skips a flop.
scan-shift-test: $(GATE_NETLIST)
	$(CHECK_ENV) python3 tests/scan/run.py $< --chains $(SCAN_CHAINS) --build $(BUILD)/scan_shift --self-test

xprop: $(XPROP_NETLIST)
	$(CHECK_ENV) python3 tests/xprop/run.py $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST)) --lanes $(LANES) \
	  --build $(BUILD)/xprop

# The check must fail on a copy of the RTL whose m_axis_tvalid flop has no reset.
xprop-test:
	$(CHECK_ENV) python3 tests/xprop/run.py --self-test --lanes $(LANES) --build $(BUILD)/xprop

# FUNCTIONAL ECO
# Release 1.1 is an ECO on release 1.0's final database. The RTL, constraint and test changes are patches in
# eco/, applied to a copy of the sources in the ECO's build folder, so the targets above still build 1.0.
ECO := build/pue_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl constraints tb tests sim tools model design.json
ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_SDC := $(ECO_SRC)/constraints/pue.sdc
ECO_SHIFT_SDC := $(ECO_SRC)/constraints/pue_shift.sdc
# Margins of the ECO's repair over the flow's extraction. Run r11's extraction record measured the gap to
# sign-off's at up to 4.2 ps of hold (3.9 ps at FF with the port offset) and 2.6% of the slew limit.
ECO_HOLD_MARGIN ?= 10
ECO_SLEW_MARGIN ?= 10
ECO_ENV = BUILD_DIR=$(ECO) SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC)

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-finish eco-gds eco-views eco-signoff eco-checks

eco-sources: $(ECO_SRC)/patched

$(ECO)/sources.key: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f -not -name '*.pyc' | sort),$(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO)/sources.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# Synthesis of the patched RTL with the release's own script.
eco-synth: $(ECO)/synth.v

$(ECO)/synth.key: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO)/sources.key $(SYNTH_SCRIPT) tools/tools.mk,$(LANES) $(LIB_FILES))

$(ECO)/synth.v: $(ECO)/synth.key
	rm -rf $(ECO)/synth_stages
	NETLIST=$@ STAGES_DIR=$(ECO)/synth_stages REPORT_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" SDC_FILE=$(ECO_SDC) \
	  /usr/bin/time -f 'synth %e s' -a -o $(ECO)/times.txt $(SYNTH) > $(ECO)/synth.log 2>&1 \
	  || { tail -20 $(ECO)/synth.log; exit 1; }
	cat $(ECO)/synth_cells.rpt

# The patch: the changed registers' cones, taken from the new synthesis into the routed netlist.
eco-patch: $(ECO)/patch.tcl

$(ECO)/patch.key: $(ECO)/synth.v $(BUILD)/final.def FORCE
	$(call stamp,$(ECO)/synth.v $(BUILD)/synth.v $(BUILD)/final.v $(BUILD)/final.def $(BUILD)/scan_chains.rpt eco/cone_patch.py,$(LIB_FILES))

$(ECO)/patch.tcl: $(ECO)/patch.key
	python3 eco/cone_patch.py --old $(BUILD)/synth.v --new $(ECO)/synth.v --routed $(BUILD)/final.v \
	  --routed-def $(BUILD)/final.def --chains $(BUILD)/scan_chains.rpt --libraries $(LIB_FILES) \
	  --tcl $@ --chains-out $(ECO)/scan_chains.rpt --report $(ECO)/patch.rpt > $(ECO)/patch.log 2>&1 \
	  || { tail -5 $(ECO)/patch.log; exit 1; }
	tail -1 $(ECO)/patch.log

# The layout change on the routed database: new cells placed, touched nets routed, repair, change list.
eco-layout: $(ECO)/eco.odb

$(ECO)/eco.key: $(ECO)/patch.tcl FORCE
	$(call stamp,$(BUILD)/final.odb $(ECO)/patch.tcl eco/eco.tcl $(ECO_SDC) $(ECO_SHIFT_SDC) $(STAGE_INPUTS),$(LIB_FILES_FAST) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN))

$(ECO)/eco.odb: $(ECO)/eco.key
	$(ECO_ENV) ECO_START=$(BUILD)/final.odb ECO_PATCH=$(ECO)/patch.tcl ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) /usr/bin/time -f 'eco %e s' -a -o $(ECO)/times.txt $(PNR) eco/eco.tcl \
	  > $(ECO)/eco.log 2>&1 || { tail -20 $(ECO)/eco.log; exit 1; }
	cat $(ECO)/eco.rpt; tail -1 $(ECO)/eco_changes.rpt

# Fill, outputs, GDS and views, with the release's own scripts.
eco-finish: $(ECO)/final.def

$(ECO)/finish.key: $(ECO)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(ECO_SDC) $(ECO_SHIFT_SDC) $(STAGE_INPUTS),$(LIB_FILES_FAST))

$(ECO)/final.def: $(ECO)/finish.key
	$(ECO_ENV) /usr/bin/time -f 'finish %e s' -a -o $(ECO)/times.txt $(PNR) flow/finish.tcl > $(ECO)/finish.log 2>&1 \
	  || { tail -20 $(ECO)/finish.log; exit 1; }
	cat $(ECO)/final.rpt $(ECO)/final_cells.rpt

$(ECO)/final.odb $(ECO)/final.v $(ECO)/final.sdc: $(ECO)/final.def ;

eco-gds: $(ECO)/final.gds

$(ECO)/gds.key: $(ECO)/final.def FORCE
	$(call stamp,$< flow/gds.py,)

$(ECO)/final.gds: $(ECO)/gds.key
	$(PYTHON_EXE) flow/gds.py $(ECO)/final.def $@ $(TOP) > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }
	tail -1 $(ECO)/gds.log

ECO_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(ECO)/views/$(TOP)_$(corner).lib)

eco-views: $(ECO_VIEW_FILES) $(ECO)/final.gds

$(ECO)/views.key: $(ECO)/final.def FORCE
	$(call stamp,$(ECO)/final.odb flow/views.tcl $(ECO_SDC) $(ECO_SHIFT_SDC) $(STAGE_INPUTS),$(LIB_FILES_TYPICAL) $(LIB_FILES_FAST))

$(ECO)/views/$(TOP)_%.lib: $(ECO)/views.key
	$(ECO_ENV) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(ECO)/views_$*.log 2>&1 || { tail -20 $(ECO)/views_$*.log; exit 1; }

# The ECO's final netlist against the patched RTL. The checker refuses paths through links.
.PHONY: eco-equivalence
eco-equivalence: $(ECO)/final.def
	BUILD_DIR=$(ECO) RTL_FILES="$(ECO_RTL)" $(EQ_RUN) $(ECO)/final.odb $(realpath $(ECO))/equivalence

# Sign-off of the ECO's configuration and the project's own checks on its netlists. The copied sources hold
# the patched RTL and tests, so the checks run from there.
ECO_FAILED := $(ECO)/signoff_failed.txt
ECO_CHECK_ENV := SIM_RUN=tools/simulate.sh

eco-signoff: $(ECO)/final.gds eco-views
	rm -f $(ECO_FAILED)
	signoff run signoff/$(TOP)_eco.toml --out build/signoff/$(TOP)_eco $(SIGNOFF_OPTIONS) || echo sign-off >> $(ECO_FAILED)
	$(MAKE) --no-print-directory eco-checks || echo own-checks >> $(ECO_FAILED)
	@if [ -s $(ECO_FAILED) ]; then echo "eco-signoff: failed: $$(tr '\n' ' ' < $(ECO_FAILED))"; exit 1; fi
	@echo "eco-signoff: the sign-off command and every own check passed on the ECO"

# Every own check runs; the target fails at the end if any of them failed.
ECO_CHECKS_FAILED := $(ECO)/checks_failed.txt

eco-checks: $(ECO)/final.def
	rm -f $(ECO_CHECKS_FAILED)
	CHECK_DEF=$(ECO)/final.def openroad -no_init -exit scripts/check_floorplan.tcl > $(ECO)/check_floorplan.log 2>&1 \
	  && tail -2 $(ECO)/check_floorplan.log || { grep -E '^(FAIL|Error)' $(ECO)/check_floorplan.log; echo floorplan >> $(ECO_CHECKS_FAILED); }
	$(ECO_ENV) CLOCK_DB=$(ECO)/final.odb CLOCK_REPORT=$(ECO)/clock.rpt $(PNR) scripts/clock_report.tcl \
	  > $(ECO)/clock_report.log 2>&1 && cat $(ECO)/clock.rpt || { tail -5 $(ECO)/clock_report.log; echo clock-report >> $(ECO_CHECKS_FAILED); }
	cd $(ECO_SRC) && $(ECO_CHECK_ENV) python3 tests/scan/run.py $(abspath $(ECO))/final.v --chains $(abspath $(ECO))/scan_chains.rpt \
	  --build $(abspath $(ECO))/scan_shift || echo scan-shift >> $(abspath $(ECO_CHECKS_FAILED))
	cd $(ECO_SRC) && $(ECO_CHECK_ENV) python3 tests/xprop/run.py --netlist $(abspath $(ECO))/final.v --lanes $(LANES) \
	  --build $(abspath $(ECO))/xprop || echo xprop >> $(abspath $(ECO_CHECKS_FAILED))
	python3 scripts/check_slvt.py $(ECO)/final.def || echo slvt >> $(ECO_CHECKS_FAILED)
	python3 scripts/check_fanout.py --before $(ECO)/synth.v --after $(ECO)/final.v \
	  --list $(ECO)/cloned_registers.rst || echo fanout >> $(ECO_CHECKS_FAILED)
	cd $(ECO_SRC) && tests/latency/run.sh $(abspath $(ECO))/latency || echo latency >> $(abspath $(ECO_CHECKS_FAILED))
	$(MAKE) --no-print-directory eco-equivalence || echo equivalence >> $(ECO_CHECKS_FAILED)
	@if [ -s $(ECO_CHECKS_FAILED) ]; then echo "eco-checks: failed: $$(tr '\n' ' ' < $(ECO_CHECKS_FAILED))"; exit 1; fi
	@echo "eco-checks: every own check passed on the ECO's netlists"

# The list of start cells that the ECO changes, for its sign-off configuration, from the change list.
.PHONY: eco-frozen
eco-frozen: $(ECO)/eco.odb
	python3 eco/frozen_except.py $(ECO)/eco_changes.rpt signoff/$(TOP)_eco_frozen.toml

# Hold and slew of release 1.0's routed design on the flow's extraction and on sign-off's, for the ECO's
# margins. EXTRACTION_RUN is a sign-off run on the same build.
EXTRACTION_RUN ?= build/signoff/$(TOP)
EXTRACTION_ENV = EXTRACTION_DATABASE=$(BUILD)/final.odb

.PHONY: extraction-difference
extraction-difference: $(BUILD)/final.def
	$(EXTRACTION_ENV) SLOW_SPEF=$(BUILD)/final.spef FAST_SPEF=$(BUILD)/final.spef TIMING_REPORT=$(BUILD)/extraction_flow.rpt \
	  $(PNR) scripts/extraction_difference.tcl > $(BUILD)/extraction_flow.log 2>&1 || { tail -5 $(BUILD)/extraction_flow.log; exit 1; }
	$(EXTRACTION_ENV) SLOW_SPEF=$(EXTRACTION_RUN)/parasitics/SS.spef FAST_SPEF=$(EXTRACTION_RUN)/parasitics/FF.spef \
	  TIMING_REPORT=$(BUILD)/extraction_signoff.rpt $(PNR) scripts/extraction_difference.tcl \
	  > $(BUILD)/extraction_signoff.log 2>&1 || { tail -5 $(BUILD)/extraction_signoff.log; exit 1; }
	python3 scripts/extraction_difference.py $(BUILD)/extraction_flow.rpt $(BUILD)/extraction_signoff.rpt \
	  --signoff-timing $(EXTRACTION_RUN)/timing

# RELEASE 1.2
# Release 1.1's RTL and constraints (the patched copy above) built again for lower power: clock gates inferred
# by synthesis on the RTL's load conditions, every pin where release 1.1's final layout has it, and a clock
# tree with wider leaf clusters. A stage that differs from 1.0's adds a script of its own from flow/power; every
# stage runs 1.0's script in 1.2's build folder.
include tools/power.mk

POWER ?= build/pue_power
POWER_PINS := flow/power/pins.tsv
POWER_ENV = BUILD_DIR=$(POWER) SDC_FILE=$(ECO_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC)
POWER_INPUTS := $(ECO_SDC) $(ECO_SHIFT_SDC) flow/settings.tcl tools/tools.mk tools/power.mk
POWER_STAGES := floorplan scan pdn global_place stitch place cts route eco final

# One or more layout scripts in one stage, run in order on 1.2's build folder, with further environment
# settings in the third argument; the log takes the stage's name.
define power_stage
	for script in $(2); do \
	  $(3) $(POWER_ENV) /usr/bin/time -f "$(1) $$script %e s" -a -o $(POWER)/times.txt $(PNR) $$script >> $(POWER)/$(1).log 2>&1 \
	    || { tail -20 $(POWER)/$(1).log; exit 1; }; \
	done
endef

.PHONY: power power-synth power-place power-cts power-route power-finish power-gds power-views power-global-route \
        power-early power-equivalence power-pins power-pins-test power-checks power-signoff power-picture \
        power-estimate power-estimate-test

power: power-place

# SYNTHESIS
power-synth: $(POWER)/synth.v

$(POWER)/synth.key: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL) $(ECO_SDC) $(SYNTH_POWER_SCRIPT) tools/tools.mk tools/power.mk,$(LANES) $(LIB_FILES))

$(POWER)/synth.v: $(POWER)/synth.key
	rm -rf $(POWER)/synth_stages $(POWER)/synth_hints
	NETLIST=$@ STAGES_DIR=$(POWER)/synth_stages HINTS_DIR=$(POWER)/synth_hints REPORT_DIR=$(POWER) RTL_FILES="$(ECO_RTL)" \
	  SDC_FILE=$(ECO_SDC) /usr/bin/time -f 'synth %e s' -a -o $(POWER)/times.txt $(SYNTH_POWER) > $(POWER)/synth.log 2>&1 \
	  || { tail -20 $(POWER)/synth.log; exit 1; }
	cat $(POWER)/synth_cells.rpt

# FLOORPLAN: 1.0's outline, SRAMs and columns, then every pin from release 1.1's list
$(POWER)/floorplan.key: $(POWER)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/power/pins.tcl $(POWER_PINS) $(POWER_INPUTS),$(LIB_FILES) $(LEF_FILES))

$(POWER)/floorplan.odb: $(POWER)/floorplan.key
	rm -f $(POWER)/floorplan.log
	$(call power_stage,floorplan,flow/floorplan.tcl flow/power/pins.tcl,PIN_LIST=$(POWER_PINS))
	cat $(POWER)/floorplan.rpt $(POWER)/pins.rpt

# SCAN FLOPS, then the inferred gates' test enables on scan_en
$(POWER)/scan.key: $(POWER)/floorplan.odb FORCE
	$(call stamp,$< flow/scan_insert.tcl flow/power/scan_gates.tcl $(POWER_INPUTS),)

$(POWER)/scan.odb: $(POWER)/scan.key
	rm -f $(POWER)/scan.log
	$(call power_stage,scan,flow/scan_insert.tcl flow/power/scan_gates.tcl)

# POWER GRID AND GLOBAL PLACEMENT: 1.0's scripts
$(POWER)/pdn.key: $(POWER)/scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(POWER_INPUTS),)

$(POWER)/pdn.odb: $(POWER)/pdn.key
	rm -f $(POWER)/pdn.log
	$(call power_stage,pdn,flow/pdn.tcl)

$(POWER)/global_place.key: $(POWER)/pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(POWER_INPUTS),)

$(POWER)/global_place.odb: $(POWER)/global_place.key
	rm -f $(POWER)/global_place.log
	$(call power_stage,global_place,flow/global_place.tcl)

# SCAN STITCHING, then stronger drivers inside the scan_en tree
$(POWER)/stitch.key: $(POWER)/global_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/power/scan_enable_drive.tcl $(POWER_INPUTS),)

$(POWER)/stitch.odb: $(POWER)/stitch.key
	rm -f $(POWER)/stitch.log
	$(call power_stage,stitch,flow/scan_stitch.tcl flow/power/scan_enable_drive.tcl)
	cat $(POWER)/scan_chains.rpt

# PLACEMENT: 1.0's script
power-place: $(POWER)/place.def

$(POWER)/place.key: $(POWER)/stitch.odb FORCE
	$(call stamp,$< flow/place.tcl $(POWER_INPUTS),)

$(POWER)/place.def: $(POWER)/place.key
	rm -f $(POWER)/place.log
	$(call power_stage,place,flow/place.tcl)
	head -2 $(POWER)/place.rpt
	cat $(POWER)/place_cells.rpt

# CLOCK TREE: 1.0's script, with the tree builder's options of 1.2
power-cts: $(POWER)/cts.odb

$(POWER)/cts.key: $(POWER)/place.def FORCE
	$(call stamp,$(POWER)/place.odb flow/cts.tcl $(POWER_INPUTS),$(LIB_FILES_FAST) $(POWER_CTS_ARGS))

$(POWER)/cts.odb: $(POWER)/cts.key
	rm -f $(POWER)/cts.log
	$(call power_stage,cts,flow/cts.tcl,CTS_ARGS="$(POWER_CTS_ARGS)")
	cat $(POWER)/cts.rpt

# ROUTING: 1.0's script with the kit's delay cells in hold repair
power-route: $(POWER)/route.odb

$(POWER)/route.key: $(POWER)/cts.odb FORCE
	$(call stamp,$< flow/power/route.tcl $(POWER_INPUTS),$(LIB_FILES_FAST))

$(POWER)/route.odb: $(POWER)/route.key
	rm -f $(POWER)/route.log
	$(call power_stage,route,flow/power/route.tcl)
	cat $(POWER)/route.rpt

power-global-route: $(POWER)/cts.odb
	rm -f $(POWER)/global_route.log
	$(call power_stage,global_route,flow/power/route.tcl,GLOBAL_ROUTE_ONLY=1)
	cat $(POWER)/global_route.rpt

# ECO ON THE ROUTED DESIGN: 1.0's script
$(POWER)/eco.key: $(POWER)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(POWER_INPUTS),$(LIB_FILES_FAST))

$(POWER)/eco.odb: $(POWER)/eco.key
	rm -f $(POWER)/eco.log
	$(call power_stage,eco,flow/eco.tcl)
	cat $(POWER)/eco.rpt $(POWER)/eco_changes.rpt

# FILL, OUTPUTS, GDS AND VIEWS
power-finish: $(POWER)/final.def

$(POWER)/finish.key: $(POWER)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(POWER_INPUTS),$(LIB_FILES_FAST))

$(POWER)/final.def: $(POWER)/finish.key
	rm -f $(POWER)/finish.log
	$(call power_stage,finish,flow/finish.tcl)
	cat $(POWER)/final.rpt $(POWER)/final_cells.rpt

$(POWER)/final.odb $(POWER)/final.v $(POWER)/final.sdc: $(POWER)/final.def ;

power-gds: $(POWER)/final.gds

$(POWER)/gds.key: $(POWER)/final.def FORCE
	$(call stamp,$< flow/gds.py,)

$(POWER)/final.gds: $(POWER)/gds.key
	$(PYTHON_EXE) flow/gds.py $(POWER)/final.def $@ $(TOP) > $(POWER)/gds.log 2>&1 || { tail -20 $(POWER)/gds.log; exit 1; }
	tail -1 $(POWER)/gds.log

POWER_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(POWER)/views/$(TOP)_$(corner).lib)

power-views: $(POWER_VIEW_FILES) $(POWER)/final.gds

$(POWER)/views.key: $(POWER)/final.def FORCE
	$(call stamp,$(POWER)/final.odb flow/views.tcl $(POWER_INPUTS),$(LIB_FILES_TYPICAL) $(LIB_FILES_FAST))

$(POWER)/views/$(TOP)_%.lib: $(POWER)/views.key
	$(POWER_ENV) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(POWER)/views_$*.log 2>&1 || { tail -20 $(POWER)/views_$*.log; exit 1; }

# PINS AGAINST RELEASE 1.1'S
# The placed DEF's pins must equal the list; the check must fail on copies with a pin moved, swapped or lost.
POWER_PIN_DEF ?= $(POWER)/place.def

power-pins: $(POWER_PIN_DEF)
	python3 scripts/pin_list.py check $< $(POWER_PINS)

power-pins-test: $(POWER_PIN_DEF)
	python3 scripts/pin_list.py check --self-test $< $(POWER_PINS)

# EQUIVALENCE
# 1.2's netlist against release 1.1's RTL, with 1.2's synthesis hints, which take the inferred gates as enables.
POWER_EQ_DB ?= $(POWER)/place.odb

power-equivalence: $(POWER_EQ_DB)
	$(POWER_ENV) RTL_FILES="$(ECO_RTL)" HINTS_DIR=$(POWER)/synth_hints EQ_JOB=$(EQ_POWER_JOB) \
	  $(EQ_RUN) $< $(realpath $(POWER))/equivalence

# POWER ESTIMATE
# The locked workload simulated on the netlist of one stage's database gives the activity for a power report
# of that database at TT, to judge a change before routing. POWER_STAGE names the database; without a SPEF the
# wires are estimated from the placement.
POWER_STAGE ?= cts
POWER_ESTIMATE = $(POWER)/estimate/$(POWER_STAGE)

power-estimate: $(ECO_SRC)/patched
	test -f $(POWER)/$(POWER_STAGE).odb
	mkdir -p $(POWER_ESTIMATE)
	NETLIST_DATABASE=$(POWER)/$(POWER_STAGE).odb NETLIST_FILE=$(POWER_ESTIMATE)/netlist.v $(PNR) tests/scan/write_netlist.tcl \
	  > $(POWER_ESTIMATE)/netlist.log 2>&1 || { tail -20 $(POWER_ESTIMATE)/netlist.log; exit 1; }
	cd $(ECO_SRC) && python3 tests/power/run.py $(abspath $(POWER_ESTIMATE))/netlist.v --build $(abspath $(POWER_ESTIMATE))
	$(POWER_ENV) POWER_DB=$(POWER)/$(POWER_STAGE).odb POWER_ACTIVITY=$(POWER_ESTIMATE)/activity.saif \
	  POWER_REPORT=$(POWER_ESTIMATE)/power.rpt $(PNR) flow/power/power_report.tcl > $(POWER_ESTIMATE)/power.log 2>&1 \
	  || { tail -20 $(POWER_ESTIMATE)/power.log; exit 1; }
	cat $(POWER_ESTIMATE)/power.rpt

# The activity run must fail on a netlist with its clock cut, a bench without the window and an empty
# activity file; the report on a cut-off activity file and on one with the clock alone.
power-estimate-test: $(ECO_SRC)/patched $(POWER)/place.def
	mkdir -p $(POWER)/estimate/test
	NETLIST_DATABASE=$(POWER)/place.odb NETLIST_FILE=$(POWER)/estimate/test/netlist.v $(PNR) tests/scan/write_netlist.tcl \
	  > $(POWER)/estimate/test/netlist.log 2>&1 || { tail -20 $(POWER)/estimate/test/netlist.log; exit 1; }
	cd $(ECO_SRC) && python3 tests/power/run.py $(abspath $(POWER))/estimate/test/netlist.v --build $(abspath $(POWER))/estimate/test \
	  --self-test
	cd $(ECO_SRC) && python3 tests/power/run.py $(abspath $(POWER))/estimate/test/netlist.v --build $(abspath $(POWER))/estimate/test
	$(POWER_ENV) POWER_DB=$(POWER)/place.odb POWER_ACTIVITY=$(POWER)/estimate/test/activity.saif \
	  POWER_REPORT=$(POWER)/estimate/test/power.rpt POWER_TEST=$(POWER)/estimate/test/report_test $(PNR) flow/power/power_report.tcl

power-early: $(POWER)/place.def
	signoff run signoff/$(TOP)_power.toml --early $< --out $(POWER)/early

power-picture: $(POWER)/final.def
	$(PYTHON_EXE) scripts/layout_picture.py $< $(POWER)/final.png 800

# SIGN-OFF OF RELEASE 1.2
# Sign-off of 1.2's configuration and the project's own checks on its netlists, run from the patched sources
# as for the ECO. Every check runs; the target fails at the end if any of them failed.
POWER_FAILED := $(POWER)/signoff_failed.txt
POWER_CHECKS_FAILED := $(POWER)/checks_failed.txt

power-signoff: $(POWER)/final.gds power-views
	rm -f $(POWER_FAILED)
	signoff run signoff/$(TOP)_power.toml --out build/signoff/$(TOP)_power $(SIGNOFF_OPTIONS) || echo sign-off >> $(POWER_FAILED)
	$(MAKE) --no-print-directory power-checks || echo own-checks >> $(POWER_FAILED)
	@if [ -s $(POWER_FAILED) ]; then echo "power-signoff: failed: $$(tr '\n' ' ' < $(POWER_FAILED))"; exit 1; fi
	@echo "power-signoff: the sign-off command and every own check passed on release 1.2"

power-checks: $(POWER)/final.def
	rm -f $(POWER_CHECKS_FAILED)
	CHECK_DEF=$(POWER)/final.def openroad -no_init -exit scripts/check_floorplan.tcl > $(POWER)/check_floorplan.log 2>&1 \
	  && tail -2 $(POWER)/check_floorplan.log || { grep -E '^(FAIL|Error)' $(POWER)/check_floorplan.log; echo floorplan >> $(POWER_CHECKS_FAILED); }
	python3 scripts/pin_list.py check $(POWER)/final.def $(POWER_PINS) || echo pins >> $(POWER_CHECKS_FAILED)
	$(POWER_ENV) CLOCK_DB=$(POWER)/final.odb CLOCK_REPORT=$(POWER)/clock.rpt $(PNR) scripts/clock_report.tcl \
	  > $(POWER)/clock_report.log 2>&1 && cat $(POWER)/clock.rpt || { tail -5 $(POWER)/clock_report.log; echo clock-report >> $(POWER_CHECKS_FAILED); }
	cd $(ECO_SRC) && $(ECO_CHECK_ENV) python3 tests/scan/run.py $(abspath $(POWER))/final.v --chains $(abspath $(POWER))/scan_chains.rpt \
	  --build $(abspath $(POWER))/scan_shift || echo scan-shift >> $(abspath $(POWER_CHECKS_FAILED))
	cd $(ECO_SRC) && $(ECO_CHECK_ENV) python3 tests/xprop/run.py --netlist $(abspath $(POWER))/final.v --lanes $(LANES) \
	  --build $(abspath $(POWER))/xprop || echo xprop >> $(abspath $(POWER_CHECKS_FAILED))
	python3 scripts/check_slvt.py $(POWER)/final.def || echo slvt >> $(POWER_CHECKS_FAILED)
	python3 scripts/check_fanout.py --before $(POWER)/synth.v --after $(POWER)/final.v \
	  --list $(POWER)/cloned_registers.rst || echo fanout >> $(POWER_CHECKS_FAILED)
	cd $(ECO_SRC) && tests/latency/run.sh $(abspath $(POWER))/latency || echo latency >> $(abspath $(POWER_CHECKS_FAILED))
	$(MAKE) --no-print-directory power-equivalence POWER_EQ_DB=$(POWER)/final.odb || echo equivalence >> $(POWER_CHECKS_FAILED)
	@if [ -s $(POWER_CHECKS_FAILED) ]; then echo "power-checks: failed: $$(tr '\n' ' ' < $(POWER_CHECKS_FAILED))"; exit 1; fi
	@echo "power-checks: every own check passed on release 1.2's netlists"

# RELEASES AGAINST THEIR RECORDED RUN
# Every release must come out as in run r32, whose final DEFs' hashes are committed. Release 1.3's DEF is
# built by its sign-off, which runs first. The rule stands after the ECO's and release 1.2's variables, which
# its prerequisites name.
RELEASE_DEFS := runs/r32_final_defs.sha256

.PHONY: release-defs
release-defs: $(BUILD)/final.def $(ECO)/final.def $(POWER)/final.def
	sha256sum --check $(RELEASE_DEFS)

# RELEASE 1.3
# The 1.2 GHz grade: release 1.1's patched sources with the grade's own patches from grade/, built as release
# 1.2 is built but against the 833 ps constraints. Scan shift keeps release 1.1's constraints at 100 MHz. A
# stage that differs from release 1.2's adds a script of its own from flow/grade.
include tools/grade.mk

GRADE ?= build/pue_1200mhz
GRADE_SRC := $(GRADE)/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))
GRADE_RTL := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_SDC := constraints/pue_1200mhz.sdc
GRADE_ENV = BUILD_DIR=$(GRADE) SDC_FILE=$(GRADE_SDC) SHIFT_SDC_FILE=$(ECO_SHIFT_SDC)
GRADE_INPUTS := $(GRADE_SDC) $(ECO_SHIFT_SDC) flow/settings.tcl tools/tools.mk tools/power.mk tools/grade.mk

# One or more layout scripts in one stage, run in order on the grade's build folder, with further environment
# settings in the third argument; the log takes the stage's name.
define grade_stage
	rm -f $(GRADE)/$(1).log
	for script in $(2); do \
	  $(3) $(GRADE_ENV) /usr/bin/time -f "$(1) $$script %e s" -a -o $(GRADE)/times.txt $(PNR) $$script >> $(GRADE)/$(1).log 2>&1 \
	    || { tail -20 $(GRADE)/$(1).log; exit 1; }; \
	done
endef

.PHONY: grade grade-sources grade-synth grade-floorplan grade-scan grade-pdn grade-global_place grade-stitch \
        grade-place grade-cts grade-route grade-global-route grade-eco grade-final grade-gds grade-views \
        grade-early grade-pins grade-equivalence grade-checks grade-signoff grade-picture

grade: grade-place

# SOURCES
# A copy of release 1.1's patched sources, with the grade's patches applied in name order.
grade-sources: $(GRADE_SRC)/patched

$(GRADE)/sources.key: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO)/sources.key $(GRADE_PATCHES),$(GRADE_PATCHES))

$(GRADE_SRC)/patched: $(GRADE)/sources.key
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_COPIED)) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

# SYNTHESIS: release 1.2's script on the grade's RTL and constraints
grade-synth: $(GRADE)/synth.v

$(GRADE)/synth.key: $(GRADE_SRC)/patched FORCE
	$(call stamp,$(GRADE)/sources.key $(GRADE_SDC) $(SYNTH_GRADE_SCRIPT) tools/tools.mk tools/power.mk tools/grade.mk,$(LANES) $(LIB_FILES))

$(GRADE)/synth.v: $(GRADE)/synth.key
	rm -rf $(GRADE)/synth_stages $(GRADE)/synth_hints
	NETLIST=$@ STAGES_DIR=$(GRADE)/synth_stages HINTS_DIR=$(GRADE)/synth_hints REPORT_DIR=$(GRADE) RTL_FILES="$(GRADE_RTL)" \
	  SDC_FILE=$(GRADE_SDC) /usr/bin/time -f 'synth %e s' -a -o $(GRADE)/times.txt $(SYNTH_GRADE) > $(GRADE)/synth.log 2>&1 \
	  || { tail -20 $(GRADE)/synth.log; exit 1; }
	cat $(GRADE)/synth_cells.rpt

# FLOORPLAN: release 1.0's outline, SRAMs and columns, then every pin from release 1.1's list
grade-floorplan: $(GRADE)/floorplan.odb

$(GRADE)/floorplan.key: $(GRADE)/synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/power/pins.tcl $(POWER_PINS) $(GRADE_INPUTS),$(LIB_FILES) $(LEF_FILES))

$(GRADE)/floorplan.odb: $(GRADE)/floorplan.key
	$(call grade_stage,floorplan,flow/floorplan.tcl flow/power/pins.tcl,PIN_LIST=$(POWER_PINS))
	cat $(GRADE)/floorplan.rpt $(GRADE)/pins.rpt

# SCAN FLOPS, then the inferred gates' test enables on scan_en
grade-scan: $(GRADE)/scan.odb

$(GRADE)/scan.key: $(GRADE)/floorplan.odb FORCE
	$(call stamp,$< flow/scan_insert.tcl flow/power/scan_gates.tcl $(GRADE_INPUTS),)

$(GRADE)/scan.odb: $(GRADE)/scan.key
	$(call grade_stage,scan,flow/scan_insert.tcl flow/power/scan_gates.tcl)

# POWER GRID AND GLOBAL PLACEMENT: release 1.0's scripts
grade-pdn: $(GRADE)/pdn.odb

$(GRADE)/pdn.key: $(GRADE)/scan.odb FORCE
	$(call stamp,$< flow/pdn.tcl $(GRADE_INPUTS),)

$(GRADE)/pdn.odb: $(GRADE)/pdn.key
	$(call grade_stage,pdn,flow/pdn.tcl)

grade-global_place: $(GRADE)/global_place.odb

$(GRADE)/global_place.key: $(GRADE)/pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl $(GRADE_INPUTS),)

$(GRADE)/global_place.odb: $(GRADE)/global_place.key
	$(call grade_stage,global_place,flow/global_place.tcl)
	cat $(GRADE)/global_place.rpt

# SCAN STITCHING, then stronger drivers inside the scan_en tree
grade-stitch: $(GRADE)/stitch.odb

$(GRADE)/stitch.key: $(GRADE)/global_place.odb FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/power/scan_enable_drive.tcl $(GRADE_INPUTS),)

$(GRADE)/stitch.odb: $(GRADE)/stitch.key
	$(call grade_stage,stitch,flow/scan_stitch.tcl flow/power/scan_enable_drive.tcl)
	cat $(GRADE)/scan_chains.rpt

# PLACEMENT: release 1.0's script
grade-place: $(GRADE)/place.def

$(GRADE)/place.key: $(GRADE)/stitch.odb FORCE
	$(call stamp,$< flow/place.tcl $(GRADE_INPUTS),)

$(GRADE)/place.def: $(GRADE)/place.key
	$(call grade_stage,place,flow/place.tcl)
	head -2 $(GRADE)/place.rpt
	cat $(GRADE)/place_cells.rpt

# CLOCK TREE: release 1.0's script, with the tree builder's options of the grade
grade-cts: $(GRADE)/cts.odb

$(GRADE)/cts.key: $(GRADE)/place.def FORCE
	$(call stamp,$(GRADE)/place.odb flow/cts.tcl $(GRADE_INPUTS),$(LIB_FILES_FAST) $(GRADE_CTS_ARGS))

$(GRADE)/cts.odb: $(GRADE)/cts.key
	$(call grade_stage,cts,flow/cts.tcl,CTS_ARGS="$(GRADE_CTS_ARGS)")
	cat $(GRADE)/cts.rpt

# ROUTING: release 1.2's script, with the kit's delay cells in hold repair
grade-route: $(GRADE)/route.odb

$(GRADE)/route.key: $(GRADE)/cts.odb FORCE
	$(call stamp,$< flow/power/route.tcl $(GRADE_INPUTS),$(LIB_FILES_FAST))

$(GRADE)/route.odb: $(GRADE)/route.key
	$(call grade_stage,route,flow/power/route.tcl)
	cat $(GRADE)/route.rpt

grade-global-route: $(GRADE)/cts.odb
	$(call grade_stage,global_route,flow/power/route.tcl,GLOBAL_ROUTE_ONLY=1)
	cat $(GRADE)/global_route.rpt

# ECO ON THE ROUTED DESIGN: release 1.0's script
grade-eco: $(GRADE)/eco.odb

$(GRADE)/eco.key: $(GRADE)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(GRADE_INPUTS),$(LIB_FILES_FAST))

$(GRADE)/eco.odb: $(GRADE)/eco.key
	$(call grade_stage,eco,flow/eco.tcl)
	cat $(GRADE)/eco.rpt $(GRADE)/eco_changes.rpt

# FILL, OUTPUTS, GDS AND VIEWS
grade-final: $(GRADE)/final.def

$(GRADE)/finish.key: $(GRADE)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(GRADE_INPUTS),$(LIB_FILES_FAST))

$(GRADE)/final.def: $(GRADE)/finish.key
	$(call grade_stage,finish,flow/finish.tcl)
	cat $(GRADE)/final.rpt $(GRADE)/final_cells.rpt

$(GRADE)/final.odb $(GRADE)/final.v $(GRADE)/final.sdc: $(GRADE)/final.def ;

grade-gds: $(GRADE)/final.gds

$(GRADE)/gds.key: $(GRADE)/final.def FORCE
	$(call stamp,$< flow/gds.py,)

$(GRADE)/final.gds: $(GRADE)/gds.key
	$(PYTHON_EXE) flow/gds.py $(GRADE)/final.def $@ $(TOP) > $(GRADE)/gds.log 2>&1 || { tail -20 $(GRADE)/gds.log; exit 1; }
	tail -1 $(GRADE)/gds.log

GRADE_VIEW_FILES := $(foreach corner,$(VIEW_CORNERS),$(GRADE)/views/$(TOP)_$(corner).lib)

grade-views: $(GRADE_VIEW_FILES) $(GRADE)/final.gds

$(GRADE)/views.key: $(GRADE)/final.def FORCE
	$(call stamp,$(GRADE)/final.odb flow/views.tcl $(GRADE_INPUTS),$(LIB_FILES_TYPICAL) $(LIB_FILES_FAST))

$(GRADE)/views/$(TOP)_%.lib: $(GRADE)/views.key
	$(GRADE_ENV) VIEW_CORNER=$* $(PNR) flow/views.tcl > $(GRADE)/views_$*.log 2>&1 || { tail -20 $(GRADE)/views_$*.log; exit 1; }

# CHECKS BEFORE ROUTING
grade-early: $(GRADE)/place.def
	signoff run signoff/$(TOP)_1200mhz.toml --early $< --out $(GRADE)/early

# The pins must be release 1.1's, as release 1.2's are.
GRADE_PIN_DEF ?= $(GRADE)/place.def

grade-pins: $(GRADE_PIN_DEF)
	python3 scripts/pin_list.py check $< $(POWER_PINS)

# The grade's netlist against the grade's own RTL, with its synthesis hints, which take the inferred gates as
# enables. The checker refuses paths through links, so it gets the build folder's real path.
GRADE_EQ_DB ?= $(GRADE)/place.odb

grade-equivalence: $(GRADE_EQ_DB)
	$(GRADE_ENV) RTL_FILES="$(GRADE_RTL)" HINTS_DIR=$(GRADE)/synth_hints EQ_JOB=$(EQ_GRADE_JOB) \
	  $(EQ_RUN) $< $$(realpath $(GRADE))/equivalence

grade-picture: $(GRADE)/final.def
	$(PYTHON_EXE) scripts/layout_picture.py $< $(GRADE)/final.png 800

# SIGN-OFF OF RELEASE 1.3
# Sign-off of the grade's configuration and the project's own checks on its netlists, run from the grade's
# sources. The configuration compares pins and outline with release 1.2's final DEF. Every check runs; the
# target fails at the end if any of them failed.
GRADE_FAILED := $(GRADE)/signoff_failed.txt
GRADE_CHECKS_FAILED := $(GRADE)/checks_failed.txt

grade-signoff: $(GRADE)/final.gds grade-views $(POWER)/final.def
	rm -f $(GRADE_FAILED)
	signoff run signoff/$(TOP)_1200mhz.toml --out build/signoff/$(TOP)_1200mhz $(SIGNOFF_OPTIONS) || echo sign-off >> $(GRADE_FAILED)
	$(MAKE) --no-print-directory grade-checks || echo own-checks >> $(GRADE_FAILED)
	@if [ -s $(GRADE_FAILED) ]; then echo "grade-signoff: failed: $$(tr '\n' ' ' < $(GRADE_FAILED))"; exit 1; fi
	@echo "grade-signoff: the sign-off command and every own check passed on release 1.3"

grade-checks: $(GRADE)/final.def
	rm -f $(GRADE_CHECKS_FAILED)
	CHECK_DEF=$(GRADE)/final.def openroad -no_init -exit scripts/check_floorplan.tcl > $(GRADE)/check_floorplan.log 2>&1 \
	  && tail -2 $(GRADE)/check_floorplan.log || { grep -E '^(FAIL|Error)' $(GRADE)/check_floorplan.log; echo floorplan >> $(GRADE_CHECKS_FAILED); }
	python3 scripts/pin_list.py check $(GRADE)/final.def $(POWER_PINS) || echo pins >> $(GRADE_CHECKS_FAILED)
	$(GRADE_ENV) CLOCK_DB=$(GRADE)/final.odb CLOCK_REPORT=$(GRADE)/clock.rpt $(PNR) scripts/clock_report.tcl \
	  > $(GRADE)/clock_report.log 2>&1 && cat $(GRADE)/clock.rpt || { tail -5 $(GRADE)/clock_report.log; echo clock-report >> $(GRADE_CHECKS_FAILED); }
	cd $(GRADE_SRC) && $(ECO_CHECK_ENV) python3 tests/scan/run.py $(abspath $(GRADE))/final.v --chains $(abspath $(GRADE))/scan_chains.rpt \
	  --build $(abspath $(GRADE))/scan_shift || echo scan-shift >> $(abspath $(GRADE_CHECKS_FAILED))
	cd $(GRADE_SRC) && $(ECO_CHECK_ENV) python3 tests/xprop/run.py --netlist $(abspath $(GRADE))/final.v --lanes $(LANES) \
	  --build $(abspath $(GRADE))/xprop || echo xprop >> $(abspath $(GRADE_CHECKS_FAILED))
	python3 scripts/check_slvt.py $(GRADE)/final.def || echo slvt >> $(GRADE_CHECKS_FAILED)
	python3 scripts/check_fanout.py --before $(GRADE)/synth.v --after $(GRADE)/final.v \
	  --list $(GRADE)/cloned_registers.rst || echo fanout >> $(GRADE_CHECKS_FAILED)
	cd $(GRADE_SRC) && tests/latency/run.sh $(abspath $(GRADE))/latency || echo latency >> $(abspath $(GRADE_CHECKS_FAILED))
	$(MAKE) --no-print-directory grade-equivalence GRADE_EQ_DB=$(GRADE)/final.odb || echo equivalence >> $(GRADE_CHECKS_FAILED)
	@if [ -s $(GRADE_CHECKS_FAILED) ]; then echo "grade-checks: failed: $$(tr '\n' ' ' < $(GRADE_CHECKS_FAILED))"; exit 1; fi
	@echo "grade-checks: every own check passed on release 1.3's netlists"

# VIEWS AGAINST FLAT TIMING
# Each corner's Liberty view, instantiated in a top of its own, against the block's netlist and the same
# corner's parasitics, port by port. Release 1.3 by default; VIEW_BUILD=$(POWER) after make power-views.
VIEW_BUILD ?= $(GRADE)

.PHONY: view-timing view-timing-self-test

view-timing:
	python3 scripts/view_timing.py --build $(VIEW_BUILD) --out $(VIEW_BUILD)/view_timing

# The fast view read at the slow corner must be found optimistic.
view-timing-self-test:
	mkdir -p $(VIEW_BUILD)/view_timing_self_test
	status=0; python3 scripts/view_timing.py --build $(VIEW_BUILD) --out $(VIEW_BUILD)/view_timing_self_test \
	  --corners slow --view-corner fast > $(VIEW_BUILD)/view_timing_self_test/result.txt || status=$$?; \
	  tail -3 $(VIEW_BUILD)/view_timing_self_test/result.txt; \
	  [ $$status -eq 1 ] && grep -q 'port checks are optimistic' $(VIEW_BUILD)/view_timing_self_test/result.txt
