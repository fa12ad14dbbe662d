source flow/session.tcl

read_spef $::env(SPEF)
read_constraints 1 0

# Each group's line of the report gives internal, switching, leakage and
# total power in watts.
proc group_power {text group} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
        error "no line for $group in the power report"
    }
    return $total
}

set out [open $::env(POWER_OUT) w]
# Each test's window, in the dump's time steps: only that part is read, since
# the dump's time axis starts at the beginning of the run.
foreach {name begin end} $::env(POWER_WINDOWS) {
    set window($name) [list $begin $end]
}
foreach test $::env(POWER_TESTS) {
    if {![info exists window($test)]} {
        error "no activity window for $test"
    }
    lassign $window($test) begin end
    read_vcd -scope $::env(ACTIVITY_SCOPE) -begin_time $begin -end_time $end [file join $::env(POWER_DIR) $test.vcd]
    with_output_to_variable text { report_power -digits 6 }
    puts $text
    set cells 0.0
    foreach group {Sequential Combinational Clock} {
        set cells [expr {$cells + [group_power $text $group]}]
    }
    puts $out [format "%s %.6e %.6e %.6e" $test $cells [group_power $text Macro] [group_power $text Total]]
}
close $out
