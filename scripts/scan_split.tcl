# Balance of the scan chains across the clock domains
#
# Every pattern shifts as many cycles as the longest chain has flops, so the
# chains are split between the domains such that the longest is as short as
# the scan flop counts allow. scan_split_errors takes a dict from clock to
# the list of its chains' lengths and returns an empty list when no split of
# the same number of chains, with each domain's chains within one flop of
# each other, would give a shorter longest chain; otherwise one line that
# names both splits.

proc scan_split_best {flops chains} {
    # Shortest longest chain: the least length L for which the domains'
    # chains of at most L flops number no more than the chains there are.
    set total 0
    dict for {clock count} $flops {
        incr total $count
    }
    set length [expr {max(1, ($total + $chains - 1) / $chains)}]
    while 1 {
        set needed 0
        dict for {clock count} $flops {
            incr needed [expr {max(1, ($count + $length - 1) / $length)}]
        }
        if {$needed <= $chains} {
            return $length
        }
        incr length
    }
}

proc scan_split_errors {chain_lengths} {
    set flops {}
    set chains 0
    set longest 0
    set present {}
    dict for {clock lengths} $chain_lengths {
        if {![llength $lengths]} {
            return [list "no chains on $clock"]
        }
        set sum 0
        foreach length $lengths {
            incr sum $length
            set longest [expr {max($longest, $length)}]
        }
        dict set flops $clock $sum
        incr chains [llength $lengths]
        lappend present "[llength $lengths] on $clock ($sum flops)"
    }
    set best [scan_split_best $flops $chains]
    if {$longest <= $best} {
        return {}
    }
    set split {}
    dict for {clock count} $flops {
        set others 0
        dict for {other other_count} $flops {
            if {$other ne $clock} {
                incr others [expr {max(1, ($other_count + $best - 1) / $best)}]
            }
        }
        lappend split "[expr {$chains - $others}] on $clock"
    }
    return [list "the longest chain has $longest flops with [join $present {, }]; [join $split { and }] would give $best"]
}
