source flow/settings.tcl

set corners {slow fast}
set clocks {core_clk fab_clk}
set skew_limit_ps 150.0
set insertion_limit_ns 1.6

# one corner
# Each corner is measured in a session of its own, because the timer reports a pin's arrival as
# the worst over all loaded corners.
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
    if {[catch {
        set layout $::env(CLOCK_LAYOUT)
        set sdc_file $::env(CLOCK_SDC)
        if {$corner eq "slow"} {
            set libs $slow_libs
        } else {
            set libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $sram_views/lib/${bank_master}_fast_1p32V_m55C.lib \
                $sram_views/lib/${schedule_master}_fast_1p32V_m55C.lib]
        }
        foreach lib $libs {
            read_liberty $lib
        }
        if {[file extension $layout] eq ".def"} {
            read_lef $tech_lef
            read_lef $cell_lef
            foreach lef $macro_lefs {
                read_lef $lef
            }
            read_def $layout
        } else {
            read_db $layout
        }
        read_sdc $sdc_file
        source $platform/setRC.tcl

        # Skew and insertion are design targets of the tree, so they are read without the OCV
        # derates of the constraints.
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
        set_propagated_clock [all_clocks]
        # A routed layout is judged on extracted parasitics only.
        set routed 0
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        set spef_variable CLOCK_SPEF_[string toupper $corner]
        if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
            read_spef $::env($spef_variable)
            set parasitics extracted
        } elseif {$routed} {
            error "the layout is routed, and $spef_variable names no extracted parasitics"
        } else {
            estimate_parasitics -placement
            set parasitics placement
        }
    } message]} {
        puts "clock_report: cannot run at the $corner corner: $message"
        exit 2
    }

    set block [ord::get_db_block]
    foreach clock $clocks {
        # tree cells between the port and the sinks
        set port [$block findBTerm $clock]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            puts "clock_report: no clock port $clock"
            exit 2
        }
        set nets [list [$port getNet]]
        set seen {}
        set tree_cells 0
        set gates 0
        set widest 0
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                    incr tree_cells
                } elseif {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "CLK"} {
                    incr gates
                } else {
                    continue
                }
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
            set widest [expr {max($widest, $loads)}]
        }

        # arrival at each flop, macros aside, since the SRAMs take their clock from an earlier tap
        set arrivals {}
        foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                puts "clock_report: no arrival at [get_full_name $pin]"
                exit 2
            }
            lappend arrivals [list $arrival [get_full_name $pin]]
        }
        if {![llength $arrivals]} {
            puts "clock_report: $clock reaches no flop"
            exit 2
        }
        set arrivals [lsort -real -index 0 $arrivals]
        lassign [lindex $arrivals 0] earliest first_pin
        lassign [lindex $arrivals end] latest last_pin
        puts "RESULT $corner $clock [llength $arrivals] $earliest $latest $tree_cells $gates $widest $parasitics"
        puts "RANGE $corner $clock $first_pin $last_pin"
    }
    exit 0
}

# all corners
set layout [expr {[info exists ::env(CLOCK_LAYOUT)] ? $::env(CLOCK_LAYOUT) : ""}]
if {$layout eq "" || ![file readable $layout]} {
    puts "clock_report: cannot read the layout '$layout'"
    puts "usage: CLOCK_LAYOUT=FILE.odb|FILE.def \[CLOCK_SDC=FILE\] \[CLOCK_SPEF_SLOW=FILE CLOCK_SPEF_FAST=FILE\]"
    exit 2
}
if {![info exists ::env(CLOCK_SDC)]} {
    set ::env(CLOCK_SDC) $func_sdc
}
set results {}
set ranges {}
foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -no_splash -exit [info script] 2>@1} output]} {
        puts $output
        puts "clock_report: the $corner corner could not be measured"
        exit 2
    }
    foreach line [split $output \n] {
        if {[regexp {^RESULT (\S+) (\S+) (.*)$} $line -> at clock figures]} {
            dict set results $at $clock $figures
        } elseif {[regexp {^RANGE (\S+) (\S+) (\S+) (\S+)$} $line -> at clock first last]} {
            dict set ranges $at $clock [list $first $last]
        }
    }
}
unset ::env(CLOCK_CORNER)

set misses 0
puts [format "%-8s %-6s %6s %10s %10s %9s %6s %6s %7s  %s" \
    clock corner flops "first ns" "last ns" "skew ps" buffers gates fanout parasitics]
foreach clock $clocks {
    foreach corner $corners {
        if {![dict exists $results $corner $clock]} {
            puts "clock_report: no figures for $clock at the $corner corner"
            exit 2
        }
        lassign [dict get $results $corner $clock] flops earliest latest tree_cells gates widest parasitics
        set skew [expr {($latest - $earliest) * 1000.0}]
        puts [format "%-8s %-6s %6d %10.3f %10.3f %9.1f %6d %6d %7d  %s" \
            $clock $corner $flops $earliest $latest $skew $tree_cells $gates $widest $parasitics]
        if {$corner ne "slow"} {
            continue
        }
        if {$tree_cells == 0} {
            puts "MISS $clock has no clock tree, so these are the arrivals of an unbuffered net"
            incr misses
            continue
        }
        if {$skew > $skew_limit_ps} {
            lassign [dict get $ranges $corner $clock] first last
            puts "MISS $clock skew [format %.1f $skew] ps over $skew_limit_ps ps ($first to $last)"
            incr misses
        }
        if {$latest > $insertion_limit_ns} {
            puts "MISS $clock insertion delay [format %.3f $latest] ns over $insertion_limit_ns ns"
            incr misses
        }
    }
}
if {$misses} {
    puts "clock_report: FAIL, $misses misses"
    exit 1
}
puts "clock_report: PASS, skew within $skew_limit_ps ps and insertion within $insertion_limit_ns ns at the slow corner"
