source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/9_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $signal_layers

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

# extracted wires at both corners
file mkdir $build/parasitics
write_corner_parasitics $build/parasitics/routed.spef
set summary [open $build/reports/routed_timing.txt w]
puts $summary "routed, before repair: setup slow [format %.3f [worst_slack -max -corner slow]],\
    hold fast [format %.3f [worst_slack -min -corner fast]]"

# repair
# Only the cells on failing paths change. Their nets lose their wires and are routed again.
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental

# Slew and capacitance are repaired again on the extracted wires, because the estimate before
# routing left three cable input buffers up to 7% over their 300 fF limit (run 08). The margin
# covers the 1% by which sign-off's extraction differs from the flow's.
set routed_limit_margin 5
repair_design -slew_margin $routed_limit_margin -cap_margin $routed_limit_margin
repair_timing -setup -setup_margin $routed_setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement

set touched {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $summary "nets routed again: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $build/reports/routed_timing_drc.rpt -verbose 1

# Fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect

# checks
check_placement
check_antennas -report_file $build/reports/routed_antennas.rpt
detailed_route -check_only -output_drc $build/reports/routed_check.rpt -verbose 0
set channel [open $build/reports/routed_check.rpt]
puts $summary "router violations: [regexp -all {violation type} [read $channel]]"
close $channel

write_db $build/10_repair.odb

write_corner_parasitics $build/parasitics/repaired.spef
puts $summary "routed, after repair: setup slow [format %.3f [worst_slack -max -corner slow]],\
    hold fast [format %.3f [worst_slack -min -corner fast]]"
close $summary
