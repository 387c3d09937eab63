# Clock trees, routing and GDS of rhinestone_dpe, after scan stitching
# (included by flow/Makefile, whose stamps, logs and stage macro it uses)

ROUTE_CORES ?= 14

BACKEND := $(COMMON) flow/timing.tcl

# Stage inputs
INPUTS_tree    = $(FLOW_BUILD)/3_3_scan.odb constraints/rhinestone_dpe.sdc $(BACKEND) flow/clock_tree.tcl flow/cts.tcl
INPUTS_cts     = $(FLOW_BUILD)/4_1_tree.odb $(wildcard constraints/*.sdc) $(BACKEND) flow/clock_tree.tcl flow/cts_repair.tcl
INPUTS_groute  = $(FLOW_BUILD)/4_2_cts.odb $(wildcard constraints/*.sdc) $(BACKEND) flow/global_route.tcl
INPUTS_droute  = $(FLOW_BUILD)/5_1_global_route.odb $(COMMON) flow/detail_route.tcl
INPUTS_eco     = $(FLOW_BUILD)/5_2_detail_route.odb $(wildcard constraints/*.sdc) $(BACKEND) flow/extract.tcl flow/eco.tcl
INPUTS_finish  = $(FLOW_BUILD)/5_3_eco.odb $(wildcard constraints/*.sdc) $(BACKEND) flow/slew_check.tcl flow/finish.tcl

FINAL_VIEWS := $(addprefix $(FLOW_BUILD)/6_final.,odb def v spef)

.PHONY: cts route eco final scan-shift-check

cts: $(FLOW_BUILD)/4_2_cts.odb
route: $(FLOW_BUILD)/5_2_detail_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
final: $(FLOW_BUILD)/6_final.gds

# Clock trees, then timing repair on them
$(FLOW_BUILD)/4_1_tree.odb: $(STAMPS)/tree.sha
	$(call openroad_stage,cts)

$(FLOW_BUILD)/4_2_cts.odb: $(STAMPS)/cts.sha
	$(call openroad_stage,cts_repair)

# Routing
$(FLOW_BUILD)/5_1_global_route.odb: $(STAMPS)/groute.sha
	$(call openroad_stage,global_route)

# The router alone runs on more threads. Its result depends on the count,
# so the count is fixed here rather than taken from FLOW_CORES.
$(FLOW_BUILD)/5_2_detail_route.odb: $(STAMPS)/droute.sha
	$(call openroad_stage,detail_route,$(ROUTE_CORES))

# Repair on the extracted routes, and the router again on what changed,
# on the router's thread count for the same reason
$(FLOW_BUILD)/5_3_eco.odb: $(STAMPS)/eco.sha
	$(call openroad_stage,extract)
	$(call openroad_stage,eco,$(ROUTE_CORES))

# Drivers of the last slew misses, then fill, final views and GDS
$(FLOW_BUILD)/6_final.gds: $(STAMPS)/finish.sha
	@rm -f $(FINAL_VIEWS) $(FLOW_BUILD)/5_4_slew_swaps.txt
	$(call openroad_stage,slew_check)
	$(call openroad_stage,finish)

$(FINAL_VIEWS): $(FLOW_BUILD)/6_final.gds

# Shift through every chain of the final netlist
scan-shift-check: $(FLOW_BUILD)/6_final.v
	@FLOW_HOME=$(FLOW_HOME) scripts/scan_shift_check.sh $(FLOW_BUILD)/6_final.v
