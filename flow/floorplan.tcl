source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth/$design.v
link_design $design
read_sdc $flow_sdc

# outline
set core_width [format %.3f [expr {$core_sites * $site_width}]]
set core_height [format %.3f [expr {$core_rows * $row_height}]]
set core_right [format %.3f [expr {$core_margin_x + $core_width}]]
set core_top [format %.3f [expr {$core_margin_y + $core_height}]]
set die_width [format %.3f [expr {$core_right + $core_margin_x}]]
set die_height [format %.3f [expr {$core_top + $core_margin_y}]]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y $core_right $core_top]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro columns
# All SRAM pins lie on the lower edge in R0. Each pair puts an MX macro under an R0 macro, so
# both face the channel between them, and the pairs stand back to back. Every macro edge that
# faces a channel lies on a row boundary, so the channels hold whole rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel_height [expr {$channel_rows * $row_height}]
proc snap_up {value} {
    global row_height core_margin_y
    expr {$core_margin_y + ceil(($value - $core_margin_y) / $row_height - 1e-9) * $row_height}
}

proc place_column {master x} {
    global block column_bottom channel_height core_margin_y
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend macros [$inst getName]
        }
    }
    set macros [lsort -dictionary $macros]
    set height [[[ord::get_db] findMaster $master] getHeight]
    set height [expr {$height / double([$block getDefUnits])}]
    set bottom [expr {$core_margin_y + $column_bottom}]
    foreach {lower upper} $macros {
        set lower_y [expr {[snap_up [expr {$bottom + $height}]] - $height}]
        set upper_y [expr {$lower_y + $height + $channel_height}]
        place_macro -macro_name $lower -location [list $x $lower_y] -orientation MX -exact
        place_macro -macro_name $upper -location [list $x $upper_y] -orientation R0 -exact
        set bottom [expr {$upper_y + $height}]
    }
    return [list [llength $macros] $bottom]
}

set bank_x [expr {$core_margin_x + $bank_column_x}]
lassign [place_column $bank_master $bank_x] bank_count bank_top
set macro_width [expr {[[[ord::get_db] findMaster $schedule_master] getWidth] / double($dbu)}]
set schedule_x [expr {$core_right - $schedule_column_gap - $macro_width}]
set schedule_sites [expr {floor(($schedule_x - $core_margin_x) / $site_width)}]
set schedule_x [expr {$core_margin_x + $schedule_sites * $site_width}]
lassign [place_column $schedule_master $schedule_x] schedule_count schedule_top
puts "bank column: $bank_count macros, top at $bank_top"
puts "schedule column: $schedule_count macros, top at $schedule_top"
if {$schedule_top > $core_top - 300.0} {
    error "the schedule column leaves no transmit band"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
    }
}

# rows
# No rows run under a macro. One row along each pin edge stays free of cells, so that the
# router can reach every SRAM pin on Metal2.
cut_rows -halo_width_x 0 -halo_width_y 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set keepout [expr {round($pin_keepout_rows * $row_height * $dbu)}]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {[$box yMin] - $keepout}]
        set y2 [$box yMin]
    } else {
        set y1 [$box yMax]
        set y2 [expr {[$box yMax] + $keepout}]
    }
    odb::dbBlockage_create $block [$box xMin] $y1 [$box xMax] $y2
}

# registers at the sram pins
# A flop of the SRAM's wrapper that takes a read data bit, or drives an address or control pin,
# stands in the channel in front of its pin, because the read data leaves the macro 5.3 ns after
# the clock at the slow corner. The flops take the free site nearest their pin in the rows next to
# the kept-out row, and each leaves room for its scan twin.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set keepout [expr {round($pin_keepout_rows * $row_height * $dbu)}]
set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [[$row getBBox] yMin] [$row getOrient]
}

proc is_flop {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}
}

