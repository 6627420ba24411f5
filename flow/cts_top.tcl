# CLOCK WIRES
# The trunk runs over the heads on M6 and M7, so the tree is estimated with
# M6's resistance rather than the platform's clock wire, which is over four
# times higher.
set_wire_rc -clock -layer M6

# CLOCK SLEW
# Sign-off holds the slew at register clock pins to 60 ps at the typical
# corner. The tree is built at the slow corner, where the edges are about 1.6
# times slower, so it aims at 80 ps there.
set_max_transition -clock_path 80 [all_clocks]

# SRAM CLOCK PINS
# The tree builder would put the six SRAMs on a macro tree of their own,
# clocked far from the registers beside them. Their clock pins are taken off
# the clock net here, so that the tree is balanced over the flops, and are
# hung on it once it is built (cts_repair_top.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "tca_head"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"] {
        set term [$inst findITerm [get_property $pin lib_pin_name]]
        set net [$term getNet]
        if {$net eq "NULL"} {
            continue
        }
        lappend ::sram_clock_pins [list [$inst getName] [[$term getMTerm] getName] [$net getName]]
        $term disconnect
    }
}
if {[llength $::sram_clock_pins] != 6} {
    error "expected the clock pins of 6 SRAMs, found [llength $::sram_clock_pins]"
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"

# CLOCK TRUNK
# The heads' clock pins stand in a column, each on its head's north edge, and
# the clock port is on the die's north edge above them. The trunk is a chain
# of stations down that column, one above each head's pin. A station drives
# its head through a buffer of its own and, through a band buffer, the top's
# registers beside that head: taps for the west strip, the east strip and the
# channel above the head, and the band's clock gates. The north strip hangs
# on a band buffer of the root, and hclk on one of its own. The tree builder
# then builds only below the taps and the gates, and the bands are delayed to
# the heads' registers once the tree is built (cts_repair_top.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc add_clock_buffer {name cell input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

proc clock_sinks {net} {
    lmap term [$net getITerms] {
        if {![$term isInputSignal]} { continue }
        set term
    }
}

proc middle {terms} {
    set sum_x 0
    set sum_y 0
    foreach term $terms {
        lassign [$term getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]
}

proc port_net {name} {
    [[ord::get_db_block] findBTerm $name] getNet
}

set core_sinks [clock_sinks [port_net core_clk]]
set hclk_sinks [clock_sinks [port_net hclk]]

# Heads from the north down. Each band runs from its head's south edge to
# the next head's, and band 3 up to the north strip.
set heads {}
foreach name $::env(HEAD_NAMES) {
    set head [$block findInst $name]
    lappend heads [list $name [[$head getBBox] yMin] $head]
}
set heads [lsort -integer -decreasing -index 1 $heads]
set ::north_edge [[[lindex $heads 0 2] getBBox] yMax]
set north_edge $::north_edge
set west_edge [[[lindex $heads 0 2] getBBox] xMin]
set east_edge [[[lindex $heads 0 2] getBBox] xMax]

set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [$port_box yMin]
set root_net [add_clock_buffer clk_root $::env(CLOCK_TRUNK_CELL) [port_net core_clk] $port_x [expr {$port_y - 2 * $dbu}]]
set north_sinks [lmap term $core_sinks {
    lassign [$term getAvgXY] found x y
    if {$y < $north_edge} { continue }
    set term
}]
set band_nets [dict create north [add_clock_buffer clk_band_north $::env(CLOCK_BAND_CELL) $root_net {*}[middle $north_sinks]]]
set band_floor [dict create north $north_edge]
set station_net $root_net
foreach entry $heads {
    lassign $entry name floor head
    set index [string index $name end]
    set term [$head findITerm core_clk]
    lassign [$term getAvgXY] found pin_x pin_y
    set station_y [expr {$pin_y + $dbu}]
    set station_net [add_clock_buffer clk_station_$index $::env(CLOCK_TRUNK_CELL) $station_net $pin_x $station_y]
    set head_net [add_clock_buffer head_clkbuf_$index $::env(CLOCK_HEAD_CELL) $station_net $pin_x $station_y]
    $term disconnect
    $term connect $head_net
    dict set band_nets $index [add_clock_buffer clk_band_$index $::env(CLOCK_BAND_CELL) $station_net $pin_x $station_y]
    dict set band_floor $index $floor
}
dict set band_nets hclk [add_clock_buffer clk_band_hclk $::env(CLOCK_BAND_CELL) [port_net hclk] {*}[middle $hclk_sinks]]

# NORTH STRIP BAYS
# The stores' straps bar clock wires from crossing them, so a leaf that
# took registers on both sides of a store ran around it (75 um of wire for
# 17 um apart, 48 ps of slew at TT). The north strip's registers level with
# the stores go to one tap for each bay between them, and those below the
# stores to a tap of their own.
set ::stores {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni $::env(HEAD_NAMES)} {
        lappend ::stores [$inst getBBox]
    }
}
set ::store_floor [tcl::mathfunc::min {*}[lmap box $::stores { $box yMin }]]
proc north_bay {x y} {
    if {$y < $::store_floor} {
        return below
    }
    set bay 0
    foreach box $::stores {
        if {$x > [$box xMin]} {
            incr bay
        }
    }
    return bay$bay
}

# LARGE CLOCK GATES
# A gate of more than CLOCK_GATE_LARGE registers takes CLOCK_GATE_CELL,
# stands at the middle of its registers and drives them through a tap. An
# ICGx1 where placement left it gave the tree of 128 stream registers 150 to
# 190 ps at SS and 20 ps of skew, against 65 to 75 ps and 10 ps for a tap of
# as many free registers. A gate that joined a strip region for placement
# leaves it, or legalization pulls it back.
#
# A small gate that placement left in another bay of the north strip than
# its registers had its leaf run around a store: in run top-scan-3 three of
# the softmax's gates stood west of a store with their registers east of
# it. Such a gate moves to the middle of its registers. Moving every gate
# there lost 51 ps of setup (run top-scan-4), so the others stay.
proc move_to_bay {inst loads} {
    lassign [[$inst findITerm CLK] getAvgXY] found gate_x gate_y
    lassign [middle $loads] x y
    if {$gate_y < $::north_edge || [north_bay $gate_x $gate_y] eq [north_bay $x $y]} {
        return
    }
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    incr ::gates_moved
}

set ::gates_moved 0
set clock_tree_nets {}
set gate_index 0
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    $gated_net rename clk_gated_$gate_index
    set loads [clock_sinks $gated_net]
    if {[llength $loads] <= $::env(CLOCK_GATE_LARGE)} {
        move_to_bay $inst $loads
        lappend clock_tree_nets [$gated_net getName]
        incr gate_index
        continue
    }
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
        $group removeInst $inst
    }
    lassign [middle $loads] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set tap_net [add_clock_buffer clk_gate_tap_$gate_index $::env(CLOCK_TAP_CELL) $gated_net $x $y]
    foreach term $loads {
        $term disconnect
        $term connect $tap_net
    }
    lappend clock_tree_nets [$tap_net getName]
    incr gate_index
}

