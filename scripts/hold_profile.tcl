# Hold ends of a database with built clock trees, grouped by where they are
# and by what makes them short: the clock skew between launch and capture,
# or a short data path.
#
#   DPE_DB=build/flow/4_1_tree.odb DPE_SDC=constraints/flow.sdc DPE_REPORT=FILE \
#       FLOW_HOME=/opt/orfs/flow openroad -no_init -exit scripts/hold_profile.tcl
#
# Parasitics are the placement estimate, as in cts_repair.tcl. Each failing
# hold end (worst over the three corners) is reported once, with its slack,
# the launch and capture clock arrival and the data delay. The summary
# groups them by the capturing unit, the pin (data or scan input) and the
# launching unit. A database that cannot be read, or a path report that
# cannot be parsed, stops the script with an error.

# open.tcl writes its reports beside the database.
set ::env(DPE_BUILD) [file dirname $::env(DPE_DB)]
source [file join [file dirname [info script]] .. flow timing.tcl]

read_db $::env(DPE_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layers {M4 M5}
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints $::env(DPE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [timing_summary "hold profile"]

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z0-9_]+)/} $name -> unit]} {
        return $unit
    }
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

# Clock arrival at launch and capture from one path report: the two lines
# "clock network delay (propagated)" in that order.
proc path_figures {pin} {
    sta::redirect_string_begin
    report_checks -path_delay min -to $pin -format full -digits 2
    set text [sta::redirect_string_end]
    set latencies [regexp -all -inline -line {^\s*([-\d.]+)\s+[-\d.]+\s+clock network delay} $text]
    if {[llength $latencies] != 4} {
        error "hold_profile: no launch and capture latency in the report to $pin"
    }
    if {![regexp -line {^\s*([-\d.]+)\s+data arrival time} $text -> arrival]} {
        error "hold_profile: no data arrival in the report to $pin"
    }
    return [list [lindex $latencies 1] [lindex $latencies 3] $arrival]
}

set ends [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
set rows {}
foreach end $ends {
    lappend rows [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
                      [get_property $end slack]]
}

set out [open $::env(DPE_REPORT) w]
puts $out "# [llength $rows] hold ends below 0 ps on $::env(DPE_DB) (placement parasitics, worst corner)"
puts $out [format "# %-60s %-40s %8s %8s %8s %8s %8s" endpoint startpoint slack launch capture skew data]
set groups [dict create]
set skew_bound 0
foreach row $rows {
    lassign $row endpoint startpoint slack
    lassign [path_figures $endpoint] launch capture arrival
    set skew [expr {$capture - $launch}]
    set data [expr {$arrival - $launch}]
    puts $out [format "%-62s %-40s %8.1f %8.1f %8.1f %8.1f %8.1f" $endpoint $startpoint $slack $launch $capture $skew $data]
    set pin [expr {[string match */SI $endpoint] ? "SI" : [string match */D $endpoint] ? "D" : "other"}]
    set key [list [unit_of $endpoint] $pin [unit_of $startpoint]]
    if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0.0 0.0]
    }
    lassign [dict get $groups $key] count worst skews
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$skews + $skew}]]
    # An end whose slack would be met with no skew at all is short because
    # of the tree, not of its data path.
    if {$slack + $skew >= 0.0} {
        incr skew_bound
    }
}
puts $out ""
puts $out [format "%-20s %-6s %-20s %7s %9s %10s" capture pin launch ends worst "mean skew"]
foreach item [lsort -integer -decreasing -index 1 [lmap {key value} $groups {list $key [lindex $value 0] $value}]] {
    lassign $item key count value
    lassign $key unit pin from
    lassign $value count worst skews
    puts $out [format "%-20s %-6s %-20s %7d %9.1f %10.1f" $unit $pin $from $count $worst [expr {$skews / $count}]]
}
puts $out ""
puts $out "$skew_bound of [llength $rows] ends would meet hold with no clock skew"
close $out
puts "hold profile: [llength $rows] ends, $skew_bound short by skew alone, in $::env(DPE_REPORT)"
