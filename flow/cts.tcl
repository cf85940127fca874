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

# later clock for the capture read registers
# A capture SRAM's read data come 5.3 ns after its clock at the slow corner, and the top pair of
# banks missed by 0.09 ns (run 05). The registers that take the read data get their clock one
# buffer later, out of the slack of the crossbar stage behind them.
set capture_leaves [dict create]
foreach pin [get_pins g_capture*.u_capture_bank.dout_q*/CLK] {
    dict lappend capture_leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set delayed 0
dict for {net pins} $capture_leaves {
    insert_buffer -buffer_cell $capture_clock_delay_cell -load_pins $pins \
        -buffer_name capture_clock_delay -net_name capture_clock_delay
    incr delayed [llength $pins]
}
puts "capture read registers on a later clock: $delayed on [dict size $capture_leaves] leaves"
if {$delayed != 768} {
    error "expected the 768 capture read registers behind their own clock buffers, found $delayed"
}
detailed_placement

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
