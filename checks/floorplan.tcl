set level $::env(LEVEL)
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "build/$level/results/3_place.def"}]
set config_file [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/$level/config.mk"}]

# TARGETS
set gap_min 14.0
set targets {
    tca_head {
        utilization 53.0
        signal_layer M5
        supply_layer M5
        pins {feat_* west res_* east}
        chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
    }
    tca_top {
        channel_max 12.0
        partitions {u_head0 u_head1 u_head2 u_head3}
        signal_layer M7
        supply_layer M9
        pins {s_axis_* west m_axis_* east}
        chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 hclk}
    }
}
if {![dict exists $targets $level]} {
    puts "FAIL level: no targets for '$level'"
    exit 1
}
set target [dict get $targets $level]

set failures 0
proc report {ok name figure} {
    if {$ok} {
        puts [format "PASS %-22s %s" $name $figure]
    } else {
        puts [format "FAIL %-22s %s" $name $figure]
        incr ::failures
    }
}

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc um {value} {
    format %.3f [microns $value]
}

# FLOW SETTINGS
# The DEF keeps no record of the flow's settings, so they are read from the
# level's config.mk as written.
proc flow_setting {name {required 1}} {
    set handle [open $::config_file]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    foreach line [split $text "\n"] {
        if {[regexp "^\\s*(?:override\\s+)?(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> value]} {
            return [regsub -all {\s+} $value " "]
        }
    }
    if {!$required} {
        return ""
    }
    error "$name is not set in $::config_file"
}

# DESIGN
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $def_file
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[$block getName] ne $level} {
    puts "FAIL design: $def_file holds [$block getName], not $level"
    exit 1
}

lassign [flow_setting CORE_AREA] core_left core_bottom core_right core_top
foreach side {core_left core_bottom core_right core_top} {
    set $side [expr {round([set $side] * $dbu)}]
}
set die [$block getDieArea]
set core_ok [expr {$core_left >= [$die xMin] && $core_bottom >= [$die yMin]
    && $core_right <= [$die xMax] && $core_top <= [$die yMax]}]
report $core_ok core_area "core [um $core_left] [um $core_bottom] [um $core_right] [um $core_top] um in a die of\
 [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] um"

proc layer_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        error "layer $name is not in the technology"
    }
    return [$layer getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]

# UTILIZATION
if {[dict exists $target utilization]} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set core_area [expr {[microns [expr {$core_right - $core_left}]] * [microns [expr {$core_top - $core_bottom}]]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set limit [dict get $target utilization]
    report [expr {$utilization <= $limit}] utilization [format "%.2f%% (%.1f of %.1f um2, at most %.1f%%)" \
        $utilization $used $core_area $limit]
}

# KEEP-OUTS
# Halos come from the flow's setting. A standard cell may touch a halo's edge
# but not cross it.
lassign [flow_setting MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
set intruders {}
foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $halo_x}]
    set right [expr {[$box xMax] + $halo_x}]
    set bottom [expr {[$box yMin] - $halo_y}]
    set top [expr {[$box yMax] + $halo_y}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $left && [$cell_box xMin] < $right && [$cell_box yMax] > $bottom && [$cell_box yMin] < $top} {
            lappend intruders "[$cell getName] in [$macro getName]"
        }
    }
}
report [expr {[llength $intruders] == 0}] halos \
    "[llength $intruders] standard cells inside the [um $halo_x] x [um $halo_y] um halos of [llength $macros] macros [lrange $intruders 0 2]"

# Gaps are measured along the rows, from each side of a macro to the next
# macro whose span overlaps it or to the core edge. A gap under the minimum
# passes only when no row lies in it.
proc rows_in {block left bottom right top} {
    set found 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
            incr found
        }
    }
    return $found
}

