# START
# The routed top of the frozen release, timed as the flow timed it.
read_db $::env(ECO_START_DB)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_sdc $::env(ECO_SDC)

set block [ord::get_db_block]
set reports $::env(ECO_REPORTS)
set results $::env(ECO_RESULTS)
file mkdir $reports

set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
puts "start: [dict size $start_cells] instances"

# patch_groups, patch_nets and patch_gates
source $::env(ECO_PATCH)

# Names from the netlist may stand in the database with their brackets escaped.
proc net_by_name {name} {
    foreach candidate [list $name [string map {[ \[ ] \]} $name]] {
        set net [[ord::get_db_block] findNet $candidate]
        if {$net ne "NULL"} {
            return $net
        }
    }
    error "the routed database has no net $name"
}

proc inst_by_name {name} {
    foreach candidate [list $name [string map {[ \[ ] \]} $name]] {
        set inst [[ord::get_db_block] findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "the routed database has no instance $name"
}

# Routing levels of a net's wires and vias
proc wire_levels {net} {
    set levels {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $levels
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} {
            lappend levels [$layer getRoutingLevel]
        }
    }
    return [lsort -unique -integer $levels]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance_um {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    expr {(abs($x1 - $x2) + abs($y1 - $y2)) / 1000.0}
}

# ROUTING LAYERS
# The tie nets and every net that the patch joins ran on M2 to M4 in the
# release, with their pin vias on M1, so global routing of the patch keeps
# to those. The patch also joins the two hclk groups, about 10 um apart,
# and the vertical tracks of M3 between them are taken, so the detailed
# router lifts some of those links to M5, one layer above the guides.
set_routing_layers -signal $::env(ECO_BOTTOM_LAYER)-$::env(ECO_TOP_LAYER)
global_route -start_incremental

# OLD DRIVERS
# Each rectified net keeps its loads and its name. Its old driver moves to
# a new net, which feeds the spare that now drives the rectified net.
set touched [dict create]
set created [dict create]
set gained [dict create]
set deferred {}
set held {}
foreach item $patch_nets {
    lassign $item net_name driver_name driver_pin old_name
    set net [net_by_name $net_name]
    set term [[inst_by_name $driver_name] findITerm $driver_pin]
    $term disconnect
    set old [odb::dbNet_create $block $old_name]
    $term connect $old
    dict set touched $net_name 1
    dict set touched $old_name 1
    dict set created $old_name 1
}

# SPARES
# A gate takes the free spare of its kind, in the hclk groups, nearest to the
# cells that it joins. Its inputs leave their tie nets, and a spare's input
# that the patch does not name stays tied.
set used [dict create]
set chosen {}
set placement [open $reports/eco_spares.txt w]
puts $placement "spare kind group x_um y_um output farthest_um farthest_pin"
foreach gate $patch_gates {
    lassign $gate kind master_name output inputs
    set ends {}
    foreach net_name [concat $output [dict values $inputs]] {
        if {$net_name eq "1'b0"} {
            continue
        }
        # A net of the patch that no gate drives yet has no ends, and a
        # spare counts only once the patch has taken it.
        if {[catch {net_by_name $net_name}]} {
            continue
        }
        foreach term [[net_by_name $net_name] getITerms] {
            set end [[$term getInst] getName]
            if {![string match spare_* $end] || [dict exists $used $end]} {
                lappend ends [list $end [centre [$term getInst]]]
            }
        }
    }
    set best ""
    foreach group $patch_groups {
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![string match "spare_${group}_${kind}_*" $name] || [dict exists $used $name]} {
                continue
            }
            if {[[$inst getMaster] getName] ne $master_name} {
                error "$name is [[$inst getMaster] getName], not $master_name"
            }
            set total 0.0
            foreach end $ends {
                set total [expr {$total + [distance_um [centre $inst] [lindex $end 1]]}]
            }
            if {$best eq "" || $total < $best_total} {
                set best $inst
                set best_total $total
            }
        }
    }
    if {$best eq ""} {
        error "no free spare of kind $kind in groups $patch_groups"
    }
    set name [$best getName]
    dict set used $name 1
    lappend chosen $best

    # Spares and tie nets are dont_touch for the flow's repairs; the mark is
    # lifted for the rewiring and set again after it.
    $best setDoNotTouch 0
    set ties {}
    foreach {pin net_name} $inputs {
        set term [$best findITerm $pin]
        set tie [$term getNet]
        if {$tie eq "NULL" || ![string match spare_*_tie_*_low [$tie getName]]} {
            error "$name/$pin is not on a spare tie net"
        }
        if {$net_name eq "1'b0"} {
            continue
        }
        $tie setDoNotTouch 0
        lappend ties $tie
        $term disconnect
        dict set touched [$tie getName] 1
        # A net of the release that runs above the drop's layers keeps its
        # wires and gets its new pin after the global route. Any other net
        # gets it now and is routed whole within the drop's layers.
        set top_level [[[$block getTech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
        set input_net [net_by_name $net_name]
        if {![dict exists $created $net_name] && [lindex [wire_levels $input_net] end] > $top_level} {
            lappend deferred [list $term $net_name]
            dict set gained $net_name 1
        } else {
            $term connect $input_net
            dict set touched $net_name 1
        }
    }
    set output_term [$best findITerm Y]
    if {[$output_term getNet] ne "NULL"} {
        error "$name/Y is already connected"
    }
    # A decode or an inner gate of the patch drives a net of its own.
    if {[catch {net_by_name $output}]} {
        odb::dbNet_create $block $output
        dict set created $output 1
        dict set touched $output 1
    }
    $output_term connect [net_by_name $output]
    lappend held $best {*}$ties
    set farthest 0.0
    set farthest_pin ""
    foreach end $ends {
        set distance [distance_um [centre $best] [lindex $end 1]]
        if {$distance > $farthest} {
            set farthest $distance
            set farthest_pin [lindex $end 0]
        }
    }
    lassign [centre $best] x y
    puts $placement [format "%s %s %s %.2f %.2f %s %.2f %s" $name $kind [lindex [split $name _] 1] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] $output $farthest $farthest_pin]
    if {$farthest > $::env(ECO_REACH_UM)} {
        puts "spare $name lies $farthest um from $farthest_pin, beyond the reach of $::env(ECO_REACH_UM) um"
    }
}
close $placement

# No cell may have been added, removed, moved or resized.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        error "cell $name was added"
    }
    if {[dict get $start_cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        error "cell $name was moved or resized"
    }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
    error "cells were removed"
}

# ROUTING
# The nets whose driver changed, the old drivers' nets, the tie nets and the
# nets that gain a spare input within the drop's layers lose their wires and
# are routed again whole, with all their pins. A net that also runs above
# those layers keeps its wires: its new pin joins it after the incremental
# global route, so that the detailed router adds a branch and leaves the
# upper wires as they are.
foreach name [dict keys $touched] {
    set net [net_by_name $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
foreach name [dict keys $gained] {
    dict set touched $name 1
}
set rerouted [open $reports/eco_nets.txt w]
puts $rerouted [join [lsort [dict keys $touched]] \n]
close $rerouted
puts "patch: [llength $chosen] spares used, [dict size $touched] nets to route"
global_route -end_incremental
foreach item $deferred {
    lassign $item term net_name
    $term connect [net_by_name $net_name]
}

# The detailed router keeps the flow's layer range: held to the patch's
# layers it takes the wires above as out of bounds and rips up the whole top.
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
check_antennas -report_file $reports/eco_antennas.txt
foreach object $held {
    $object setDoNotTouch 1
}

# EXTRACTED TIMING
# The routed wires are extracted as sign-off extracts them, and every corner
# reads them.
source [file join [file dirname [file normalize [info script]]] routed_wires.tcl]
read_routed_wires $results/6_final.spef

set spare_pins [get_pins -of_objects [get_cells [lmap inst $chosen {$inst getName}]]]
set summary [open $reports/eco_timing.txt w]
foreach corner $::env(CORNERS) {
    foreach check {max min} {
        set text ""
        with_output_to_variable text [list report_checks -path_delay $check -scenes $corner \
            -group_path_count 1 -format end -digits 1]
        puts $summary "corner $corner, [expr {$check eq "max" ? "setup" : "hold"}]"
        puts $summary $text
    }
}
close $summary
report_checks -path_delay max -scenes slow -through $spare_pins -group_path_count 8 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_paths_setup.txt
report_checks -path_delay min -scenes fast -through $spare_pins -group_path_count 8 \
    -fields {slew cap fanout} -digits 1 > $reports/eco_paths_hold.txt
# The clear from the registered write decode through the counters and the
# read mux, and the ID bits from the address
set hrdata_inputs [get_pins -of_objects [get_cells u_ahb_regs.ahb_hrdata*] -filter "direction == input"]
report_checks -path_delay max -scenes slow -from [get_cells u_ahb_regs.write_word*] -through $spare_pins \
    -to $hrdata_inputs -group_path_count 4 -fields {slew cap fanout} -digits 1 > $reports/eco_decode_hrdata.txt
report_checks -path_delay max -scenes slow -from [get_ports ahb_haddr*] -through $spare_pins \
    -to $hrdata_inputs -group_path_count 4 -fields {slew cap fanout} -digits 1 > $reports/eco_haddr_hrdata.txt

# Slew and capacitance of the touched nets
set electrical [open $reports/eco_electrical.txt w]
set misses 0
foreach name [lsort [dict keys $touched]] {
    set text ""
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators \
        -net [string map {[ \[ ] \]} $name]]
    if {[string trim $text] ne ""} {
        incr misses
        puts $electrical $text
    }
}
puts $electrical "touched nets over a slew, capacitance or fanout limit: $misses"
close $electrical
puts "patch nets over an electrical limit: $misses"

# RESULTS
write_db $results/6_final.odb
write_def $results/6_final.def
# The netlist leaves out the cells with no logic, as the flow's own does.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
