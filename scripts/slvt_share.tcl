# SLVT share of the standard cells in a placed or routed database
#   DPE_DB=build/flow/3_2_detail.odb openroad -no_init -exit scripts/slvt_share.tcl

set limit_pct 32.0
set database build/flow/3_2_detail.odb
if {[info exists ::env(DPE_DB)]} {
    set database $::env(DPE_DB)
}

proc give_up {message} {
    puts "slvt_share: FAIL, $message"
    exit 1
}

if {![file exists $database]} {
    give_up "$database does not exist"
}
if {[catch {read_db $database} message]} {
    give_up "$database could not be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$database holds no block"
}

# Count by flavour
# Macros and the physical-only cells (taps, fillers and decaps, which the
# kit's LEF classes as CORE WELLTAP and CORE SPACER) carry no logic, so they
# are left out. Tie cells count as logic.
set counts [dict create SLVT 0 LVT 0 RVT 0]
set macros 0
set physical [dict create]
set unknown [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP.*)$} [$master getType]]} {
        dict incr physical [$master getName]
        continue
    }
    switch -regexp -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$}  { dict incr counts LVT }
        {_ASAP7_75t_R$}  { dict incr counts RVT }
        default          { dict incr unknown [$master getName] }
    }
}

if {[dict size $unknown]} {
    give_up "masters of no known flavour: [dict keys $unknown]"
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    give_up "no standard cells in $database"
}

# Result table
puts "slvt_share: $database"
puts [format "slvt_share: %-8s %8s %8s" flavour cells share]
dict for {flavour count} $counts {
    puts [format "slvt_share: %-8s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
puts [format "slvt_share: %-8s %8d" total $total]
set left_out [list "$macros macros"]
dict for {name count} $physical {
    lappend left_out "$count $name"
}
puts "slvt_share: left out [join $left_out {, }]"

set share [expr {100.0 * [dict get $counts SLVT] / $total}]
if {$share > $limit_pct} {
    puts [format "slvt_share: FAIL, %.2f%% SLVT is above the limit of %.0f%%" $share $limit_pct]
    exit 1
}
puts [format "slvt_share: PASS, %.2f%% SLVT within %.0f%%" $share $limit_pct]
