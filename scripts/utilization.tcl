# Starting and placed utilization of rhinestone_dpe
#   DPE_DB=build/flow/3_2_detail.odb DPE_NETLIST=build/flow/1_synth.v openroad -no_init -exit scripts/utilization.tcl

# The 47% target is the starting utilization, from which the outline is sized
# at RTL freeze: synthesized cells, taps and macros over the core, fillers and
# decaps left out, as the layout checks count it. Scan flops, hold buffers,
# the clock tree and repair come on top, so the placed figure is printed but
# not held to the target.
# We allow 2 points. Rounding the die to 1.08 um is worth about 0.2 points,
# and the rest lets synthesis move a little after the outline is frozen.
# Beyond that the outline no longer fits the design and must be sized again.
set target_pct 47.0
set tolerance_pct 2.0

set database build/flow/3_2_detail.odb
if {[info exists ::env(DPE_DB)]} {
    set database $::env(DPE_DB)
}
set netlist build/flow/1_synth.v
if {[info exists ::env(DPE_NETLIST)]} {
    set netlist $::env(DPE_NETLIST)
}

proc give_up {message} {
    puts "utilization: FAIL, $message"
    exit 1
}

foreach file [list $database $netlist] {
    if {![file exists $file]} {
        give_up "$file does not exist"
    }
}

# Areas of one block in um2: cells, taps, macros, and fillers with decaps
proc block_areas {block} {
    set dbu [$block getDbUnitsPerMicron]
    set areas [dict create cells 0.0 taps 0.0 macros 0.0 spacers 0.0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set kind taps
        } elseif {[$master getType] eq "CORE_SPACER"} {
            set kind spacers
        } else {
            set kind cells
        }
        dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    }
    return $areas
}

# Synthesized netlist, with the flow's libraries
if {![info exists ::env(DPE_BUILD)]} {
    set ::env(DPE_BUILD) build/checks/utilization
}
if {[catch {source flow/open.tcl} message]} {
    give_up "the flow's libraries could not be read: $message"
}
if {[catch {read_verilog $netlist; link_design rhinestone_dpe} message]} {
    give_up "$netlist could not be linked: $message"
}
set synthesized [block_areas [ord::get_db_block]]

# Placed database
set placed_db [odb::dbDatabase_create]
if {[catch {odb::read_db $placed_db $database} message] || [$placed_db getChip] eq "NULL"} {
    give_up "$database could not be read"
}
set block [[$placed_db getChip] getBlock]
set placed [block_areas $block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    give_up "$database has no core area"
}
if {[dict get $placed taps] == 0 || [dict get $placed macros] == 0} {
    give_up "$database has no taps or no macros, so it is not a placed design"
}

# The netlist must be the one that the database was placed from. Repair
# removes synthesis buffers, but every other instance keeps its name.
set netlist_insts 0
set not_found 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} continue
    incr netlist_insts
    if {[$block findInst [$inst getName]] eq "NULL"} {
        incr not_found
    }
}
if {$not_found > 0.01 * $netlist_insts} {
    give_up "$not_found of $netlist_insts instances of $netlist are not in $database, so it was placed from another netlist"
}
if {abs([dict get $synthesized macros] - [dict get $placed macros]) > 0.01} {
    give_up "the netlist and the database hold different macros"
}

# Starting utilization: synthesized cells, the taps and macros as placed
set start_area [expr {[dict get $synthesized cells] + [dict get $placed taps] + [dict get $placed macros]}]
set start_pct [expr {100.0 * $start_area / $core_area}]
set placed_area [expr {[dict get $placed cells] + [dict get $placed taps] + [dict get $placed macros]}]
set placed_pct [expr {100.0 * $placed_area / $core_area}]

puts "utilization: $netlist against $database"
puts [format "utilization: %-24s %12s %12s" "" synthesized placed]
foreach kind {cells taps macros} {
    set before [expr {$kind eq "taps" ? "-" : [format %.1f [dict get $synthesized $kind]]}]
    puts [format "utilization: %-24s %12s %12.1f" "$kind (um2)" $before [dict get $placed $kind]]
}
puts [format "utilization: %-24s %12s %12.1f" "core (um2)" - $core_area]
puts [format "utilization: %-24s %11.2f%% %11.2f%%" "utilization" $start_pct $placed_pct]
puts [format "utilization: fillers and decaps left out, %.1f um2" [dict get $placed spacers]]

if {abs($start_pct - $target_pct) > $tolerance_pct} {
    puts [format "utilization: FAIL, starting utilization %.2f%% is more than %.0f points from %.0f%%" \
        $start_pct $tolerance_pct $target_pct]
    exit 1
}
puts [format "utilization: PASS, starting utilization %.2f%% within %.0f points of %.0f%%" \
    $start_pct $tolerance_pct $target_pct]