set pinned 0
set readers {}
set shared_registers {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set wrapper [string range [$macro getName] 0 [string last . [$macro getName]]]
    set fronts {}
    set taken {}
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set flop ""
        if {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[[$load getMTerm] getName] eq "D" && [is_flop [$load getInst]]} {
                    set flop [$load getInst]
                }
            }
        } else {
            set driver [$net getFirstOutput]
            if {$driver ne "NULL" && [[$driver getMTerm] getName] eq "Q" && [is_flop [$driver getInst]]} {
                set flop [$driver getInst]
                set outside [expr {[string first $wrapper [$flop getName]] != 0}]
                if {$outside && [[$macro getMaster] getName] eq $bank_master} {
                    dict set shared_registers $flop 1
                }
            }
        }
        if {$flop ne "" && [string first $wrapper [$flop getName]] == 0 && ![dict exists $taken $flop]} {
            dict set taken $flop 1
            lappend fronts [list [[$iterm getBBox] xCenter] $flop]
            if {[$iterm isOutputSignal]} {
                dict lappend readers [$macro getName] $flop
            }
        }
    }
    set box [$macro getBBox]
    set rows {}
    set free {}
    for {set row 0} {$row < $pinned_rows} {incr row} {
        if {[$macro getOrient] eq "R0"} {
            lappend rows [expr {[$box yMin] - $keepout - ($row + 1) * $row_dbu}]
        } else {
            lappend rows [expr {[$box yMax] + $keepout + $row * $row_dbu}]
        }
        lappend free [$box xMin]
    }
    foreach entry [lsort -integer -index 0 $fronts] {
        lassign $entry pin_x flop
        set twin [[ord::get_db] findMaster [dict get $scan_twins [[$flop getMaster] getName]]]
        set width [$twin getWidth]
        set target [expr {($pin_x - $width / 2) / $site_dbu * $site_dbu}]
        set best 0
        for {set row 1} {$row < $pinned_rows} {incr row} {
            if {[lindex $free $row] < [lindex $free $best]} {
                set best $row
            }
        }
        set x [expr {max([lindex $free $best], $target)}]
        if {$x + $width > [$box xMax]} {
            error "no room in front of [$macro getName] for [$flop getName]"
        }
        set y [lindex $rows $best]
        $flop setOrient [dict get $row_orients $y]
        $flop setLocation $x $y
        $flop setPlacementStatus LOCKED
        lset free $best [expr {$x + $width}]
        incr pinned
    }
}
puts "flops at sram pins: $pinned"

# crossbar at the channel mouths
# Each register of the first crossbar stage picks from one bank pair, so it stands at the east
# mouth of that pair's channel, with the logic that feeds it from that pair alone. The registers
# that one bank's output reaches are that pair's.
proc add_region {name x1 y1 x2 y2 members} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    foreach inst $members {
        $region addInst $inst
    }
    return [llength $members]
}

set banks {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] eq $bank_master} {
        lappend banks [$macro getName]
    }
}
set pairs [lsort -dictionary $banks]
set mouth_registers {}
set mouth_logic {}
set logic_pairs {}
set pair 0
foreach {lower upper} $pairs {
    set reader [lindex [dict get $readers $lower] 0]
    set output [get_pins -of_objects [get_cells [$reader getName]] -filter "direction == output"]
    set registers {}
    set ends {}
    foreach cell [get_fanout -from $output -endpoints_only -only_cells] {
        lappend registers [sta::sta_to_db_inst $cell]
        lappend ends [get_pins -of_objects $cell -filter "name == D"]
    }
    dict set mouth_registers $pair $registers
    foreach cell [get_fanin -to $ends -only_cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
            dict lappend mouth_logic $pair $inst
            dict incr logic_pairs $inst
        }
    }
    incr pair
}

set mouth [expr {round($mouth_width * $dbu)}]
set pair 0
foreach {lower upper} $pairs {
    set members [dict get $mouth_registers $pair]
    foreach inst [dict get $mouth_logic $pair] {
        if {[dict get $logic_pairs $inst] == 1} {
            lappend members $inst
        }
    }
    set lower_box [[$block findInst $lower] getBBox]
    set upper_box [[$block findInst $upper] getBBox]
    set count [add_region "mouth_$pair" [$lower_box xMax] [$lower_box yMin] \
        [expr {[$lower_box xMax] + $mouth}] [$upper_box yMax] $members]
    puts "mouth of $lower and $upper: $count cells"
    if {$pair == 0} {
        set column_bottom_y [$lower_box yMin]
    }
    set column_top_y [$upper_box yMax]
    set column_right_x [$upper_box xMax]
    incr pair
}

