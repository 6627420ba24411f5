# EXTRACTION WITH VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so each takes the
# platform's via resistance (VIA_RESISTANCE, ohm a cut) before extraction.
foreach lef $::env(EXTRACT_LEFS) {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $::env(VIA_RESISTANCE) {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
