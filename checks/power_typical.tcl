set level $::env(POWER_LEVEL)
set build $::env(POWER_BUILD)
set report_dir $::env(POWER_REPORT_DIR)
file mkdir $report_dir

proc fail {reason} {
    puts "FAIL $::level: $reason"
    exit 1
}

proc need {file} {
    if {![file readable $file]} {
        fail "missing $file"
    }
    return $file
}

# DESIGN
foreach lib $::env(POWER_LIBS) {
    read_liberty [need $lib]
}
# The activity belongs to the netlist that was simulated, so a level that was
# routed again since then is refused.
set netlist [need $build/$level/results/6_final.v]
foreach file [list $netlist [need $::env(POWER_SIMULATED)]] {
    set handle [open $file]
    lappend texts [read $handle]
    close $handle
}
if {[lindex $texts 0] ne [lindex $texts 1]} {
    fail "$netlist has changed since the simulation"
}
read_verilog $netlist
if {![link_design $level]} {
    fail "the netlist does not link as $level"
}

# Sign-off's own typical extraction is taken where it was made from the
# current routed layout, else the flow's.
set layout [need $build/$level/results/6_final.def]
set spef $build/signoff/$level/parasitics/TT.spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $layout]} {
    puts "parasitics of $level: sign-off extraction $spef"
} else {
    set spef [need $build/$level/results/6_final.spef]
    puts "parasitics of $level: flow extraction $spef"
}
read_spef $spef

set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
foreach sdc $::env(POWER_SDC) {
    if {[catch {source [need $sdc]} message]} {
        fail "$sdc: $message"
    }
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
read_spef $spef

# NETS
# Each probed net bit is annotated on its driver, an input port or a cell
# output, and the timer propagates nothing on top of that.
set handle [open [need $::env(POWER_NETS)]]
set names [split [string trim [read $handle]] \n]
close $handle
set drivers {}
foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] && [get_property $port direction] eq "input"} {
        lappend drivers [list input $port]
        continue
    }
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        fail "no net $name in the netlist"
    }
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $pins]} {
        lappend drivers {}
    } else {
        lappend drivers [list pins $pins]
    }
}

# ACTIVITY
proc annotate {log scope} {
    set handle [open [need $log]]
    set text [read $handle]
    close $handle
    if {![regexp -line "^BENCH PASS$" $text]} {
        fail "the testbench run in $log did not pass"
    }
    if {![regexp -line "^PROBE_TIME [string map {. \\.} $scope] (\\S+)$" $text -> nanoseconds]} {
        fail "no run time of $scope in $log"
    }
    set counts [regexp -all -inline -line "^PROBE [string map {. \\.} $scope] \\d+ \\d+$" $text]
    if {[llength $counts] != [llength $::drivers]} {
        fail "$log holds [llength $counts] counts for $scope, and the netlist has [llength $::drivers] net bits"
    }
    set unit [sta::time_sta_ui [expr {$nanoseconds * 1e-9}]]
    foreach line $counts {
        lassign $line _ _ index toggles
        set driver [lindex $::drivers $index]
        if {![llength $driver]} {
            continue
        }
        lassign $driver kind objects
        set density [expr {$toggles / $unit}]
        if {$kind eq "input"} {
            set_power_activity -input_ports $objects -density $density
        } else {
            set_power_activity -pins $objects -density $density
        }
    }
    return $nanoseconds
}

proc measure {label} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set handle [open $::report_dir/$label.rpt w]
    puts $handle $text
    close $handle
    if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]
        || ![regexp -line {^Macro\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage macro]} {
        fail "cannot read the power report for $label"
    }
    return [list [expr {$total * 1e3}] [expr {$macro * 1e3}]]
}

# Spares on their own line: their leakage, and the clock power of the
# spare flops, which hang on the tree.
proc spare_power {} {
    set cells [get_cells -quiet spare_*]
    if {![llength $cells]} {
        fail "no spare cells in the netlist"
    }
    sta::redirect_string_begin
    report_power -instances $cells -digits 9
    set text [sta::redirect_string_end]
    set count 0
    set leakage 0.0
    set total 0.0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(spare_\S+)\s*$} $line -> internal switching leak sum name]} {
            incr count
            set leakage [expr {$leakage + $leak}]
            set total [expr {$total + $sum}]
        }
    }
    if {$count != [llength $cells]} {
        fail "the spare power report holds $count of [llength $cells] spare cells"
    }
    return [list $count [expr {$leakage * 1e6}] [expr {$total * 1e6}]]
}

# POWER
# A block is placed several times, and each copy is measured with its own
# activity. The first copy is the one that sign-off reports.
set scopes $::env(POWER_SCOPES)
set figures {}
foreach {test log} $::env(POWER_LOGS) {
    set sum 0.0
    foreach scope $scopes {
        set nanoseconds [annotate $log $scope]
        lassign [measure ${test}_[lindex [split $scope .] end]] milliwatts macros
        set sum [expr {$sum + $milliwatts}]
        puts [format "%s %s %s: %.2f mW (cells %.2f, SRAMs %.2f) over %.0f ns" \
            $level $test $scope $milliwatts [expr {$milliwatts - $macros}] $macros $nanoseconds]
        lassign [spare_power] count leakage total
        puts [format "%s %s %s spares: %d cells, leakage %.3f uW, total %.3f uW" \
            $level $test $scope $count $leakage $total]
    }
    dict set figures $test $sum
}

# VERDICT
set typical [dict get $figures workload]
set virus [dict get $figures virus]
set verdict [expr {$virus > $typical ? "PASS" : "FAIL"}]
puts [format "%s %s: typical workload %.2f mW, power virus %.2f mW, ratio %.2f" \
    $verdict $level $typical $virus [expr {$virus / $typical}]]
exit [expr {$verdict ne "PASS"}]
