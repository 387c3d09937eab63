# Port timing of the hand-off Liberty beside the block's own timing, at one
# corner, for one input and one output of each interface
#   DPE_DB=build/flow/6_final.odb DPE_SPEF=build/flow/6_final.spef DPE_VIEWS=build/views DPE_CORNER=SS \
#   DPE_DERATED=1 DPE_REPORT=build/checks/port_timing_SS.txt FLOW_HOME=/opt/orfs/flow \
#   openroad -no_init -exit -threads 2 scripts/port_timing.tcl
#
# The budget of each port is read from the flat functional SDC of the views,
# where it stands as a plain number against a register near the mean clock
# arrival. The Liberty arcs are read from the timing model of the corner.
# From both the report derives the margin that the model leaves over the
# budget, and it sets beside it the slack of the block's own timing on the
# final database and SPEF. With DPE_DERATED=0 the session removes the OCV
# derating, the clock uncertainty and the input drivers, as the timing model
# was written, so the two must agree; with 1 it keeps the mode's constraints
# as the sign-off run reads them.
#
# Margins, with T the period, L and E the late and early clock arrival at
# the reference register, and B the budget:
#   input, setup   (T - setup arc) - (L + B max)
#   input, hold    (E + B min) - hold arc
#   output, setup  (T + E - B max) - clock-to-output at 10 fF, rise or fall, the later
#   output, hold   clock-to-output at 10 fF, the earlier - (L - B min)
# The model has one clock-to-output table per edge, of the late delays, so
# the output hold margin from it is not a bound. The report says so.

proc give_up {message} {
    puts "port_timing: FAIL, $message"
    exit 1
}

foreach name {DPE_DB DPE_SPEF DPE_VIEWS DPE_CORNER DPE_DERATED DPE_REPORT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
set database $::env(DPE_DB)
set spef $::env(DPE_SPEF)
set views $::env(DPE_VIEWS)
set corner $::env(DPE_CORNER)
set derated $::env(DPE_DERATED)
set report_file $::env(DPE_REPORT)
if {$corner ni {SS TT FF}} {
    give_up "DPE_CORNER is '$corner', expected SS, TT or FF"
}
if {$derated ni {0 1}} {
    give_up "DPE_DERATED is '$derated', expected 0 or 1"
}
set model $views/rhinestone_dpe_[string tolower $corner].lib
set flat_sdc $views/func.sdc
set sdc constraints/func.sdc
foreach {kind file} [list database $database SPEF $spef "timing model" $model "flat SDC" $flat_sdc SDC $sdc] {
    if {![file isfile $file]} {
        give_up "$kind $file does not exist"
    }
}

# Clock port of each clock, the related pin of the model's arcs
set clock_ports {clk clk axil_clk s_axil_aclk}

# One input and one output of each interface, with its clock's period in ps
set ports {
    {s_axis_pix_tdata[0]  input  clk      1000 "pixel stream"}
    {s_axis_pix_tready    output clk      1000 "pixel stream"}
    {m_axis_depth_tready  input  clk      1000 "depth stream"}
    {m_axis_depth_tdata[0] output clk     1000 "depth stream"}
    {s_axil_wdata[0]      input  axil_clk 2000 "AXI4-Lite"}
    {s_axil_rdata[0]      output axil_clk 2000 "AXI4-Lite"}
    {feat_in_data[0]      input  clk      1000 "feature bus"}
    {feat_out_data[0]     output clk      1000 "feature bus"}
}

# Budgets from the flat SDC
set channel [open $flat_sdc]
set flat [read $channel]
close $channel
proc budget {text port direction side} {
    set found {}
    set tail "\[get_ports {$port}\]"
    foreach line [split $text \n] {
        if {[string first "set_${direction}_delay " $line] != 0 || [string first " -$side " $line] < 0} continue
        if {[string range $line end-[expr {[string length $tail] - 1}] end] ne $tail} continue
        if {![regexp {^\S+ ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\]} $line -> value clock]} {
            give_up "unparsed line of the flat SDC: $line"
        }
        lappend found [list $value $clock]
    }
    if {[llength $found] != 1} {
        give_up "the flat SDC has [llength $found] -$side $direction delays on $port, expected one"
    }
    return [lindex $found 0]
}

