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

# later clock for the sram read registers
# With read_clock_delay set, the registers that take the SRAMs' read data get their clock one
# buffer after their leaf, out of the slack of the stages behind them. Release 1.0 needed this,
# because its tree clocked the SRAMs later than their read registers.
set read_leaves [dict create]
set read_pins {}
if {$read_clock_delay} {
    set read_pins [get_pins {g_capture*.u_capture_bank.dout_q*/CLK g_schedule*.u_sched_mem.data_q*/CLK}]
}
foreach pin $read_pins {
    dict lappend read_leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set delayed 0
dict for {net pins} $read_leaves {
    insert_buffer -buffer_cell $capture_clock_delay_cell -load_pins $pins \
        -buffer_name read_clock_delay -net_name read_clock_delay
    incr delayed [llength $pins]
}
puts "sram read registers on a later clock: $delayed on [dict size $read_leaves] leaves"
if {$read_clock_delay && $delayed != 768 + 640} {
    error "expected the 1,408 sram read registers behind their own clock buffers, found $delayed"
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
