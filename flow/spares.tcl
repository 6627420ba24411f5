# Runs after global placement, once the chains are stitched, so no spare
# joins a chain. The flip-flops stay free of dont_touch, which would stop
# the tree builder at their clock pins.
source $::env(SPARE_PLAN)

namespace eval spares {
    variable block [ord::get_db_block]
    variable db [ord::get_db]
    variable dbu [expr {double([$block getDbUnitsPerMicron])}]
    variable site [[lindex [$block getRows] 0] getSite]
    variable row_height [$site getHeight]
    variable site_width [$site getWidth]
}

proc spares::master {name} {
    variable db
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

proc spares::clock_net {domain} {
    variable block
    set port [$block findBTerm $domain]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "spares: no clock port $domain"
    }
    return [$port getNet]
}

proc spares::make_group {level group domain x_um y_um} {
    variable block
    variable dbu
    variable row_height
    variable site_width

    # The cells of the group, flip-flops first.
    set cells {}
    set mix_order {}
    foreach {kind cell count} $::spare_mix {
        if {$kind eq "dff"} {
            set mix_order [linsert $mix_order 0 [list $kind $cell $count]]
        } else {
            lappend mix_order [list $kind $cell $count]
        }
    }
    foreach entry $mix_order {
        lassign $entry kind cell count
        for {set i 0} {$i < $count} {incr i} {
            lappend cells [list [spare_name $group $kind $i] [master $cell] $kind]
        }
    }
    set inputs 0
    foreach entry $cells {
        foreach mterm [[lindex $entry 1] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne $::spare_clock_pin} {
                incr inputs
            }
        }
    }
    set ties [expr {($inputs + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
    for {set i 0} {$i < $ties} {incr i} {
        lappend cells [list spare_${group}_tie_$i [master $::spare_tie_cell] tie]
    }

    # Rows of about equal width around the site.
    set total 0
    foreach entry $cells {
        incr total [[lindex $entry 1] getWidth]
    }
    set rows 4
    set row_width [expr {$total / $rows + 2 * $site_width}]
    set x0 [expr {round($x_um * $dbu - $row_width / 2)}]
    set y0 [expr {round($y_um * $dbu - $rows * $row_height / 2)}]
    set x0 [expr {$x0 - $x0 % $site_width}]
    set y0 [expr {$y0 - $y0 % $row_height}]
    set die [$block getDieArea]
    set x0 [expr {max([$die xMin], min($x0, [$die xMax] - $row_width))}]
    set y0 [expr {max([$die yMin], min($y0, [$die yMax] - $rows * $row_height))}]
    set x $x0
    set y $y0
    set made {}
    foreach entry $cells {
        lassign $entry name master kind
        if {[$block findInst $name] ne "NULL"} {
            error "spares: $name exists already"
        }
        set inst [odb::dbInst_create $block $master $name]
        if {$x + [$master getWidth] > $x0 + $row_width} {
            set x $x0
            incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [$master getWidth]
        lappend made [list $inst $kind]
    }

    # Ties: each tie net takes the next spare_tie_fanout inputs.
    set tie_index -1
    set on_tie $::spare_tie_fanout
    set tie_net NULL
    set tie_nets {}
    set clock [clock_net $domain]
    foreach entry $made {
        lassign $entry inst kind
        if {$kind eq "tie"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getName] eq $::spare_clock_pin} {
                $iterm connect $clock
                continue
            }
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$on_tie == $::spare_tie_fanout} {
                incr tie_index
                set tie_name spare_${group}_tie_$tie_index
                set tie_net [odb::dbNet_create $block ${tie_name}_low]
                $tie_net setSigType SIGNAL
                set tie_inst [$block findInst $tie_name]
                foreach tie_term [$tie_inst getITerms] {
                    if {[[$tie_term getMTerm] getSigType] eq "SIGNAL" && [[$tie_term getMTerm] getIoType] eq "OUTPUT"} {
                        $tie_term connect $tie_net
                    }
                }
                lappend tie_nets $tie_net
                set on_tie 0
            }
            $iterm connect $tie_net
            incr on_tie
        }
    }
    # The placer keeps cells that belong to no region out of every region, so
    # a group whose site lies in one joins that region's group.
    set site_x [expr {round($x_um * $dbu)}]
    set site_y [expr {round($y_um * $dbu)}]
    foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
            if {$site_x >= [$boundary xMin] && $site_x <= [$boundary xMax]
                && $site_y >= [$boundary yMin] && $site_y <= [$boundary yMax]} {
                set region_group [lindex [$region getGroups] 0]
                foreach entry $made {
                    $region_group addInst [lindex $entry 0]
                }
                puts "Spares: $group joins region [$region getName]"
            }
        }
    }

    foreach net $tie_nets {
        $net setDoNotTouch 1
    }
    foreach entry $made {
        lassign $entry inst kind
        if {$kind ne "dff"} {
            $inst setDoNotTouch 1
        }
    }
    return [llength $made]
}

set spares::level $::env(DESIGN_NAME)
if {![info exists ::spare_groups($spares::level)]} {
    error "spares: the plan has no groups for $spares::level"
}
set spares::count 0
foreach spares::group $::spare_groups($spares::level) {
    lassign $spares::group name domain x y unit
    incr spares::count [spares::make_group $spares::level $name $domain $x $y]
}
# Supply pins join the grid's nets by the rules that the grid step stored.
global_connect
puts "Spares: [llength $::spare_groups($spares::level)] groups, $spares::count cells with their ties, for $spares::level"
