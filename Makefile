# rhinestone_dpe: RTL checks, physical flow, sign-off and hand-off views

SHELL := /bin/bash

CONFIG       := signoff/rhinestone_dpe.toml
FLOW_HOME    ?= /opt/orfs/flow
CORES        ?= 4
SIGNOFF_JOBS ?= $(CORES)
SIGNOFF      := signoff run $(CONFIG) -j $(SIGNOFF_JOBS)
FLOW         := $(MAKE) --no-print-directory -f flow/Makefile FLOW_CORES=$(CORES)
PLACED_DB    := build/flow/3_3_scan.odb
FINAL_DB     := build/flow/6_final.odb
CHECKED_DB   ?= $(PLACED_DB)

.PHONY: all test ci ci-checks lint unit model cases bench mutants coverage function synth floorplan place check-floorplan \
        early reset-check reset-check-gate cell-classes slvt-share utilization cache-lane-slack clock-report check-cases clean \
        cts route eco final signoff signoff-checks scan-shift-check views port-timing shift-power

all: place

# What CI runs on every landing
# The function group needs only the sources, so it runs beside synthesis and
# placement, after the short checks. The floorplan check and the early run
# then go side by side on the placed database. At any time the flow takes at
# most CORES threads and signoff SIGNOFF_JOBS, so the sum must fit the
# machine. With -k every check runs to its end, and make still fails if any
# of them failed.
test: ci
ci:
	@$(MAKE) --no-print-directory -j 3 -k ci-checks

ci-checks: place lint model reset-check function check-floorplan early

# RTL and reference model
lint:
	bash scripts/lint.sh

unit:
	bash tests/unit/run.sh

model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

cases:
	python3 model/gen_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only design,coverage --out build/signoff/coverage

function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function

# Physical flow
synth:
	$(FLOW) synth

floorplan:
	$(FLOW) floorplan

place:
	$(FLOW) place

check-floorplan: place
	$(FLOW) check-floorplan

cts:
	$(FLOW) cts

route:
	$(FLOW) route

eco:
	$(FLOW) eco

final:
	$(FLOW) final

early: place
	$(SIGNOFF) --early $(PLACED_DB) --out build/signoff/early

# Own checks of targets that sign-off does not measure
OPENROAD_CHECK := openroad -no_init -exit -threads $(CORES)

reset-check:
	bash scripts/reset_x_check.sh

reset-check-gate:
	bash scripts/reset_x_check.sh build/flow/1_synth.v

cell-classes: place
	DPE_DB=$(CHECKED_DB) $(OPENROAD_CHECK) scripts/cell_classes.tcl

slvt-share: place
	DPE_DB=$(CHECKED_DB) $(OPENROAD_CHECK) scripts/slvt_share.tcl

utilization: place
	DPE_DB=$(CHECKED_DB) DPE_NETLIST=build/flow/1_synth.v $(OPENROAD_CHECK) scripts/utilization.tcl

cache-lane-slack: place
	mkdir -p build/checks
	DPE_DB=$(CHECKED_DB) DPE_REPORT=build/checks/cache_lane_slack.txt $(OPENROAD_CHECK) scripts/cache_lane_slack.tcl

scan-shift-check:
	bash scripts/scan_shift_check.sh build/flow/6_final.v

# Clock slew, insertion delay and skew of the final trees
# One session per corner, so that no corner's delays leak into another's.
CLOCK_REPORT := build/flow/reports/clock_report

clock-report:
	@mkdir -p build/flow/reports build/flow/logs
	@for corner in SS TT FF; do \
	    echo "clock report: $$corner"; \
	    DPE_DB=$(FINAL_DB) DPE_SPEF=$(FINAL_DB:.odb=.spef) DPE_SDC=constraints/func.sdc DPE_CORNER=$$corner \
	        DPE_REPORT=$(CLOCK_REPORT)_$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	        openroad -no_init -exit -threads 2 scripts/clock_report.tcl > build/flow/logs/clock_report_$$corner.log 2>&1 \
	        || { grep '^clock_report: FAIL' build/flow/logs/clock_report_$$corner.log || tail -20 build/flow/logs/clock_report_$$corner.log; exit 1; }; \
	done
	@for corner in SS TT FF; do cat $(CLOCK_REPORT)_$$corner.txt; echo; done > $(CLOCK_REPORT).txt
	@cat $(CLOCK_REPORT).txt

