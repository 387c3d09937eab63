# Checks that stop the flow

source [file join [file dirname [info script]] open.tcl]

# Every warning while the SDC is read is taken as an error, because a name
# that matches nothing only gives a warning in OpenSTA.
proc read_constraints {sdc_file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc_file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "reading $sdc_file failed: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
    if {[llength $warnings]} {
        error "$sdc_file gave [llength $warnings] warnings, first: [lindex $warnings 0]"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set log [utl::teeStringEnd]
    if {[regexp -line {^Warning: .*$} $log line] || [regexp -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log line]} {
        error "check_setup: $line"
    }
}

# Every supply pin on its net, and with grid set, the grid in one piece
# reaching every instance. The grid check takes minutes at full size, so
# only the power grid stage runs it; later cells sit on the same rails.
proc check_supplies {{grid 0}} {
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                incr unconnected
                if {$unconnected <= 10} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins are not connected"
    }
    if {$grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

# One macro instance by master and instance name, whatever separator
# synthesis left in the hierarchical name.
proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {[string match $pattern [string map {. /} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master named $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {![$inst isPlaced]} {
            error "macro $name is not placed"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            error "macro $name is oriented [$inst getOrient], only R0 and MY keep its pins usable"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            error "macro $name lies outside the die"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macros $name and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    if {![llength $macros]} {
        error "no macros found"
    }
}

# Pin access padding
# Logic cells with three or more inputs in the densest modules get a site
# of padding on their right. The router's end-of-line and keep-out misses on
# M2 gathered where the stepper, the register file, the cost logic and the
# sweep logic pack such cells side by side.
proc pad_dense_cells {} {
    global padded_modules
    set padded 0
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set site_width 0.054
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} continue
        if {[regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
        if {[lsearch -exact $padded_modules [lindex [split [$inst getName] /] 0]] < 0} continue
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
        if {$inputs < 3} continue
        dpl::set_padding_inst $inst 0 1
        incr padded
        set area [expr {$area + $site_width * [$master getHeight] / double($dbu)}]
    }
    puts [format "padding: %d cells, %.0f um2" $padded $area]
}
