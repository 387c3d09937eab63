# Power of the routed level in scan shift, without a workload
#   DPE_DB=build/flow/6_final.odb DPE_SPEF=build/flow/6_final.spef DPE_REPORT=build/checks/shift_power.txt \
#   openroad -no_init -exit -threads 2 scripts/shift_power.tcl
#
# Sign-off measures power on the bench's workload in the functional mode
# only. In shift the tester clocks both domains at 100 MHz with scan_en and
# scan_mode high, every clock gate is open, and each register takes its
# scan neighbour's value. With random patterns a register's output changes
# in half of the cycles, so every register output is given an activity of
# 0.5 a cycle at a duty of 0.5, and the timer carries that through the
# combinational logic and into the SRAM pins. The SRAMs' read data gets the
# same activity, which counts them as read in every cycle, since their
# enables come from registers that shift random values. The scan and data inputs get
# the same activity, and the clocks their own. The figure is a vectorless
# estimate at the typical corner, and the SRAM part rests on their
# typical-only Liberty views.

proc give_up {message} {
    puts "shift_power: FAIL, $message"
    exit 1
}

set database build/flow/6_final.odb
if {[info exists ::env(DPE_DB)]} {
    set database $::env(DPE_DB)
}
set spef [file rootname $database].spef
if {[info exists ::env(DPE_SPEF)]} {
    set spef $::env(DPE_SPEF)
}
set sdc constraints/shift.sdc
if {[info exists ::env(DPE_SDC)]} {
    set sdc $::env(DPE_SDC)
}
set report_file build/checks/shift_power.txt
if {[info exists ::env(DPE_REPORT)]} {
    set report_file $::env(DPE_REPORT)
}
set activity 0.5
if {![info exists ::env(FLOW_HOME)]} {
    give_up "FLOW_HOME is not set"
}
foreach {kind file} [list database $database SPEF $spef SDC $sdc] {
    if {![file isfile $file]} {
        give_up "$kind $file does not exist"
    }
}

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $platform_dir/liberty_suppressions.tcl

# Libraries of the typical corner, sign-off's corner for power
set corner TT
set libraries {}
foreach flavour $vt_flavours {
    foreach group [list AO_${flavour}_${corner}_nldm_211120.lib.gz INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
                        OA_${flavour}_${corner}_nldm_211120.lib.gz SEQ_${flavour}_${corner}_nldm_220123.lib \
                        SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz] {
        lappend libraries $platform_dir/lib/NLDM/asap7sc7p5t_$group
    }
}
foreach macro $sram_masters {
    lappend libraries $platform_dir/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {![file isfile $library]} {
        give_up "Liberty $library does not exist"
    }
}

if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
} message]} {
    give_up $message
}
if {[ord::get_db_block] eq "NULL"} {
    give_up "$database holds no design"
}

# The mode must be shift: both clocks at 10 ns and scan_en held high.
foreach clock [all_clocks] {
    set period [get_property $clock period]
    if {abs($period - 10000.0) > 0.5} {
        give_up "clock [get_property $clock full_name] has a period of $period ps, expected the shift mode's 10000"
    }
}
if {[llength [all_clocks]] != 2} {
    give_up "[llength [all_clocks]] clocks in $sdc, expected clk and axil_clk"
}
set scan_en [get_ports scan_en]
if {[sta::pin_sim_logic_value [sta::get_port_pin $scan_en]] ne "1"} {
    give_up "scan_en is not held high by $sdc"
}

# Parasitics, read once the mode is known to be shift
if {[catch {read_spef $spef} message]} {
    give_up $message
}

# Activities
set outputs {}
set registers 0
set macros 0
foreach cell [all_registers -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
        incr macros
    } else {
        incr registers
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend outputs $pin
    }
}
if {!$registers || ![llength $outputs]} {
    give_up "no register outputs found"
}
set_power_activity -input -activity $activity -duty 0.5
set_power_activity -pins $outputs -activity $activity -duty 0.5

# Report
set channel [open $report_file w]
puts $channel "Shift-mode power, TT, vectorless (scripts/shift_power.tcl)"
puts $channel "database $database, SPEF $spef, SDC $sdc"
puts $channel [format "both clocks at 100 MHz; %d registers and %d SRAMs, %d outputs at an activity of %.2f a cycle" \
                   $registers $macros [llength $outputs] $activity]
close $channel
if {[catch {report_power -digits 4 >> $report_file} message]} {
    give_up $message
}

# Total, read back from the report
set channel [open $report_file]
set text [read $channel]
close $channel
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
    give_up "no Total line in $report_file"
}
puts [format "shift_power: total %.2f mW (internal %.2f, switching %.2f, leakage %.2f), report in %s" \
          [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $report_file]
