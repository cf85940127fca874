# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set top piddock_tdm
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
file mkdir $out_dir

set_thread_count 8

# slow corner, standard cells first for the units
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_views/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# wires from the process rather than the library's wire load model
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Scan flops are swapped in after the floorplan, so synthesis must not use them as enable flops.
# The other barred cells are tri-states, delay cells, a clock gate without test enable, a bus
# keeper and the antenna diode, which the logic never needs.
set_dont_use {sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_antennanp}

# Each constant output gets a tie cell of its own, so that the scan stitch can remove the ties of
# the scan_out ports one by one.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $rtl_files
link_design $top

# the instantiated clock gates stay, even where one is always enabled
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
set_dont_touch $clock_gates

# Synchroniser instances are listed for the scan stitch, because the flat netlist no longer
# names modules. Their instance names are read from the sources and matched against the
# instances of the linked design.
set sync_modules {}
foreach file $rtl_files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set pattern {\m(tdm_sync|tdm_reset_sync)\s*(?:#\s*\([^;]*?\)\s*)?([A-Za-z_]\w*)\s*\(}
    foreach {match module instance} [regexp -all -inline $pattern $text] {
        dict set sync_modules $instance $module
    }
}
set channel [open $out_dir/synchronisers.txt w]
dict for {leaf module} $sync_modules {
    foreach cell [get_cells -quiet -hierarchical *$leaf] {
        set name [get_full_name $cell]
        if {[lindex [split $name .] end] eq $leaf && [get_property $cell is_hierarchical]} {
            puts $channel "$name $module"
        }
    }
}
close $channel

read_sdc -read_dir /opt/signoff constraints/piddock_tdm.sdc

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
write_cell_counts -netlist $out_dir/$top.v -top $top $out_dir/cell_counts.txt

# logic cells leave out buffers and tie cells
set all_cells 0
set logic_cells 0
set flops 0
set gates 0
set channel [open $out_dir/cell_counts.txt]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\d+)\s+[0-9.]+\s+(sg13g2_\S+|RM_\S+)\s*$} $line -> count cell]} {
        continue
    }
    incr all_cells $count
    if {![regexp {^sg13g2_(buf|tiehi|tielo)} $cell]} {
        incr logic_cells $count
    }
    if {[regexp {^sg13g2_s?dfr} $cell]} {
        incr flops $count
    }
    if {$cell eq "sg13g2_slgcp_1"} {
        incr gates $count
    }
}
close $channel
set summary [open $out_dir/summary.txt w]
puts $summary "logic_cells $logic_cells"
puts $summary "all_cells $all_cells"
puts $summary "flops $flops"
puts $summary "clock_gates $gates"
close $summary
if {$gates != [llength $clock_gates]} {
    error "synthesis kept $gates of [llength $clock_gates] clock gates"
}
