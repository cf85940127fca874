source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/5_scan_stitch.odb
read_sdc $flow_sdc
set_corner_rc
set_routing_layers -signal $signal_layers

# settings of the layout tool's own
if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

# The crossbar stripes have served once the cells are spread. Repair buffers may then stand
# anywhere in the bands, because a buffer tree that crosses a band, such as the reset's, would
# otherwise be squeezed into the gaps between the stripes.
set block [ord::get_db_block]
foreach region [$block getRegions] {
    if {[string match x1_* [$region getName]]} {
        odb::dbRegion_destroy $region
    }
}

# repair
# Constants get tie cells among their loads before any repair, so that no constant net is long
# enough to be buffered.
source flow/constants.tcl
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
source flow/report_ties.tcl

write_db $build/6_place.odb
write_def $build/6_place.def
