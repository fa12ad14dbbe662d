source flow/session.tcl

# RESERVE PROBE
# Global route of the clock-tree database at three layer adjustments, with
# congestion allowed so that every one ends and reports. Nothing is written.
set_routing_layers -signal M2-M7 -clock $clock_layers
estimate_parasitics -placement
read_constraints
foreach adjustment {0.25 0.20 0.15} {
    set_global_routing_layer_adjustment M2-M7 $adjustment
    puts "PROBE layer adjustment $adjustment"
    global_route -congestion_iterations 100 -allow_congestion
}
