# SLACK BY CLOCK
# The worst setup and hold slack of each path group at each corner, for one
# mode, on a routed top with its extracted wires. Run on the release and on
# the ECO with the same constraints, so that the two tables compare.
read_db $::env(SLACK_DB)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SLACK_SPEF)
}

# The port budgets stand against the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)

set out [open $::env(SLACK_REPORT) w]
foreach corner {slow fast} {
    foreach check {max min} {
        set text ""
        with_output_to_variable text [list report_checks -path_delay $check -scenes $corner \
            -group_path_count 1 -format end -digits 1]
        puts $out "=== $::env(SLACK_MODE) $corner $check"
        puts $out $text
    }
}
close $out