set narrow {}
set smallest ""
foreach macro $macros {
    set box [$macro getBBox]
    set west_edge $core_left
    set east_edge $core_right
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $macro || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
            continue
        }
        if {[$other_box xMax] <= [$box xMin]} {
            set west_edge [expr {max($west_edge, [$other_box xMax])}]
        } elseif {[$other_box xMin] >= [$box xMax]} {
            set east_edge [expr {min($east_edge, [$other_box xMin])}]
        } else {
            lappend narrow "[$macro getName] overlaps [$other getName]"
        }
    }
    foreach side {west east} from [list $west_edge [$box xMax]] to [list [$box xMin] $east_edge] {
        set gap [expr {$to - $from}]
        if {$gap > 0 && $gap < $gap_min * $dbu && [rows_in $block $from [$box yMin] $to [$box yMax]] > 0} {
            lappend narrow "[$macro getName] $side [um $gap] um with rows"
        }
        if {$gap > 0 && ($smallest eq "" || $gap < $smallest)} {
            set smallest $gap
        }
    }
}
set smallest_text [expr {$smallest eq "" ? "none" : "[um $smallest] um"}]
report [expr {[llength $narrow] == 0}] macro_gaps \
    "[llength $narrow] gaps with rows between 0 and $gap_min um, smallest open gap $smallest_text [lrange $narrow 0 3]"

set row_min ""
set short_rows 0
foreach row [$block getRows] {
    set width [expr {[[$row getBBox] xMax] - [[$row getBBox] xMin]}]
    if {$width < $gap_min * $dbu} {
        incr short_rows
    }
    if {$row_min eq "" || $width < $row_min} {
        set row_min $width
    }
}
if {$row_min eq ""} {
    report 0 rows "the DEF has no rows"
} else {
    report [expr {$short_rows == 0}] rows "$short_rows rows under $gap_min um, narrowest [um $row_min] um of [llength [$block getRows]]"
}

# MACROS
proc edges {inst} {
    set box [$inst getBBox]
    set found {}
    foreach side {west south east north} value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        edge [list $::core_left $::core_bottom $::core_right $::core_top] {
        if {$value == $edge} {
            lappend found $side
        }
    }
    return $found
}

proc macro_line {inst role orientation wanted_edges} {
    set box [$inst getBBox]
    set touching [edges $inst]
    set ok [expr {$orientation eq "" || [$inst getOrient] eq $orientation}]
    foreach edge $wanted_edges {
        if {$edge ni $touching} {
            set ok 0
        }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        set ok 0
    }
    set wanted [expr {$orientation eq "" ? "any orientation" : $orientation}]
    report $ok "macro $role" [format "%s %s %s at %s %s on edges {%s}, wanted %s on {%s}" \
        [$inst getName] [$inst getPlacementStatus] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
        $touching $wanted $wanted_edges]
}

proc instances_of {master_name} {
    lmap inst $::macros {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set inst
    }
}

if {$level eq "tca_head"} {
    set banks [instances_of fakeram_256x128]
    set stores [instances_of fakeregfile_32x46]
    report [expr {[llength $banks] == 3 && [llength $stores] == 3 && [llength $macros] == 6}] macro_count \
        "[llength $banks] fakeram_256x128, [llength $stores] fakeregfile_32x46, [llength $macros] macros (3, 3, 6)"

    foreach role {Q K V} pattern [flow_setting BANK_NAMES] orientation {MY R0 R0} wanted {{south west} south {south east}} {
        set matches [lmap inst $banks {
            if {![string match $pattern [$inst getName]]} {
                continue
            }
            set inst
        }]
        if {[llength $matches] != 1} {
            report 0 "macro bank $role" "[llength $matches] banks match $pattern"
            continue
        }
        set bank($role) [lindex $matches 0]
        macro_line $bank($role) "bank $role" $orientation $wanted
    }
    if {[info exists bank(Q)] && [info exists bank(K)] && [info exists bank(V)]} {
        set order [lmap role {Q K V} { um [[$bank($role) getBBox] xMin] }]
        report [expr {[lindex $order 0] < [lindex $order 1] && [lindex $order 1] < [lindex $order 2]}] \
            "macro bank order" "Q, K and V from the west at $order um"
    }
    foreach store $stores {
        macro_line $store store "" north
    }
}