puts "small clock gates moved into their registers' bay: $::gates_moved"

# SINKS TO BANDS
# A register goes to the tap of its band and side, a clock gate to its band
# net, where it stands level with the taps.
proc band_of {y floors} {
    dict for {band floor} $floors {
        if {$y >= $floor} {
            return $band
        }
    }
    return 0
}
set taps {}
foreach term [concat $core_sinks $hclk_sinks] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [$inst getName] eq "clk_root" || [$inst getName] eq "clk_band_hclk"} {
        continue
    }
    lassign [$term getAvgXY] found x y
    if {$term in $hclk_sinks} {
        set band hclk
    } else {
        set band [band_of $y $band_floor]
    }
    $term disconnect
    if {[string match {ICG*} [[$inst getMaster] getName]]} {
        $term connect [dict get $band_nets $band]
        continue
    }
    if {$band eq "north"} {
        set side [north_bay $x $y]
    } elseif {$band eq "hclk"} {
        set side north
    } elseif {$x < $west_edge} {
        set side west
    } elseif {$x > $east_edge} {
        set side east
    } else {
        set side channel
    }
    dict lappend taps ${band}_$side $term
}
dict for {tap members} $taps {
    set band [lindex [split $tap _] 0]
    set tap_net [add_clock_buffer clk_tap_$tap $::env(CLOCK_TAP_CELL) [dict get $band_nets $band] {*}[middle $members]]
    foreach term $members {
        $term connect $tap_net
    }
    lappend clock_tree_nets [$tap_net getName]
    puts "clock tap $tap: [llength $members] registers"
}

# The tree builder builds on the taps and on the outputs of the small gates
# alone, and leaves the trunk as it stands.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_tree_nets]]
global_connect
detailed_placement
