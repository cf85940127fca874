source flow/settings.tcl

# Sign-off times the slow corner with its extraction's maximum RC, which the flow's nominal
# extraction does not see. This stage repairs the routed database against sign-off's own
# parasitics, so that only the cells on the paths that miss there change.
set spef_dir $::env(ECO_PARASITICS)

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/9_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

puts "before: setup slow [format %.3f [worst_slack -max -corner slow]], hold fast [format %.3f [worst_slack -min -corner fast]]"

# repair on sign-off's wires
set block [ord::get_db_block]
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
detailed_placement

# Nets whose pins changed or moved lose their wires, so the router draws them again.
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
puts "nets rerouted: [dict size $touched]"
global_route -end_incremental
puts "after repair: setup slow [format %.3f [worst_slack -max -corner slow]], hold fast [format %.3f [worst_slack -min -corner fast]]"

# route what changed
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
filler_placement $fill_cells
global_connect

# checks
check_placement
check_antennas -report_file $build/reports/eco_antennas.rpt
detailed_route -check_only -output_drc $build/reports/eco_check.rpt -verbose 0
set channel [open $build/reports/eco_check.rpt]
puts "router violations: [regexp -all {violation type} [read $channel]]"
close $channel

write_db $build/10_eco.odb
