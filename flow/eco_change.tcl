source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
set align_reserve $eco_align_reserve
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $signal_layers

if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
}

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
file mkdir $build/reports $build/parasitics

proc timing_figures {} {
    return [list \
        [format %.3f [worst_slack -max -corner slow]] [format %.3f [total_negative_slack -max -corner slow]] \
        [format %.3f [worst_slack -min -corner fast]] [format %.3f [total_negative_slack -min -corner fast]] \
        [format %.3f [worst_slack -max -corner fast]] [format %.3f [worst_slack -min -corner slow]]]
}

# Fill and antenna cells count as physical, as sign-off counts cells.
proc physical {master} {
    global physical_masters
    set name [$master getName]
    if {[info exists physical_masters($name)]} {
        return $physical_masters($name)
    }
    set physical_masters($name) 0
    set inputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$mterm getIoType] eq "OUTPUT"} {
            return 0
        }
        incr inputs
    }
    set physical_masters($name) [expr {$inputs < 2}]
    return $physical_masters($name)
}

# A net's pins in short, to find the nets whose pins the steps changed.
proc net_prints {} {
    global block
    set prints {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            set driver [driver_of $net]
            set name [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
            dict set prints [$net getName] [list [llength [$net getITerms]] [llength [$net getBTerms]] $name]
        }
    }
    return $prints
}

# A net's pins by cell and pin name, to tell the nets that only gained pins.
proc net_pins {} {
    global block
    set pins {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            set names {}
            foreach iterm [$net getITerms] {
                lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            dict set pins [$net getName] $names
        }
    }
    return $pins
}

