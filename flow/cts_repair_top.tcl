source [file join [file dirname $::env(POST_CTS_TCL)] report_clock_top.tcl]

set block [ord::get_db_block]
estimate_parasitics -placement

proc escape_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc is_tree_buffer {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {ICG*} [$master getName]]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
            incr inputs
        } elseif {[$term isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc is_sequential {inst} {
    [$inst getMaster] isSequential
}

# Registers of one clock on paths from the input ports or to the outputs
proc port_registers {clock} {
    set block [ord::get_db_block]
    set found {}
    set visited {}
    set pending {}
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        if {[$term getIoType] eq "INPUT" && [$term getName] ni {core_clk hclk scan_en}} {
            lappend pending [list forward $net]
        } elseif {[$term getIoType] eq "OUTPUT"} {
            lappend pending [list backward $net]
        }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending entry]
        lassign $entry direction net
        if {[dict exists $visited $direction,[$net getName]]} {
            continue
        }
        dict set visited $direction,[$net getName] 1
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [string match {ICG*} [$master getName]]} {
                continue
            }
            if {$direction eq "forward" && [$term isInputSignal]} {
                if {[is_sequential $inst]} {
                    if {[[$term getMTerm] getName] eq "D"} {
                        dict set found [$inst getName] 1
                    }
                    continue
                }
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [list forward [$out getNet]]
                    }
                }
            } elseif {$direction eq "backward" && [$term isOutputSignal]} {
                if {[is_sequential $inst]} {
                    dict set found [$inst getName] 1
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [list backward [$input getNet]]
                    }
                }
            }
        }
    }
    set registers {}
    foreach name [dict keys $found] {
        set clock_pin [get_pins -quiet [escape_name $name]/CLK]
        if {$clock_pin eq ""} {
            continue
        }
        foreach found_clock [get_property $clock_pin clocks] {
            if {[get_full_name $found_clock] eq $clock} {
                lappend registers $name
            }
        }
    }
    return $registers
}

# Mean arrival, at one corner, of the port registers on each leaf net, and
# the registers on each
proc leaf_arrivals {registers corner} {
    set block [ord::get_db_block]
    set times {}
    set members {}
    foreach name $registers {
        set net [[[$block findInst $name] findITerm CLK] getNet]
        set time [clock_arrival [get_pins [escape_name $name]/CLK] $corner]
        if {$time eq ""} {
            error "port registers: no clock arrival at $name"
        }
        dict lappend times [$net getName] $time
        dict lappend members [$net getName] $name
    }
    set leaves {}
    dict for {net list} $times {
        dict set leaves $net [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]
    }
    list $leaves $members
}

proc leaf_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return ""
}

# UPPER TREE NETS
# Walk the core_clk tree down from the net that the SRAMs were on. A net
# that drives only buffers and clock gates is an upper level, where an SRAM
# can hang without loading a leaf.
set tree_nets {}
set pending {}
foreach entry $::sram_clock_pins {
    set net [$block findNet [lindex $entry 2]]
    if {$net ne "NULL" && $net ni $pending} {
        lappend pending $net
    }
}
while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    set upper 1
    set driver ""
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
            continue
        }
        set inst [$term getInst]
        if {[is_tree_buffer $inst]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            }
        } elseif {![string match {ICG*} [[$inst getMaster] getName]]} {
            set upper 0
        }
    }
    if {$upper && ($driver ne "" || [llength [$net getBTerms]] > 0)} {
        lappend tree_nets $net
    }
}
if {[llength $tree_nets] == 0} {
    error "SRAM clock: the tree has no upper level to hang the SRAMs on"
}

