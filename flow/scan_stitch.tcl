# Chains are stitched by location once the cells have a first place. The
# flops of each clock are cut into vertical stripes of equal count, one per
# chain, and each stripe is walked down its west half and up its east half in
# bands, so that both ends of a chain lie near the north edge. Each link
# then takes, of the next SCAN_GATE_WINDOW flops of that walk, the first
# under the same clock gate as the flop before it, since the trees of two
# gates can arrive 30 ps apart at FF and a link between them then needs
# hold buffers. The chain stays near the walk, and placement is not pulled.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc clock_port {term} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$term getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set term [$cell findITerm CLK]
        if {$term eq "NULL"} {
            set term [$cell findITerm A]
        }
        if {$term eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc walk {flops descending} {
    if {[llength $flops] == 0} {
        return {}
    }
    set sorted [lsort -real -index 2 -decreasing $flops]
    if {!$descending} {
        set sorted [lreverse $sorted]
    }
    set xs [lmap flop $flops { lindex $flop 1 }]
    set ys [lmap flop $flops { lindex $flop 2 }]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) *
                    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
    set band_height [expr {max(1.0, 2.0 * sqrt($area / [llength $flops]))}]
    set order {}
    set band {}
    set band_start [lindex $sorted 0 2]
    set direction -increasing
    foreach flop $sorted {
        if {abs([lindex $flop 2] - $band_start) > $band_height} {
            lappend order {*}[lsort -real -index 1 $direction $band]
            set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
            set band {}
            set band_start [lindex $flop 2]
        }
        lappend band $flop
    }
    lappend order {*}[lsort -real -index 1 $direction $band]
    return $order
}

proc clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            if {[$term isOutputSignal] && [string match {ICG*} [[[$term getInst] getMaster] getName]]} {
                return [[$term getInst] getName]
            }
        }
    }
    return ""
}

proc by_gate {order} {
    set window $::env(SCAN_GATE_WINDOW)
    set result {}
    set gate ""
    while {[llength $order] > 0} {
        set pick 0
        for {set index 0} {$index < min($window, [llength $order])} {incr index} {
            if {[clock_gate [lindex $order $index]] eq $gate} {
                set pick $index
                break
            }
        }
        set inst [lindex $order $pick]
        set order [lreplace $order $pick $pick]
        lappend result $inst
        set gate [clock_gate $inst]
    }
    return $result
}

proc first_stage {inst} {
    if {![info exists ::env(SCAN_FIRST_STAGES)]} {
        return 0
    }
    foreach pattern $::env(SCAN_FIRST_STAGES) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc output_net {inst} {
    set term [$inst findITerm QN]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $term connect $net
    }
    return $net
}

# FLOPS BY CLOCK
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    dict lappend domains $clock [list $inst $x $y]
}
foreach clock [dict keys $domains] {
    if {![dict exists $::env(SCAN_CHAINS) $clock]} {
        error "scan stitch: [llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
    }
}

# CHAINS
dict for {clock chains} $::env(SCAN_CHAINS) {
    set flops [lsort -real -index 1 [dict get $domains $clock]]
    set count [llength $chains]
    set total [llength $flops]
    set position 0
    foreach chain $chains {
        set stripe_first [expr {$total * $position / $count}]
        set stripe_last [expr {$total * ($position + 1) / $count - 1}]
        set stripe [lrange $flops $stripe_first $stripe_last]
        set middle [lindex [lsort -real [lmap flop $stripe { lindex $flop 1 }]] [expr {[llength $stripe] / 2}]]
        set west {}
        set east {}
        foreach flop $stripe {
            if {[lindex $flop 1] < $middle} {
                lappend west $flop
            } else {
                lappend east $flop
            }
        }
        set order [by_gate [lmap flop [concat [walk $west 1] [walk $east 0]] { lindex $flop 0 }]]

        # A chain must not end on the first stage of a synchroniser, so the
        # nearest flop before it that is no such stage takes the last place.
        set last [llength $order]
        while {$last > 0 && [first_stage [lindex $order $last-1]]} {
            incr last -1
        }
        if {$last == 0} {
            error "scan stitch: chain $chain holds only synchroniser first stages"
        }
        set order [concat [lreplace $order $last-1 $last-1] [list [lindex $order $last-1]]]

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }

        # The RTL ties scan_out low. Its tie cell goes, and the last flop drives the port.
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            set readers 0
            set ties {}
            foreach term [$tied getITerms] {
                if {[$term isInputSignal]} {
                    incr readers
                } else {
                    lappend ties [$term getInst]
                }
            }
            if {$readers == 0 && [llength [$tied getBTerms]] == 0} {
                foreach tie $ties {
                    odb::dbInst_destroy $tie
                }
                odb::dbNet_destroy $tied
            }
        }
        $scan_out connect $net
        puts [format "Scan chain %d on %s: %d flops, from %s to %s" $chain $clock [llength $order] \
            [[lindex $order 0] getName] [[lindex $order end] getName]]
        incr position
    }
}