proc cell_states {} {
    global block
    set states {}
    foreach inst [$block getInsts] {
        if {![physical [$inst getMaster]]} {
            dict set states [$inst getName] \
                [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    return $states
}

proc wire_prints {} {
    global block
    set prints {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set box [$wire getBBox]
            dict set prints [$net getName] \
                [list [$wire count] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $prints
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc reconnect {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# timing of the start
write_corner_parasitics $build/parasitics/start.spef
set timing(start) [timing_figures]
report_checks -path_delay max -corner slow -format end -group_path_count 5 > $build/reports/eco_paths.txt
remove_fillers
set start_cells [cell_states]
set start_wires [wire_prints]
set start_nets [net_prints]
set start_pins [net_pins]

# functional patch
# The database is dumped for the netlist script, which compares the two synthesized netlists and
# writes the edits that give the database the new netlist's function.
set dump [open $build/eco_start.tsv w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    puts $dump "i\t[$inst getName]\t[$master getName]\t[join [$inst getLocation] \t]\t[$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set mterm [$iterm getMTerm]
        if {$net ne "NULL" && [$mterm getSigType] ni {POWER GROUND}} {
            puts $dump "p\t[$mterm getName]\t[$mterm getIoType]\t[$net getName]"
        }
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $dump "b\t[$bterm getName]\t[$bterm getIoType]\t[$net getName]\t[$net getSigType]"
    }
}
close $dump

set liberty_options {}
foreach lib $slow_libs {
    lappend liberty_options --liberty $lib
}
# A change written as a netlist names its new logic exactly: its end pins are only rewired, and
# nets of their present cones serve the new logic wherever they agree with it where it is seen.
if {[info exists ::env(ECO_REWIRE_ONLY)] && $::env(ECO_REWIRE_ONLY) eq "1"} {
    lappend liberty_options --rewire-only --resubstitute
}
exec python3 scripts/eco_cones.py --old $::env(ECO_OLD_NETLIST) --new $::env(ECO_NEW_NETLIST) \
    --database $build/eco_start.tsv {*}$liberty_options --prefix $prefix --twins $scan_twins \
    --patch $build/eco_patch.tsv --report $build/reports/eco_cones.txt >@ stdout 2>@ stderr

global_route -start_incremental
set touched {}
set new_cells {}
set new_flops {}
set removed {}
set channel [open $build/eco_patch.tsv]
foreach line [split [read $channel] \n] {
    if {$line eq ""} {
        continue
    }
    set words [split $line \t]
    switch [lindex $words 0] {
        net {
            if {[odb::dbNet_create $block [lindex $words 1]] eq "NULL"} {
                error "net [lindex $words 1] exists already"
            }
        }
        cell - flop {
            lassign $words kind name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            if {[odb::dbInst_create $block $master $name] eq "NULL"} {
                error "cell $name exists already"
            }
            lappend new_cells $name
            if {$kind eq "flop"} {
                dict set new_flops $name [lrange $words 3 4]
            }
        }
        connect {
            lassign $words kind name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            set net [$block findNet $net_name]
            if {$iterm eq "NULL" || $net eq "NULL"} {
                error "cannot connect $name/$pin to $net_name"
            }
            reconnect $iterm $net
        }
        disconnect {
            lassign $words kind name pin
            set iterm [[$block findInst $name] findITerm $pin]
            touch [$iterm getNet]
            $iterm disconnect
        }
        port {
            lassign $words kind name net_name
            set bterm [$block findBTerm $name]
            touch [$bterm getNet]
            $bterm disconnect
            $bterm connect [$block findNet $net_name]
            touch [$block findNet $net_name]
        }
        remove {
            lappend removed [lindex $words 1]
        }
        default {
            error "cannot read the patch line: $line"
        }
    }
}
close $channel

# The constraints name cells by pattern, and were read before the patch made its cells: they are
# read again, so that a register that the patch adds to the alignment loop is held to the
# broadcast's reserve like the loop's other registers.
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# new cells beside their loads
# A cell goes to the middle of the placed cells that its output drives, or failing that of those
# that drive it. Cells that feed only other new cells wait for those. A placement round above 0
# (ECO_PLACE_ROUND) moves every new cell by the same whole number of the global router's gcells,
# of 7.2 um, on a square spiral around that middle: round 1 one gcell down and left, round 8 one
# up and right, rounds 9 to 24 two gcells out. The stage's caller (scripts/eco_rounds.sh) tries
# rounds until one meets the change's limits.
proc spiral_offset {round} {
    set points {{0 0}}
    for {set ring 1} {[llength $points] <= $round} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            for {set j -$ring} {$j <= $ring} {incr j} {
                if {max(abs($i), abs($j)) == $ring} {
                    lappend points [list $i $j]
                }
            }
        }
    }
    return [lindex $points $round]
}
set place_round [expr {[info exists ::env(ECO_PLACE_ROUND)] ? $::env(ECO_PLACE_ROUND) : 0}]
set gcell [expr {round(7.2 * [$block getDbUnitsPerMicron])}]
lassign [spiral_offset $place_round] offset_x offset_y
puts "placement round $place_round: new cells moved by $offset_x, $offset_y gcells"
set core [$block getCoreArea]
set pending $new_cells
set use_drivers 0
while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {![$iterm isOutputSignal] && !$use_drivers} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                    continue
                }
                if {!$use_drivers && ![$other isInputSignal]} {
                    continue
                }
                set box [$neighbour getBBox]
                lappend xs [$box xCenter]
                lappend ys [$box yCenter]
            }
        }
        if {![llength $xs]} {
            lappend waiting $name
            continue
        }
        set master [$inst getMaster]
        set x [expr {round(([tcl::mathop::+ {*}$xs] / [llength $xs]) - [$master getWidth] / 2)}]
        set y [expr {round(([tcl::mathop::+ {*}$ys] / [llength $ys]) - [$master getHeight] / 2)}]
        set x [expr {$x + $offset_x * $gcell}]
        set y [expr {$y + $offset_y * $gcell}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    if {[llength $waiting] == [llength $pending]} {
        if {$use_drivers} {
            error "no placed neighbour for [lindex $waiting 0]"
        }
        set use_drivers 1
    }
    set pending $waiting
}

# clock leaves
# A new flop joins the nearest leaf of its clock source that still has a spare load after it, so
# that a later change finds one there too, or else the nearest leaf with a spare load at all. The
# leaves were built one sink under the fanout limit. No clock buffer is added.
proc clock_root {net} {
    set parity 0
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $parity]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none "" $parity]
        }
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {$cell eq "sg13g2_slgcp_1"} {
            return [list gate [$inst getName] $parity]
        }
        if {[regexp {^sg13g2_inv_} $cell]} {
            set parity [expr {1 - $parity}]
        } elseif {![regexp {^sg13g2_buf_} $cell]} {
            return [list cell [$inst getName] $parity]
        }
        set net [[$inst findITerm A] getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[$inst findITerm SCD] eq "NULL" || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    set net [$clock getNet]
    if {![dict exists $leaves [$net getName]]} {
        dict set leaves [$net getName] [list $net [clock_root $net]]
    }
}
set sink_limit [expr {$leaf_sinks + 1}]
dict for {name source} $new_flops {
    lassign $source kind root
    set flop [$block findInst $name]
    set box [$flop getBBox]
    set best ""
    set best_full ""
    dict for {leaf entry} $leaves {
        lassign $entry net found
        if {[lrange $found 0 1] ne [list $kind $root] || [lindex $found 2] != 0} {
            continue
        }
        set loads [loads_of $net]
        if {$loads >= $sink_limit} {
            continue
        }
        set driver_box [[[driver_of $net] getInst] getBBox]
        set distance [expr {abs([$driver_box xCenter] - [$box xCenter]) + abs([$driver_box yCenter] - [$box yCenter])}]
        if {$loads + 1 < $sink_limit} {
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $net]
            }
        } elseif {$best_full eq "" || $distance < [lindex $best_full 0]} {
            set best_full [list $distance $net]
        }
    }
    if {$best eq ""} {
        set best $best_full
    }
    if {$best eq ""} {
        error "no clock leaf of $kind $root has a spare load for $name"
    }
    reconnect [$flop findITerm CLK] [lindex $best 1]
    puts "clock: $name joins [[lindex $best 1] getName], [format %.1f [expr {[lindex $best 0] / 1000.0}]] um from its driver"
}

