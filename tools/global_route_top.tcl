# CROSSTALK CURES
# The router's repair also buffers nets against crosstalk from their
# neighbours, which no limit of the specification asks for. At the top it
# put 7,472 buffers on 7,224 nets (RSZ-9914, RSZ-9972), most of the slew
# buffers of release 1.0.
set_signoff_parts -noise_cures 0

# HOLD REPAIR
# The stock flow calls the repair without options of this tool, so they are
# added from HOLD_REPAIR_OPTIONS.
rename ::repair_timing_helper ::stock_repair_timing_helper
proc ::repair_timing_helper {args} {
    ::stock_repair_timing_helper {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
}