if {$level eq "tca_top"} {
    set heads {}
    foreach name [dict get $target partitions] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            report 0 "partition $name" "not in the DEF"
            continue
        }
        lappend heads $inst
        macro_line $inst "partition $name" R0 {}
    }
    if {[llength $heads] == [llength [dict get $target partitions]]} {
        set column_ok 1
        set channels {}
        set lefts [list [um [[[lindex $heads 0] getBBox] xMin]]]
        for {set index 1} {$index < [llength $heads]} {incr index} {
            set below [[lindex $heads $index-1] getBBox]
            set above [[lindex $heads $index] getBBox]
            set channel [expr {[$above yMin] - [$below yMax]}]
            lappend channels [um $channel]
            lappend lefts [um [$above xMin]]
            if {$channel < 0 || $channel > [dict get $target channel_max] * $dbu || [$above xMin] != [$below xMin]} {
                set column_ok 0
            }
        }
        report $column_ok partition_column "[dict get $target partitions] from the south at x {$lefts} um,\
 channels {$channels} um (0 to [dict get $target channel_max])"
    }
}

# PINS
set side_rules [dict get $target pins]
set misplaced {}
set unplaced {}
set pin_top 0
set pin_top_name ""
set counts [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $pin_top} {
            set pin_top [$layer getRoutingLevel]
            set pin_top_name [$layer getName]
        }
    }
    if {[llength $boxes] == 0} {
        lappend unplaced $name
        continue
    }
    set wanted north
    foreach {pattern side} $side_rules {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set sides {}
    foreach box $boxes {
        if {[$box xMin] <= [$die xMin]} { lappend sides west }
        if {[$box xMax] >= [$die xMax]} { lappend sides east }
        if {[$box yMax] >= [$die yMax]} { lappend sides north }
        if {[$box yMin] <= [$die yMin]} { lappend sides south }
    }
    set sides [lsort -unique $sides]
    if {[llength $sides] == 1} {
        dict incr counts $sides
    }
    if {$sides ne $wanted} {
        lappend misplaced "$name on {$sides}, not $wanted"
    }
}
report [expr {[llength $misplaced] == 0 && [llength $unplaced] == 0}] pin_sides \
    "[dict get $counts west] west, [dict get $counts east] east, [dict get $counts north] north, [dict get $counts south] south,\
 [llength $misplaced] misplaced, [llength $unplaced] unplaced [lrange [concat $misplaced $unplaced] 0 3]"
set signal_limit [dict get $target signal_layer]
report [expr {$pin_top > 0 && $pin_top <= [layer_level $signal_limit]}] pin_layers \
    "highest signal pin layer $pin_top_name (at most $signal_limit)"

# ROUTING LAYERS
set max_layer [flow_setting MAX_ROUTING_LAYER]
report [expr {[layer_level $max_layer] <= [layer_level $signal_limit]}] max_routing_layer \
    "MAX_ROUTING_LAYER $max_layer (at most $signal_limit)"

proc via_top {via} {
    expr {$via eq "NULL" ? 0 : [[$via getTopLayer] getRoutingLevel]}
}

set signal_top 0
set signal_top_name ""
set routed_nets 0
set high_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed_nets
    set net_top 0
    # The decoder is left to Tcl to free. Deleting it by hand ended in a
    # double free on the routed head.
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_VIA} {
            set net_top [expr {max($net_top, [via_top [$decoder getVia]])}]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set net_top [expr {max($net_top, [via_top [$decoder getTechVia]])}]
        }
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $net_top} {
            set net_top [$layer getRoutingLevel]
        }
    }
    if {$net_top > $signal_top} {
        set signal_top $net_top
        set signal_top_name [[$tech findRoutingLayer $net_top] getName]
    }
    if {$net_top > [layer_level $signal_limit]} {
        lappend high_nets [$net getName]
    }
}
if {$routed_nets == 0} {
    puts [format "N/A  %-22s %s" signal_wires "the DEF has no signal wires yet, so only the setting and the pins are judged"]
} else {
    report [expr {[llength $high_nets] == 0}] signal_wires \
        "$routed_nets routed nets, highest layer $signal_top_name, [llength $high_nets] above $signal_limit [lrange $high_nets 0 3]"
}

