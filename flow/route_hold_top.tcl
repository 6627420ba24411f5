# EXTRACTED WIRES
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] report_clock_top.tcl]
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef

source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] routed_wires.tcl]
read_routed_wires $spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

# SRAM CLOCK LEAD
# The SRAM feed is delayed on the placement estimate, but the stores' own
# M5 to M7 straps bar its wire from crossing them, so the routed feed runs
# below the stores and up the channels between them, two to three times the
# estimate's length, and each SRAM comes late by its share of that detour.
# The flow's extraction and sign-off agree on these arrivals. Pads are
# therefore taken out of the feed until the latest SRAM clock pin leads the
# flops' mean by SRAM_CLOCK_LEAD and SRAM_TRIM_GUARD at SRAM_CLOCK_CORNER on
# the extracted wires. An SRAM that then leads by a whole pad more gets pads
# of the first of CLOCK_PAD_CELLS in front of its buffer, counted by the
# removed pads' mean delay. The changed nets are routed again and extracted,
# and the trim is measured again: a pad counts by its delay before the
# reroute, which in release 1.4 read 9.9 ps for a gain of 8.8 ps, so the
# guard covers that error and a further round, up to SRAM_TRIM_ROUNDS in
# all, takes any SRAM that is still short of SRAM_CLOCK_LEAD.
proc pads_ahead {term} {
    set pads {}
    set net [$term getNet]
    while {1} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || ![string match clk_pad_* [$driver getName]]} {
            return $pads
        }
        lappend pads $driver
        set net [[$driver findITerm A] getNet]
    }
}

proc pad_delay {pad corner} {
    set name [$pad getName]
    expr {[clock_arrival [get_pins $name/Y] $corner] - [clock_arrival [get_pins $name/A] $corner]}
}

proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm Y] getNet]
    $pad setDoNotTouch 0
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    foreach load [$output getITerms] {
        set inst [$load getInst]
        if {$inst ne $pad} {
            $inst setDoNotTouch 0
            $load disconnect
            $load connect $input
            $inst setDoNotTouch 1
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
    $input setDoNotTouch 1
    return $input
}

# A pad goes in front of an SRAM's buffer, which keeps driving the pin.
proc add_pad_ahead {buffer cell} {
    set block [ord::get_db_block]
    set index [incr ::sram_pad_index]
    set pad [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_sram_pad_$index]
    set net [odb::dbNet_create $block clk_sram_pad_${index}_out]
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    set parent [$input getNet]
    $parent setDoNotTouch 0
    $buffer setDoNotTouch 0
    $input disconnect
    $input connect $net
    [$pad findITerm A] connect $parent
    [$pad findITerm Y] connect $net
    lassign [$input getAvgXY] found x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    foreach object [list $pad $net $parent $buffer] {
        $object setDoNotTouch 1
    }
    return [list $parent $net]
}

# {buffer excess} of each SRAM clock buffer: how many ps its pin comes after
# the lead that is aimed at, less the guard given
proc sram_excess {corner guard} {
    set block [ord::get_db_block]
    set aim [expr {[lindex [flop_arrivals core_clk $corner] 1] - $::env(SRAM_CLOCK_LEAD) - $guard}]
    set excess {}
    foreach inst [$block getInsts] {
        if {[string match sram_clkbuf_* [$inst getName]]} {
            set pin [lindex [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]] \
                -filter "direction == input"] 0]
            dict set excess $inst [expr {[clock_arrival $pin $corner] - $aim}]
        }
    }
    return $excess
}

set sram_corner $::env(SRAM_CLOCK_CORNER)
set sram_guard $::env(SRAM_TRIM_GUARD)
set ::sram_pad_index 0
for {set round 1} {1} {incr round} {
    set short [sram_excess $sram_corner 0.0]
    set latest_short [tcl::mathfunc::max {*}[dict values $short]]
    puts [format "SRAM clock round %d: leads short of %s ps by %s ps at %s" $round \
        $::env(SRAM_CLOCK_LEAD) [lmap value [dict values $short] { format %.1f $value }] $sram_corner]
    if {$latest_short <= 0.0} {
        break
    }
    if {$round > $::env(SRAM_TRIM_ROUNDS)} {
        puts [format "SRAM clock: still %.1f ps short after %d rounds" $latest_short $::env(SRAM_TRIM_ROUNDS)]
        break
    }
    set excess [sram_excess $sram_corner $sram_guard]
    set latest [tcl::mathfunc::max {*}[dict values $excess]]
    set removed {}
    set taken 0.0
    foreach pad [pads_ahead [[$block findInst clk_sram_feed] findITerm A]] {
        set delay [pad_delay $pad $sram_corner]
        if {$taken < $latest} {
            lappend removed $pad
            set taken [expr {$taken + $delay}]
        }
    }
    if {[llength $removed] == 0} {
        puts "SRAM clock: no feed pad left to take out"
        break
    }
    set pad_step [expr {$taken / [llength $removed]}]
    puts [format "SRAM clock round %d: %d feed pads out (%.1f ps)" $round [llength $removed] $taken]
    set added {}
    dict for {buffer late} $excess {
        set count [expr {min(int(($taken - $late) / $pad_step), $::env(CLOCK_PAD_LIMIT))}]
        for {set step 0} {$step < $count} {incr step} {
            lappend added $buffer
        }
        puts [format "SRAM clock round %d: %s %d pads in front" $round [$buffer getName] $count]
    }
    set touched {}
    global_route -start_incremental
    foreach pad $removed {
        lappend touched [[remove_pad $pad] getName]
    }
    foreach buffer $added {
        foreach net [add_pad_ahead $buffer [lindex $::env(CLOCK_PAD_CELLS) 0]] {
            lappend touched [$net getName]
        }
    }
    detailed_placement
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$::all_args
    read_routed_wires $spef
}
report_clock_top $::env(REPORTS_DIR)/5_2_route_sram_clock.txt $::env(CORNERS)

source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] route_hold.tcl]
