source flow/settings.tcl

read_db $build/2_scan_swap.odb

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The Metal1 rails run parallel to Metal5, so each rail is joined straight to every TopMetal1
# strap that crosses it, by a stacked via. The TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# macro grid
# The SRAMs take their supply on upright Metal4 pins, which Metal5 straps over each macro cross.
define_pdn_grid -name sram_grid -macro -cells [list $bank_master $schedule_master] \
    -voltage_domains CORE
add_pdn_stripe -grid sram_grid -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4.0}]
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/3_grid.odb
