# rhinestone_dpe: RTL checks, physical flow, sign-off and hand-off views

SHELL := /bin/bash

CONFIG     := signoff/rhinestone_dpe.toml
CORES      ?= 4
SIGNOFF    := signoff run $(CONFIG) -j $(CORES)
FLOW       := $(MAKE) --no-print-directory -f flow/Makefile FLOW_CORES=$(CORES)
PLACED_DB  := build/flow/3_3_scan.odb

.PHONY: all test ci lint unit model cases bench mutants coverage function synth floorplan place check-floorplan \
        early reset-check reset-check-gate cell-classes slvt-share utilization cache-lane-slack check-cases clean

all: place

# What CI runs on every landing
test: ci
ci: lint model reset-check function place check-floorplan early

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

check-floorplan:
	$(FLOW) check-floorplan

early: place
	$(SIGNOFF) --early $(PLACED_DB) --out build/signoff/early

# Own checks of targets that sign-off does not measure
OPENROAD_CHECK := openroad -no_init -exit -threads $(CORES)

reset-check:
	bash scripts/reset_x_check.sh

reset-check-gate:
	bash scripts/reset_x_check.sh build/flow/1_synth.v

cell-classes: place
	DPE_DB=$(PLACED_DB) $(OPENROAD_CHECK) scripts/cell_classes.tcl

slvt-share: place
	DPE_DB=$(PLACED_DB) $(OPENROAD_CHECK) scripts/slvt_share.tcl

utilization: place
	DPE_DB=$(PLACED_DB) DPE_NETLIST=build/flow/1_synth.v $(OPENROAD_CHECK) scripts/utilization.tcl

cache-lane-slack: place
	mkdir -p build/checks
	DPE_DB=$(PLACED_DB) DPE_REPORT=build/checks/cache_lane_slack.txt $(OPENROAD_CHECK) scripts/cache_lane_slack.tcl

# Each own check seen to fail on its bad input
check-cases: place
	for check in tests/cases/*_bad/run.sh tests/cases/floorplan_check/run.sh; do bash $$check || exit 1; done

clean:
	rm -rf build/*