set supply_limit [dict get $target supply_layer]
set supply_top 0
set supply_top_name ""
set supply_shapes 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            incr supply_shapes
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {[$layer getRoutingLevel] > $supply_top} {
                set supply_top [$layer getRoutingLevel]
                set supply_top_name [$layer getName]
            }
        }
    }
}
report [expr {$supply_shapes > 0 && $supply_top <= [layer_level $supply_limit]}] supply_wires \
    "$supply_shapes supply shapes, highest layer $supply_top_name (at most $supply_limit)"

# SCAN CHAINS
# A chain runs from scan_in[k] through SI and QN of each scan flop, and
# through the buffers and inverters that repair put in, to scan_out[k]. In the
# top a partition's scan_in[j] leads on to its own scan_out[j].
proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { incr inputs }
            OUTPUT { incr outputs }
            default { return 0 }
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Every scan element that a net reaches through repeaters: {kind inst port}
proc scan_successors {net} {
    set found {}
    set pending [list $net]
    set seen [dict create]
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match {scan_out*} [$bterm getName]]} {
                lappend found [list port "" [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
                    lappend found [list partition $inst $bit]
                }
            } elseif {[is_scan_flop $inst]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst SI]
                }
            } elseif {[is_repeater $inst]} {
                lappend pending [output_of $inst]
            }
        }
    }
    return $found
}

