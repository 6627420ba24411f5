# EXTRACTION AS SIGN-OFF EXTRACTS
# The router's own extraction read the top's clock trunk and input paths up
# to 17 ps apart from sign-off at FF: in run top-scan-2 it gave an input
# stream port path +16.7 ps of hold where sign-off found -0.4 ps. The routed
# layout is therefore extracted by EXTRACT_EXE from its DEF, with the
# platform's via resistance, which reads that path as sign-off does. Every
# corner reads the result.
set ::extract_script [file join [file dirname [file normalize [info script]]] extract_routed.tcl]

proc read_routed_wires {spef} {
    set ::env(EXTRACT_DEF) [file rootname $spef]_rcx.def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    write_def $::env(EXTRACT_DEF)
    exec $::env(EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) \
        $::extract_script \
        >& [file rootname $spef]_rcx.log
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}
