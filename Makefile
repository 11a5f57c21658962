# Build of sctcm_dec

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_OUT := build/flow
RTL_FILES := $(sort $(wildcard rtl/*.sv))
SDC_FILE := constraints/func.sdc
MODE_SDC := constraints/func.sdc constraints/shift.sdc

# Stop at once, before any stage, when a tool that the build calls is missing.
REQUIRED_TOOLS := yosys openroad klayout xvfb-run iverilog vvp verilator signoff python3
MISSING_TOOLS := $(strip $(foreach tool,$(REQUIRED_TOOLS),$(if $(shell command -v $(tool)),,$(tool))))
ifneq ($(MISSING_TOOLS),)
$(error missing tools: $(MISSING_TOOLS) (the README lists what the build needs))
endif

# Yosys's abc hangs with a long TMPDIR.
export TMPDIR := /tmp
export FLOW_OUT SDC_FILE RTL_FILES
export TOOL_VERSIONS := $(shell yosys -V; openroad -version)

# OpenROAD runs on 8 threads, and on 7 from global placement to global route. At these
# thread counts every stage from the global route on repeats exactly, and the placement
# repair's result depends on the count, so keep these. The placement stage can still mirror
# a few cells differently from run to run (runs/repeatability.rst). Stages that save pictures run
# under a virtual display (Debian package xvfb), which save_image needs.
OPENROAD := openroad -exit -no_init -no_splash -threads 8
PLACE_OPENROAD := openroad -exit -no_init -no_splash -threads 7
OPENROAD_DISPLAY := xvfb-run -a $(OPENROAD)
PLACE_OPENROAD_DISPLAY := xvfb-run -a $(PLACE_OPENROAD)
YOSYS := yosys -q

COMMON := flow/settings.tcl flow/load.tcl flow/wire_rc.tcl $(SDC_FILE)

.PHONY: all synth floorplan scan pdn gpl place grt ci check clean FORCE

all: grt

synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/3_scan.odb
pdn: $(FLOW_OUT)/4_pdn.odb
gpl: $(FLOW_OUT)/5_1_gpl.odb
place: $(FLOW_OUT)/5_2_place.odb
grt: $(FLOW_OUT)/6_grt.odb

# content stamps, one a stage
$(FLOW_OUT)/synth.inputs: flow/synth.tcl flow/settings.tcl flow/abc.script $(RTL_FILES) FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_OUT)/floorplan.inputs: flow/floorplan.tcl $(COMMON) $(FLOW_OUT)/synth.v FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_OUT)/scan.inputs: flow/scan.tcl $(COMMON) $(FLOW_OUT)/2_floorplan.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_OUT)/pdn.inputs: flow/pdn.tcl $(COMMON) $(FLOW_OUT)/3_scan.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_OUT)/gpl.inputs: flow/gpl.tcl $(COMMON) $(FLOW_OUT)/4_pdn.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_OUT)/place.inputs: flow/place.tcl flow/spares.tcl $(COMMON) $(FLOW_OUT)/5_1_gpl.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

$(FLOW_OUT)/grt.inputs: flow/grt.tcl $(COMMON) $(FLOW_OUT)/5_2_place.odb FORCE
	@flow/stamp.sh $@ $(filter-out FORCE,$^)

# stages
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.inputs
	$(YOSYS) -l $(FLOW_OUT)/synth.log -c flow/synth.tcl

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_OUT)/floorplan.log

$(FLOW_OUT)/3_scan.odb: $(FLOW_OUT)/scan.inputs
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_OUT)/scan.log

$(FLOW_OUT)/4_pdn.odb: $(FLOW_OUT)/pdn.inputs
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_OUT)/pdn.log

$(FLOW_OUT)/5_1_gpl.odb: $(FLOW_OUT)/gpl.inputs
	$(PLACE_OPENROAD) flow/gpl.tcl 2>&1 | tee $(FLOW_OUT)/gpl.log

$(FLOW_OUT)/5_2_place.odb: $(FLOW_OUT)/place.inputs
	$(PLACE_OPENROAD_DISPLAY) flow/place.tcl 2>&1 | tee $(FLOW_OUT)/place.log

$(FLOW_OUT)/6_grt.odb: $(FLOW_OUT)/grt.inputs
	$(OPENROAD_DISPLAY) flow/grt.tcl 2>&1 | tee $(FLOW_OUT)/grt.log

# Check the globally placed design: constraints, macros, supplies, floorplan and scan.
check: $(FLOW_OUT)/5_1_gpl.odb
	for sdc in $(MODE_SDC); do \
	  CHECK_DB=$< CHECK_SDC=$$sdc $(OPENROAD) flow/check_design.tcl 2>&1 | tee $(FLOW_OUT)/check_design_$$(basename $$sdc .sdc).log || exit 1; \
	done
	CHECK_DB=$< FLOORPLAN_DB=$(FLOW_OUT)/2_floorplan.odb $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_OUT)/check_floorplan.log

ci: check

clean:
	rm -rf $(FLOW_OUT)
include flow/backend.mk
include flow/eco.mk
include flow/meco.mk
include flow/test.mk
