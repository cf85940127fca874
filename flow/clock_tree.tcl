# core clock tree
# The trunk, the top of the tree and the taps are placed here from the sinks' places. The tree
# builder only makes the leaf clusters under each tap, and the trees behind clock gates that drive
# more registers than a leaf may.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_net [[$block findBTerm core_clk] getNet]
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

proc weighted_centre {items} {
    set total 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach item $items {
        lassign $item - x y weight
        set total [expr {$total + $weight}]
        set sum_x [expr {$sum_x + $x * $weight}]
        set sum_y [expr {$sum_y + $y * $weight}]
    }
    return [list [expr {$sum_x / $total}] [expr {$sum_y / $total}] $total]
}

# Splits items {object x y weight} in two across the longer side of their box, at the weighted
# median.
proc split_items {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $items]
    set total [lindex [weighted_centre $items] 2]
    set sum 0.0
    set cut 1
    foreach item $sorted {
        set sum [expr {$sum + [lindex $item 3]}]
        if {$sum >= $total / 2.0 || $cut == [llength $sorted] - 1} {
            break
        }
        incr cut
    }
    return [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc bisect {items limit} {
    if {[llength $items] < 2 || [lindex [weighted_centre $items] 2] <= $limit} {
        return [list $items]
    }
    lassign [split_items $items] first second
    return [concat [bisect $first $limit] [bisect $second $limit]]
}

# Buffers a straight run from a driver to a load with repeaters at the trunk spacing, first along
# x and then along y. Returns the net that reaches the load.
proc repeat_run {prefix input_net from_x from_y to_x to_y} {
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set stages [expr {int(ceil($length / $::trunk_spacing)) - 1}]
    set net $input_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / ($stages + 1)}]
        set run_x [expr {abs($to_x - $from_x)}]
        if {$along <= $run_x} {
            set x [expr {$from_x + ($to_x > $from_x ? $along : -$along)}]
            set y $from_y
        } else {
            set x $to_x
            set rest [expr {$along - $run_x}]
            set y [expr {$from_y + ($to_y > $from_y ? $rest : -$rest)}]
        }
        set net [output_net [new_buffer $::trunk_master $prefix $x $y $net]]
    }
    return $net
}

# clock gates with their registers
# Synthesis's gates were placed near their enables. Each moves to the centre of the registers that
# it drives, so that its gated net stays short and the gate's place stands for them in the taps.
set moved 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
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
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $inst setLocation $x $y
    incr moved
}
detailed_placement
puts "core clock: $moved clock gates moved to their registers"

# gated nets
# A gate whose registers are more than a leaf may drive, or spread wider than a leaf, gets a tree of
# its own under it, whose buffers idle with the gate.
proc span {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_master} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $iterm [um $x] [um $y] 1]
        }
    }
    if {[llength $loads] > $leaf_sinks || [span $loads] > $leaf_span} {
        lappend gated_nets [$net getName]
    }
}
puts "core clock: [llength $gated_nets] gated nets get a tree of their own"

# sinks
# A clock gate counts with the registers behind it. The SRAM clock pins are taken off the net
# and join their channel's tap after the leaves are built.
set sinks {}
set sram_pins {}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [$inst getLocation] x y
    }
    if {[$master isBlock]} {
        lappend sram_pins $iterm
        continue
    }
    set weight 1
    if {[$master getName] eq $clock_gate_master} {
        set weight [expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
    }
    lappend sinks [list $iterm [um $x] [um $y] $weight]
}
foreach iterm $sram_pins {
    $iterm disconnect
}
puts [format "core clock: %d sinks, %d SRAM clock pins" [llength $sinks] [llength $sram_pins]]