# scan chains
# A new flop follows its nearest flop of the same clock in that flop's chain, or goes ahead of it
# where that flop ends its chain. Synchroniser flops keep their chains whole.
set chains {}
set chain_port ""
set channel [open $::env(ECO_START_CHAINS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\S+)$} $line -> port clock]} {
        set chain_port $port
        dict set chains $port [list $clock {}]
    } elseif {$line ne ""} {
        if {$chain_port eq ""} {
            error "cannot read the chain file line: $line"
        }
        dict set chains $chain_port [list [lindex [dict get $chains $chain_port] 0] \
            [concat [lindex [dict get $chains $chain_port] 1] [list $line]]]
    }
}
close $channel
set synchronisers {}
set channel [open $::env(ECO_SYNCHRONISERS)]
foreach {instance module} [read $channel] {
    lappend synchronisers $instance
}
close $channel

proc in_synchroniser {name} {
    global synchronisers
    set plain [string map {\\ ""} $name]
    foreach instance $synchronisers {
        if {[string first "$instance." $plain] == 0} {
            return 1
        }
    }
    return 0
}

proc clock_port {flop} {
    lassign [clock_root [[$flop findITerm CLK] getNet]] kind name
    while {$kind eq "gate"} {
        lassign [clock_root [[[ord::get_db_block] findInst $name] findITerm CLK] getNet]] kind name
    }
    return $name
}

dict for {name source} $new_flops {
    set flop [$block findInst $name]
    set box [$flop getBBox]
    set domain [clock_port $flop]
    set best ""
    dict for {port chain} $chains {
        lassign $chain clock members
        if {$clock ne $domain || [llength $members] >= $max_chain_length} {
            continue
        }
        set index 0
        foreach member $members {
            set other [$block findInst $member]
            if {$other ne "NULL" && ![in_synchroniser $member]} {
                set other_box [$other getBBox]
                set distance [expr {abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter])}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $port $index]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no chain of $domain can take $name"
    }
    lassign $best distance port index
    lassign [dict get $chains $port] clock members
    set neighbour [$block findInst [lindex $members $index]]
    reconnect [$flop findITerm SCE] [[$neighbour findITerm SCE] getNet]
    if {$index < [llength $members] - 1} {
        set next [$block findInst [lindex $members [expr {$index + 1}]]]
        reconnect [$flop findITerm SCD] [[$neighbour findITerm Q] getNet]
        set place [expr {$index + 1}]
    } else {
        set next $neighbour
        reconnect [$flop findITerm SCD] [[$neighbour findITerm SCD] getNet]
        set place $index
    }
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block $prefix${name}_scan]
    }
    reconnect [$next findITerm SCD] [$q getNet]
    dict set chains $port [list $clock [linsert $members $place $name]]
    puts "scan: $name joins chain $port at place $place, beside [lindex $members $index]"
}

