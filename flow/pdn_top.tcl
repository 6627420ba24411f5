add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# BUMPS
# The bumps sit on a checkerboard, centred across the die. Column i and row j
# carry VDD where i + j is even. The rows are pushed north until the last
# pad stands pad_edge inside the north edge, so that a row covers the north
# strip and its SRAMs, which draw the most current outside the heads.
set pitch $::env(BUMP_PITCH)
set pad $::env(BUMP_PAD)
set pad_edge 1.0
set columns [expr {int(($die_width - $pad) / $pitch) + 1}]
set rows [expr {int(($die_height - $pad) / $pitch) + 1}]
set first_x [expr {round(($die_width - ($columns - 1) * $pitch) / 2.0 * 100) / 100.0}]
set first_y [expr {round(($die_height - $pad / 2.0 - $pad_edge - ($rows - 1) * $pitch) * 100) / 100.0}]

# STANDARD CELLS
# Rails and M5 straps exist only where the top has rows: in the strips and
# the channels. The M5 straps repeat those of the heads, so that a strap in a
# channel meets the head's strap of the same net end to end.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset $::env(M5_STRAP_OFFSET)

# UPPER MESH
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $::env(M7_STRAP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -pitch $::env(M8_STRAP_PITCH) -offset 2.0

# The cut pitches above M6 keep the via arrays within the kit's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078

# HEADS
# The M5 straps of each head are its supply pins. The top's M6 crosses them.
define_pdn_grid -name heads -voltage_domains CORE -macro -cells {tca_head}
add_pdn_connect -grid heads -layers {M5 M6}

# SRAMS
# The supply pins of the Gram and norm stores are M4 rails across the macro,
# and the drop analysis draws a store's current at the middle of each rail.
# A rail of 0.096 um has 5 ohm per um, so the feed must come close to that
# point. Each store gets a grid of its own with an M5 strap in every slot of
# 0.192 um over it, store_margin clear of its edges, with vias to each rail
# of its net. The slots are those of the heads' straps, which start 0.096 um
# off the top's origin. M6 and M7 strap pairs cross the store as well, and
# the core's M6 and M7 stop at it. The M7 straps are 0.416 um wide, because
# over a 0.288 um M6 strap a strap of the same width leaves no room for a
# legal array of V6 cuts.
set slot 0.192
set slot_origin 0.096
set store_margin 0.3
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram7_256x32 fakeram7_64x28}} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set first [expr {int(ceil(($left + $store_margin - $slot_origin) / $slot - 1e-6))}]
    set last [expr {int(floor(($right - $store_margin - $slot_origin - 0.12) / $slot + 1e-6))}]
    set centre [expr {$slot_origin + $first * $slot + 0.06}]
    set grid store_[$inst getId]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list "^[$inst getName]\$"]
    add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch [expr {2 * $slot}] \
        -offset [expr {$centre - $left}] -number_of_straps [expr {($last - $first + 1) / 2}]
    add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -offset 0.3 \
        -number_of_straps [expr {int(([$box dy] / double($dbu) - 0.6) / 0.768)}]
    add_pdn_stripe -grid $grid -layer M7 -width 0.416 -spacing 0.096 -pitch 1.024 -offset 0.508 \
        -number_of_straps [expr {int(([$box dx] / double($dbu) - 0.6 + 0.096) / 1.024)}]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
}

pdngen -dont_add_pins

# BUMP PADS
# Each pad is a square of M9 strips of its own net, joined to every M8 strap
# of that net below it, and the strips are the block's supply pin there. The
# kit allows M9 no wider than 2 um, so a pad is as many strips of the strap
# width as fit 1 um apart, spread over its full width.
# The strips run on as plain wires along the bump column to stub_gap short of
# the midpoint between pads, or to pad_edge inside the die. The column has
# no M9 lane between its pads, so these give it M9 as the lanes do.
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pads($net_name) [odb::dbSWire_create $net ROUTED]
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        set term [odb::dbBTerm_create $net $net_name]
        $term setSigType [$net getSigType]
        $term setIoType INOUT
    }
    set pins($net_name) $term
}
set half [expr {round($pad / 2.0 * $dbu)}]
set strip_width $::env(M9_STRAP_WIDTH)
set strips [expr {int(($pad + 1.0) / ($strip_width + 1.0))}]
set strip_pitch [expr {($pad - $strip_width) / ($strips - 1)}]
set stub_gap 2.0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set x [expr {round(($first_x + $column * $pitch) * $dbu)}]
        set y [expr {round(($first_y + $row * $pitch) * $dbu)}]
        set stub_top [expr {max($y + $half, round(min($first_y + ($row + 0.5) * $pitch - $stub_gap / 2.0,
            $die_height - $pad_edge) * $dbu))}]
        set stub_bottom [expr {min($y - $half, round(max($first_y + ($row - 0.5) * $pitch + $stub_gap / 2.0,
            $pad_edge) * $dbu))}]
        set pin [odb::dbBPin_create $pins($net_name)]
        for {set strip 0} {$strip < $strips} {incr strip} {
            set left [expr {$x - $half + round($strip * $strip_pitch * $dbu)}]
            set right [expr {$left + round($strip_width * $dbu)}]
            odb::dbSBox_create $pads($net_name) $m9 $left $stub_bottom $right $stub_top STRIPE
            odb::dbBox_create $pin $m9 $left [expr {$y - $half}] $right [expr {$y + $half}]
        }
        $pin setPlacementStatus FIRM
    }
}
puts "Bumps: $columns columns and $rows rows from ($first_x, $first_y) at a pitch of $pitch um, $strips strips a pad"

# M9 LANES
# M9 straps fill the lanes between the bump columns, where they cannot touch
# a pad of the other net, and run the full height of the die. They alternate
# VDD and VSS, every one 1 um from the next and from the pads, since the kit
# spaces wide metal 1 um apart. They are drawn here rather than by pdngen,
# because pdngen, given several M9 strap pairs in one lane, kept the second
# net only in the first pair.
set strap_space 1.0
set strap_pitch [expr {$strip_width + $strap_space}]
set lane_straps {VDD 0 VSS 0}
for {set column 0} {$column <= $columns} {incr column} {
    set lane_left [expr {max($pad_edge, $first_x + ($column - 1) * $pitch + $pad / 2.0 + $strap_space)}]
    set lane_right [expr {min($die_width - $pad_edge, $first_x + $column * $pitch - $pad / 2.0 - $strap_space)}]
    set count [expr {int(($lane_right - $lane_left + $strap_space) / $strap_pitch)}]
    set left [expr {($lane_left + $lane_right - $count * $strap_pitch + $strap_space) / 2.0}]
    for {set strap 0} {$strap < $count} {incr strap} {
        set net_name [expr {$strap % 2 == 0 ? "VDD" : "VSS"}]
        set x1 [expr {round(($left + $strap * $strap_pitch) * $dbu)}]
        odb::dbSBox_create $pads($net_name) $m9 $x1 0 [expr {$x1 + round($strip_width * $dbu)}] [$die yMax] STRIPE
        dict incr lane_straps $net_name
    }
}
puts "M9 lanes: [dict get $lane_straps VDD] VDD and [dict get $lane_straps VSS] VSS straps"

pdngen -reset
define_pdn_grid -name pads -existing
add_pdn_connect -grid pads -layers {M8 M9} -cut_pitch 0.114
pdngen -dont_add_pins
