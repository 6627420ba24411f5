# DETOUR PATHS
# For each spare that the ECO uses, the worst setup path at the slow corner
# through each of its input pins, with the wire to every input pin shown,
# and on the release the worst path through the old driver to the same
# loads. flow/eco_detour.py takes the wires of the detour from them.
read_db $::env(DETOUR_DB)
define_corners slow
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_sdc $::env(DETOUR_SDC)
read_spef -corner slow $::env(DETOUR_SPEF)

set out [open $::env(DETOUR_REPORT) w]
foreach line [split [string trim $::env(DETOUR_THROUGH)] \n] {
    lassign $line label from to
    set text ""
    with_output_to_variable text [list report_checks -path_delay max -through [get_pins $from] \
        -through [get_pins $to] -fields {input_pins} -digits 2]
    puts $out "=== $label"
    puts $out $text
}
close $out
