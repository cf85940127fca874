# core clock tree
# The trunk from the east pin to the centre of the sinks is placed here, the tree builder balances
# everything below the centre, gated branches included, and the SRAMs then take their clock from
# a level of that tree chosen for their lead.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_net [[$block findBTerm core_clk] getNet]
set tree_cells {}
set buffer_count 0

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc new_buffer {master_name prefix x y input_net} {
    set master [[ord::get_db] findMaster $master_name]
    set name ${prefix}_$::buffer_count
    incr ::buffer_count
    set inst [odb::dbInst_create $::block $master $name]
    set net [odb::dbNet_create $::block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm X] connect $net
    set half_width [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {round($x * $::dbu) - $half_width}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $name
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
}

# clock gates with their registers
# Synthesis placed the gates near their enables. Each moves to the centre of the registers that it
# drives, so that its gated net, which toggles only when the gate opens, carries the long wires.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} {
        error "clock gate [$inst getName] drives nothing"
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    incr moved
}
detailed_placement
puts "core clock: $moved clock gates moved to their registers"

# sinks
# The centre is the mean place of the registers, a gate counting with those behind it. The SRAM
# clock pins are taken off the net until the tree stands.
set total 0.0
set sum_x 0.0
set sum_y 0.0
set sinks {}
set sram_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend sram_pins $iterm
        continue
    }
    lappend sinks $iterm
    set weight 1
    if {[$master getName] eq $clock_gate_master} {
        set weight [expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
    }
    lassign [$inst getLocation] x y
    set total [expr {$total + $weight}]
    set sum_x [expr {$sum_x + [um $x] * $weight}]
    set sum_y [expr {$sum_y + [um $y] * $weight}]
}
foreach iterm $sram_pins {
    $iterm disconnect
}
set centre_x [expr {$sum_x / $total}]
set centre_y [expr {$sum_y / $total}]
puts [format "core clock: %d sinks, %d SRAM clock pins, centre at %.1f %.1f um" \
    [llength $sinks] [llength $sram_pins] $centre_x $centre_y]

# trunk from the east pin to the centre
# Repeaters stand at the trunk spacing, first along the pin's row and then up or down.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [expr {[um [[$block getCoreArea] xMax]] - $trunk_inset}]
set start_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set net [output_net [new_buffer $trunk_master clock_trunk $start_x $start_y $port_net]]
set length [expr {abs($centre_x - $start_x) + abs($centre_y - $start_y)}]
set stages [expr {int(ceil($length / $trunk_spacing))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    set run_x [expr {abs($centre_x - $start_x)}]
    if {$along <= $run_x} {
        set x [expr {$start_x - $along}]
        set y $start_y
    } else {
        set x $centre_x
        set rest [expr {$along - $run_x}]
        set y [expr {$start_y + ($centre_y > $start_y ? $rest : -$rest)}]
    }
    set net [output_net [new_buffer $trunk_master clock_trunk $x $y $net]]
}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
}
puts [format "core clock: trunk of %d stages over %.0f um" [expr {$stages + 1}] $length]

# wide wires on the trunk, kept through the tree build
create_ndr -name clock_trunk -width $trunk_rule -spacing $trunk_rule
foreach name $tree_cells {
    set_dont_touch [get_cells $name]
    set trunk_net [[output_net [$block findInst $name]] getName]
    if {$trunk_net ne [$net getName]} {
        assign_ndr -ndr clock_trunk -net $trunk_net
        set_net_routing -layers $trunk_layers [get_nets $trunk_net]
    }
}

# tree below the centre
clock_tree_synthesis -sink_clustering_size $leaf_sinks -max_skew $clock_skew -max_slew $clock_slew

# sram clocks
# Each SRAM takes its clock through one buffer from the first net up its channel's tree that
# leads the channel's registers by sram_clock_lead, and that keeps a load to spare with it. A weak driver of
# that net is made stronger, since the builder sized it for its loads without the SRAM's. The SRAMs'
# address and data hold times (near 1 ns at the slow corner) need that lead, and the read data get
# it back against the period.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach iterm $sram_pins {
    set macro [$iterm getInst]
    set registers {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$macro getName]/A_DOUT*]] \
            -filter "direction == input"] {
        set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
        if {[llength $clock_pin] == 1} {
            lappend registers $clock_pin
        }
    }
    if {![llength $registers]} {
        error "no read registers found at [$macro getName]"
    }
    set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # up the tree from the first read register, keeping the clock's sense through inverters
    set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [lindex $registers 0]] \
        -filter "direction == output"]
    set inverted 0
    set source ""
    while {[llength $driver_pin] == 1} {
        set cell [get_cells -of_objects $driver_pin]
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {![llength $input]} {
            break
        }
        if {[string match sg13g2_inv_* [get_property $cell ref_name]]} {
            set inverted [expr {!$inverted}]
        }
        set arrival [get_property $input arrival_max_rise]
        set input_net [[[sta::sta_to_db_inst $cell] findITerm A] getNet]
        set loads [expr {[llength [$input_net getITerms]] - 1}]
        if {!$inverted && $mean - $arrival >= $sram_clock_lead && $loads < $leaf_sinks} {
            set source $input_net
            break
        }
        set driver_pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    }
    if {$source eq ""} {
        error "no net leads the registers of [$macro getName] by $sram_clock_lead ns"
    }
    lassign [$iterm getAvgXY] found x y
    set source_driver [[$source getFirstOutput] getInst]
    if {[lsearch -exact $weak_clock_masters [[$source_driver getMaster] getName]] >= 0} {
        $source_driver swapMaster [[ord::get_db] findMaster $sram_source_master]
        set_dont_touch [get_cells [$source_driver getName]]
    }
    set sram_buffer [new_buffer $sram_clock_master clock_sram [um $x] [um $y] $source]
    $iterm connect [output_net $sram_buffer]
    set_dont_touch [get_cells [$sram_buffer getName]]
    puts [format "core clock: %s clocked from %s, %.3f ns ahead of %d read registers" \
        [$macro getName] [$source getName] [expr {$mean - $arrival}] [llength $registers]]
}
puts "core clock: [llength $tree_cells] cells placed by the project's script"
