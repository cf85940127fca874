# Synthesis and layout read this file alone, so scan_en and test_mode stay free and shift paths
# are timed and repaired at the functional periods. The mode files set sdc_mode and hold the test
# pins.
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

# clocks
if {$sdc_mode in {flow func}} {
    create_clock -name core_clk -period 6.25 [get_ports core_clk]
    create_clock -name fab_clk -period 20.0 [get_ports fab_clk]
} else {
    create_clock -name core_clk -period 40.0 [get_ports core_clk]
    create_clock -name fab_clk -period 40.0 [get_ports fab_clk]
}
set_clock_uncertainty -setup 0.19 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fab_clock [at_mean_arrival fab_clk]

# The fabric clock's flops form their own scan chain on the last scan port pair, so that pair
# is timed on fab_clk.
set fab_scan_in [get_ports {scan_in[47]}]
set fab_scan_out [get_ports {scan_out[47]}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 47} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

if {$sdc_mode in {flow func}} {
    # receive pins
    set_input_delay {*}$core_clock -max 2.8 [get_ports {rx_data[*] rx_strobe}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {rx_data[*] rx_strobe}]

    # transmit pins
    set_input_delay {*}$core_clock -max 2.8 [get_ports tx_strobe]
    set_input_delay {*}$core_clock -min 0.0 [get_ports tx_strobe]
    set_output_delay {*}$core_clock -max 2.8 [get_ports {tx_data[*]}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {tx_data[*]}]

    # cable bus
    set_input_delay {*}$core_clock -max 3.4 [get_ports {cable_in_data[*] cable_in_valid}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {cable_in_data[*] cable_in_valid}]
    set_output_delay {*}$core_clock -max 3.1 [get_ports {cable_out_data[*] cable_out_valid}]
    set_output_delay {*}$core_clock -min 0.0 [get_ports {cable_out_data[*] cable_out_valid}]

    # frame sync
    set_input_delay {*}$core_clock -max 2.5 [get_ports frame_sync]
    set_input_delay {*}$core_clock -min 0.0 [get_ports frame_sync]

    # test and reset pins of the core
    set_input_delay {*}$core_clock -max 2.8 [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_clock -min 0.0 [get_ports {test_mode scan_en}]
    set_input_delay {*}$core_clock -max 2.8 $core_scan_in
    set_input_delay {*}$core_clock -min 0.0 $core_scan_in
    set_output_delay {*}$core_clock -max 2.8 $core_scan_out
    set_output_delay {*}$core_clock -min 0.0 $core_scan_out

    # ahb-lite slave
    set_input_delay {*}$fab_clock -max 8.0 [get_ports -filter "direction == input" ahb_h*]
    set_input_delay {*}$fab_clock -min 0.0 [get_ports -filter "direction == input" ahb_h*]
    set_output_delay {*}$fab_clock -max 8.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
    set_output_delay {*}$fab_clock -min 0.0 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

    # fabric reset and chain
    set_input_delay {*}$fab_clock -max 2.8 [get_ports fab_rst_n]
    set_input_delay {*}$fab_clock -min 0.0 [get_ports fab_rst_n]
    set_input_delay {*}$fab_clock -max 2.8 $fab_scan_in
    set_input_delay {*}$fab_clock -min 0.0 $fab_scan_in
    set_output_delay {*}$fab_clock -max 2.8 $fab_scan_out
    set_output_delay {*}$fab_clock -min 0.0 $fab_scan_out

    # core_rst_n is asserted at any time and released through the reset synchroniser, so its
    # paths are bounded by one core period rather than timed to an edge. Its budget therefore
    # counts from the clock pin and not from the registers' mean clock arrival, which would take
    # the tree's whole latency out of that period.
    set_input_delay -clock core_clk -max 2.8 [get_ports core_rst_n]
    set_input_delay -clock core_clk -min 0.0 [get_ports core_rst_n]
    set_max_delay 6.25 -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
} else {
    # core ports in test modes
    set core_inputs [get_ports {rx_* tx_strobe cable_in_* frame_sync core_rst_n test_mode scan_en}]
    set core_outputs [get_ports {tx_data[*] cable_out_*}]
    set_input_delay {*}$core_clock -max 16.0 $core_inputs
    set_input_delay {*}$core_clock -min 0.0 $core_inputs
    set_input_delay {*}$core_clock -max 16.0 $core_scan_in
    set_input_delay {*}$core_clock -min 0.0 $core_scan_in
    set_output_delay {*}$core_clock -max 16.0 $core_outputs
    set_output_delay {*}$core_clock -min 0.0 $core_outputs
    set_output_delay {*}$core_clock -max 16.0 $core_scan_out
    set_output_delay {*}$core_clock -min 0.0 $core_scan_out

    # fabric ports in test modes
    set fab_inputs [get_ports -filter "direction == input" {ahb_h* fab_rst_n}]
    set fab_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
    set_input_delay {*}$fab_clock -max 16.0 $fab_inputs
    set_input_delay {*}$fab_clock -min 0.0 $fab_inputs
    set_input_delay {*}$fab_clock -max 16.0 $fab_scan_in
    set_input_delay {*}$fab_clock -min 0.0 $fab_scan_in
    set_output_delay {*}$fab_clock -max 16.0 $fab_outputs
    set_output_delay {*}$fab_clock -min 0.0 $fab_outputs
    set_output_delay {*}$fab_clock -max 16.0 $fab_scan_out
    set_output_delay {*}$fab_clock -min 0.0 $fab_scan_out
}

# The AHB-Lite request and response cross between the two asynchronous clocks through
# synchronisers. One core period bounds each crossing path, so that the bits of the held
# request word settle before the toggle that qualifies them is seen.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]

# Hold has no meaning between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]

# test_mode and scan_en change only while the clocks stand between test phases, so synthesis and
# layout bound their own paths by the 40 ns test period. The mode files hold both by case analysis.
if {$sdc_mode eq "flow"} {
    set_max_delay 40.0 -from [get_ports {test_mode scan_en}]
}

# The alignment loop's broadcast to the ratio counters keeps 1.2 ns of its period in reserve
# for the first late change, which adds about two gate levels to it. Synthesis and layout time
# it against the period less the reserve. A caller may set align_reserve first to change it.
if {![info exists align_reserve]} {
    set align_reserve 1.2
}
if {$sdc_mode eq "flow" && $align_reserve > 0} {
    set_max_delay [expr {6.25 - $align_reserve}] -from [get_cells u_align.*] \
        -to [get_cells {u_rx.g_pin*count* u_tx.g_pin*count*}]
}

# In test mode the reset synchroniser is bypassed and core_rst_n reaches every core flop
# directly, at the 40 ns test period. Synthesis and layout bound that path by the test period
# and keep the one core period only into the synchroniser, as the func mode times it.
if {$sdc_mode eq "flow"} {
    set_max_delay 40.0 -ignore_clock_latency -from [get_ports core_rst_n]
    set_max_delay 6.25 -ignore_clock_latency -from [get_ports core_rst_n] \
        -to [get_cells u_reset_sync.sync_stage*]
}
