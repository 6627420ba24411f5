source [file join [file dirname $::env(POST_CTS_TCL)] report_clock_top.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

proc escape_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc is_sequential {inst} {
    [$inst getMaster] isSequential
}

# BALANCE OF THE TRUNK
# Every register of core_clk is aimed at the arrival at the latest head's
# registers, its pin plus the latency that its view gives, at
# CLOCK_BALANCE_CORNER, and those of hclk at its latest group. Each band
# buffer is delayed until the band's latest tap or gate comes near the aim,
# then each early tap, gate and head buffer on its own. The delays stand in
# front of the drivers, so that a band's registers share theirs and the
# common part of their clock paths. A second round follows legalization,
# which spreads the delay buffers.
proc registers_below {term} {
    set found {}
    set pending {}
    foreach out [[$term getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
        }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst [$load getInst]
            if {[is_sequential $inst]} {
                lappend found [$inst getName]
            } elseif {![[$inst getMaster] isBlock]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc mean_arrival {registers corner} {
    set times {}
    foreach name $registers {
        set time [clock_arrival [get_pins [escape_name $name]/CLK] $corner]
        if {$time eq ""} {
            error "clock balance: no clock arrival at $name"
        }
        lappend times $time
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Samples of up to 8 registers keep the many timer calls short.
proc group_arrival {group corner} {
    lassign $group kind term registers
    if {$kind eq "head"} {
        set pin [get_pins $registers/core_clk]
        return [expr {[clock_arrival $pin $corner] + [head_latency $corner]}]
    } elseif {$kind eq "sram"} {
        return [clock_arrival [get_pins $registers] $corner]
    }
    mean_arrival $registers $corner
}

proc insert_ahead {term cell} {
    set block [ord::get_db_block]
    set index [incr ::clock_pad_index]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clk_pad_$index]
    set net [odb::dbNet_create $block clk_pad_${index}_out]
    $net setSigType CLOCK
    set parent [$term getNet]
    $term disconnect
    $term connect $net
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $parent
    lassign [$term getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc latest_arrival {groups corner} {
    estimate_parasitics -placement
    tcl::mathfunc::max {*}[lmap group $groups { group_arrival $group $corner }]
}

# Delay the input of a group's driver until the latest of its groups comes
# near the aim. Stages of the first of CLOCK_PAD_CELLS go in while they stay
# short of the aim, and the last takes the size that lands nearest it, or is
# left out where that is nearer.
proc pad_until {term groups aim corner} {
    set cells $::env(CLOCK_PAD_CELLS)
    set now [latest_arrival $groups $corner]
    set added 0
    while {$added < $::env(CLOCK_PAD_LIMIT) && $now < $aim} {
        set buffer [insert_ahead $term [lindex $cells 0]]
        set time [latest_arrival $groups $corner]
        if {$time <= $aim} {
            set now $time
            incr added
            continue
        }
        set best [list [expr {$aim - $now}] "" $now]
        foreach cell $cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            set time [latest_arrival $groups $corner]
            if {abs($time - $aim) < [lindex $best 0]} {
                set best [list [expr {abs($time - $aim)}] $cell $time]
            }
        }
        if {[lindex $best 1] eq ""} {
            set input [$buffer findITerm A]
            set parent [$input getNet]
            set between [$term getNet]
            $input disconnect
            $term disconnect
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $between
            $term connect $parent
        } else {
            $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
            incr added
        }
        break
    }
    return $added
}

# SRAM clock buffers hang on a feed buffer of their own on the root net from
# the start, so that the bands are balanced with its load in place.
set root_net [[[$block findInst clk_root] findITerm Y] getNet]
set sram_terms {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    lappend sram_terms [[$block findInst $inst_name] findITerm $pin_name]
}
set sum_x 0
set sum_y 0
foreach term $sram_terms {
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set feed [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_BAND_CELL)] clk_sram_feed]
set feed_net [odb::dbNet_create $block clk_sram_feed_out]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $root_net
[$feed findITerm Y] connect $feed_net
$feed setLocation [expr {round($sum_x / [llength $sram_terms])}] [expr {round($sum_y / [llength $sram_terms])}]
$feed setPlacementStatus PLACED
set srams {}
set index 0
foreach entry $::sram_clock_pins term $sram_terms {
    lassign $entry inst_name pin_name
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_HEAD_CELL)] sram_clkbuf_$index]
    set sram_net [odb::dbNet_create $block sram_clknet_$index]
    incr index
    $sram_net setSigType CLOCK
    [$buffer findITerm Y] connect $sram_net
    [$buffer findITerm A] connect $feed_net
    $term connect $sram_net
    lassign [$term getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    lappend srams [list sram [$buffer findITerm A] [escape_name $inst_name]/$pin_name]
}

set ::clock_pad_index 0
set corner $::env(CLOCK_BALANCE_CORNER)
set bands {}
set heads {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {clk_band_*} $name]} {
        set groups {}
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[$load isInputSignal]} {
                set registers [lrange [registers_below $load] 0 7]
                if {[llength $registers] > 0} {
                    lappend groups [list group $load $registers]
                }
            }
        }
        dict set bands [string range $name 9 end] [list [$inst findITerm A] $groups]
    } elseif {[string match {head_clkbuf_*} $name]} {
        foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} {
                lappend heads [list head [$inst findITerm A] [[$load getInst] getName]]
            }
        }
    }
}

