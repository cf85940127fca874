source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $layout_synth/$design.v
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
# both face the channel between them, and the pairs stand back to back with a gap, because
# the SRAMs' buried n-layers must stay 3.2 um apart (rule NBL.c). Every macro edge that faces
# a channel lies on a row boundary, so the channels hold whole rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set channel_height [expr {$channel_rows * $row_height}]
proc snap_up {value} {
    global row_height core_margin_y
    expr {$core_margin_y + ceil(($value - $core_margin_y) / $row_height - 1e-9) * $row_height}
}

proc place_column {master x} {
    global block column_bottom channel_height core_margin_y pair_gap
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
        set bottom [expr {$upper_y + $height + $pair_gap}]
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
# No rows run under a macro. Rows stop a halo short of a macro's sides and ends, because a
# cell's n-well must stay 1.8 um from the SRAM's (rule NW.b1) and 2.2 um from its buried
# n-layer (NBL.d), and a Metal1 rail on the macro's edge would touch its Metal1 obstruction.
# The row along each pin edge is left out as well, so that the router can reach every SRAM pin
# on Metal2.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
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

# Each channel is kept free of other cells for global placement, its pin rows too, because every
# cell put there adds a wire through the channel's mouth, which the read data, write data and
# address nets already fill. Left open, the pin rows drew lane and ratio registers to the far end
# of the bank channels (run 04). The blockages are soft, so that clock and repair buffers can still
# stand next to the pin registers. Hard blockages left more overflow at the mouths (649 gcells
# against 365), since those buffers then crowded the pin rows.
set channel_dbu [expr {round($channel_height * $dbu)}]
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock] || [$macro getOrient] ne "MX"} {
        continue
    }
    set box [$macro getBBox]
    set blockage [odb::dbBlockage_create $block [$box xMin] [$box yMax] \
        [$box xMax] [expr {[$box yMax] + $channel_dbu}]]
    $blockage setSoft
}

# The strip between the core's west edge and the bank column takes no cells either. Cells placed
# there drew north-south nets along it, the only vertical way past the column on that side.
set column_boxes [lmap macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $bank_master} {
        continue
    }
    $macro getBBox
}]
set strip_x2 [tcl::mathfunc::min {*}[lmap box $column_boxes {$box xMin}]]
set strip_y1 [tcl::mathfunc::min {*}[lmap box $column_boxes {$box yMin}]]
set strip_y2 [tcl::mathfunc::max {*}[lmap box $column_boxes {$box yMax}]]
set core_box [$block getCoreArea]
set blockage [odb::dbBlockage_create $block [$core_box xMin] $strip_y1 $strip_x2 $strip_y2]
$blockage setSoft

# crossbar bands
# Each bank pair's first crossbar stage (its select copy, the 48 picks and their registers) fills a
# band east of the pair, as tall as the pair. Each lane's pick takes one stripe of the band, lane 0
# at the west, so that the pair's 128 data bits run east along the band past every stripe and the
# select and decode wiring stays inside its stripe. Stripe l of every pair stands at the same x,
# so lane l's select bits run straight up the column. Cells that several lanes share, such as the
# data buffers, are left free.
# The placer keeps other cells out of a region, so a free gap is left west of every second
# stripe. The data buffers, which repair adds outside any region, stand in these gaps along the
# bus, and not in the channel or beyond the band's east end.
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

proc placed_master {inst} {
    global scan_twins
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    return $master
}

