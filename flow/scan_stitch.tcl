source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/4_global_place.odb
set block [ord::get_db_block]

# clock domains
# A flop belongs to the clock port that its clock pin reaches back to, through buffers,
# inverters and clock gates.
proc clock_root {net} {
    global clock_roots
    if {[info exists clock_roots($net)]} {
        return $clock_roots($net)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            if {$cell eq "sg13g2_slgcp_1"} {
                set input [$inst findITerm CLK]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                set input [$inst findITerm A]
            } else {
                error "clock net [$net getName] is driven by $cell"
            }
            set root [clock_root [$input getNet]]
        }
    }
    set clock_roots($net) $root
    return $root
}

# synchronisers
# Each synchroniser stays whole and in stage order within its chain, so that no chain ends on a
# first stage and a first stage feeds only the next stage.
set sync_of {}
set channel [open $layout_synth/synchronisers.txt]
foreach {instance module} [read $channel] {
    dict set sync_of $instance {}
}
close $channel

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lappend flops $inst
    set name [string map {\\ ""} [$inst getName]]
    dict for {instance members} $sync_of {
        if {[string first "$instance." $name] == 0} {
            dict lappend sync_of $instance $inst
        }
    }
}

# A unit is one flop, or one synchronised bit's flops from its first stage on. It takes the place
# of its first flop.
set in_sync {}
set units {}
dict for {instance members} $sync_of {
    set firsts {}
    set next {}
    foreach flop $members {
        dict set in_sync $flop 1
        set driver [[[$flop findITerm D] getNet] getFirstOutput]
        if {$driver ne "NULL" && [$driver getInst] in $members} {
            dict set next [$driver getInst] $flop
        } else {
            lappend firsts $flop
        }
    }
    set placed 0
    foreach first $firsts {
        set stages [list $first]
        while {[dict exists $next [lindex $stages end]]} {
            lappend stages [dict get $next [lindex $stages end]]
        }
        if {[llength $stages] < 2} {
            error "synchroniser $instance has a lone flop [$first getName]"
        }
        incr placed [llength $stages]
        lappend units $stages
    }
    if {$placed != [llength $members]} {
        error "synchroniser $instance is not made of chains of flops"
    }
}
foreach flop $flops {
    if {![dict exists $in_sync $flop]} {
        lappend units [list $flop]
    }
}

set domains {}
foreach unit $units {
    set first [lindex $unit 0]
    set clock [clock_root [[$first findITerm CLK] getNet]]
    foreach flop $unit {
        if {[clock_root [[$flop findITerm CLK] getNet]] ne $clock} {
            error "[$flop getName] and [$first getName] have different clocks"
        }
    }
    set box [$first getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    dict lappend domains $clock [list $x $y $unit]
}
if {[lsort [dict keys $domains]] ne {core_clk fab_clk}} {
    error "flops on clocks [dict keys $domains]"
}

# ports
# The fabric clock takes the last port pair and the core clock all others, in the order of the
# scan_in pins from south to north.
set core_ports {}
for {set port 0} {$port < $scan_ports} {incr port} {
    if {$port == $fab_scan_port} {
        continue
    }
    set pin [$block findBTerm "scan_in\[$port\]"]
    lappend core_ports [list [[$pin getBBox] yCenter] $port]
}
set core_ports [lmap entry [lsort -real -index 0 $core_ports] {lindex $entry 1}]

# chains by location
# A domain's units are cut into stripes of equal flop count from south to north. Each stripe is
# walked from west to east in columns as wide as the stripe is tall, up one column and down the
# next.
proc flop_count {units} {
    set count 0
    foreach entry $units {
        incr count [llength [lindex $entry 2]]
    }
    return $count
}

proc stripes {entries count} {
    set entries [lsort -real -index 1 [lsort -real -index 0 $entries]]
    set total [flop_count $entries]
    set stripes {}
    set stripe {}
    set done 0
    foreach entry $entries {
        lappend stripe $entry
        incr done [llength [lindex $entry 2]]
        if {$done >= $total * ([llength $stripes] + 1) / double($count)} {
            lappend stripes $stripe
            set stripe {}
        }
    }
    if {[llength $stripe]} {
        lappend stripes $stripe
    }
    return $stripes
}

proc walk {stripe} {
    set ys [lmap entry $stripe {lindex $entry 1}]
    set height [expr {max(20000, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set keyed {}
    foreach entry $stripe {
        lassign $entry x y unit
        set column [expr {int($x / $height)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $unit]
    }
    set order {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend order {*}[lindex $entry 2]
    }
    return $order
}

set core_units [dict get $domains core_clk]
set fab_units [dict get $domains fab_clk]
set fab_chains [expr {int(ceil([flop_count $fab_units] / double($max_chain_length)))}]
if {$fab_chains != 1} {
    error "the fabric clock needs $fab_chains chains, and has one port pair"
}
set core_chains [llength $core_ports]
set chains {}
set index 0
foreach stripe [stripes $core_units $core_chains] {
    lappend chains [list core_clk [lindex $core_ports $index] [walk $stripe]]
    incr index
}
lappend chains [list fab_clk $fab_scan_port [walk $fab_units]]

# stitching
# Each flop's Q feeds the next SCD. The scan_out ports lose the tie cells that held them low.
proc q_net {flop} {
    global block
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $q connect $net
    }
    return $net
}

file mkdir $build/reports
set report [open $build/reports/scan_chains.txt w]
foreach chain $chains {
    lassign $chain clock port order
    if {[llength $order] > $max_chain_length} {
        error "chain $port has [llength $order] flops"
    }
    set net [[$block findBTerm "scan_in\[$port\]"] getNet]
    foreach flop $order {
        set kept [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$flop findITerm SCD] connect $net
        $net setDoNotTouch $kept
        set net [q_net $flop]
    }
    set output [$block findBTerm "scan_out\[$port\]"]
    set tied [$output getNet]
    foreach iterm [$tied getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_tie} [[$inst getMaster] getName]]} {
            error "scan_out\[$port\] is driven by [$inst getName]"
        }
        odb::dbInst_destroy $inst
    }
    $output disconnect
    odb::dbNet_destroy $tied
    $output connect $net
    puts $report "chain $port $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $report

set order_file [open $build/scan_chains.txt w]
foreach chain $chains {
    lassign $chain clock port order
    puts $order_file "chain $port $clock"
    foreach flop $order {
        puts $order_file [$flop getName]
    }
}
close $order_file

write_db $build/5_scan_stitch.odb