# channels
# Each SRAM pair, an MX macro under an R0 one, faces one channel. The registers placed in it, the SRAMs' address, data and read
# registers, share one tap, so that they share the tree down to the channel.
set channels {}
set macros [lmap iterm $sram_pins {$iterm getInst}]
foreach upper $macros {
    set upper_box [$upper getBBox]
    foreach lower $macros {
        set lower_box [$lower getBBox]
        if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0"
                || [$lower_box xMin] != [$upper_box xMin]} {
            continue
        }
        set gap [expr {[$upper_box yMin] - [$lower_box yMax]}]
        if {$gap > 0 && $gap < $channel_limit * $dbu} {
            lappend channels [list [list $lower $upper] \
                [um [$upper_box xMin]] [um [$lower_box yMax]] [um [$upper_box xMax]] [um [$upper_box yMin]]]
        }
    }
}
if {2 * [llength $channels] != [llength $macros]} {
    error "found [llength $channels] SRAM channels for [llength $macros] SRAMs"
}

set clusters {}
set channel_of_cluster {}
foreach channel $channels {
    lassign $channel pair x1 y1 x2 y2
    set inside {}
    set outside {}
    foreach sink $sinks {
        lassign $sink - x y
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            lappend inside $sink
        } else {
            lappend outside $sink
        }
    }
    set sinks $outside
    if {![llength $inside]} {
        error "no clock sinks in the channel of [[lindex $pair 0] getName]"
    }
    dict set channel_of_cluster [llength $clusters] $pair
    lappend clusters $inside
}

# the other taps by bisection
set clusters [concat $clusters [bisect $sinks $tap_weight]]
puts [format "core clock: %d taps, %d of them SRAM channels" [llength $clusters] [llength $channels]]

# taps
# A tap buffer stands at the weighted centre of its sinks and drives them until the builder puts
# the leaf level between.
set taps {}
set tap_nets {}
set index 0
foreach cluster $clusters {
    lassign [weighted_centre $cluster] x y weight
    set tap [new_buffer $tap_master clock_tap $x $y $port_net]
    foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect [output_net $tap]
    }
    lappend taps [list $tap $x $y $weight]
    lappend tap_nets [[output_net $tap] getName]
    dict set tap_of_cluster $index $tap
    incr index
}

# top of the tree
# A tree of fanout four over the taps, split twice as the sinks were, with each node at the centre
# of its branches.
proc build_top {items} {
    if {[llength $items] == 1} {
        return [lindex $items 0]
    }
    set groups {}
    foreach half [split_items $items] {
        if {[llength $half] > 1 && [llength $items] > 3} {
            lappend groups {*}[split_items $half]
        } else {
            lappend groups $half
        }
    }
    set branches [lmap group $groups {build_top $group}]
    set x [expr {[tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 1}]] / double([llength $branches])}]
    set y [expr {[tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 2}]] / double([llength $branches])}]
    set node [new_buffer $::top_master clock_top $x $y $::port_net]
    foreach branch $branches {
        lassign $branch inst branch_x branch_y
        set net [repeat_run clock_repeater [output_net $node] $x $y $branch_x $branch_y]
        [$inst findITerm A] disconnect
        [$inst findITerm A] connect $net
    }
    return [list $node $x $y [tcl::mathop::+ {*}[lmap branch $branches {lindex $branch 3}]]]
}
lassign [build_top $taps] root root_x root_y
puts [format "core clock: tree centre at %.1f %.1f um" $root_x $root_y]

