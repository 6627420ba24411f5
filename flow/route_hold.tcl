# HOLD ON THE ROUTED WIRES
# Ends under ROUTED_HOLD_MARGIN ps on the extracted wires get hold buffers,
# which are placed and routed incrementally. On wires extracted as sign-off
# extracts them, that margin is the one that sign-off keeps.
set block [ord::get_db_block]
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
