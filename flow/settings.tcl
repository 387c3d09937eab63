# Physical flow settings of rhinestone_dpe, by stage (um unless noted)

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavours {LVT SLVT}
set sram_masters {fakeram7_256x256 fakeram7_64x256 fakeram_256x64 fakeregfile_128x64}
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Floorplan
# The die is the outline of aspect_ratio. The core sits core_margin inside
# it, so the outermost rails and their vias stay within the die. Sizes are
# rounded to 1.08 um, a whole number of sites (0.054) and rows (0.27).
set target_utilization 0.47
set aspect_ratio 1.3
set core_margin 1.08
set outline_grid 1.08

# Die width and height, frozen with the RTL. Left empty, the floorplan sizes
# the die from the synthesized area, which gives the same outline.
set frozen_die {314.28 241.92}

# Macros
set macro_halo 10.0
set pin_channel 20.0
# Gap between the two window banks of a column. Abutted, the lowest read
# pin of the upper bank (rd_out[0], 48 nm above its edge on M4) stood 48 nm
# from the lower bank's M4 obstruction, where the kit's spacing table asks
# 72 nm next to wide metal: the router's last two violations in runs r06 and
# r07. Ten M4 tracks.
set bank_gap 0.48
set row_min_width 14.0
set tap_distance 25

# Pins
set feature_band 44.0
set feature_layers {M4 M6}
set edge_layer M5
set pin_depth 0.3

# Power grid
# Widths and pitches of each rail's straps, interleaved with the other
# rail's; an offset places a strap's centre from the core's corner. The
# core has no M6 straps: M5 reaches M8 through stacks at every crossing.
# M9 straps come in pairs, because the DRC deck allows no M9 wire wider
# than 2 um, and the first of a pair carries the bump.
set rail_width 0.018
set grid_m5 {width 0.12 pitch 10.8 offset 2.7}
set grid_m6 {}
set grid_m8 {width 2.0 pitch 6.25 offset 3.125}
set grid_m9 {width 2.0 pitch 25.0 offset 6.25 bundle {0 6.0}}
set macro_strap_m5 {width 0.312 pitch 1.08 offset 0.27}
set south_srams {fakeram7_256x256 fakeram7_64x256}
set north_srams {fakeram_256x64 fakeregfile_128x64}

# Scan
# Chains by clock domain, as scan_in and scan_out bit numbers.
set scan_chains {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} axil_clk {14 15}}
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_tie_master TIELOx1_ASAP7_75t_L
set scan_excluded {u_core_reset/* u_axil_reset/*}
set clock_ports {clk clk axil_clk s_axil_aclk}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set power_only_layers {M8 M9}

# Placement
# Timing-driven placement would chase the scan enable and reset trees,
# which the flow constraints time at full speed but which never switch in
# functional operation. With timing and routability both on, global
# placement took 27 minutes at about 90,000 cells, against four with both
# off, so both stay off for CI. place_options takes them back.
set place_density 0.60
set place_options {}

# Many-input cells of these modules get a site of padding for pin access.
set padded_modules {u_stepper u_regs u_cost u_sweep}

# Repair
# Slew and capacitance are repaired to 80% of the Liberty limits, because
# the placement and route estimates read low: the fetch network's select
# nets came out of extraction up to 17% over the limit. Hold margins are in
# ps. The routes took back 12.5 ps of the margin set at global routing, and
# the ECO's margin is set on extracted wires.
set electrical_margins {-slew_margin 20 -cap_margin 20}
set tree_hold_margin 5
set route_hold_margin 8
# The ECO repairs hold to 8 ps on extracted wires. With 3 ps, r11 ended
# with 123 ends under 5 ps at FF, 79 of them ends that lay between 3 and 5 ps before the ECO and were
# left alone. The reroute moves hold little: between r11's first routing and
# its second, 99% of the FF ends under 25 ps moved by less than 1.6 ps, and
# the ends the ECO left unchanged lost at most 4.3 ps (scripts/hold_margin.tcl
# on 5_2_detail_route and 6_final, one corner loaded). 8 ps thus leaves
# about 5 ps after the reroute, the margin that a parent's flat timing takes
# from a block's hold (4 to 6 ps in the sign-off tool's closing notes, asap7).
# The cell count weighs little here, since the stage routes the whole level
# again (flow/eco.tcl).
set eco_hold_margin 8