# Arcs from the timing model
set channel [open $model]
set model_text [read $channel]
close $channel
proc pin_text {text port} {
    set start [string first "pin(\"$port\")" $text]
    if {$start < 0} {
        give_up "the timing model has no pin $port"
    }
    set next [string first "pin(\"" $text [expr {$start + 1}]]
    if {$next < 0} {
        set next [string length $text]
    }
    return [string range $text $start $next]
}

# Related pin, timing type and body of each timing group of a pin
proc arcs {text} {
    set found {}
    foreach body [lrange [split [regsub -all {timing\(\) \{} $text \x01] \x01] 1 end] {
        if {![regexp {^\s*related_pin : "([^"]+)";\s*timing_type : (\w+);} $body -> related kind]} {
            give_up "unparsed timing group: [string range $body 0 80]"
        }
        lappend found $related $kind $body
    }
    return $found
}
proc constraint {text port type clock} {
    set found {}
    foreach {related kind body} [arcs [pin_text $text $port]] {
        if {$related ne $clock || $kind ne $type} continue
        foreach edge {rise fall} {
            if {![regexp [string cat $edge {_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}] $body -> value]} {
                give_up "$type arc of $port has no scalar ${edge}_constraint"
            }
            lappend found $value
        }
    }
    if {[llength $found] != 2} {
        give_up "the timing model has [expr {[llength $found] / 2}] $type arcs from $clock on $port, expected one"
    }
    return $found
}
proc clock_to_output {text port clock load} {
    set found {}
    foreach {related kind body} [arcs [pin_text $text $port]] {
        if {$related ne $clock || $kind ne "rising_edge"} continue
        foreach edge {rise fall} {
            if {![regexp [string cat cell_ $edge {\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);}] $body -> loads delays]} {
                give_up "clock-to-output arc of $port has no one-index cell_$edge table"
            }
            set loads [split [string map {" " ""} $loads] ,]
            set delays [split [string map {" " ""} $delays] ,]
            if {[llength $loads] != [llength $delays] || [llength $loads] < 2} {
                give_up "cell_$edge table of $port has [llength $loads] loads and [llength $delays] values"
            }
            set value {}
            for {set i 0} {$i < [llength $loads] - 1} {incr i} {
                set low [lindex $loads $i]
                set high [lindex $loads [expr {$i + 1}]]
                if {$load >= $low && $load <= $high} {
                    set d0 [lindex $delays $i]
                    set d1 [lindex $delays [expr {$i + 1}]]
                    set value [expr {$d0 + ($d1 - $d0) * ($load - $low) / ($high - $low)}]
                    break
                }
            }
            if {$value eq ""} {
                give_up "$load fF lies outside the cell_$edge table of $port"
            }
            lappend found $value
        }
    }
    if {[llength $found] != 2} {
        give_up "the timing model has [expr {[llength $found] / 2}] rising_edge arcs from $clock on $port, expected one"
    }
    return $found
}

# Libraries of one corner, as in the views and the clock report
set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
source $platform_dir/liberty_suppressions.tcl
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

# Routed design and the mode's constraints. Without derating the input
# drivers are held back, as in flow/views.tcl.
if {[catch {
    foreach library $libraries {
        read_liberty $library
    }
    read_db $database
    read_spef $spef
    if {!$derated} {
        rename set_driving_cell sdc_set_driving_cell
        proc set_driving_cell {args} {}
    }
    set ::clock_tree_built 1
    read_sdc $sdc
    if {!$derated} {
        rename set_driving_cell {}
        rename sdc_set_driving_cell set_driving_cell
        unset_timing_derate
        set_clock_uncertainty -setup 0 [all_clocks]
        set_clock_uncertainty -hold 0 [all_clocks]
    }
    set_propagated_clock [all_clocks]
} message]} {
    give_up $message
}

