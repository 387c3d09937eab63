# Static drop diagnostic with OpenROAD's solver
#
# Reads a placed database (IR_DB). With IR_GRID set, a Tcl list of
# settings.tcl names and values, it rebuilds the power grid from the
# settings with those values changed; any one unchanged value rebuilds the
# grid as the flow would. It feeds one net (IR_NET) at the bump points of a
# power_sources.toml (IR_SOURCES) and writes the voltage at every cell pin
# into IR_OUT, for scripts/drop_map.py to draw. The layer resistances are
# the kit's sheet and via values. Cell power is the slow corner's at a
# toggle rate of 0.1, and each SRAM takes what sign-off's analysis of run
# r05 gave it (Liberty at the workload's activity plus the configuration's
# addition). Only comparisons between grids count; sign-off's own analysis
# is the judge.

source [file join [file dirname [info script]] .. flow checks.tcl]
source [file join [file dirname [info script]] .. flow pdn_grid.tcl]

foreach name {IR_DB IR_NET IR_SOURCES IR_OUT} {
    if {![info exists ::env($name)]} {
        error "ir_diagnostic: $name is not set"
    }
}
set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_DB)
read_constraints [file join [file dirname [info script]] .. constraints rhinestone_dpe.sdc]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
    foreach {name value} $::env(IR_GRID) {
        set ::$name $value
    }
    pdngen -ripup
    pdngen -reset
    power_grid
}

# Sheet resistance (ohm per square) and resistance per cut (ohm)
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set_power_activity -global -activity 0.1 -duty 0.5
set macro_mw {fakeram7_256x256 11.2 fakeram7_64x256 6.9 fakeram_256x64 6.9 fakeregfile_128x64 8.5}
set macros 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $macro_mw $master] / 1000.0}]
        incr macros
    }
}
if {$macros != 10} {
    error "ir_diagnostic: $macros SRAMs given power, 10 expected"
}

# Feed points: the net's pins are replaced by 1.6 um squares on M9 at the
# bump points.
set net [$block findNet $::env(IR_NET)]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set file [open $::env(IR_SOURCES)]
set text [read $file]
close $file
if {![regexp "sources.$::env(IR_NET) = (\\\[.*?\\\]\\\])" $text -> list]} {
    error "ir_diagnostic: no sources.$::env(IR_NET) in $::env(IR_SOURCES)"
}
set points 0
foreach {- x y} [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list] {
    odb::dbBox_create $pin [$tech findLayer M9] [expr {round(($x - 0.8) * $dbu)}] [expr {round(($y - 0.8) * $dbu)}] \
        [expr {round(($x + 0.8) * $dbu)}] [expr {round(($y + 0.8) * $dbu)}]
    incr points
}
if {!$points} {
    error "ir_diagnostic: no M9 points for $::env(IR_NET)"
}
$pin setPlacementStatus FIRM
puts "ir_diagnostic: $points feed points on $::env(IR_NET)"

analyze_power_grid -net $::env(IR_NET) -voltage_file $out/$::env(IR_NET).voltage.csv
