# HOLD ON THE ROUTED WIRES
# Hold is repaired on the global routes. On the extracted wires, sign-off
# then found scan links that cross from one band of the clock trunk to the
# next up to 13 ps shorter, since the trunk's wires take a larger share of a
# band's delay at the fast corner. The routed layout is extracted here, and
# ends under ROUTED_HOLD_MARGIN ps get hold buffers, which are placed and
# routed incrementally. The flow's extraction reads those links about 10 ps
# longer than sign-off, so the margin stands that far above the 4 ps that
# the ends need.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_hold.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    {*}[expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
detailed_placement
set added 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        continue
    }
    incr added
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
puts "Routed hold repair: $added cells added"
if {$added > 0} {
    detailed_route {*}$::all_args
}