# Sign-off of the routed level
# The whole command, which takes about three hours on 14 jobs and two on 12
# of this machine's cores, starts first, and the own checks on the final
# database, the hand-off views and the port timing report run beside it on
# CORES threads (the port timing on six single threads), so that the sum
# SIGNOFF_JOBS + CORES must fit the machine. The whole run's lines go to
# build/logs/signoff_run.log and are shown at its end. Each step runs even
# when another fails, and the target fails if any of them did. The whole
# run writes its figures to runs/signoff.csv, which is then committed with
# the run's record.
signoff: final
	@mkdir -p build/logs
	@status=0; \
	echo "signoff: whole run started, its lines in build/logs/signoff_run.log"; \
	$(SIGNOFF) --record > build/logs/signoff_run.log 2>&1 & whole=$$!; \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory port-timing || status=1; \
	wait $$whole || status=1; \
	cat build/logs/signoff_run.log; \
	exit $$status

signoff-checks: final
	@failed=0; \
	for check in scan-shift-check reset-check reset-check-gate slvt-share utilization cell-classes clock-report shift-power; do \
	    $(MAKE) --no-print-directory CHECKED_DB=$(FINAL_DB) $$check || failed=1; \
	done; \
	python3 -c 'import sys, tomllib; \
	    built = tomllib.load(open("build/flow/reports/power_sources.toml", "rb"))["power"]["sources"]; \
	    used = tomllib.load(open("$(CONFIG)", "rb"))["power"]["sources"]; \
	    print("power sources: " + ("match the power grid" if built == used else "FAIL, differ from the power grid")); \
	    sys.exit(built != used)' || failed=1; \
	mkdir -p build/checks; \
	DPE_DB=$(FINAL_DB) DPE_SPEF=build/flow/6_final.spef DPE_REPORT=build/checks/cache_lane_slack_final.txt \
	    $(OPENROAD_CHECK) scripts/cache_lane_slack.tcl || failed=1; \
	exit $$failed

# Power in scan shift, a vectorless estimate at TT (sign-off measures the
# functional workload only)
shift-power:
	@mkdir -p build/checks
	DPE_DB=$(FINAL_DB) DPE_SPEF=$(FINAL_DB:.odb=.spef) DPE_REPORT=build/checks/shift_power.txt FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD_CHECK) scripts/shift_power.tcl