# registers gone from the new netlist leave their chains
foreach name $removed {
    set inst [$block findInst $name]
    set found 0
    dict for {port chain} $chains {
        lassign $chain clock members
        set index [lsearch -exact $members $name]
        if {$index < 0} {
            continue
        }
        if {$index == [llength $members] - 1} {
            error "$name ends chain $port, which this stage does not rewire"
        }
        set next [$block findInst [lindex $members [expr {$index + 1}]]]
        reconnect [$next findITerm SCD] [[$inst findITerm SCD] getNet]
        dict set chains $port [list $clock [lreplace $members $index $index]]
        set found 1
    }
    if {!$found} {
        error "register $name is in no chain"
    }
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
    odb::dbInst_destroy $inst
}

# sweep
# Gates left without loads go, and then the gates that fed only them. Registers, clock gates,
# clock tree cells, macros and physical cells stay.
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master] || [$inst findITerm SCD] ne "NULL"
            || [$inst findITerm GCLK] ne "NULL"} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            return 0
        }
        if {[$iterm isOutputSignal] && [loads_of $net] > 0} {
            return 0
        }
    }
    return 1
}

set swept 0
set candidates {}
foreach inst [$block getInsts] {
    lappend candidates [$inst getName]
}
while {[llength $candidates]} {
    set next_round {}
    foreach name [lsort -unique $candidates] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![sweepable $inst]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            touch $net
            if {$net ne "NULL" && ![$iterm isOutputSignal] && [$net getSigType] ni {POWER GROUND}} {
                lappend inputs $net
            }
        }
        odb::dbInst_destroy $inst
        set index [lsearch -exact $new_cells $name]
        if {$index >= 0} {
            set new_cells [lreplace $new_cells $index $index]
        }
        incr swept
        foreach net $inputs {
            set driver [driver_of $net]
            if {$driver ne "NULL"} {
                lappend next_round [[$driver getInst] getName]
            }
        }
    }
    set candidates $next_round
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
puts "swept: $swept cells"

# Unchanged cells are locked while the legaliser runs, so that only new and resized cells move.
proc legalise {movable} {
    global block
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved lose their wires, so that the router draws them again. A net
# that only gained pins, on cells that did not move, keeps its wire and the router joins the new
# pins to it, so that its path, and what the wires beside it see, stay as they were.
proc reroute {states nets pins} {
    global block touched build
    dict for {name print} [net_prints] {
        if {![dict exists $nets $name] || [dict get $nets $name] ne $print} {
            dict set touched $name 1
        }
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[physical [$inst getMaster]]} {
            continue
        }
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $states $name] || [dict get $states $name] ne $now} {
            dict set changed $name 1
            foreach iterm [$inst getITerms] {
                touch [$iterm getNet]
            }
        }
    }
    set count 0
    set kept 0
    dict for {name flag} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            incr count
            continue
        }
        set keep [dict exists $pins $name]
        if {$keep} {
            set present {}
            foreach iterm [$net getITerms] {
                dict set present [[$iterm getInst] getName]/[[$iterm getMTerm] getName] 1
            }
            foreach pin [dict get $pins $name] {
                if {![dict exists $present $pin] || [dict exists $changed [string range $pin 0 [string last / $pin]-1]]} {
                    set keep 0
                    break
                }
            }
        }
        if {$keep} {
            incr kept
        } else {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    puts "nets that keep their wires and gain pins: $kept"
    set touched {}
    global_route -end_incremental
    return $count
}

set movable {}
foreach name $new_cells {
    dict set movable $name 1
}
legalise $movable
set patch_nets $touched
set rerouted [reroute $start_cells $start_nets $start_pins]
puts "nets routed again after the patch: $rerouted"
detailed_route -output_drc $build/reports/eco_change_drc.rpt -verbose 1
write_corner_parasitics $build/parasitics/patched.spef
set timing(patched) [timing_figures]
report_checks -path_delay max -corner slow -format end -group_path_count 5 >> $build/reports/eco_paths.txt
report_checks -path_delay max -corner slow -fields {fanout cap slew} >> $build/reports/eco_paths.txt