# The select registers of the first crossbar stage stand in a strip beside the mouths, because
# every select bit reaches the same lane in all six pairs. They are the registers outside the
# banks that feed the first pair's crossbar registers.
set ends {}
foreach inst [dict get $mouth_registers 0] {
    lappend ends [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
}
set wrappers [lmap bank $banks {string range $bank 0 [string last . $bank]}]
set selects {}
foreach cell [get_fanin -to $ends -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set in_bank 0
    foreach wrapper $wrappers {
        if {[string first $wrapper [$inst getName]] == 0} {
            set in_bank 1
        }
    }
    if {!$in_bank && [$inst getRegion] eq "NULL"} {
        lappend selects $inst
    }
}
set strip_x1 [expr {$column_right_x + $mouth}]
set strip_x2 [expr {$strip_x1 + round($select_strip_width * $dbu)}]
set count [add_region select_strip $strip_x1 $column_bottom_y $strip_x2 $column_top_y $selects]
puts "select strip: $count registers"

# The commit word register feeds the data pins of all twelve banks and takes its word from the
# whole receive band, so it stands at the foot of the bank column, between the column's west edge
# and the middle of the core, where the bus turns up into the channels.
set commit_y2 $column_bottom_y
set commit_y1 [expr {$commit_y2 - round($commit_height * $dbu)}]
set commit_x2 [expr {round(($core_margin_x + $core_right) / 2.0 * $dbu)}]
set count [add_region commit_foot $column_right_x $commit_y1 $commit_x2 $commit_y2 \
    [dict keys $shared_registers]]
puts "commit registers: $count"

# The reset synchroniser stands at the centre of the core, as the root of the reset tree, so
# that the synchronised reset reaches every flop within one core period. The raw input has the
# same period from its pin.
set reset_port [$block findBTerm core_rst_n]
set synchroniser {}
foreach iterm [[$reset_port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend synchroniser [$iterm getInst]
    }
}
set centre_x [expr {round(($core_margin_x + $core_right) / 2.0 * $dbu)}]
set centre_y [expr {round(($core_margin_y + $core_top) / 2.0 * $dbu)}]
set reach [expr {round($reset_reach * $dbu)}]
set count [add_region reset_synchroniser [expr {$centre_x - $reach}] [expr {$centre_y - $reach}] \
    [expr {$centre_x + $reach}] [expr {$centre_y + $reach}] $synchroniser]
puts "reset synchroniser: $count flops"

# The second cable stage stands at the east edge, because the 3.1 ns output budget leaves under
# 3 ns for the clock tree, the flop and the wire to the pins.
set stage_two {}
foreach bterm [$block getBTerms] {
    if {[string match {cable_out_*} [$bterm getName]]} {
        set driver [[$bterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
            lappend stage_two [$driver getInst]
        }
    }
}
set cable_x1 [expr {round(($core_right - $cable_stage_width) * $dbu)}]
set cable_y1 [expr {round(($core_margin_y + 10.0) * $dbu)}]
set cable_x2 [expr {round($core_right * $dbu)}]
set cable_y2 [expr {round(($core_margin_y + $cable_pins_top) * $dbu)}]
set count [add_region cable_stage_two $cable_x1 $cable_y1 $cable_x2 $cable_y2 $stage_two]
if {$count != 193} {
    error "found $count flops of the second cable stage"
}

# pins
# Ports are spread evenly over their stretch of edge, in bus order, so that the logic of each
# pin lines up behind it.
suppress_message PPL 70
proc spread_pins {ports side from to} {
    global die_width die_height pin_layer_vertical pin_layer_horizontal
    set count [llength $ports]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $side {
            south { set location [list $along 0]; set layer $pin_layer_vertical }
            north { set location [list $along $die_height]; set layer $pin_layer_vertical }
            west { set location [list 0 $along]; set layer $pin_layer_horizontal }
            east { set location [list $die_width $along]; set layer $pin_layer_horizontal }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set left [expr {$core_margin_x + 10.0}]
set bottom [expr {$core_margin_y + 10.0}]
set right [expr {$core_right - 10.0}]
set top [expr {$core_top - 10.0}]
set cable_top [expr {$core_margin_y + $cable_pins_top}]
set scan_bottom [expr {$core_margin_y + $scan_pins_bottom}]
set clock_bottom [expr {$core_margin_y + $clock_pins_bottom}]
set ahb_bottom [expr {$core_margin_y + $ahb_pins_bottom}]
spread_pins [concat [bus rx_data 96] rx_strobe] south $left $right
spread_pins [concat [bus tx_data 96] tx_strobe] north $left $right
spread_pins [concat [bus cable_in_data 192] cable_in_valid] west $bottom $cable_top
spread_pins [concat [bus cable_out_data 192] cable_out_valid] east $bottom $cable_top
spread_pins [concat test_mode scan_en [bus scan_in 48]] west $scan_bottom $top
spread_pins [bus scan_out 48] east $scan_bottom $clock_bottom
spread_pins {frame_sync core_rst_n core_clk fab_rst_n fab_clk} east $clock_bottom $ahb_bottom
set ahb_ports {}
foreach port [get_ports ahb_*] {
    lappend ahb_ports [get_name $port]
}
spread_pins [lsort -dictionary $ahb_ports] east $ahb_bottom $top

write_db $build/1_floorplan.odb
