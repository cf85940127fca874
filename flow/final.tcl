source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $::env(ROUTED_DB)

# views
# The DEF is written before extraction, which drops the router's patches.
file mkdir $build/final
write_def $build/final/$design.def
write_verilog -remove_cells $fill_cells $build/final/$design.v

# extracted timing
write_corner_parasitics $build/final/$design.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set summary [open $build/reports/final_timing.txt w]
puts $summary "func mode, extracted parasitics at sign-off's corners"
puts $summary "setup_slow_wns [format %.3f [worst_slack -max -corner slow]]"
puts $summary "setup_slow_tns [format %.3f [total_negative_slack -max -corner slow]]"
puts $summary "hold_fast_wns [format %.3f [worst_slack -min -corner fast]]"
puts $summary "hold_fast_tns [format %.3f [total_negative_slack -min -corner fast]]"
puts $summary "hold_slow_wns [format %.3f [worst_slack -min -corner slow]]"

# size
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / 1e6}]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "utilisation_pct [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]"
set length 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
}
puts $summary "wire_length_um [format %.0f [expr {$length / 1e3}]]"
puts $summary ""
set paths_file $build/reports/final_paths.txt
set path_corner {-corner slow}
source flow/path_classes.tcl
close $summary

report_checks -path_delay max -corner slow -group_path_count 5 -format end > $build/reports/final_setup.txt
report_checks -path_delay max -corner slow -digits 3 >> $build/reports/final_setup.txt
report_checks -path_delay min -corner fast -group_path_count 5 -format end > $build/reports/final_hold.txt
report_checks -path_delay min -corner fast -digits 3 >> $build/reports/final_hold.txt
report_clock_skew > $build/reports/final_clock.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_limits.txt

# constant nets
source flow/report_ties.tcl
