# kit
# Cells and technology are the flow platform's, as sign-off reads them. The SRAM timing views come
# from the kit itself, because the platform's copies give the data outputs a capacitance limit of
# 6.4e-14 pF (a value in farads), which no load meets.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set bank_master RM_IHPSG13_1P_64x64_c2_bm_bist
set schedule_master RM_IHPSG13_1P_256x64_c2_bm_bist
set macro_lefs [list $platform/lef/$bank_master.lef $platform/lef/$schedule_master.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_views/lib/${bank_master}_slow_1p08V_125C.lib \
    $sram_views/lib/${schedule_master}_slow_1p08V_125C.lib]
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_views/lib/${bank_master}_fast_1p32V_m55C.lib \
    $sram_views/lib/${schedule_master}_fast_1p32V_m55C.lib]
set rcx_rules $platform/rcx_patterns.rules
set design piddock_tdm
set build build/flow
if {[info exists ::env(FLOW_BUILD)]} {
    set build $::env(FLOW_BUILD)
}
set layout_synth $build/layout_synth
if {[info exists ::env(LAYOUT_SYNTH_DIR)]} {
    set layout_synth $::env(LAYOUT_SYNTH_DIR)
}
set flow_sdc constraints/piddock_tdm.sdc
set func_sdc constraints/func.sdc

# floorplan
# The first synthesis gave 2,433,800 um2 of cells with scan flops and 1,537,700 um2 of SRAMs. At
# 55% that asks for 7.22 mm2, which 6388 sites by 623 rows (3066.24 x 2354.94 um) give at 1.30:1.
# The core's margins to the die are multiples of the track pitches and, across the rows, of the
# row height, so tracks, sites and rows share one origin. Places below are in um from the core's
# lower left corner.
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_sites 6388
set core_rows 623
set core_margin_x 10.08
set core_margin_y 11.34
set track_pitch_x 0.48
set track_pitch_y 0.42
set bank_column_x 20.16
set schedule_column_gap 150.24
set column_bottom 400.0
set channel_rows 21
set pair_gap 4.0
set macro_halo_x 3.84
set macro_halo_y 3.78
set pin_keepout_rows 1
set pinned_rows 3
set cable_stage_width 80.0
set cable_stage_one_share 0.4
# Each pair's first crossbar stage takes about 0.1 mm2 of cells, so its band is made wide enough
# for this cell density. With the select copies' clock gates, 0.5 left the bands' vertical tracks
# short at global route (runs/08_power.rst).
set band_density 0.45
set gap_sites 12
set commit_height 60.0
set schedule_read_width 60.0
set reset_reach 60.0
set reset_pull 0.4

# pins
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set cable_pins_top 380.0
set scan_pins_bottom 420.0
set clock_pins_bottom 1800.0
set ahb_pins_bottom 2000.0

# grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 60.48
set strap_offset 15.12
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
# The placed cells and macros may fill the core from the starting 55% up to 65%, to leave the
# router room.
set start_utilisation 0.55
set placed_utilisation 0.65
# A tie cell serves at most eight loads within 30 um, in bands of four rows.
set tie_fanout 8
set tie_reach 30.0
set tie_band_rows 4
set place_density 0.62
# The seed is fixed, so that runs repeat.
set place_seed 4
set signal_layers Metal2-Metal5
set setup_margin 0.15

# clock tree
# A leaf drives at most 7 sinks, one under the kit's fanout limit of 8, so that a flop added later
# can join it. The trunk is sg13g2_buf_16 on Metal4 and Metal5 at twice the width and spacing,
# where stages of 2.5 to 2.9 mm gave the least delay, 0.13 to 0.14 ns a millimetre, at the slow
# corner (scripts/repeater_spacing.py). The stages are held to 1.2 mm all the same, because a
# single stage over the 2.1 mm to the centre gave the builder a 0.3 ns edge at its root, and it
# then took 8,237 buffers for the tree below.
# The SRAMs lead their registers by about 1 ns, because their address and data hold times reach
# 1.06 ns at the slow corner against about 0.35 ns of clock-to-output. Leaves aim at a slew
# of 0.15 ns, which took 5,600 buffers where the builder's own aim of 84 ps took 6,000 to 8,100
# with 0.3 ns more latency, and where 0.25 ns overflowed the crossbar bands at global route
# (runs/08_power.rst).
set leaf_sinks 7
set clock_skew 0.15
set clock_slew 0.15
set clock_gate_master sg13g2_slgcp_1
set trunk_master sg13g2_buf_16
set trunk_spacing 1200.0
set trunk_inset 10.0
set trunk_layers Metal4-Metal5
set trunk_rule {Metal4:Metal5 *2}
set sram_clock_master sg13g2_buf_4
set sram_clock_lead 1.2
set sram_source_master sg13g2_buf_8
set weak_clock_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set read_clock_delay 0

# deliberate clock offsets, which the clock report measures apart from the balanced registers
# Each SRAM is early against its channel's registers by its lead. The tree takes it at 1.2 ns with
# placement's wires, which routed wires bring to 0.6 to 1.2 ns; 0.8 ns is what the SRAMs' hold
# times need.
set clock_offset_classes {
    {sram_capture {g_capture*.u_capture_bank.u_sram/A_CLK} -1.15 0.35}
    {sram_schedule {g_schedule*.u_sched_mem.u_sram/A_CLK} -1.15 0.35}
}
set hold_margin 0.1
set capture_clock_delay_cell sg13g2_buf_2

# routing
# The repair on extracted wires aims a little above zero, because the fill and the incremental
# route that follow it move a few wires.
set routed_setup_margin 0.03
set routed_hold_margin 0.05

# late changes
# The change stage repairs the alignment broadcast against its reserve with 0.1 ns in hand. Its
# repair times the copied gates' new wires by estimate, which read 34 ps better than their
# extraction after routing on eco1 and left the broadcast under its reserve.
set eco_align_reserve 1.3

# Metal1 carries the rails and the cell pins. Signals use Metal2 to Metal5.
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# scan
# Each flop that synthesis may choose has a scan twin with the same pins plus SCD and SCE.
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_ports 48
set fab_scan_port 47
set max_chain_length 699
