source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/6_place.odb
read_sdc $flow_sdc
set_corner_rc
set_routing_layers -signal $signal_layers

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

# clock trees
if {[info exists ::env(CLOCK_TREE_SCRIPT)]} {
    source $::env(CLOCK_TREE_SCRIPT)
} else {
    source flow/clock_tree.tcl
}

# constraints behind the tree
# Port budgets count from the mean clock arrival at the registers, which the SDC reads from the
# built tree.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

write_db $build/7_cts.odb
