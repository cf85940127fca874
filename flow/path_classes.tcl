# worst path of each class
# A class names its start and end points. One that matches no path is reported as such, so that
# a renamed register shows up here.
proc worst_path {class args} {
    global summary paths_file path_corner
    set paths [find_timing_paths -path_delay max -sort_by_slack {*}$path_corner {*}$args]
    if {![llength $paths]} {
        puts $summary [format "%-22s %8s" $class "no path"]
        return
    }
    set path [lindex $paths 0]
    puts $summary [format "%-22s %8.3f  %s -> %s" $class [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 {*}$path_corner {*}$args \
        >> $paths_file
}

set schedule_srams [get_cells g_schedule*.u_sram]
set capture_srams [get_cells g_capture*.u_sram]
set x1_registers [get_cells u_crossbar.g_pair*.pick_q*]
set select_copies [get_cells u_crossbar.g_pair*.g_lane*.select_q*]
set x2_registers [get_cells {u_crossbar.lane_bit* u_crossbar.lane_valid*}]
set lane_registers [get_cells {u_tx.bit_s8* u_tx.valid_s8*}]
set counters [get_cells {u_rx.g_pin*count* u_tx.g_pin*count*}]

file delete $paths_file
worst_path schedule_read -from $schedule_srams
worst_path capture_read -from $capture_srams
worst_path crossbar_select -to $select_copies
worst_path crossbar_x1 -to $x1_registers
worst_path crossbar_x2 -from $x1_registers -to $x2_registers
worst_path lane_north -from $x2_registers -to $lane_registers
worst_path align_broadcast -from [get_cells u_align.*] -to $counters
worst_path commit_read -from [get_cells u_rx.*] -to [get_cells u_commit.*]
worst_path commit_bus -from [get_cells u_commit.*] -to $capture_srams
worst_path register_read -to [get_cells u_ahb.u_regs.rsp_*]
worst_path register_write -from [get_cells u_ahb.u_regs.cmd_*] -to [get_cells u_ahb.u_regs.g_ratio*]
worst_path cable_in -from [get_ports cable_in_*]
worst_path cable_stages -from [get_cells u_cable.stage1*] -to [get_cells u_cable.stage2*]
worst_path cable_out -to [get_ports cable_out_*]
worst_path rx_in -from [get_ports rx_*]
worst_path tx_strobe_in -from [get_ports tx_strobe]
worst_path tx_out -to [get_ports tx_data*]
worst_path frame_sync_in -from [get_ports frame_sync]
worst_path ahb_in -from [get_ports -filter "direction == input" ahb_*]
worst_path ahb_out -to [get_ports -filter "direction == output" ahb_*]
worst_path reset_in -from [get_ports {core_rst_n fab_rst_n}]
worst_path scan_out -to [get_ports scan_out*]
worst_path core_clk -from [get_clocks core_clk] -to [get_clocks core_clk]
worst_path fab_clk -from [get_clocks fab_clk] -to [get_clocks fab_clk]
