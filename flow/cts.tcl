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

# sram leaves one level up
# Where the tree gave SRAM clock pins a leaf of their own, that leaf's buffer takes its clock
# one level higher, if the net there has a load to spare and its driver is within reach. In run 06
# such leaves clocked banks 10 and 11 150 ps after their read data registers.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lifted {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set net [[$macro findITerm A_CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set leaf [$driver getInst]
    if {[dict exists $lifted [$leaf getName]]} {
        continue
    }
    set only_srams 1
    foreach iterm [$net getITerms] {
        if {$iterm ne $driver && ![[[$iterm getInst] getMaster] isBlock]} {
            set only_srams 0
        }
    }
    set input [$leaf findITerm A]
    if {!$only_srams || $input eq "NULL" || [$input getNet] eq "NULL"} {
        continue
    }
    set upper_driver [[$input getNet] getFirstOutput]
    if {$upper_driver eq "NULL" || [[$upper_driver getInst] findITerm A] eq "NULL"} {
        continue
    }
    set higher [[[$upper_driver getInst] findITerm A] getNet]
    set higher_driver [$higher getFirstOutput]
    if {$higher_driver eq "NULL" || [llength [$higher getITerms]] > 8} {
        continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    lassign [[$higher_driver getInst] getLocation] driver_x driver_y
    if {abs($leaf_x - $driver_x) + abs($leaf_y - $driver_y) > 2 * $sram_tap_reach * $dbu} {
        continue
    }
    $input disconnect
    $input connect $higher
    dict set lifted [$leaf getName] 1
}
puts "sram leaves lifted one level: [dict size $lifted]"

# later clock for the sram read registers
# An SRAM's read data come 5.3 ns after its clock at the slow corner, and the read registers of
# the top bank pair (run 05) and of schedule SRAMs 6 and 7 (run 07) missed by up to 0.09 ns.
# The registers that take the read data get their clock one buffer later, out of the slack of
# the stages behind them (0.50 ns into the crossbar, 0.23 ns into the bank addresses).
set read_leaves [dict create]
foreach pin [get_pins {g_capture*.u_capture_bank.dout_q*/CLK g_schedule*.u_sched_mem.data_q*/CLK}] {
    dict lappend read_leaves [get_full_name [get_nets -of_objects $pin]] $pin
}
set delayed 0
dict for {net pins} $read_leaves {
    insert_buffer -buffer_cell $capture_clock_delay_cell -load_pins $pins \
        -buffer_name read_clock_delay -net_name read_clock_delay
    incr delayed [llength $pins]
}
puts "sram read registers on a later clock: $delayed on [dict size $read_leaves] leaves"
if {$delayed != 768 + 640} {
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