# The clock port that drives a pin, through repeaters and clock gates
proc clock_source {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "open"
        }
        if {[dict exists $::clock_of_net [$net getName]]} {
            return [dict get $::clock_of_net [$net getName]]
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set source [[lindex $ports 0] getName]
            dict set ::clock_of_net [$net getName] $source
            return $source
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {[is_repeater $inst]} {
            foreach other [$inst getITerms] {
                if {[$other isInputSignal]} {
                    set iterm $other
                }
            }
        } elseif {[[$driver getMTerm] getName] eq "GCLK" && [$inst findITerm CLK] ne "NULL"} {
            set iterm [$inst findITerm CLK]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "too deep"
}
set clock_of_net [dict create]

proc clock_pin {element} {
    lassign $element kind inst
    if {$kind eq "partition"} {
        return [$inst findITerm core_clk]
    }
    return [$inst findITerm CLK]
}

# Synchroniser first stages by name, by the flow's list and by the instance
# names of sync_2ff in the RTL
set first_stage_patterns [concat {*sync*meta*} [flow_setting SCAN_FIRST_STAGES 0]]
foreach file [glob -nocomplain rtl/*.sv] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {\msync_2ff\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*\(} $text] {
        lappend first_stage_patterns "*$name.meta*" "$name.meta*"
    }
}
set first_stages 0
set scan_flops 0
foreach inst $cells {
    if {[is_scan_flop $inst]} {
        incr scan_flops
        foreach pattern $first_stage_patterns {
            if {[string match $pattern [$inst getName]]} {
                incr first_stages
                break
            }
        }
    }
}

set on_chain [dict create]
set chain_lengths {}
set chain_targets [dict get $target chains]
foreach {chain wanted_clock} $chain_targets {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        report 0 "scan chain $chain" "no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set flops 0
    set segments 0
    set clocks {}
    set last ""
    set problem ""
    while {1} {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            set problem "[llength $next] scan loads after [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] {[lrange $next 0 2]}"
            break
        }
        set element [lindex $next 0]
        lassign $element kind inst pin
        if {$kind eq "port"} {
            if {$pin ne "scan_out\[$chain\]"} {
                set problem "ends on $pin"
            }
            break
        }
        if {[dict exists $on_chain [$inst getName]:$pin]} {
            set problem "[$inst getName] is reached twice"
            break
        }
        dict set on_chain [$inst getName]:$pin $chain
        lappend clocks [clock_source [clock_pin $element]]
        set last $inst
        if {$kind eq "partition"} {
            incr segments
            set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
        } else {
            incr flops
            set net [[$inst findITerm QN] getNet]
        }
    }
    set clocks [lsort -unique $clocks]
    if {$problem eq "" && $clocks ne $wanted_clock} {
        set problem "clocks {$clocks}, not $wanted_clock"
    }
    if {$problem eq "" && $last ne "" && [is_scan_flop $last]} {
        foreach pattern $first_stage_patterns {
            if {[string match $pattern [$last getName]]} {
                set problem "ends on the synchroniser first stage [$last getName]"
            }
        }
    }
    if {$problem eq "" && $flops + $segments == 0} {
        set problem "holds no scan element"
    }
    lappend chain_lengths $flops
    set figure "$flops flops"
    if {$segments > 0} {
        append figure " and $segments partition segments"
    }
    report [expr {$problem eq ""}] "scan chain $chain" "$figure on {$clocks} $problem"
}

set chained 0
dict for {key chain} $on_chain {
    if {[string match *:SI $key]} {
        incr chained
    }
}
set extra_chains [lmap bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit] && ![dict exists $chain_targets $bit]} { set bit } else { continue }
}]
report [expr {$chained == $scan_flops && $scan_flops > 0 && [llength $extra_chains] == 0}] scan_flops \
    "$chained of $scan_flops scan flops on [dict size $chain_targets] chains ($chain_lengths), $first_stages synchroniser first stages, unchecked scan_in bits {$extra_chains}"

# SPARES
# Every instance named spare_* is judged as a spare or a tie cell, whether
# the plan names it or not.
set spare_plan [expr {[info exists ::env(SPARE_PLAN)] ? $::env(SPARE_PLAN) : "flow/spares_plan.tcl"}]
set plan_problem ""
if {[catch {source $spare_plan} message]} {
    set plan_problem "cannot read $spare_plan: $message"
} elseif {![info exists spare_groups($level)]} {
    set plan_problem "$spare_plan has no groups for $level"
} else {
    foreach {kind cell count} [concat $spare_mix [list tie $spare_tie_cell 0]] {
        if {[$db findMaster $cell] eq "NULL"} {
            set plan_problem "$cell of the plan is in none of the LEF files"
        }
    }
}
if {$plan_problem ne ""} {
    foreach item {groups reach ties isolation} {
        report 0 "spare $item" $plan_problem
    }
    puts "floorplan check of $level: $failures failed"
    exit 1
}

proc is_supply {iterm} {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

proc spare_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq $::spare_clock_pin} {
            continue
        }
        $mterm getName
    }
}

# The clock port that drives a pin through repeaters only
proc clock_port {iterm} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return "open"
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set drivers [lmap other [$net getITerms] {
            if {![$other isOutputSignal]} {
                continue
            }
            set other
        }]
        if {[llength $drivers] != 1} {
            return "[$net getName] with [llength $drivers] drivers"
        }
        set inst [[lindex $drivers 0] getInst]
        if {![is_repeater $inst]} {
            return "[$inst getName]/[[[lindex $drivers 0] getMTerm] getName]"
        }
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                set iterm $other
            }
        }
    }
    return "too deep"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Planned cells: name -> {group kind master}
set planned [dict create]
set spare_domains {}
set planned_spares 0
set planned_ties 0
foreach entry $spare_groups($level) {
    lassign $entry group domain
    set group_domain($group) $domain
    lappend spare_domains $domain
    set inputs 0
    foreach {kind cell count} $spare_mix {
        for {set index 0} {$index < $count} {incr index} {
            dict set planned [spare_name $group $kind $index] [list $group $kind $cell]
        }
        incr inputs [expr {$count * [llength [spare_inputs [$db findMaster $cell]]]}]
        incr planned_spares $count
    }
    set ties [expr {($inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
    for {set index 0} {$index < $ties} {incr index} {
        dict set planned spare_${group}_tie_$index [list $group tie $spare_tie_cell]
    }
    incr planned_ties $ties
}
set spare_domains [lsort -unique $spare_domains]

# GROUPS
set group_problems {}
set found_spares 0
set found_ties 0
dict for {name entry} $planned {
    lassign $entry group kind cell
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend group_problems "$name missing"
    } elseif {[[$inst getMaster] getName] ne $cell} {
        lappend group_problems "$name is [[$inst getMaster] getName]"
    } elseif {$kind eq "tie"} {
        incr found_ties
    } else {
        incr found_spares
    }
}
set spare_insts {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        lappend spare_insts $inst
        if {![dict exists $planned [$inst getName]]} {
            lappend group_problems "[$inst getName] unplanned"
        }
    }
}
report [expr {[llength $group_problems] == 0}] "spare groups" \
    "[llength $spare_groups($level)] groups, $found_spares of $planned_spares spares and $found_ties of $planned_ties ties\
 as planned, [llength $group_problems] problems [lrange $group_problems 0 3]"

# REACH
# Only a spare with the kind's own master serves a register.
foreach {kind cell count} $spare_mix {
    foreach domain $spare_domains {
        set sites($domain,$kind) {}
    }
}
dict for {name entry} $planned {
    lassign $entry group kind cell
    set inst [$block findInst $name]
    if {$kind ne "tie" && $inst ne "NULL" && [[$inst getMaster] getName] eq $cell} {
        lappend sites($group_domain($group),$kind) {*}[centre $inst]
    }
}

proc clock_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        return NULL
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "CLOCK" && [$mterm getIoType] eq "INPUT"} {
            return $iterm
        }
    }
    return NULL
}

set reach [expr {$spare_reach_um * $dbu}]
set registers 0
set register_domains {}
set beyond {}
set unclocked {}
foreach {kind cell count} $spare_mix {
    set worst($kind) 0.0
}
foreach inst $cells {
    if {[string match spare_* [$inst getName]] || [set clock [clock_input $inst]] eq "NULL"} {
        continue
    }
    incr registers
    set domain [clock_source $clock]
    if {[$block findBTerm $domain] eq "NULL"} {
        lappend unclocked "[$inst getName] ($domain)"
        continue
    }
    lappend register_domains $domain
    lassign [centre $inst] x y
    set miss ""
    foreach {kind cell count} $spare_mix {
        set nearest Inf
        if {[info exists sites($domain,$kind)]} {
            foreach {spare_x spare_y} $sites($domain,$kind) {
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
        }
        if {$nearest > $worst($kind)} {
            set worst($kind) $nearest
        }
        if {$nearest > $reach && $miss eq ""} {
            set miss "[$inst getName] ($kind [expr {$nearest == Inf ? "none" : [format %.1f [microns $nearest]]}])"
        }
    }
    if {$miss ne ""} {
        lappend beyond $miss
    }
}
set worst_text [join [lmap {kind cell count} $spare_mix {
    format "%s %s" $kind [expr {$worst($kind) == Inf ? "none" : [format %.1f [microns $worst($kind)]]}]
}] ", "]
report [expr {$registers > 0 && [llength $beyond] == 0 && [llength $unclocked] == 0}] "spare reach" \
    "$registers registers on {[lsort -unique $register_domains]}, worst $worst_text um (at most $spare_reach_um),\
 [llength $beyond] beyond reach, [llength $unclocked] with no clock port [lrange [concat $unclocked $beyond] 0 3]"

# USED SPARES
# A metal-only ECO lists the spares that it wires (SPARES_USED). Each must
# drive a functional net, with every input on a functional net or still on
# a tie net of its group. A net between two listed spares, as inside a
# decode, counts as functional. Every other spare is judged below as tied.
set spares_used [expr {[info exists ::env(SPARES_USED)] ? [regexp -all -inline {\S+} $::env(SPARES_USED)] : {}}]
set used_problems {}
foreach name $spares_used {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![dict exists $planned $name]} {
        lappend used_problems "$name is not a spare of the plan"
        continue
    }
    lassign [dict get $planned $name] group kind cell
    if {$kind in {tie dff}} {
        lappend used_problems "$name is a $kind"
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[is_supply $iterm]} {
            continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        if {$net eq "NULL"} {
            lappend used_problems "$pin is open"
            continue
        }
        set others [lmap other [$net getITerms] {
            set other_name [[$other getInst] getName]
            if {$other eq $iterm || ([string match spare_* $other_name] && $other_name ni $spares_used)} {
                continue
            }
            set other_name
        }]
        if {[$iterm isOutputSignal] && [llength $others] == 0} {
            lappend used_problems "$pin drives no functional cell"
        } elseif {[$iterm isInputSignal] && [llength $others] == 0
                  && ![string match spare_${group}_tie_*_low [$net getName]]} {
            lappend used_problems "$pin on [$net getName], neither functional nor its group's tie"
        }
    }
}
report [expr {[llength $used_problems] == 0}] "spare use" \
    "[llength $spares_used] spares listed as used {$spares_used}, [llength $used_problems] problems\
 [lrange $used_problems 0 3]"

# TIES AND CLOCKS
set tie_problems {}
set tie_nets 0
set clocked 0
dict for {name entry} $planned {
    lassign $entry group kind cell
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $name in $spares_used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[is_supply $iterm]} {
            continue
        }
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$kind eq "tie" && [$iterm isOutputSignal]} {
            if {$net eq "NULL"} {
                lappend tie_problems "$pin drives nothing"
                continue
            }
            incr tie_nets
            set loads 0
            foreach other [$net getITerms] {
                if {$other eq $iterm} {
                    continue
                }
                set load [[$other getInst] getName]
                if {[$other isOutputSignal]} {
                    lappend tie_problems "[$net getName] also driven by $load"
                } elseif {![dict exists $planned $load] || [lindex [dict get $planned $load] 0] ne $group
                    || [[$other getMTerm] getName] eq $spare_clock_pin} {
                    lappend tie_problems "[$net getName] reaches $load/[[$other getMTerm] getName]"
                } else {
                    incr loads
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                lappend tie_problems "[$net getName] reaches a port"
            }
            if {$loads > $spare_tie_fanout} {
                lappend tie_problems "[$net getName] has $loads loads"
            }
        } elseif {[[$iterm getMTerm] getName] eq $spare_clock_pin} {
            set source [clock_port $iterm]
            if {$source ne $group_domain($group)} {
                lappend tie_problems "$pin on $source, not $group_domain($group)"
            } else {
                incr clocked
            }
        } elseif {[$iterm isInputSignal]} {
            set drivers [expr {$net eq "NULL" ? {} : [lmap other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    continue
                }
                [$other getInst] getName
            }]}]
            set driver [lindex $drivers 0]
            if {[llength $drivers] != 1 || ![dict exists $planned $driver]
                || [lrange [dict get $planned $driver] 0 1] ne [list $group tie]} {
                lappend tie_problems "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}] driven by {$drivers}"
            }
        } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend tie_problems "$pin drives [$net getName]"
        }
    }
}
report [expr {[llength $tie_problems] == 0}] "spare ties" \
    "$tie_nets tie nets of at most $spare_tie_fanout inputs, $clocked clock pins on their domain's port,\
 [llength $tie_problems] problems [lrange $tie_problems 0 3]"

# ISOLATION
# A spare flop's clock pin is the one spare pin allowed on a net that other
# cells share, and then only on the clock of a domain of the plan.
set shared {}
set spare_nets [dict create]
foreach inst $spare_insts {
    if {[$inst getName] in $spares_used} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [is_supply $iterm]} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq $spare_clock_pin && [clock_port $iterm] in $spare_domains} {
            continue
        }
        dict set spare_nets [$net getName] 1
        set others [lmap other [$net getITerms] {
            if {[string match spare_* [[$other getInst] getName]]} {
                continue
            }
            [$other getInst] getName
        }]
        set others [concat $others [lmap port [$net getBTerms] { string cat "port " [$port getName] }]]
        if {[llength $others] > 0} {
            lappend shared "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] with [lrange $others 0 1]"
        }
    }
}
report [expr {[llength $shared] == 0}] "spare isolation" \
    "[dict size $spare_nets] nets of [llength $spare_insts] spare cells, [llength $shared] pins on nets shared\
 with other cells or ports [lrange $shared 0 2]"

# VERDICT
if {$failures > 0} {
    puts "floorplan check of $level: $failures failed"
    exit 1
}
puts "floorplan check of $level: all passed"
