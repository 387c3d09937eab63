# rhinestone_dpe: RTL checks, physical flow, sign-off and hand-off views

SHELL := /bin/bash

CONFIG     := signoff/rhinestone_dpe.toml
CORES      ?= 4
SIGNOFF    := signoff run $(CONFIG) -j $(CORES)
FLOW       := $(MAKE) --no-print-directory -f flow/Makefile FLOW_CORES=$(CORES)
PLACED_DB  := build/flow/3_2_detail.odb

.PHONY: all test ci lint unit model cases bench mutants coverage synth floorplan place check-floorplan \
        early route signoff views reset-check clean

all: place

# What CI runs on every landing
test: ci
ci: lint unit model bench place check-floorplan early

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

clean:
	rm -rf build/*