# Each own check seen to fail on its bad input
check-cases: place
	for check in tests/cases/*_bad/run.sh tests/cases/floorplan_check/run.sh; do bash $$check || exit 1; done

# Hand-off views
# One OpenROAD session per corner, because with two corners loaded the fast
# model takes the slow clock-to-output, and one more for the shift mode's
# SDC. The functional SS session also writes the LEF and the functional SDC.
# FLOW_BUILD may point at a run kept elsewhere, which is only read, and
# DPE_RUN then names that run in the manifest.
FLOW_BUILD   ?= build/flow
VIEWS        ?= build/views
VIEW_LOGS    ?= build/logs
DPE_RUN      ?= $(notdir $(realpath build))
VIEW_FINAL   := $(addprefix $(FLOW_BUILD)/6_final.,odb v spef gds)
VIEW_SCRIPTS := flow/settings.tcl flow/views.tcl $(wildcard constraints/*.sdc)
VIEW_FILES   := rhinestone_dpe.gds rhinestone_dpe.v rhinestone_dpe.lef rhinestone_dpe_ss.lib rhinestone_dpe_tt.lib \
                rhinestone_dpe_ff.lib rhinestone_dpe.spef func.sdc shift.sdc
VIEW_ENV      = DPE_BUILD=$(FLOW_BUILD) DPE_VIEWS=$(VIEWS) FLOW_HOME=$(FLOW_HOME)

# A session fails on any output that it leaves missing or empty.
define views_session
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	@echo "views: $(1) $(2)"
	@rm -f $(addprefix $(VIEWS)/,$(3))
	@DPE_CORNER=$(1) DPE_MODE=$(2) DPE_SDC=constraints/$(2).sdc $(VIEW_ENV) openroad -no_init -exit -threads $(CORES) \
	    flow/views.tcl > $(VIEW_LOGS)/views_$(1)_$(2).log 2>&1 || { tail -40 $(VIEW_LOGS)/views_$(1)_$(2).log; exit 1; }
	@for file in $(addprefix $(VIEWS)/,$(3)); do test -s $$file || { echo "views: $$file missing or empty"; exit 1; }; done
endef

define views_check
	@echo "views: check $(1)"
	@DPE_CHECK=$(1) $(VIEW_ENV) openroad -no_init -exit -threads $(CORES) flow/views_check.tcl \
	    > $(VIEW_LOGS)/views_check_$(1).log 2>&1 || { tail -40 $(VIEW_LOGS)/views_check_$(1).log; exit 1; }
endef

# From a clean clone the final database comes first. The flow runs in a
# make of its own ahead of the views, because the final files have no rule
# here. A run kept elsewhere (FLOW_BUILD) is only read.
views:
ifeq ($(FLOW_BUILD),build/flow)
	$(FLOW) final
endif
	@$(MAKE) --no-print-directory $(VIEWS)/manifest.txt

$(VIEWS)/rhinestone_dpe_ss.lib $(VIEWS)/rhinestone_dpe.lef $(VIEWS)/func.sdc &: $(VIEW_FINAL) $(VIEW_SCRIPTS)
	$(call views_session,SS,func,rhinestone_dpe_ss.lib rhinestone_dpe.lef func.sdc)

$(VIEWS)/rhinestone_dpe_tt.lib: $(VIEW_FINAL) $(VIEW_SCRIPTS)
	$(call views_session,TT,func,rhinestone_dpe_tt.lib)

$(VIEWS)/rhinestone_dpe_ff.lib: $(VIEW_FINAL) $(VIEW_SCRIPTS)
	$(call views_session,FF,func,rhinestone_dpe_ff.lib)

$(VIEWS)/shift.sdc: $(VIEW_FINAL) $(VIEW_SCRIPTS)
	$(call views_session,SS,shift,shift.sdc)

$(addprefix $(VIEWS)/rhinestone_dpe.,gds v spef): $(VIEWS)/rhinestone_dpe.%: $(FLOW_BUILD)/6_final.%
	@mkdir -p $(VIEWS)
	cp $< $@
	@test -s $@ || { echo "views: $< is empty"; rm -f $@; exit 1; }

# The manifest is written only once the LEF and both SDCs have been read back.
$(VIEWS)/manifest.txt: $(addprefix $(VIEWS)/,$(VIEW_FILES)) flow/views_check.tcl flow/views_manifest.sh
	@rm -f $@
	$(call views_check,abstract)
	$(call views_check,func)
	$(call views_check,shift)
	bash flow/views_manifest.sh $(VIEWS) $(DPE_RUN) $(VIEW_FILES)

# Port timing of the views' timing models beside the block's own timing
# At each corner one session as the model was written, without derating,
# uncertainty or input drivers, where model and timing must agree, and one
# with the mode's constraints as sign-off reads them. The six sessions run
# side by side on one thread each.
PORT_TIMING := build/checks/port_timing

port-timing: $(VIEWS)/manifest.txt
	@mkdir -p build/checks $(VIEW_LOGS)
	@failed=0; pids=; \
	for corner in SS TT FF; do for derated in 0 1; do \
	    DPE_DB=$(FLOW_BUILD)/6_final.odb DPE_SPEF=$(FLOW_BUILD)/6_final.spef DPE_VIEWS=$(VIEWS) DPE_CORNER=$$corner \
	        DPE_DERATED=$$derated DPE_REPORT=$(PORT_TIMING)_$${corner}_$$derated.txt FLOW_HOME=$(FLOW_HOME) \
	        openroad -no_init -exit -threads 1 scripts/port_timing.tcl > $(VIEW_LOGS)/port_timing_$${corner}_$$derated.log 2>&1 & \
	    pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in SS TT FF; do for derated in 0 1; do \
	    log=$(VIEW_LOGS)/port_timing_$${corner}_$$derated.log; \
	    grep -q '^port_timing: report in' $$log || { grep '^port_timing: FAIL' $$log || tail -20 $$log; failed=1; }; \
	    cat $(PORT_TIMING)_$${corner}_$$derated.txt 2>/dev/null; echo; \
	done; done > $(PORT_TIMING).txt; \
	cat $(PORT_TIMING).txt; \
	exit $$failed

clean:
	rm -rf build/*