# Early and late rising clock arrival at a pin, in ps
proc arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        give_up "no arrival of $clock at [get_full_name $pin]"
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Worst slack of the paths from or to a port
proc port_slack {port direction side} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set ends [find_timing_paths $option [get_ports $port] -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        give_up "no $side path $option $port"
    }
    return [get_property [lindex $ends 0] slack]
}

# Reference registers of each clock at this corner, as the SDC chose them
set insertion {}
foreach clock {clk axil_clk} {
    set options [at_mean_arrival $clock]
    set index [lsearch $options -reference_pin]
    if {$index < 0} {
        give_up "at_mean_arrival gives no reference register for $clock"
    }
    set pin [lindex $options [expr {$index + 1}]]
    dict set insertion $clock [list [arrival $pin $clock] [get_full_name $pin]]
}

# Table
set lines {}
lappend lines "Port timing at $corner, [expr {$derated ? {with the mode's derating, uncertainty and drivers} : {without derating, uncertainty or drivers, as the model was written}}]"
lappend lines "[file tail $database] with [file tail $spef], $sdc; model [file tail $model], budgets from [file tail $flat_sdc]"
lappend lines "Times in ps. E and L are the early and late clock arrival at the register nearest the mean"
lappend lines "at this corner, which the SDC takes as reference."
lappend lines ""
foreach clock {clk axil_clk} {
    lassign [dict get $insertion $clock] times name
    lappend lines [format "%-8s E %7.1f  L %7.1f  at %s" $clock {*}$times $name]
}
lappend lines ""
lappend lines [format "%-22s %-6s %-8s %6s %6s %8s %8s %8s %8s %8s %8s %8s" \
    port dir clock "B max" "B min" "model" "margin" "slack" "model" "margin" "slack" ""]
lappend lines [format "%-22s %-6s %-8s %6s %6s %8s %8s %8s %8s %8s %8s" \
    "" "" "" "" "" "setup" "setup" "setup" "hold" "hold" "hold"]
foreach entry $ports {
    lassign $entry port direction clock period interface
    lassign [budget $flat $port $direction max] max max_clock
    lassign [budget $flat $port $direction min] min min_clock
    if {$max_clock ne $clock || $min_clock ne $clock} {
        give_up "$port is constrained on $max_clock and $min_clock, expected $clock"
    }
    lassign [lindex [dict get $insertion $clock] 0] E L
    if {$direction eq "input"} {
        set setup [tcl::mathfunc::max {*}[constraint $model_text $port setup_rising [dict get $clock_ports $clock]]]
        set hold [tcl::mathfunc::max {*}[constraint $model_text $port hold_rising [dict get $clock_ports $clock]]]
        set setup_margin [expr {($period - $setup) - ($L + $max)}]
        set hold_margin [expr {($E + $min) - $hold}]
        set setup_arc $setup
        set hold_arc $hold
    } else {
        lassign [clock_to_output $model_text $port [dict get $clock_ports $clock] 10.0] rise fall
        set late [expr {max($rise, $fall)}]
        set early [expr {min($rise, $fall)}]
        set setup_margin [expr {($period + $E - $max) - $late}]
        set hold_margin [expr {$early - ($L - $min)}]
        set setup_arc $late
        set hold_arc $early
    }
    set setup_slack [port_slack $port $direction max]
    set hold_slack [port_slack $port $direction min]
    lappend lines [format "%-22s %-6s %-8s %6.0f %6.0f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
        $port $direction $clock $max $min $setup_arc $setup_margin $setup_slack $hold_arc $hold_margin $hold_slack $interface]
}
lappend lines ""
lappend lines "model setup: setup arc for an input, the later clock-to-output delay at 10 fF for an output;"
lappend lines "model hold: hold arc for an input, the earlier clock-to-output delay at 10 fF for an output. The"
lappend lines "model's clock-to-output tables hold late delays only, so an output's hold margin from the model"
lappend lines "is not a bound."

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
    puts "port_timing: $line"
}
puts "port_timing: report in $report_file"
