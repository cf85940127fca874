# openroad -exit scripts/check_floorplan.tcl, with the layout in CHECK_DEF (default: the placed DEF)
# Exits 1 when a target is missed and 2 when the check cannot run.
if {[catch {
    source flow/settings.tcl
    set def_file $build/6_place.def
    if {[info exists ::env(CHECK_DEF)]} {
        set def_file $::env(CHECK_DEF)
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_def $def_file
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set synchronisers [open $layout_synth/synchronisers.txt]
    set sync_instances [lmap {instance module} [read $synchronisers] {set instance}]
    close $synchronisers
} message]} {
    puts "check_floorplan: cannot run: $message"
    exit 2
}

set misses 0
proc miss {text} {
    global misses
    puts "MISS $text"
    incr misses
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

proc middle {box axis} {
    expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2}
}

proc plain {name} {
    string map {\\ ""} $name
}

set checks [catch {

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set planned_width [expr {$core_sites * $site_width}]
set planned_height [expr {$core_rows * $row_height}]
if {abs($core_width - $planned_width) > 0.01 || abs($core_height - $planned_height) > 0.01} {
    miss "core is $core_width x $core_height um, the settings give $planned_width x $planned_height"
}
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.2 || $aspect > 1.4} {
    miss "core aspect ratio [format %.3f $aspect] is not about 1.3"
}

# utilisation
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend flops $inst
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        miss "[plain [$inst getName]] is not placed"
    }
}
set utilisation [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "utilisation %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilisation}] $cell_area $macro_area]
if {$utilisation < $start_utilisation || $utilisation > $placed_utilisation} {
    miss [format "utilisation %.1f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilisation}] \
        [expr {100 * $start_utilisation}] [expr {100 * $placed_utilisation}]]
}

# macros
# Both columns stack pairs from the bottom: an MX macro, the channel, an R0 macro, all three in
# line, and the next pair close above.
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach master [list $bank_master $schedule_master] side {west east} {
    set column {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master} {
            lappend column [list [[$inst getBBox] yMin] $inst]
        }
    }
    set column [lmap entry [lsort -integer -index 0 $column] {lindex $entry 1}]
    if {![llength $column] || [llength $column] % 2} {
        miss "$master has [llength $column] instances, not whole pairs"
        continue
    }
    set x [[[lindex $column 0] getBBox] xMin]
    set previous_top ""
    foreach {lower upper} $column {
        foreach inst [list $lower $upper] orient {MX R0} {
            if {[$inst getOrient] ne $orient} {
                miss "[plain [$inst getName]] is [$inst getOrient], its place in the pair asks $orient"
            }
            if {[[$inst getBBox] xMin] != $x} {
                miss "[plain [$inst getName]] is out of its column"
            }
            set centre [middle [$inst getBBox] x]
            if {($side eq "west") != ($centre < $core_middle)} {
                miss "[plain [$inst getName]] is not in the $side column"
            }
        }
        set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        if {$channel < 60.0 || $channel > 80.0} {
            miss [format "channel under %s is %.2f um, not 60 to 80" [plain [$upper getName]] $channel]
        }
        if {$previous_top ne ""} {
            set gap [um [expr {[[$lower getBBox] yMin] - $previous_top}]]
            # buried n-layers of two SRAMs stay 3.2 um apart (rule NBL.c)
            if {$gap < 3.2 || $gap > $pair_gap + $row_height} {
                miss [format "pairs below %s stand %.2f um apart, not 3.2 to %.2f" [plain [$lower getName]] \
                    $gap [expr {$pair_gap + $row_height}]]
            }
        }
        set previous_top [[$upper getBBox] yMax]
    }
}

# keep-outs
# No cell overlaps a macro or a placement blockage, and no supply strap on Metal5 leaves the
# macro columns, so the cable corridor and the channel mouths stay free of it. The short pieces
# of Metal5 in the stacked vias down to the rails are no straps, and a strap may reach past a
# macro's side onto a TopMetal1 strap that crosses that side.
set keepouts {}
foreach inst $macros {
    lappend keepouts [list [$inst getBBox] [plain [$inst getName]]]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [list [$blockage getBBox] "blockage [$blockage getId]"]
    }
}
set bin_size [expr {100 * $dbu}]
set bins {}
foreach keepout $keepouts {
    set box [lindex $keepout 0]
    for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
        for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
            dict lappend bins "$bx,$by" $keepout
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set key "[expr {[middle $box x] / $bin_size}],[expr {[middle $box y] / $bin_size}]"
    if {![dict exists $bins $key]} {
        continue
    }
    foreach keepout [dict get $bins $key] {
        lassign $keepout area label
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin]
                && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            miss "[plain [$inst getName]] overlaps $label"
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "Metal5"} {
                continue
            }
            if {max([$wire getDX], [$wire getDY]) < 10 * $dbu} {
                continue
            }
            set over 0
            set reach [expr {round($strap_width * $dbu)}]
            foreach inst $macros {
                set box [$inst getBBox]
                if {[$wire xMin] >= [$box xMin] - $reach && [$wire xMax] <= [$box xMax] + $reach
                        && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    set over 1
                }
            }
            if {!$over} {
                miss "a Metal5 strap of [$net getName] at ([um [$wire xMin]], [um [$wire yMin]]) leaves the macros"
            }
        }
    }
}

