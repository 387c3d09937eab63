# ORFS synthesis of rhinestone_dpe on ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = rhinestone_dpe
export DESIGN_NICKNAME = rhinestone_dpe
export PLATFORM        = asap7

# Sources
# RTL_FILES is the design's own file list. The synthesis hook swaps the
# behavioural clock gate for the ICG cell version after elaboration.
RTL_FILES                  ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export VERILOG_FILES        = $(RTL_FILES)
export SDC_FILE             = $(PROJECT_ROOT)/constraints/flow.sdc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_clock_gate.tcl
export DPE_CLOCK_GATE_CELL  = $(PROJECT_ROOT)/flow/cells/dpe_clock_gate.v

# Macros
DPE_MACROS             = fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(DPE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DPE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corner and threshold voltages
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# mapper and to repair, within the 32% share of the specification.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

# Synthesis
# The stock adder map (FAx1, HAxp5) and yosys' own ABC pass give slow
# arithmetic at 1 GHz on ASAP7, so both are off and ORFS' ABC maps for delay.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 1000
# ORFS' area script is the one that maps for delay here (map -B 0.9). The
# speed script's &nf mapping left 6,361 MAJ cells of ripple carries in the
# first netlist, which no later repair can restructure.
export ABC_AREA                = 1
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_MEMORY_MAX_BITS   = 16384
