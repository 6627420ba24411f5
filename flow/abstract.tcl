foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_DB)

# EXTRACTED WIRES
# The final stage writes its SPEF beside the database.
set spef [file rootname $::env(VIEW_DB)].spef
if {![file exists $spef]} {
    error "no extracted parasitics at $spef"
}
read_spef $spef

# TIMING VIEW
# The view carries the block's own tree, so that the tree builder of the
# level above balances the block's clock pin by that latency and the block's
# flops are clocked with its own. The port delays follow the routed tree as
# well.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
report_clock_latency -digits 1
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] \
    -cell_name $::env(VIEW_CELL) $::env(VIEW_LIB)

# ABSTRACT
# The grid also leaves supply pins where the M1 and M2 rails end at the die
# edge. They go from this session's copy, so that the block is joined on its
# supply layer alone (the head's M5 straps, the top's M9 bump pads), and the
# outline covers the layers below as one obstruction.
if {[info exists ::env(VIEW_LEF)]} {
    set block [ord::get_db_block]
    set supply_layer [[[ord::get_db] getTech] findLayer $::env(VIEW_SUPPLY_LAYER)]
    foreach supply [$block getBTerms] {
        if {[$supply getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach pin [$supply getBPins] {
            set kept [odb::dbBPin_create $supply]
            foreach box [$pin getBoxes] {
                if {[$box getTechLayer] eq $supply_layer} {
                    odb::dbBox_create $kept $supply_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
            $kept setPlacementStatus FIRM
            odb::dbBPin_destroy $pin
        }
    }
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)

    # OBSTRUCTION AT THE OUTLINE
    # The writer bloats the obstruction 23 nm past the outline, over the ends
    # of the pins on the edges, so the level above finds no access point on
    # them. Every obstruction is clipped to the outline.
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set die [$block getDieArea]
    set width [expr {[$die dx] / $dbu}]
    set height [expr {[$die dy] / $dbu}]
    set handle [open $::env(VIEW_LEF)]
    set lines [split [read $handle] "\n"]
    close $handle
    set inside 0
    set clipped 0
    set output {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set inside 1
        } elseif {$inside && [regexp {^\s*END\s*$} $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> lead x1 y1 x2 y2]} {
            if {$x1 < 0 || $y1 < 0 || $x2 > $width || $y2 > $height} {
                set box [list [expr {max($x1, 0.0)}] [expr {max($y1, 0.0)}] \
                    [expr {min($x2, $width)}] [expr {min($y2, $height)}]]
                set line "$lead[join [lmap value $box { format %.3f $value }] { }] ;"
                incr clipped
            }
        }
        lappend output $line
    }
    if {$inside} {
        error "unterminated OBS section in $::env(VIEW_LEF)"
    }
    set handle [open $::env(VIEW_LEF) w]
    puts -nonewline $handle [join $output "\n"]
    close $handle
    puts "Abstract: $clipped obstruction rectangles clipped to the outline ($width x $height um)"
}