# NETS IN REACH
# An SRAM may only hang on a net driven within SRAM_CLOCK_REACH um of its
# pin. A far net gives the right arrival on the estimate, but its long wire
# moves with routing and slows the other branches of that net.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(SRAM_CLOCK_REACH) * $dbu}]
proc driver_location {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            lassign [$term getAvgXY] found x y
            return [list $x $y]
        }
    }
    foreach pin [[lindex [$net getBTerms] 0] getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# CLOCK GATES OF PORT REGISTERS
# Sign-off holds every register on a port path to within 5% of the period of
# the mean clock arrival of those registers. The tree builder puts each clock
# gate at a depth of its own, and the registers behind the stream input gates
# came 23 ps before to 55 ps after the free port registers. Each gate that
# clocks port registers is placed beside the first buffers of its branch,
# and then takes the size of PORT_GATE_CELLS and the free tree net, its own
# or one driven within PORT_GATE_REACH um, that bring the mean of its port registers
# within PORT_BALANCE_TOLERANCE ps of that of the free ones at
# PORT_BALANCE_CORNER, or else nearest it. A single ICGx1 drove the whole
# branch 50 to 70 ps late.
# Registers behind one clock gate
proc gated_registers {gate} {
    set found {}
    set pending {}
    foreach term [$gate getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend pending [$term getNet]
        }
    }
    while {[llength $pending] > 0} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[is_tree_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            } elseif {[is_sequential $inst]} {
                lappend found [$inst getName]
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
            error "port registers: no clock arrival at $name"
        }
        lappend times $time
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

set balance_corner $::env(PORT_BALANCE_CORNER)
set balance_tolerance $::env(PORT_BALANCE_TOLERANCE)
set port_registers [port_registers core_clk]
set gates {}
set behind_gates {}
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} {
        continue
    }
    set members {}
    foreach name [gated_registers $inst] {
        dict set behind_gates $name 1
        if {$name in $port_registers} {
            lappend members $name
        }
    }
    if {[llength $members] > 0} {
        dict set gates [$inst getName] $members
    }
}
set free_registers [lmap name $port_registers {
    if {[dict exists $behind_gates $name]} { continue }
    set name
}]
if {[llength $free_registers] == 0} {
    error "port registers: none on the free tree of core_clk"
}
set gate_reach [expr {$::env(PORT_GATE_REACH) * $dbu}]
dict for {gate_name members} $gates {
    set target [mean_arrival $free_registers $balance_corner]
    set gate [$block findInst $gate_name]

    # The gate's single drive then only reaches the first buffers of its
    # branch, and the longer wire to it is driven by a tree buffer.
    set branch_x 0
    set branch_y 0
    set branch_loads 0
    foreach term [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$term isInputSignal]} {
            lassign [$term getAvgXY] found x y
            set branch_x [expr {$branch_x + $x}]
            set branch_y [expr {$branch_y + $y}]
            incr branch_loads
        }
    }
    # A gate that feeds only one strip region joined it for placement. It
    # leaves the region here, or legalization pulls it back into the strip,
    # away from its branch, and the estimate below misses by a long wire.
    set group [$gate getGroup]
    if {$group ne "NULL"} {
        $group removeInst $gate
    }
    $gate setLocation [expr {$branch_x / $branch_loads}] [expr {$branch_y / $branch_loads}]
    $gate setPlacementStatus PLACED

    set clock_term [$gate findITerm CLK]
    set original [$clock_term getNet]
    set original_master [$gate getMaster]
    lassign [$clock_term getAvgXY] found gate_x gate_y
    set samples [lrange $members 0 15]
    estimate_parasitics -placement
    set before [mean_arrival $samples $balance_corner]
    set best [list [expr {abs($before - $target)}] $original $original_master $before]
    set near ""
    foreach cell $::env(PORT_GATE_CELLS) {
        $gate swapMaster [[ord::get_db] findMaster $cell]
        foreach net [concat [list $original] $tree_nets] {
            lassign [driver_location $net] x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance > $gate_reach && $net ne $original} {
                continue
            }
            $clock_term disconnect
            $clock_term connect $net
            estimate_parasitics -placement
            set time [mean_arrival $samples $balance_corner]
            set miss [expr {abs($time - $target)}]
            if {$miss < [lindex $best 0]} {
                set best [list $miss $net [$gate getMaster] $time]
            }
            if {$miss <= $balance_tolerance && ($near eq "" || $distance < [lindex $near 0])} {
                set near [list $distance $net [$gate getMaster] $time]
            }
        }
    }

    # The estimate misses most on a long wire to the gate, so the nearest net
    # that comes within the tolerance wins.
    if {$near ne ""} {
        set best [concat [list 0.0] [lrange $near 1 end]]
    }
    lassign $best miss net master time
    $gate swapMaster $master
    $clock_term disconnect
    $clock_term connect $net
    estimate_parasitics -placement
    puts [format "Clock gate %s: %s, %d port registers from %s, mean %.1f ps (was %.1f), free ones %.1f ps" \
        $gate_name [$master getName] [llength $members] [$net getName] $time $before $target]
}

# BUFFERS AT THE SRAMS
# Each SRAM gets a buffer of its own at its clock pin, so that the wire from
# the tree carries one buffer input and the tree is not loaded.
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) end]]
set buffers {}
set index 0
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name
    set term [[$block findInst $inst_name] findITerm $pin_name]
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set clock_net [odb::dbNet_create $block sram_clknet_$index]
    incr index
    $clock_net setSigType CLOCK
    [$buffer findITerm Y] connect $clock_net
    $term connect $clock_net
    lassign [$term getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set buffers $inst_name [list $buffer $pin_name $pin_x $pin_y]
}

