source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/8_global_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $signal_layers

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

# The route starts only from a global route with next to no overflow, under 1% of the gcells.
# What is left lies at the channel mouths, whose middle rows hold no cells, so the detailed
# router finds the tracks that the global route keeps back there for pin access, and in short
# detours of north-south nets through the strip west of the bank column.
set overflow_limit 1000
set channel [open $build/reports/congestion.rpt]
set overflow [regexp -all {violation type} [read $channel]]
close $channel
if {$overflow > $overflow_limit} {
    error "global route leaves $overflow gcells over capacity"
}

# detailed route
file mkdir $build/reports
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1

# Fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

# checks
check_placement
check_antennas -report_file $build/reports/antennas.rpt
detailed_route -check_only -output_drc $build/reports/route_check.rpt -verbose 0
set channel [open $build/reports/route_check.rpt]
puts "router violations: [regexp -all {violation type} [read $channel]]"
close $channel

write_db $build/9_route.odb
