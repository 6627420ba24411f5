foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# WHOLE TOP
save_image -resolution 0.08 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_FILE)

# PATCH
# The box around the spares that the patch uses, with a margin of 5 um.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
    if {[$inst getName] in $::env(IMAGE_CELLS)} {
        lappend boxes [$inst getBBox]
    }
}
if {[llength $boxes] == 0} {
    error "no cell matches $::env(IMAGE_CELLS)"
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
save_image -area [list [expr {$x0 / double($units) - 5}] [expr {$y0 / double($units) - 5}] \
        [expr {$x1 / double($units) + 5}] [expr {$y1 / double($units) + 5}]] \
    -resolution 0.01 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(IMAGE_PATCH_FILE)
puts [format "patch box %.1f %.1f %.1f %.1f um" [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