# CHOICE OF NET
# Each SRAM clock pin is aimed SRAM_CLOCK_LEAD ps ahead of the flops' mean at
# SRAM_CLOCK_CORNER, to cover the SRAMs' input hold, and every net in reach
# is tried on the timer. The buffers load the upper nets and so move the
# flops a little, so the choice is made twice, the second time with every
# SRAM in place.
set corner $::env(SRAM_CLOCK_CORNER)
set lead $::env(SRAM_CLOCK_LEAD)
foreach round {1 2} {
    set mean [lindex [flop_arrivals core_clk $corner] 1]
    dict for {inst_name entry} $buffers {
        lassign $entry buffer pin_name pin_x pin_y
        set buffer_input [$buffer findITerm A]
        if {[$buffer_input getNet] ne "NULL"} {
            $buffer_input disconnect
        }
        set pin [get_pins [escape_name $inst_name]/$pin_name]
        set best ""
        foreach net $tree_nets {
            lassign [driver_location $net] x y
            if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
                continue
            }
            $buffer_input connect $net
            estimate_parasitics -placement
            set time [clock_arrival $pin $corner]
            if {$time ne ""} {
                set error [expr {abs($mean - $time - $lead)}]
                if {$best eq "" || $error < [lindex $best 0]} {
                    set best [list $error $net]
                }
            }
            $buffer_input disconnect
        }
        if {$best eq ""} {
            error "SRAM clock: no tree net within $::env(SRAM_CLOCK_REACH) um of $inst_name"
        }
        lassign $best error net
        $buffer_input connect $net
        if {$round == 2} {
            set_dont_touch [get_cells [$buffer getName]]
            puts [format "SRAM clock: %s from %s by %s, %.1f ps off the lead aimed at" \
                $inst_name [$net getName] [$buffer getName] $error]
        }
    }
}
estimate_parasitics -placement
set corners $::env(CORNERS)
report_clock_top $::env(REPORTS_DIR)/4_clock_tree.txt $corners

# PORT REGISTER LEAVES
# A leaf that still drives port registers more than PORT_BALANCE_BAND ps
# before the latest leaf at PORT_BALANCE_CORNER is delayed by buffers in
# front of its driver, up to PORT_BALANCE_TOLERANCE ps into the band. The
# band is kept wide, since every ps that an output register is delayed must
# be paid back in hold buffers on the paths from the heads.
set balance_cells $::env(PORT_BALANCE_CELLS)
set balance_band $::env(PORT_BALANCE_BAND)
lassign [leaf_arrivals $port_registers $balance_corner] leaves members
set latest [tcl::mathfunc::max {*}[dict values $leaves]]
set floor [expr {$latest - $balance_band}]
set aim [expr {$floor + $balance_tolerance}]
puts [format "Port registers: %d of core_clk on %d leaves, %.1f to %.1f ps at %s" \
    [llength $port_registers] [dict size $leaves] [tcl::mathfunc::min {*}[dict values $leaves]] \
    $latest $balance_corner]
set delayed 0
set added 0
dict for {net_name time} $leaves {
    set net [$block findNet $net_name]
    set sample [lindex [dict get $members $net_name] 0]
    set sample_pin [get_pins [escape_name $sample]/CLK]
    set stages 0
    while {$time < $floor && $stages < 3} {
        set driver [leaf_driver $net]
        set driver_inst [$driver getInst]
        if {![is_tree_buffer $driver_inst]} {
            puts "Port registers: $net_name is driven by [$driver_inst getName], not a tree buffer"
            break
        }
        set driver_input ""
        foreach term [$driver_inst getITerms] {
            if {[$term isInputSignal]} {
                set driver_input $term
            }
        }
        set parent [$driver_input getNet]
        lassign [$driver_input getAvgXY] found x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $balance_cells 0]] \
            port_clkbuf_$added]
        set between [odb::dbNet_create $block port_clknet_$added]
        incr added
        $between setSigType CLOCK
        $driver_input disconnect
        $driver_input connect $between
        [$buffer findITerm Y] connect $between
        [$buffer findITerm A] connect $parent
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set best ""
        foreach cell $balance_cells {
            $buffer swapMaster [[ord::get_db] findMaster $cell]
            estimate_parasitics -placement
            set trial [clock_arrival $sample_pin $balance_corner]
            set miss [expr {abs($aim - $trial)}]
            if {$best eq "" || $miss < [lindex $best 0]} {
                set best [list $miss $cell $trial]
            }
        }
        lassign $best miss cell time
        $buffer swapMaster [[ord::get_db] findMaster $cell]
        set_dont_touch [get_cells [$buffer getName]]
        incr stages
    }
    if {$stages > 0} {
        incr delayed
    }
}
global_connect
estimate_parasitics -placement
set leaves [lindex [leaf_arrivals $port_registers $balance_corner] 0]
puts [format "Port registers: %d leaves delayed by %d buffers, now %.1f to %.1f ps at %s" \
    $delayed $added [tcl::mathfunc::min {*}[dict values $leaves]] \
    [tcl::mathfunc::max {*}[dict values $leaves]] $balance_corner]

# TIMING REPAIR
# The port delays follow the mean clock arrival once the tree is built, so
# the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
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