# trunk from the east pin to the centre
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set start_x [expr {[um [$core_box xMax]] - $trunk_inset}]
set start_y [um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set entry [new_buffer $trunk_master clock_trunk $start_x $start_y $port_net]
set trunk_net [repeat_run clock_trunk [output_net $entry] $start_x $start_y $root_x $root_y]
[$root findITerm A] disconnect
[$root findITerm A] connect $trunk_net
# wide wires on the trunk and the top
create_ndr -name clock_trunk -width "$trunk_layers *2" -spacing "$trunk_layers *2"
foreach name $tree_cells {
    if {[string match clock_tap_* $name]} {
        continue
    }
    set net [output_net [$block findInst $name]]
    assign_ndr -ndr clock_trunk -net [$net getName]
    set_net_routing -layers $trunk_layers [get_nets [$net getName]]
}

# leaves
# The gated nets come first, so that each tap's tree is built knowing the delay behind its gates.
clock_tree_synthesis -clk_nets [concat $gated_nets $tap_nets [list fab_clk]] \
    -sink_clustering_size $leaf_sinks -max_skew $clock_skew

# sram clocks
# An SRAM pair takes its clock through one buffer from the net sram_clock_lead levels above its
# channel's tap, so that it is clocked earlier than its registers by those levels and the depth
# of the channel's leaves. The SRAMs' address and data hold times (near 1 ns at the slow corner)
# need that lead.
dict for {index pair} $channel_of_cluster {
    set tap [dict get $tap_of_cluster $index]
    set source [[$tap findITerm A] getNet]
    for {set level 0} {$level < $sram_clock_lead} {incr level} {
        set driver [[$source getFirstOutput] getInst]
        set source [[$driver findITerm A] getNet]
    }
    set pins [lmap macro $pair {$macro findITerm A_CLK}]
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs [um $x]
        lappend ys [um $y]
    }
    set x [expr {([lindex $xs 0] + [lindex $xs 1]) / 2.0}]
    set y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]
    set sram_buffer [new_buffer $sram_clock_master clock_sram $x $y $source]
    foreach pin $pins {
        $pin connect [output_net $sram_buffer]
    }
    dict set sram_buffer_of_tap [$tap getName] $sram_buffer
}

# tap balance
# Each tap's registers are timed through its leaves, and a tap that is early by more than half a
# padding stage gets stages in front of it, and in front of its SRAM buffer.
proc tap_arrivals {tap_name} {
    set arrivals {}
    set pins [list [get_pins $tap_name/X]]
    while {[llength $pins]} {
        set pin [lindex $pins 0]
        set pins [lrange $pins 1 end]
        foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set master [get_property $cell ref_name]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend pins [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {$master eq $::clock_gate_master} {
                lappend pins [get_pins -of_objects $cell -filter "direction == output"]
            } elseif {[string match RM_* $master]} {
                continue
            } else {
                lappend arrivals [get_property $load arrival_max_rise]
            }
        }
    }
    return $arrivals
}

set_propagated_clock [all_clocks]
for {set round 1} {$round <= $balance_rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    set lowest 1e9
    set highest -1e9
    foreach tap $taps {
        set name [[lindex $tap 0] getName]
        set arrivals [tap_arrivals $name]
        if {![llength $arrivals]} {
            error "tap $name reaches no register"
        }
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        dict set means $name $mean
        set lowest [expr {min($lowest, [tcl::mathfunc::min {*}$arrivals])}]
        set highest [expr {max($highest, [tcl::mathfunc::max {*}$arrivals])}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    puts [format "core clock balance round %d: tap means %.3f to %.3f ns, registers %.3f to %.3f ns" \
        $round $earliest $latest $lowest $highest]
    set padded 0
    dict for {name mean} $means {
        set stages [expr {min($pad_limit, int(round(($latest - $mean) / $pad_step)))}]
        if {$stages < 1} {
            continue
        }
        set tap [$block findInst $name]
        lassign [$tap getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set input [$tap findITerm A]
            set pad [new_buffer $pad_master clock_pad [um $x] [um $y] [$input getNet]]
            $input disconnect
            $input connect [output_net $pad]
            if {[dict exists $sram_buffer_of_tap $name]} {
                set sram_input [[dict get $sram_buffer_of_tap $name] findITerm A]
                if {[$sram_input getNet] eq [[$pad findITerm A] getNet]} {
                    $sram_input disconnect
                    $sram_input connect [output_net $pad]
                }
            }
            incr padded
        }
    }
    puts "core clock balance round $round: $padded padding stages"
    if {!$padded} {
        break
    }
}
foreach name $tree_cells {
    set_dont_touch [get_cells $name]
}
puts "core clock: [llength $tree_cells] cells placed by the project's tree"
