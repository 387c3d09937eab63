# Physical flow of rhinestone_dpe, run from the project root (make -f flow/Makefile place)

SHELL := /bin/bash

FLOW_HOME  ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
FLOW_CORES ?= 4
FLOW_RTL   ?= $(sort $(wildcard rtl/*.v))
FLOW_SDC   ?= constraints/flow.sdc

STAMPS := $(FLOW_BUILD)/stamps
LOGS   := $(FLOW_BUILD)/logs
ORFS   := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS)/results/asap7/rhinestone_dpe/base
ORFS_REPORTS := $(ORFS)/reports/asap7/rhinestone_dpe/base

# The platform sets DONT_USE_CELLS itself, so ours goes on ORFS' command line.
# DFFHQx4 is barred because it has no scan version.
ORFS_ARGS = DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(ORFS)) \
            NUM_CORES=$(FLOW_CORES) RTL_FILES="$(abspath $(FLOW_RTL))" \
            DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*"

OPENROAD = DPE_BUILD=$(FLOW_BUILD) DPE_SDC=$(FLOW_SDC) FLOW_HOME=$(FLOW_HOME) \
           openroad -no_init -exit

COMMON := flow/settings.tcl flow/open.tcl flow/checks.tcl

# Stage inputs
INPUTS_synth       = $(FLOW_RTL) flow/config.mk flow/synth_clock_gate.tcl flow/cells/dpe_clock_gate.v
INPUTS_floorplan   = $(FLOW_BUILD)/1_synth.v $(wildcard constraints/*.sdc) $(COMMON) flow/floorplan.tcl
INPUTS_macros      = $(FLOW_BUILD)/2_1_floorplan.odb $(COMMON) flow/macro_place.tcl
INPUTS_pins        = $(FLOW_BUILD)/2_2_macros.odb $(COMMON) flow/pin_place.tcl
INPUTS_pdn         = $(FLOW_BUILD)/2_3_pins.odb $(COMMON) flow/pdn_grid.tcl flow/pdn.tcl
INPUTS_scan        = $(FLOW_BUILD)/2_4_pdn.odb $(COMMON) flow/scan_swap.tcl
INPUTS_global      = $(FLOW_BUILD)/2_5_scan.odb $(wildcard constraints/*.sdc) $(COMMON) flow/global_place.tcl
INPUTS_detail      = $(FLOW_BUILD)/3_1_global.odb $(wildcard constraints/*.sdc) $(COMMON) flow/detail_place.tcl
INPUTS_stitch      = $(FLOW_BUILD)/3_2_detail.odb $(wildcard constraints/*.sdc) $(COMMON) flow/scan_stitch.tcl

.PHONY: synth floorplan place ci-place check-floorplan test-floorplan-check FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_5_scan.odb
place: $(FLOW_BUILD)/3_3_scan.odb
ci-place: place check-floorplan

# A stage runs again only when the content of an input changes. Its stamp
# holds the inputs' hashes and is rewritten only when they differ, and the
# stage's output depends on the stamp rather than on the inputs' dates.
.SECONDEXPANSION:
$(STAMPS)/%.sha: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Runs one OpenROAD stage script into its log, and shows the log's end if it
# fails. A second argument sets the stage's own thread count.
define openroad_stage
	@mkdir -p $(LOGS)
	@rm -f $@
	@echo "flow: $(1)"
	@$(OPENROAD) -threads $(or $(2),$(FLOW_CORES)) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -40 $(LOGS)/$(1).log; exit 1; }
endef

# Synthesis
$(FLOW_BUILD)/1_synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(FLOW_BUILD)/reports
	@rm -f $@
	@echo "flow: synthesis"
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS) clean_synth > $(LOGS)/synth.log 2>&1
	@TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS) $(abspath $(ORFS_RESULTS))/1_2_yosys.v \
	    >> $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	@cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/reports/synth_stat.txt
	@# Hierarchical synthesis keeps signed module ports, which OpenSTA's
	@# netlist reader rejects. A gate netlist does not need them.
	@sed -E 's/^(\s*(input|output|inout|wire))\s+signed\b/\1/' $(ORFS_RESULTS)/1_2_yosys.v > $@

# Floorplan, macros, pins, power grid and scan flops
$(FLOW_BUILD)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call openroad_stage,floorplan)

$(FLOW_BUILD)/2_2_macros.odb: $(STAMPS)/macros.sha
	$(call openroad_stage,macro_place)

$(FLOW_BUILD)/2_3_pins.odb: $(STAMPS)/pins.sha
	$(call openroad_stage,pin_place)

$(FLOW_BUILD)/2_4_pdn.odb: $(STAMPS)/pdn.sha
	$(call openroad_stage,pdn)

$(FLOW_BUILD)/2_5_scan.odb: $(STAMPS)/scan.sha
	$(call openroad_stage,scan_swap)

# Placement
$(FLOW_BUILD)/3_1_global.odb: $(STAMPS)/global.sha
	$(call openroad_stage,global_place)

$(FLOW_BUILD)/3_2_detail.odb: $(STAMPS)/detail.sha
	$(call openroad_stage,detail_place)

$(FLOW_BUILD)/3_3_scan.odb: $(STAMPS)/stitch.sha
	$(call openroad_stage,scan_stitch)

# Floorplan and scan targets on the placed and stitched design
FLOW_CHECKED ?= $(FLOW_BUILD)/3_3_scan.odb

check-floorplan: $(FLOW_CHECKED) $(FLOW_BUILD)/2_4_pdn.odb
	@DPE_PLACED=$(FLOW_CHECKED) DPE_START=$(FLOW_BUILD)/2_4_pdn.odb FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -exit -threads $(FLOW_CORES) scripts/check_floorplan.tcl

test-floorplan-check: $(FLOW_BUILD)/3_2_detail.odb $(FLOW_BUILD)/2_4_pdn.odb
	@FLOW_BUILD=$(FLOW_BUILD) FLOW_HOME=$(FLOW_HOME) tests/cases/floorplan_check/run.sh

# Clock trees, routing and GDS
include flow/backend.mk
