source flow/settings.tcl

# LIBRARIES
# Setup is judged at the slow corner alone, as in sign-off.
foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
}

# LAYOUT AND PARASITICS
read_db $::env(DB)
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets count from the tree's mean arrival only when the flag is
# set before the SDC is read.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# ENDPOINTS
set slack_limit $::env(SLACK_LIMIT)
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_limit -sort_by_slack]

# A register or clock gate goes by its instance path, with bus indexes and
# the numbers of lanes and bands as *, without the register's own bit index
# and the synthesis suffix ($_DFFE_PP_). The inferred gates (clockgate$_36)
# of a module form one class. A port goes by its name without index.
proc pin_class {pin} {
    if {[get_property $pin is_port]} {
        regsub {\[\d+\]$} [get_full_name $pin] {} name
        regsub -all {\d+} $name * name
        return $name
    }
    set name [get_full_name [get_property $pin instance]]
    regsub {\$_[A-Z][A-Z0-9_]*$} $name {} name
    regsub {\[\d+\]$} $name {} name
    regsub -all {\[\d+\]} $name {[*]} name
    regsub -all {\$_\d+} $name {$_*} name
    regsub -all {([^\d\]])\d+\.} $name {\1*.} name
    return $name
}

# Clock arrivals at the launch and capture clock pins, the CRPR credit and
# the data delay, read off the expanded report. An input or output port has
# its reference pin in the clock path, or no clock path at all. The data
# delay counts from the launch clock pin, or from the end of an input's
# external delay.
proc path_figures {end} {
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    with_output_to_variable text [list report_checks -path_delay max -through $start \
        -to [get_property $end endpoint] -format full_clock_expanded -digits 3]
    set section launch
    set edge(launch) 0.0
    set edge(capture) 0.0
    set clock_pin(launch) {}
    set clock_pin(capture) {}
    set data_from {}
    set before {}
    set crpr 0.0
    foreach line [split $text \n] {
        if {[string match {*data arrival time*} $line]} {
            set section capture
            continue
        }
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+) (.) (.*)$} $line -> delay time mark description]} continue
        if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
            set edge($section) $time
        } elseif {$description eq "clock reconvergence pessimism"} {
            set crpr $delay
        } elseif {$mark ne " " && $section eq "launch" && $data_from eq ""} {
            if {[lindex $description 0] eq $start_name} {
                set data_from [expr {$before eq "" ? $edge(launch) : $before}]
            } else {
                set before $time
                if {[regexp {^\S+ \(} $description]} {
                    set clock_pin(launch) $time
                }
            }
        } elseif {$mark ne " " && $section eq "capture" && [regexp {^\S+ \(} $description]} {
            set clock_pin(capture) $time
        }
    }
    foreach side {launch capture} {
        set latency($side) [expr {$clock_pin($side) eq "" ? 0.0 : $clock_pin($side) - $edge($side)}]
    }
    set data [expr {[get_property $end arrival] - $data_from}]
    return [list $latency(launch) $latency(capture) $crpr $data]
}

# CLASSES
# The ends come worst first, so the first of a class is its worst path.
set counts [dict create]
set worst [dict create]
foreach end $ends {
    set class "[pin_class [get_property $end startpoint]] -> [pin_class [get_property $end endpoint]]"
    dict incr counts $class
    if {![dict exists $worst $class]} {
        dict set worst $class $end
    }
}

# TABLE
set out [open $::env(OUT) w]
puts $out "func mode, SS, clk period $::env(CORE_PERIOD) ps: [llength $ends] setup endpoints below $slack_limit ps in [dict size $worst] classes"
puts $out "Times in ps. launch and capture: clock arrival at the register's clock pin, or at the port's reference pin (0 for none)."
puts $out "data: from the launch clock pin, or from the end of the input delay, to the endpoint, clock-to-output included."
puts $out ""
puts $out [format "%8s %5s %7s %7s %6s %7s  %s" slack ends launch capture crpr data "class / worst path"]
dict for {class end} $worst {
    lassign [path_figures $end] launch capture crpr data
    puts $out [format "%8.1f %5d %7.1f %7.1f %6.1f %7.1f  %s" [get_property $end slack] [dict get $counts $class] \
        $launch $capture $crpr $data $class]
    puts $out [format "%45s  %s -> %s" "" [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}
close $out

# WORST PATHS
if {[info exists ::env(PATHS_OUT)]} {
    close [open $::env(PATHS_OUT) w]
    set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 5}]
    foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
        report_checks -path_delay max -through [get_property $end startpoint] -to [get_property $end endpoint] \
            -format full_clock_expanded >> $::env(PATHS_OUT)
    }
}
