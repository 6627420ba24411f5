set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName] $inst
        }
    }
    return [lsort -stride 2 -index 0 $found]
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# HEADS
# The partitions stand in a column from u_head0 at the south edge, all R0, so
# that every head has its feature pins on the west strip and its result pins
# on the east strip.
set heads [instances_of tca_head]
if {[dict keys $heads] ne $::env(HEAD_NAMES)} {
    error "expected the heads $::env(HEAD_NAMES), found [dict keys $heads]"
}
set head_y 0.0
foreach {name head} $heads {
    lassign [size_of $head] head_width head_height
    place $head $::env(WEST_STRIP) $head_y R0
    set head_y [expr {$head_y + $head_height + $::env(HEAD_CHANNEL)}]
}

# GRAM STORES
# The four stores hang from the north edge in two pairs that face each other
# across a channel, since their pins are on one side only. Each channel lies
# over a bump column, so that the stores stand in the lanes beside the pad,
# where M9 straps of both nets run. Under a pad only its own net has M9, and
# a store there draws its other supply from the next pads of that net, 48 um
# away. A pair moves off its column only as far as the rows beside it need to
# be 14 um wide, so that taps reach them.
set grams [dict values [instances_of fakeram7_256x32]]
if {[llength $grams] != 4} {
    error "expected 4 instances of fakeram7_256x32, found [llength $grams]"
}
lassign [size_of [lindex $grams 0]] gram_width gram_height
set gram_y [expr {$die_top - $gram_height}]
set die_width [expr {[$die xMax] / double($dbu)}]
set bump_pitch $::env(BUMP_PITCH)
set columns [expr {int(($die_width - $::env(BUMP_PAD)) / $bump_pitch) + 1}]
set first_column [expr {round(($die_width - ($columns - 1) * $bump_pitch) / 2.0 * 100) / 100.0}]
set halo [lindex $::env(MACRO_PLACE_HALO) 0]
set rows_min [expr {14.0 + 2 * $halo}]
set pair_width [expr {2 * $gram_width + $::env(GRAM_CHANNEL)}]
set x [expr {max($die_left + $rows_min - $halo, $first_column - $pair_width / 2.0)}]
set pair 0
foreach {west east} $grams {
    place $west $x $gram_y MY
    place $east [expr {$x + $gram_width + $::env(GRAM_CHANNEL)}] $gram_y R0
    set pair_right [expr {$x + $pair_width}]
    incr pair
    set x [expr {max($pair_right + $rows_min, $first_column + $pair * $bump_pitch - $pair_width / 2.0)}]
}

# NORM STORES
# The two norm stores are stacked against the back of the last Gram store,
# mirrored so that their pins face the softmax logic to the east. They stand
# one halo apart, because the kit puts the lowest read pin 48 nm from the
# macro's edge, and wide metal of the store below needs 72 nm.
set norms [dict values [instances_of fakeram7_64x28]]
if {[llength $norms] != 2} {
    error "expected 2 instances of fakeram7_64x28, found [llength $norms]"
}
lassign [size_of [lindex $norms 0]] norm_width norm_height
set norm_gap [lindex $::env(MACRO_PLACE_HALO) 1]
set norm_y [expr {$die_top - $norm_height}]
foreach norm $norms {
    place $norm $pair_right $norm_y MY
    set norm_y [expr {$norm_y - $norm_height - $norm_gap}]
}

# PORT REGISTERS
# The top's register of every head port must stand within 50 um of the pin.
# Each group of them is kept by a region beside its head: the channel
# registers above the head's control, Gram and attention pins, the feature
# registers in the west strip beside the feature pins, the stream input
# registers below them, and the stream output registers in the east strip
# beside the result pins.
proc pin_span {head pattern} {
    set box [$head getBBox]
    set xs {}
    set ys {}
    foreach term [$head getITerms] {
        if {[string match $pattern [[$term getMTerm] getName]]} {
            set pin [[$term getMTerm] getBBox]
            lappend xs [expr {[$box xMin] + [$pin xMin]}] [expr {[$box xMin] + [$pin xMax]}]
            lappend ys [expr {[$box yMin] + [$pin yMin]}] [expr {[$box yMin] + [$pin yMax]}]
        }
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc keep_in {name instances x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    puts [format "Region %-14s %4d registers in (%.2f %.2f) (%.2f %.2f)" $name [llength $instances] \
        [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}

set reach [expr {round($::env(PORT_REGISTER_REACH) * $dbu)}]
set channel [expr {round($::env(HEAD_CHANNEL) * $dbu)}]
set west_right [expr {round($::env(WEST_STRIP) * $dbu)}]
set die_right [$die xMax]
set members(north,0) {}
foreach kind {channel feature input output} {
    for {set index 0} {$index < 4} {incr index} {
        set members($kind,$index) {}
    }
}
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_chan\[(\d)\]\.} $name -> index]} {
        lappend members(channel,$index) $inst
    } elseif {[regexp {^u_stream_in\.feat_(valid|kind|addr|data)\[(\d+)\]} $name -> field bit]} {
        set width [dict get {valid 1 kind 2 addr 8 data 128} $field]
        lappend members(feature,[expr {$bit / $width}]) $inst
    } elseif {[regexp {^u_stream_in\.beat_data\[(\d+)\]} $name -> bit]} {
        lappend members(input,[expr {$bit / 128}]) $inst
    } elseif {[regexp {^u_stream_out\.m_axis_tdata\[(\d+)\]} $name -> bit]} {
        lappend members(output,[expr {$bit / 128}]) $inst
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        foreach prefix $::env(NORTH_REGISTERS) {
            if {[string match $prefix* $name]} {
                lappend members(north,0) $inst
            }
        }
    }
}
set index 0
foreach {name head} $heads {
    set box [$head getBBox]
    set north_left [$box xMax]
    set north_right [$box xMin]
    foreach pattern {ctl_* gram_* attn_*} {
        lassign [pin_span $head $pattern] left - right
        set north_left [expr {min($north_left, $left)}]
        set north_right [expr {max($north_right, $right)}]
    }
    keep_in channel_$index $members(channel,$index) [expr {$north_left - $reach}] [$box yMax] \
        [expr {min([$box xMax], $north_right + $reach)}] [expr {[$box yMax] + $channel}]
    lassign [pin_span $head feat_*] - bottom - top
    set feature_bottom [expr {max([$box yMin], $bottom - $reach)}]
    keep_in feature_$index $members(feature,$index) \
        0 $feature_bottom $west_right [expr {min([$box yMax] + $channel, $top + $reach)}]
    keep_in input_$index $members(input,$index) 0 [$box yMin] $west_right $feature_bottom
    lassign [pin_span $head res_*] - bottom - top
    keep_in output_$index $members(output,$index) \
        [$box xMax] [expr {max([$box yMin], $bottom - $reach)}] $die_right [expr {min([$box yMax] + $channel, $top + $reach)}]
    incr index
}

# The north strip registers of the control, Gram and attention ports serve
# all four channels. They are held in the north strip, above the last
# channel and east of the SRAMs, so that they do not draw the softmax south.
set north_bottom [expr {[[[lindex $heads end] getBBox] yMax] + $channel}]
set sram_right 0
foreach inst [concat $grams $norms] {
    set sram_right [expr {max($sram_right, [[$inst getBBox] xMax])}]
}
keep_in north $members(north,0) $sram_right $north_bottom $die_right \
    [expr {$north_bottom + $::env(NORTH_REGISTER_BAND) * $dbu}]

foreach inst [concat [dict values $heads] $grams $norms] {
    set box [$inst getBBox]
    puts [format "%-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
