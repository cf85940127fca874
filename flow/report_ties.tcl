# Every tie cell drives its loads directly. A buffer or inverter on a constant net is an error,
# because such a net was once spread across the die and its far loads saw a slow edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ties 0
set widest_fanout 0
set widest_tie ""
set longest 0.0
set longest_tie ""
set buffered {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    incr ties
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set loads 0
        set x_values {}
        set y_values {}
        foreach pin [$net getITerms] {
            lassign [$pin getAvgXY] found x y
            if {$found} {
                lappend x_values $x
                lappend y_values $y
            }
            if {$pin eq $iterm} {
                continue
            }
            incr loads
            set master [[$pin getInst] getMaster]
            if {[regexp {_(buf|inv|dlygate)} [$master getName]]} {
                lappend buffered "[$inst getName] -> [[$pin getInst] getName]"
            }
        }
        set span [expr {([tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] \
            + [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]) / double($dbu)}]
        if {$loads > $widest_fanout} {
            set widest_fanout $loads
            set widest_tie [$inst getName]
        }
        if {$span > $longest} {
            set longest $span
            set longest_tie [$inst getName]
        }
    }
}
file mkdir $build/reports
set channel [open $build/reports/ties.txt w]
puts $channel "tie cells $ties"
puts $channel "largest fanout $widest_fanout ($widest_tie)"
puts $channel "longest net [format %.1f $longest] um half perimeter ($longest_tie)"
puts $channel "buffers on constant nets [llength $buffered]"
foreach line [lrange $buffered 0 19] {
    puts $channel "  $line"
}
close $channel
puts "ties: $ties cells, largest fanout $widest_fanout, longest net [format %.1f $longest] um,\
    [llength $buffered] buffers on constant nets"
if {$ties == 0 || [llength $buffered] > 0} {
    error "constant nets: $ties tie cells, [llength $buffered] buffers on constant nets"
}