set banks {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] eq $bank_master} {
        lappend banks [$macro getName]
    }
}
set pairs [lsort -dictionary $banks]
set lanes 48
set select_width 7
set band_area 0.0
set widest_sites 0
for {set pair 0} {$pair < [llength $pairs] / 2} {incr pair} {
    set prefix "u_crossbar.g_pair\\\[$pair\\\]"
    set owners {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set pick [get_cells "$prefix.pick_q\\\[$lane\\\]*"]
        if {[llength $pick] != 1} {
            error "pair $pair lane $lane has [llength $pick] pick registers"
        }
        set stripe_cells($pair,$lane) [list [sta::sta_to_db_inst $pick]]
        for {set bit 0} {$bit < $select_width} {incr bit} {
            set select [get_cells "$prefix.g_lane\\\[$lane\\\].select_q\\\[$bit\\\]*"]
            if {[llength $select] != 1} {
                error "pair $pair lane $lane has no select register $bit"
            }
            lappend stripe_cells($pair,$lane) [sta::sta_to_db_inst $select]
        }
        set gate [get_cells "$prefix.g_lane\\\[$lane\\\].u_select_gate.*"]
        if {[llength $gate] != 1} {
            error "pair $pair lane $lane has [llength $gate] select clock gates"
        }
        lappend stripe_cells($pair,$lane) [sta::sta_to_db_inst $gate]
        foreach cell [get_fanin -to [get_pins -of_objects $pick -filter "name == D"] -only_cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[$inst findITerm CLK] eq "NULL" && ![[$inst getMaster] isBlock]} {
                dict lappend owners $inst $lane
            }
        }
    }
    dict for {inst owner} $owners {
        if {[llength $owner] == 1} {
            lappend stripe_cells($pair,$owner) $inst
        }
    }
    for {set lane 0} {$lane < $lanes} {incr lane} {
        foreach inst $stripe_cells($pair,$lane) {
            set master [placed_master $inst]
            set band_area [expr {$band_area + double([$master getWidth]) * [$master getHeight]}]
            set widest_sites [expr {max($widest_sites, [$master getWidth] / $site_dbu + 1)}]
        }
    }
}

set lower_box [[$block findInst [lindex $pairs 0]] getBBox]
set upper_box [[$block findInst [lindex $pairs end]] getBBox]
set column_bottom_y [$lower_box yMin]
set column_top_y [$upper_box yMax]
set column_right_x [$upper_box xMax]
set band_height [expr {double($column_top_y - $column_bottom_y) / ([llength $pairs] / 2)}]
set stripe_sites [expr {int(ceil($band_area / ([llength $pairs] / 2) / $lanes \
    / $band_height / $band_density / $site_dbu))}]
set stripe_sites [expr {max($stripe_sites, $widest_sites)}]
set stripe [expr {$stripe_sites * $site_dbu}]
set gap [expr {$gap_sites * $site_dbu}]
set band_x1 [expr {$core_margin_x * $dbu + ceil(($column_right_x - $core_margin_x * $dbu) \
    / double($site_dbu)) * $site_dbu}]
set band_x1 [expr {round($band_x1)}]
puts [format "crossbar bands: %d um2 of cells a pair, stripes %.2f um wide, bands end at %.2f um" \
    [expr {round($band_area / [llength $pairs] * 2 / $dbu / $dbu)}] [expr {$stripe / double($dbu)}] \
    [expr {($band_x1 + $lanes * $stripe + $lanes / 2 * $gap) / double($dbu)}]]
set pair 0
foreach {lower upper} $pairs {
    set y1 [[[$block findInst $lower] getBBox] yMin]
    set y2 [[[$block findInst $upper] getBBox] yMax]
    set count 0
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set x1 [expr {$band_x1 + $lane * $stripe + ($lane / 2 + 1) * $gap}]
        incr count [add_region "x1_${pair}_$lane" $x1 $y1 [expr {$x1 + $stripe}] $y2 \
            $stripe_cells($pair,$lane)]
    }
    puts "band of $lower and $upper: $count cells"
    incr pair
}

# The commit word register feeds the data pins of all twelve banks and takes its word from the
# whole receive band, so it stands at the foot of the bank column, between the column's west edge
# and the middle of the core, where the bus turns up into the channels.
set commit_y2 $column_bottom_y
set commit_y1 [expr {$commit_y2 - round($commit_height * $dbu)}]
set commit_x2 [expr {round(($core_margin_x + $core_right) / 2.0 * $dbu)}]
set count [add_region commit_foot $column_right_x $commit_y1 $commit_x2 $commit_y2 \
    [dict keys $shared_registers]]
puts "commit registers: $count"

