source [file join [file dirname $::env(POST_FINAL_REPORT_TCL)] report_clock_head.tcl]

# PARASITICS BY CORNER
# The stock report extracts with the router's own rules and reads the SPEF
# once. The layout is extracted again as sign-off extracts it, and that SPEF
# replaces the stock one, so that these reports, the timing views and the
# hand-off SPEF agree with sign-off. Each corner reads it for itself.
source [file join [file dirname $::env(POST_FINAL_REPORT_TCL)] routed_wires.tcl]
read_routed_wires $::env(RESULTS_DIR)/6_final.spef
set corners $::env(CORNERS)

# TIMING BY CORNER
set reports $::env(REPORTS_DIR)
set summary [open $reports/6_timing_corners.txt w]
foreach corner $corners {
    foreach check {max min} {
        set text ""
        with_output_to_variable text [list report_checks -path_delay $check -scenes $corner \
            -group_path_count 1 -format end -digits 1]
        puts $summary "corner $corner, [expr {$check eq "max" ? "setup" : "hold"}]"
        puts $summary $text
    }
    report_checks -path_delay max -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > $reports/6_paths_setup_$corner.txt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -fields {slew cap fanout} \
        -digits 1 > $reports/6_paths_hold_$corner.txt
}
set text ""
with_output_to_variable text {report_tns -max -digits 1}
puts $summary $text
with_output_to_variable text {report_tns -min -digits 1}
puts $summary $text
close $summary

report_clock_head $reports/6_clock.txt $corners