# timing repair on the extracted wires
# The repair aims at zero slack, not at the flow's margins, so that it mends what the patch broke
# and leaves the paths that met alone: each cell it touches counts against the change limit. The
# alignment broadcast's constraint holds its reserve and the stage's guard on it.
set patched_cells [cell_states]
set patched_nets [net_prints]
set patched_pins [net_pins]
global_route -start_incremental

# Copied gates come without the buffer trees that the flow builds at placement, so the nets of the
# patch get their slew, load and fanout repair alone: every other net is held for that call.
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $patch_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
repair_design
foreach net $held {
    $net setDoNotTouch 0
}
repair_timing -setup -setup_margin 0 -skip_pin_swap
repair_timing -hold -hold_margin 0
set movable {}
dict for {name state} [cell_states] {
    if {![dict exists $patched_cells $name] || [lindex [dict get $patched_cells $name] 0] ne [lindex $state 0]} {
        dict set movable $name 1
    }
}
legalise $movable
set repaired [reroute $patched_cells $patched_nets $patched_pins]
puts "nets routed again after repair: $repaired"
detailed_route -output_drc $build/reports/eco_repair_drc.rpt -verbose 1

# antennas of the rerouted nets
set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 20
    detailed_route -output_drc $build/reports/eco_antenna_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/reports/eco_antennas.rpt]
}

# Fill cells only, because the kit's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect

# checks
check_placement
detailed_route -check_only -output_drc $build/reports/eco_check.rpt -verbose 0
set channel [open $build/reports/eco_check.rpt]
set violations [regexp -all {violation type} [read $channel]]
close $channel
# The database is written ahead of the last extraction, which drops the router's patches.
write_db $build/11_change.odb
write_corner_parasitics $build/parasitics/repaired.spef
set timing(repaired) [timing_figures]
report_checks -path_delay max -corner slow -format end -group_path_count 5 >> $build/reports/eco_paths.txt
report_checks -path_delay min -corner fast -format end -group_path_count 5 >> $build/reports/eco_paths.txt

# updated chains
set channel [open $build/scan_chains.txt w]
dict for {port chain} $chains {
    lassign $chain clock members
    puts $channel "chain $port $clock"
    foreach member $members {
        puts $channel $member
    }
}
close $channel

# summary against the start
set end_cells [cell_states]
set added 0
set resized 0
set moved 0
dict for {name state} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[lindex [dict get $start_cells $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[lrange [dict get $start_cells $name] 1 end] ne [lrange $state 1 end]} {
        incr moved
        puts "moved: $name from [lrange [dict get $start_cells $name] 1 end] to [lrange $state 1 end]"
    }
}
set removed_cells 0
dict for {name state} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed_cells
    }
}
set end_wires [wire_prints]
set rerouted_nets 0
dict for {name print} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $print} {
        incr rerouted_nets
    }
}
dict for {name print} $start_wires {
    if {![dict exists $end_wires $name]} {
        incr rerouted_nets
    }
}

set summary [open $build/reports/eco_summary.txt w]
puts $summary "revision $::env(ECO_REVISION), from $::env(ECO_START_DB)"
puts $summary ""
puts $summary "cells_start [dict size $start_cells]"
puts $summary "cells_added $added"
puts $summary "cells_removed $removed_cells"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "cells_limit [expr {[dict size $start_cells] / 100}]"
puts $summary "nets_rerouted $rerouted_nets"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary ""
puts $summary [format "%-10s %15s %15s %15s %15s %15s %15s" state setup_slow_wns setup_slow_tns \
    hold_fast_wns hold_fast_tns setup_fast_wns hold_slow_wns]
foreach state {start patched repaired} {
    puts $summary [format "%-10s %15s %15s %15s %15s %15s %15s" $state {*}$timing($state)]
}
puts $summary ""
puts $summary "functional patch"
set channel [open $build/reports/eco_cones.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^\w+ \d+$} $line]} {
        puts $summary "  $line"
    }
}
close $channel
puts $summary "  cells_swept $swept"
close $summary
puts [exec cat $build/reports/eco_summary.txt]