# The reset synchroniser stands near the centre, just east of the crossbar bands, as the root of
# the reset tree, so that the synchronised reset reaches every flop within one core period. The
# raw input has the same period from its pin on the east edge, which it missed by up to 0.16 ns
# at the centre (run 06), while the tree kept over 1 ns. So the synchroniser is moved part of the
# way toward the pin, and stops west of the schedule column and its read-back strip.
set reset_port [$block findBTerm core_rst_n]
set synchroniser {}
foreach iterm [[$reset_port getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        lappend synchroniser [$iterm getInst]
    }
}
set centre_x [expr {round(($core_margin_x + $core_right) / 2.0 * $dbu)}]
set centre_x [expr {max($centre_x, $band_x1 + $lanes * $stripe + $lanes / 2 * $gap + round($reset_reach * $dbu))}]
set centre_y [expr {round(($core_margin_y + $core_top) / 2.0 * $dbu)}]
set pin_x [expr {round($die_width * $dbu)}]
set pin_y [expr {round(($core_margin_y + ($clock_pins_bottom + $ahb_pins_bottom) / 2.0) * $dbu)}]
set centre_x [expr {round($centre_x + $reset_pull * ($pin_x - $centre_x))}]
set centre_x [expr {min($centre_x, round(($schedule_x - $macro_halo_x - $schedule_read_width \
    - 2 * $reset_reach) * $dbu))}]
set centre_y [expr {round($centre_y + $reset_pull * ($pin_y - $centre_y))}]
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

# The first cable stage stands in a strip across the corridor at two fifths of the width. The
# 3.4 ns input budget leaves about 2.3 ns for the wire from the west pins, and the stage-to-stage
# path has a whole cycle for the rest of the width. Left free, some of its flops went far east
# and missed the input budget.
set stage_one {}
foreach bterm [$block getBTerms] {
    if {[string match {cable_in_*} [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [is_flop [$iterm getInst]]} {
                lappend stage_one [$iterm getInst]
            }
        }
    }
}
set stage_one_x [expr {$core_margin_x + $cable_stage_one_share * ($core_right - $core_margin_x)}]
set cable_x1 [expr {round(($stage_one_x - $cable_stage_width / 2) * $dbu)}]
set cable_x2 [expr {round(($stage_one_x + $cable_stage_width / 2) * $dbu)}]
set count [add_region cable_stage_one $cable_x1 $cable_y1 $cable_x2 $cable_y2 $stage_one]
if {$count != 193} {
    error "found $count flops of the first cable stage"
}

# schedule read-back
# The AHB read-back takes 32 bits out of the 640-bit schedule entry, so its mux gathers the read
# data of all ten SRAMs. Left free, it stood at the mouth of the middle schedule channel, which
# overflowed (run 04). Its cells are kept in a strip along the column's west side, where the data
# of each channel come out.
proc source_kinds {net} {
    global kinds_of
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return {}
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        if {[string match {g_schedule*data_q*} $name]} {
            return schedule
        } elseif {[string match {u_ahb.*} $name]} {
            return request
        }
        return other
    }
    if {[dict exists $kinds_of $name]} {
        return [dict get $kinds_of $name]
    }
    dict set kinds_of $name {}
    set kinds {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set kinds [lsort -unique [concat $kinds [source_kinds [$iterm getNet]]]]
        }
    }
    dict set kinds_of $name $kinds
    return $kinds
}
set kinds_of [dict create]
set read_registers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] u_ahb.u_regs.rsp_rdata*]
foreach name $read_registers {
    set data_pin [[$block findInst $name] findITerm D]
    if {$data_pin ne "NULL" && [$data_pin getNet] ne "NULL"} {
        source_kinds [$data_pin getNet]
    }
}
set read_mux {}
dict for {name kinds} $kinds_of {
    if {"schedule" in $kinds && "other" ni $kinds} {
        lappend read_mux [$block findInst $name]
    }
}
set schedule_boxes [lmap macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $schedule_master} {
        continue
    }
    $macro getBBox
}]
set read_x2 [expr {[tcl::mathfunc::min {*}[lmap box $schedule_boxes {$box xMin}]] \
    - round($macro_halo_x * $dbu)}]
set read_x1 [expr {$read_x2 - round($schedule_read_width * $dbu)}]
set read_y1 [tcl::mathfunc::min {*}[lmap box $schedule_boxes {$box yMin}]]
set read_y2 [tcl::mathfunc::max {*}[lmap box $schedule_boxes {$box yMax}]]
set count [add_region schedule_read $read_x1 $read_y1 $read_x2 $read_y2 $read_mux]
puts "schedule read-back cells in the strip: $count"
if {$count == 0} {
    error "no schedule read-back mux found behind u_ahb.u_regs.rsp_rdata"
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
