# Walks of the clock trees, shared by the tree and repair stages

proc location_of {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Tree cells pass the clock on. Anything else on a clock net ends the walk.
proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# Tree of one clock
# Walks the ungated part of the tree from the port. Every net there is a
# place where a branch can be hung. A branch is a clock gate with all that
# it clocks, or a tree buffer that drives registers, and its root is the pin
# where it takes the clock.
proc gated_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_register $inst]} {
            lappend found [$inst findITerm CLK]
        } elseif {[is_tree_cell $inst] && [set output [output_of $inst]] ne "NULL"} {
            lappend found {*}[gated_registers [$output getNet]]
        }
    }
    return $found
}

proc clock_tree {port} {
    set block [ord::get_db_block]
    set nets {}
    set branches {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_register $inst]} {
                lappend registers [$inst findITerm CLK]
            } elseif {[string match ICG* $master]} {
                lappend branches [list $iterm [gated_registers [[output_of $inst] getNet]]]
            } elseif {[is_tree_cell $inst] && [set output [output_of $inst]] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {[llength $registers] && $driver ne ""} {
            lappend branches [list [input_of [$driver getInst]] $registers]
        }
    }
    return [list $nets $branches]
}
