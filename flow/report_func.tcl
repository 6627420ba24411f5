foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# The flow reads the functional SDC with scan_en free. Sign-off holds scan_en
# low in that mode, so this report reads the SDC as sign-off does and times
# the functional paths alone.
set ::env(SIGNOFF_MODE) func
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/3_place_func_timing.txt
report_tns -digits 1 >> $reports/3_place_func_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 1 > $reports/3_place_func_paths.txt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/3_place_func_ends.txt
