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
set db [ord::get_db]
set reports $::env(ECO_REPORTS)
file mkdir $reports

set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
puts "start: [dict size $start_status] instances"
# patch_cells and patch_endpoints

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

# FILL OUT
# Fill and decap cells stand in every free site, and the patch needs some of
# those sites, so the fill is taken out here and put back after routing.
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# PATCH CELLS
# Each new cell starts at the mean place of the registers it feeds, and the
# legaliser takes it to the nearest free site.
set touched [dict create]
set new_insts {}
foreach cell $patch_cells {
    lassign $cell name master_name outputs inputs feeds
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net_name} $outputs {
        set net [odb::dbNet_create $block $net_name]
        [$inst findITerm $pin] connect $net
        dict set touched $net_name 1
    }
    set sum_x 0
    set sum_y 0
    foreach register $feeds {
        set box [[inst_by_name $register] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $feeds]
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    lappend new_insts $inst
}

# Inputs, on new nets or on the routed nets that carry the same function
foreach cell $patch_cells {
    lassign $cell name master_name outputs inputs feeds
    set inst [$block findInst $name]
    foreach {pin source} $inputs {
        set net [net_by_name $source]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
}

# CHANGED REGISTERS
# Each changed register's D input leaves its old cone for the new one. The
# old cone stays in place, as no start cell may move or go.
set report [open $reports/eco_endpoints.txt w]
foreach endpoint $patch_endpoints {
    lassign $endpoint register_name pin source
    set term [[inst_by_name $register_name] findITerm $pin]
    set old [$term getNet]
    dict set touched [$old getName] 1
    $term disconnect
    set net [net_by_name $source]
    $term connect $net
    dict set touched [$net getName] 1
    puts $report "$register_name $pin: [$old getName] -> [$net getName]"
}
close $report
global_connect

# PLACEMENT
# Every start cell is locked, so that only the patch's cells move.
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}
check_placement

set placed [open $reports/eco_cells.txt w]
foreach inst $new_insts {
    set box [$inst getBBox]
    puts $placed [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
close $placed

# ROUTING
# The wires of every net whose pins changed go, and the router joins them
# again around the wires that stay.
foreach name [dict keys $touched] {
    set net [net_by_name $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set rerouted [open $reports/eco_nets.txt w]
puts $rerouted [join [lsort [dict keys $touched]] \n]
close $rerouted
puts "patch: [llength $new_insts] cells added, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

# FILL BACK
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_antennas -report_file $reports/eco_antennas.txt

# EXTRACTED TIMING
# The routed wires are extracted as sign-off extracts them, and every corner
# reads them.
set results $::env(ECO_RESULTS)
source [file join [file dirname [file normalize [info script]]] routed_wires.tcl]
read_routed_wires $results/6_final.spef

proc endpoint_slack {pin check corner} {
    set path [find_timing_paths -to $pin -path_delay $check -scenes $corner]
    if {$path eq ""} {
        return "none"
    }
    return [format %.1f [get_property $path slack]]
}

set timing [open $reports/eco_endpoints_timing.txt w]
puts $timing "register setup_slow hold_fast"
set hold_short {}
foreach endpoint $patch_endpoints {
    lassign $endpoint register_name pin source
    set term [[inst_by_name $register_name] findITerm $pin]
    set sta_pin [get_pins -of_objects [get_cells [[$term getInst] getName]] -filter "name == $pin"]
    set setup [endpoint_slack $sta_pin max slow]
    set hold [endpoint_slack $sta_pin min fast]
    puts $timing "$register_name $setup $hold"
    if {$hold ne "none" && $hold < $::env(ROUTED_HOLD_MARGIN)} {
        lappend hold_short $register_name
    }
}
close $timing
puts "patch endpoints under the hold margin: [llength $hold_short]"

# Slew and capacitance of the patch's nets
set electrical [open $reports/eco_electrical.txt w]
set misses 0
foreach name [lsort [dict keys $touched]] {
    set text ""
    with_output_to_variable text [list report_check_types -max_slew -max_capacitance -max_fanout -violators -net $name]
    if {[string trim $text] ne ""} {
        incr misses
        puts $electrical $text
    }
}
puts $electrical "nets of the patch over a slew, capacitance or fanout limit: $misses"
close $electrical
puts "patch nets over an electrical limit: $misses"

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
report_checks -path_delay max -scenes slow -through [get_pins -of_objects [get_cells eco1_*]] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_paths_setup.txt
report_checks -path_delay min -scenes fast -through [get_pins -of_objects [get_cells eco1_*]] \
    -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/eco_paths_hold.txt
report_checks -path_delay max -scenes slow -from [get_ports ahb_*] -group_path_count 5 -digits 1 \
    > $reports/eco_ahb_inputs.txt
report_checks -path_delay max -scenes slow -to [get_ports ahb_*] -group_path_count 5 -digits 1 \
    > $reports/eco_ahb_outputs.txt

# RESULTS
write_db $results/6_final.odb
write_def $results/6_final.def
# The netlist leaves out the cells with no logic, as the flow's own does.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $results/6_final.v