proc balance {bands heads corner} {
    estimate_parasitics -placement
    set aim [tcl::mathfunc::max {*}[lmap head $heads { group_arrival $head $corner }]]
    puts [format "Clock balance: aim %.1f ps at %s, the latest head's registers" $aim $corner]
    dict for {band entry} $bands {
        lassign $entry term groups
        set band_aim $aim
        if {$band eq "hclk"} {
            set band_aim [latest_arrival $groups $corner]
        }
        set added [pad_until $term $groups $band_aim $corner]
        set early 0
        foreach group $groups {
            incr early [pad_until [lindex $group 1] [list $group] $band_aim $corner]
        }
        estimate_parasitics -placement
        set times [lmap group $groups { group_arrival $group $corner }]
        puts [format "Clock balance: band %s delayed by %d buffers and %d in %d groups, %.1f to %.1f ps" \
            $band $added $early [llength $groups] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    foreach head $heads {
        set added [pad_until [lindex $head 1] [list $head] $aim $corner]
        estimate_parasitics -placement
        puts [format "Clock balance: %s delayed by %d buffers, registers at %.1f ps" \
            [lindex $head 2] $added [group_arrival $head $corner]]
    }
}
balance $bands $heads $corner
detailed_placement
balance $bands $heads $corner

# SRAM CLOCK LEAD
# Each SRAM clock pin is delayed to SRAM_CLOCK_LEAD ps ahead of the mean of
# the core_clk flops at SRAM_CLOCK_CORNER, to cover the SRAMs' input hold.
set sram_corner $::env(SRAM_CLOCK_CORNER)
estimate_parasitics -placement
set sram_aim [expr {[lindex [flop_arrivals core_clk $sram_corner] 1] - $::env(SRAM_CLOCK_LEAD)}]
set added [pad_until [$feed findITerm A] $srams $sram_aim $sram_corner]
puts "SRAM clock: feed delayed by $added buffers"
foreach sram $srams {
    set added [pad_until [lindex $sram 1] [list $sram] $sram_aim $sram_corner]
    estimate_parasitics -placement
    puts [format "SRAM clock: %s delayed by %d buffers, %.1f ps at %s for an aim of %.1f" \
        [lindex $sram 2] $added [group_arrival $sram $sram_corner] $sram_corner $sram_aim]
}

foreach inst [$block getInsts] {
    if {[regexp {^(clk_|head_clkbuf_|sram_clkbuf_)} [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
set corners $::env(CORNERS)
report_clock_top $::env(REPORTS_DIR)/4_clock_tree.txt $corners

# TIMING REPAIR
# The port delays follow the mean clock arrival once the tree is built, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper {*}[expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_top $::env(REPORTS_DIR)/4_clock.txt $corners
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end -digits 1 \
        > $::env(REPORTS_DIR)/4_ends_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end -digits 1 \
        > $::env(REPORTS_DIR)/4_ends_hold_$corner.txt
}