# pin sides
set core_y [um [$core yMin]]
set sides {
    rx_* south {}
    tx_* north {}
    cable_in_* west lower
    cable_out_* east lower
    frame_sync east {}
    ahb_* east upper
    core_clk east {}
    fab_clk east {}
    core_rst_n east {}
    fab_rst_n east {}
    test_mode west {}
    scan_en west {}
    scan_in* west {}
    scan_out* east {}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    miss "supply port $name has a pin on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set side ""
    foreach {pattern wanted part} $sides {
        if {[string match $pattern $name]} {
            set side $wanted
            break
        }
    }
    if {$side eq ""} {
        miss "port $name has no side"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        miss "port $name has no pin"
        continue
    }
    foreach pin $pins {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
                miss "port $name has a pin on $layer"
            }
            switch $side {
                south { set on [expr {[$box yMin] == [$die yMin]}] }
                north { set on [expr {[$box yMax] == [$die yMax]}] }
                west { set on [expr {[$box xMin] == [$die xMin]}] }
                east { set on [expr {[$box xMax] == [$die xMax]}] }
            }
            if {!$on} {
                miss "port $name is not on the $side edge"
            }
            set y [expr {[um [middle $box y]] - $core_y}]
            if {$part eq "lower" && $y > $cable_pins_top} {
                miss "port $name is not in the lower part of the $side edge"
            }
            if {$part eq "upper" && $y < $ahb_pins_bottom} {
                miss "port $name is not in the upper part of the $side edge"
            }
        }
    }
}

# routing layers
if {![regexp {^Metal[1-5]-Metal([1-5])$} $signal_layers]} {
    miss "signal layers $signal_layers reach beyond Metal5"
}
# A routed layout's wires are read path by path; a via's shape names the layer it lands on.
set path_itr [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set layers {}
    $path_itr begin $wire
    while {[$path_itr getNextPath $wire_path]} {
        lappend layers [[$wire_path cget -layer] getName]
        while {[$path_itr getNextShape $path_shape]} {
            lappend layers [[$path_shape cget -layer] getName]
        }
    }
    foreach layer [lsort -unique $layers] {
        if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
            miss "net [$net getName] is routed on $layer"
            break
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                miss "supply net [$net getName] uses TopMetal2"
                break
            }
        }
    }
}

# scan chains
# Each chain is traced from its scan_out port back through Q and SCD to a scan_in port of the
# same index, through buffers, inverters and hold delay cells that repair may have added.
proc driver_of {net} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inverted]
            }
        }
        set iterm [$net getFirstOutput]
        if {$iterm eq "NULL"} {
            return [list none {} $inverted]
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $cell -> kind]} {
            set inverted [expr {$inverted ^ ($kind eq "inv")}]
            set net [[$inst findITerm A] getNet]
            continue
        }
        return [list $iterm $inst $inverted]
    }
}

proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {1} {
        lassign [driver_of $net] kind source
        if {$kind eq "port"} {
            return $source
        }
        if {$kind eq "none" || [[$source getMaster] getName] ne "sg13g2_slgcp_1"} {
            return ""
        }
        set net [[$source findITerm CLK] getNet]
    }
}

proc first_stage {inst} {
    global sync_instances
    set name [plain [$inst getName]]
    foreach instance $sync_instances {
        if {[string first "$instance." $name] == 0} {
            lassign [driver_of [[$inst findITerm D] getNet]] kind source
            return [expr {$kind eq "port" || $kind eq "none" || [string first "$instance." [plain [$source getName]]] != 0}]
        }
    }
    return 0
}

set on_chain {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        miss "scan_out\[$index\] is not connected"
        continue
    }
    lassign [driver_of $net] kind source inverted
    if {$kind eq "port" || $kind eq "none" || [[$kind getMTerm] getName] ne "Q" || [$source findITerm SCD] eq "NULL" || $inverted} {
        miss "scan_out\[$index\] is not driven by a scan flop"
        continue
    }
    if {[first_stage $source]} {
        miss "chain $index ends on the synchroniser stage [plain [$source getName]]"
    }
    set clocks {}
    set length 0
    while {1} {
        if {[dict exists $on_chain $source]} {
            miss "[plain [$source getName]] is on chains [dict get $on_chain $source] and $index"
            break
        }
        dict set on_chain $source $index
        dict set clocks [clock_of $source] 1
        incr length
        lassign [driver_of [[$source findITerm SCD] getNet]] kind previous inverted
        if {$kind eq "port"} {
            if {$previous ne "scan_in\[$index\]" || $inverted} {
                miss "chain $index starts at $previous"
            }
            break
        }
        if {$kind eq "none" || [[$kind getMTerm] getName] ne "Q" || [$previous findITerm SCD] eq "NULL" || $inverted} {
            miss "chain $index breaks at [plain [$source getName]]"
            break
        }
        set source $previous
    }
    incr chain_count
    if {$length > $max_chain_length} {
        miss "chain $index holds $length flops"
    }
    if {[dict size $clocks] != 1 || [lindex [dict keys $clocks] 0] eq ""} {
        miss "chain $index mixes clocks [dict keys $clocks]"
    }
    puts "chain $index [dict keys $clocks] $length"
}
foreach flop $flops {
    if {![dict exists $on_chain $flop]} {
        miss "[plain [$flop getName]] is on no chain"
    }
    lassign [driver_of [[$flop findITerm SCE] getNet]] kind source inverted
    if {$kind ne "port" || $source ne "scan_en" || $inverted} {
        miss "the scan enable of [plain [$flop getName]] does not come from scan_en"
    }
}
puts "scan chains $chain_count, scan flops [llength $flops]"

} message]
if {$checks} {
    puts "check_floorplan: cannot run: $message"
    exit 2
}
if {$misses} {
    puts "check_floorplan: $misses misses"
    exit 1
}
puts "check_floorplan: all targets met"
