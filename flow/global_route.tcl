source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/7_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $signal_layers

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file mkdir $build/reports
global_route -allow_congestion -congestion_report_file $build/reports/congestion_first.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 20

# repair on global routes
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# route again for the repaired cells
global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt
set channel [open $build/reports/congestion.rpt]
set overflow [regexp -all {violation type} [read $channel]]
close $channel
puts "gcells over capacity: $overflow"

write_db $build/8_global_route.odb
