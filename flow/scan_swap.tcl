# Scan flop swap

source [file join [file dirname [info script]] checks.tcl]

read_db $build_dir/2_4_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs are tied low until the chains are stitched after placement.
set tie [odb::dbInst_create $block [$db findMaster $scan_tie_master] scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

# The clock port behind a register's clock pin, through clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} break
        return [clock_port [$gate findITerm CLK]]
    }
    error "no clock port behind [[$iterm getInst] getName]"
}

# Swap
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name with the same nets. The asynchronous flops of the reset
# synchronizers have no scan twin and stay as they are.
set swapped {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    set name [$inst getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(L|SL)$} [$master getName] -> plain flavour]} {
        set excluded 0
        foreach pattern $scan_excluded {
            if {[string match $pattern [string map {. /} $name]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            error "$name ([$master getName]) has no scan version"
        }
        lappend kept $name
        continue
    }
    if {![dict exists $scan_swap $plain]} {
        error "$name ([$master getName]) has no scan version"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $plain]_ASAP7_75t_$flavour] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $tie_net
    lappend swapped $flop
}
global_connect

# Repair leaves the tie net alone, because stitching rewires it.
$tie_net setDoNotTouch 1

# Chain plan
# Chains are stitched by location within one clock domain, so each domain's
# scan flops are shared evenly among its chains.
set domain_flops [dict create]
foreach flop $swapped {
    dict incr domain_flops [clock_port [$flop findITerm CLK]]
}
set report [open $build_dir/reports/scan.txt w]
puts $report [format "%-12s %7s %7s %13s" port flops chains "chain length"]
foreach {clock chains} $scan_chains {
    set port [dict get $clock_ports $clock]
    if {![dict exists $domain_flops $port]} {
        error "no scan flops on $port"
    }
    set flops [dict get $domain_flops $port]
    set chain_count [llength $chains]
    puts $report [format "%-12s %7d %7d %6d to %4d" $port $flops $chain_count \
        [expr {$flops / $chain_count}] [expr {($flops + $chain_count - 1) / $chain_count}]]
    dict unset domain_flops $port
}
if {[dict size $domain_flops]} {
    error "scan flops on clocks with no chains: [dict keys $domain_flops]"
}
puts $report "[llength $kept] flops left out: [lsort $kept]"
close $report
puts [exec cat $build_dir/reports/scan.txt]

check_supplies
write_db $build_dir/2_5_scan.odb
