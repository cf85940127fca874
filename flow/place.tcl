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

# raw reset trunk
# The raw reset must reach the synchroniser within one core period of its input budget, from its
# pin on the east edge across the schedule column. Repair's own buffers took 0.58 to 0.79 ns on
# that way (runs/08_power.rst). The buffers that placement put on it are taken out, and repeaters
# at the clock trunk's spacing, on the clock trunk's rule and kept from repair, carry it from the
# pin to the centre of its loads instead. Their nets stay open to repair, which stops on a net
# that it may not touch.
set dbu [$block getDefUnits]
set reset_port [$block findBTerm core_rst_n]
set nets [list [$reset_port getNet]]
set placed_buffers {}
set loads {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend placed_buffers [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        } else {
            lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $placed_buffers]} {
    remove_buffers [get_cells $placed_buffers]
}
set reset_net [$reset_port getNet]
set sum_x 0
set sum_y 0
foreach load $loads {
    lassign $load name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne $reset_net} {
        error "raw reset load $name/$pin is not on the port's net after its buffers are removed"
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
}
set to_x [expr {$sum_x / [llength $loads]}]
set to_y [expr {$sum_y / [llength $loads]}]
set port_box [[lindex [$reset_port getBPins] 0] getBBox]
set from_x [expr {[[$block getCoreArea] xMax] - round($trunk_inset * $dbu)}]
set from_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
set run_x [expr {abs($to_x - $from_x)}]
set stages [expr {int(ceil($length / ($trunk_spacing * $dbu)))}]
create_ndr -name reset_trunk -width $trunk_rule -spacing $trunk_rule
set master [[ord::get_db] findMaster $trunk_master]
set net $reset_net
set repeaters {}
for {set stage 0} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= $run_x} {
        set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
        set y $from_y
    } else {
        set x $to_x
        set y [expr {$from_y + ($to_y > $from_y ? $along - $run_x : $run_x - $along)}]
    }
    set repeater [odb::dbInst_create $block $master reset_trunk_$stage]
    set next [odb::dbNet_create $block reset_trunk_${stage}_reset]
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $next
    $repeater setLocation [expr {round($x) - [$master getWidth] / 2}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    lappend repeaters [$repeater getName]
    if {$net ne $reset_net} {
        assign_ndr -ndr reset_trunk -net [$net getName]
        set_net_routing -layers $trunk_layers [get_nets [$net getName]]
    }
    set net $next
}
foreach load $loads {
    lassign $load name pin
    set iterm [[$block findInst $name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}
detailed_placement
foreach name $repeaters {
    set_dont_touch [get_cells $name]
}
puts [format "raw reset: %d buffers removed, %d repeaters over %.0f um to %d loads" \
    [llength $placed_buffers] [llength $repeaters] [expr {$length / double($dbu)}] [llength $loads]]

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
