# Cell counts of a database by unit and by class, for the run records
# usage: DPE_DB=build/flow/3_2_detail.odb openroad -no_init -exit scripts/cell_classes.tcl

if {![info exists ::env(DPE_DB)] || ![file exists $::env(DPE_DB)]} {
    puts "cell_classes: FAIL no database (set DPE_DB)"
    exit 1
}
read_db $::env(DPE_DB)
set block [ord::get_db_block]

# Class of one instance, from its master and the name the tools give it.
# Buffers that the tools add inside a module carry its path, and the tree
# builder's buffers the name of a net that may hold one, so both the whole
# name and its last part are read.
proc cell_class {inst master} {
    set full [$inst getName]
    set name [lindex [split $full /] end]
    set cell [$master getName]
    set type [$master getType]
    if {[string match BLOCK* $type]} {
        return macro
    }
    if {[string match *TAPCELL* $cell] || [string match *FILLER* $cell] || [string match *DECAP* $cell]} {
        return physical
    }
    if {[string match ICG* $cell]} {
        return clock_gate
    }
    if {[string match DFF* $cell] || [string match SDF* $cell] || [string match DHL* $cell] || [string match DLL* $cell]} {
        return flop
    }
    if {[regexp {^(clkbuf|clkload|delaybuf_|clock_delay_buffer|axil_clock_delay_buffer)} $full]
        || [regexp {^clock_delay_buffer} $name] || [string match *_clock_buffer $name]} {
        return tree
    }
    if {[string match hold* $name]} {
        return hold
    }
    if {[regexp {^(input|output|wire|load_slew|max_cap|max_length|split|rebuffer|gate_rebuffer|clone|place)[0-9]+} $name]} {
        return repair
    }
    if {[string match TIE* $cell]} {
        return tie
    }
    return logic
}

set classes {logic flop clock_gate tie repair hold tree macro physical}
set units {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $inst $master]
    set top [lindex [split [string map {\\ {}} [$inst getName]] /] 0]
    if {![string match u_* $top] || [llength [split [$inst getName] /]] == 1} {
        set top top
    }
    dict incr count $top,$class
    dict incr count all,$class
    if {[lsearch $units $top] < 0} {
        lappend units $top
    }
}

set units [lsort $units]
puts [format "%-12s %s %8s" unit [join [lmap class $classes {format %8s $class}] ""] total]
foreach unit [concat $units all] {
    set total 0
    set row {}
    foreach class $classes {
        set value [expr {[dict exists $count $unit,$class] ? [dict get $count $unit,$class] : 0}]
        if {$class ne "physical"} {
            incr total $value
        }
        append row [format %8d $value]
    }
    puts [format "%-12s %s %8d" $unit $row $total]
}
puts "total counts every class but physical (taps, fill, decap)"
