# Timing repair at both corners on the built clock trees

source [file join [file dirname [info script]] timing.tcl]

read_db $build_dir/4_1_tree.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] clock_tree.tcl]
set block [ord::get_db_block]
set core_port [dict get $clock_ports clk]
set axil_port [dict get $clock_ports axil_clk]

# Port budgets count from the registers' mean arrival once the tree exists,
# so the constraints are read again with clock_tree_built set.
set ::clock_tree_built 1
read_constraints $::env(DPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [timing_summary "before repair"]

# Hold is repaired with a small margin here and again on the global routes.
# A margin of 15 ps put a buffer on nearly every scan input (10,555 of them),
# because a flop's own clock-to-output at ff is hardly more than that.
repair_design {*}$electrical_margins
repair_timing -setup -skip_last_gasp -max_passes 10
repair_hold $tree_hold_margin

# Trunks
# Nets of the ungated trees that branch to two or more tree buffers get
# double spacing, to halve their coupling. Their width stays at the default,
# because the kit's width tables on M4 to M7 allow only the minimum width or
# five times it, and double-width trunks broke the rectangle-only rule on M4
# and M5. The nets to clock gates and registers keep the default rule, since
# they crowd the busy corners (the AXI4-Lite registers).
create_ndr -name clock_trunk -spacing *2
set trunks 0
foreach port [list $core_port $axil_port] {
    lassign [clock_tree $port] nets branches
    foreach net $nets {
        set buffers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} {
                incr buffers
            }
        }
        if {$buffers >= 2 && ![llength [$net getBTerms]]} {
            assign_ndr -ndr clock_trunk -net [$net getName]
            incr trunks
        }
    }
}
puts "$trunks clock trunk nets at double spacing"

detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints
estimate_parasitics -placement
puts [timing_summary "after repair"]

write_db $build_dir/4_2_cts.odb
