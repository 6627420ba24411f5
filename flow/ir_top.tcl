foreach lib $::env(IR_LIBS) {
    read_liberty $lib
}
read_db $::env(IR_DB)
set block [ord::get_db_block]

# SHEET RESISTANCE
# The grid analysis reads each layer's resistance per square. The platform
# gives ohms per micron of a minimum-width wire, so each layer takes that
# times its minimum width, and each cut the platform's figure. The kit gives
# M8 and M9 no resistance, and they take the sheet resistance of M7.
set tech [ord::get_db_tech]
foreach {layer ohms} {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
} {
    [$tech findLayer $layer] setResistance $ohms
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# LOAD
# Every macro gets the stated power, and a head is one sink for its SRAMs and
# its cells. Before the top's cells are placed, their power is spread evenly
# over the tap cells, which stand in every row of the strips and channels.
set macro_power [dict create {*}$::env(IR_MACRO_POWER)]
set taps {}
set cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_power $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
    } elseif {[string match TAPCELL* $master]} {
        lappend taps [$inst getName]
    } else {
        lappend cells [$inst getName]
    }
}
if {[info exists ::env(IR_CELL_POWER)]} {
    set tap_power [expr {$::env(IR_CELL_POWER) / [llength $taps]}]
    foreach tap $taps {
        set_pdnsim_inst_power -inst $tap -power $tap_power
    }
    foreach cell $cells {
        set_pdnsim_inst_power -inst $cell -power 0.0
    }
} else {
    set_power_activity -global -activity $::env(IR_ACTIVITY) -duty 0.5
    set_power_activity -input_ports $::env(IR_QUIET_INPUTS) -activity 0.0
}

# FEED POINTS
# The supply enters at the bumps alone, and a bump holds the whole of its pad
# at one voltage. A pad is one pin of several M9 strips, so the points run
# along the centre line of every strip, one every twice the feed size.
# They go to one source file a net for the analysis, and to a TOML fragment
# for the sign-off configuration.
set feed_pitch [expr {2 * $::env(IR_FEED_SIZE)}]
set sources [open $::env(IR_SOURCES) w]
foreach net_name {VDD VSS} {
    set points {}
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set bottom [expr {[$box yMin] / $dbu}]
            set length [expr {([$box yMax] - [$box yMin]) / $dbu}]
            set count [expr {int($length / $feed_pitch + 1e-6)}]
            set step [expr {$length / $count}]
            for {set i 0} {$i < $count} {incr i} {
                lappend points $x [expr {$bottom + ($i + 0.5) * $step}]
            }
        }
    }
    set volts [expr {$net_name eq "VDD" ? $::env(IR_VOLTAGE) : 0.0}]
    set vsrc [open $::env(IR_REPORTS)/$net_name.vsrc w]
    foreach {x y} $points {
        puts $vsrc [format "%.3f, %.3f, %.3f, %.3f" $x $y $::env(IR_FEED_SIZE) $volts]
    }
    close $vsrc
    puts $sources "sources.$net_name = \["
    foreach {x y} $points {
        puts $sources [format "    \[\"M9\", %.3f, %.3f\]," $x $y]
    }
    puts $sources "\]"
}
close $sources

# ANALYSIS
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTAGE)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -vsrc $::env(IR_REPORTS)/$net_name.vsrc \
        -voltage_file $::env(IR_REPORTS)/$net_name.voltage.csv \
        -error_file $::env(IR_REPORTS)/$net_name.errors.txt
}

# SUMMARY
# The worst drop of each net, and of each block, from the voltage files. The
# outlines of the die and the blocks go beside them for the map.
set summary [open $::env(IR_REPORTS)/ir_summary.txt w]
foreach net_name {VDD VSS} {
    set voltages [open $::env(IR_REPORTS)/$net_name.voltage.csv]
    gets $voltages
    set worst 0.0
    set worst_at ""
    set blocks [dict create]
    while {[gets $voltages line] >= 0} {
        lassign [split $line ,] instance - - x y volts
        set drop [expr {$net_name eq "VDD" ? $::env(IR_VOLTAGE) - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_at [format "%s at (%.2f, %.2f)" $instance $x $y]
        }
        if {[dict exists $macro_power [[[$block findInst $instance] getMaster] getName]]} {
            if {![dict exists $blocks $instance] || $drop > [dict get $blocks $instance]} {
                dict set blocks $instance $drop
            }
        }
    }
    close $voltages
    puts $summary [format "%s worst %.2f mV (%.2f %%) %s" $net_name [expr {$worst * 1000}] \
        [expr {100 * $worst / $::env(IR_VOLTAGE)}] $worst_at]
    foreach instance [lsort [dict keys $blocks]] {
        puts $summary [format "%s %-45s %.2f mV" $net_name $instance [expr {[dict get $blocks $instance] * 1000}]]
    }
}
close $summary

set outlines [open $::env(IR_REPORTS)/outlines.csv w]
puts $outlines "instance,x1,y1,x2,y2"
set die [$block getDieArea]
puts $outlines [format "die,%.3f,%.3f,%.3f,%.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $outlines [format "%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [expr {[$box xMin] / $dbu}] \
            [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
}
close $outlines
