# Timing-driven global placement may buffer a constant net on its way across the die. Each
# buffer or inverter tree on a constant is taken out, and its loads are shared out to tie cells
# placed among them, a few loads each.
set block [ord::get_db_block]
set tie_pins {sg13g2_tiehi L_HI 1 sg13g2_tielo L_LO 0}
set root_nets {}
set constant_nets {}
foreach inst [$block getInsts] {
    foreach {master pin value} $tie_pins {
        if {[[$inst getMaster] getName] eq $master} {
            set net [[$inst findITerm $pin] getNet]
            if {$net ne "NULL"} {
                dict lappend constant_nets $value $net
                if {![dict exists $root_nets $value]} {
                    dict set root_nets $value $net
                }
            }
        }
    }
}

set removed {}
set moved 0
dict for {value nets} $constant_nets {
    set queue [lmap net $nets {list $net $value}]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net net_value
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {_(buf|dlygate)} $master]} {
                set out_value $net_value
            } elseif {[regexp {_inv_} $master]} {
                set out_value [expr {1 - $net_value}]
            } else {
                set root [dict get $root_nets $net_value]
                if {$net ne $root} {
                    $iterm disconnect
                    $iterm connect $root
                    incr moved
                }
                continue
            }
            dict set removed [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] $out_value]
                }
            }
        }
    }
}
dict for {name inst} $removed {
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
puts "constant trees: [dict size $removed] buffers and inverters removed, $moved loads moved to tie nets"

# ties among their loads
# Loads are taken in bands a few rows high, west to east, and a tie cell takes up to
# tie_fanout of them within tie_reach of the first.
set dbu [$block getDefUnits]
set band [expr {round($tie_band_rows * $row_height * $dbu)}]
set reach [expr {round($tie_reach * $dbu)}]
set ties 0
foreach {master pin value} $tie_pins {
    if {![dict exists $root_nets $value]} {
        continue
    }
    set root [dict get $root_nets $value]
    set loads {}
    foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list [expr {$y / $band}] $x $y $iterm]
    }
    set loads [lsort -integer -index 1 $loads]
    set loads [lsort -integer -index 0 $loads]
    set group {}
    lappend loads {}
    foreach load $loads {
        if {[llength $group]} {
            lassign [lindex $group 0] first_band first_x first_y
            lassign $load this_band this_x this_y
            if {$load eq "" || [llength $group] == $tie_fanout || $this_band != $first_band
                    || abs($this_x - $first_x) > $reach} {
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] constant_tie_$ties]
                set net [odb::dbNet_create $block constant_${value}_$ties]
                [$tie findITerm $pin] connect $net
                foreach member $group {
                    set iterm [lindex $member 3]
                    $iterm disconnect
                    $iterm connect $net
                }
                $tie setLocation $first_x $first_y
                $tie setPlacementStatus PLACED
                incr ties
                set group {}
            }
        }
        if {$load ne ""} {
            lappend group $load
        }
    }
}

# the old ties, now without loads
set unused 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set loaded 0
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            lappend nets $net
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                set loaded 1
            }
        }
    }
    if {!$loaded} {
        odb::dbInst_destroy $inst
        foreach net $nets {
            odb::dbNet_destroy $net
        }
        incr unused
    }
}
puts "constant ties: $ties placed among their loads, $unused unused ties removed"
