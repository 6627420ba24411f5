# EXTRACTED WIRES
# A scan link that hold repair after the tree had left at its margin read
# 10.5 ps on the router's own extraction of the routed head and 11.0 ps at
# sign-off, under the head's 12.4 ps. The routed head is extracted as
# sign-off extracts it, and the ends under ROUTED_HOLD_MARGIN get hold
# buffers.
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] routed_wires.tcl]
read_routed_wires $::env(RESULTS_DIR)/5_2_route_hold.spef
set ::clock_tree_built 1
read_sdc $::env(HEAD_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join [file dirname $::env(POST_DETAIL_ROUTE_TCL)] route_hold.tcl]
