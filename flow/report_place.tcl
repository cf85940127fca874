source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/6_place.odb
read_sdc $func_sdc
set_corner_rc
estimate_parasitics -placement

file mkdir $build/reports
set summary [open $build/reports/place_timing.txt w]
puts $summary "slow corner, func mode, placement parasitics"
puts $summary "wns [format %.3f [worst_slack -max]]"
puts $summary "tns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns [format %.3f [worst_slack -min]]"
puts $summary ""

set paths_file $build/reports/place_paths.txt
set path_corner {}
source flow/path_classes.tcl

close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_timing.txt
