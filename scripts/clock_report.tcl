source flow/settings.tcl

set corners {slow fast}
set clocks {core_clk fab_clk}
set skew_limit_ps 150.0
set insertion_limit_ns 1.6
set fanout_limit 8

# deliberate offsets
# Each class is {name pin_globs intended_ns tolerance_ns}, with globs on full pin names. A class
# on SRAM clock pins is measured against the registers of each SRAM's own channel, a class on
# flops against the mean of the balanced group. The defaults describe the base tree, in which
# the SRAM clock pins sit one tree stage early and the read registers one sg13g2_buf_2 late. On
# the routed base at the slow corner a tree stage takes 0.17 to 0.18 ns, and the read clock
# buffer, which drives about three registers, takes 0.13 ns. The tolerance is half the skew limit.
if {![info exists clock_offset_classes]} {
    set clock_offset_classes {
        {sram_capture {g_capture*.u_capture_bank.u_sram/A_CLK} -0.18 0.075}
        {sram_schedule {g_schedule*.u_sched_mem.u_sram/A_CLK} -0.18 0.075}
        {read_capture {g_capture*.u_capture_bank.dout_q*/CLK} 0.13 0.075}
        {read_schedule {g_schedule*.u_sched_mem.data_q*/CLK} 0.13 0.075}
    }
}
if {![info exists clock_regions]} {
    set clock_regions {
        {u_tx u_tx.*} {u_rx u_rx.*} {u_crossbar u_crossbar.*} {g_capture g_capture*}
        {g_schedule g_schedule*} {u_sequencer u_sequencer.*} {u_ahb u_ahb.*}
    }
}
if {![info exists sram_channel_inputs]} {
    set sram_channel_inputs {A_ADDR A_DIN A_BM A_MEN A_WEN A_REN}
}
if {![info exists sram_channel_outputs]} {
    set sram_channel_outputs {A_DOUT}
}

# Only the slow corner is judged, so rows of other corners carry no limit.
proc row {name figure limit result} {
    global corner rows
    if {$corner ne "slow"} {
        set limit -
        set result info
    }
    puts "ROW [list $corner $name $figure $limit $result]"
    incr rows
}

proc judge {passed} {
    expr {$passed ? "pass" : "FAIL"}
}

proc ns {value} {
    format "%.3f ns" $value
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread_ps {values} {
    set range [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    format "%.1f ps" [expr {$range * 1000.0}]
}

# The first sequential cells on the far side of a combinational cone, found on the database.
proc cone_registers {iterms direction registers} {
    set found {}
    set seen {}
    set queue $iterms
    while {[llength $queue]} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach other [$net getITerms] {
            if {$direction eq "in" ? ![$other isOutputSignal] : ![$other isInputSignal]} {
                continue
            }
            set inst [$other getInst]
            set name [$inst getName]
            if {[dict exists $registers $name]} {
                dict set found $name 1
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            foreach next [$inst getITerms] {
                if {$direction eq "in" ? [$next isInputSignal] : [$next isOutputSignal]} {
                    lappend queue $next
                }
            }
        }
    }
    dict keys $found
}

# one corner
# Each corner is measured in a session of its own, because the timer reports a pin's arrival as
# the worst over all loaded corners.
if {[info exists ::env(CLOCK_CORNER)]} {
    set corner $::env(CLOCK_CORNER)
    set rows 0
    if {[catch {
        set layout $::env(CLOCK_LAYOUT)
        set sdc_file $::env(CLOCK_SDC)
        set libs [expr {$corner eq "slow" ? $slow_libs : $fast_libs}]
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
    puts "PARASITICS $corner $parasitics"
    set block [ord::get_db_block]

    if {[catch {
        # sinks by class
        set intended {}
        set tolerance {}
        set class_of {}
        set macro_class {}
        set matched {}
        foreach class $clock_offset_classes {
            if {[llength $class] != 4 || ![string is double -strict [lindex $class 2]]
                || ![string is double -strict [lindex $class 3]]} {
                error "offset class '$class' is not {name pin_globs intended_ns tolerance_ns}"
            }
            lassign $class name globs value margin
            dict set intended $name $value
            dict set tolerance $name $margin
            set pins [get_pins -quiet $globs]
            if {![llength $pins]} {
                error "offset class $name matches no pin ($globs)"
            }
            dict set matched $name [llength $pins]
            set kinds {}
            foreach pin $pins {
                set pin_name [get_full_name $pin]
                if {[dict exists $class_of $pin_name]} {
                    error "$pin_name is in the classes [dict get $class_of $pin_name] and $name"
                }
                dict set class_of $pin_name $name
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                dict set kinds [[$inst getMaster] isBlock] 1
            }
            if {[dict size $kinds] > 1} {
                error "offset class $name holds both macro and flop pins"
            }
            if {[dict exists $kinds 1]} {
                dict set macro_class $name 1
            }
        }

        # registers of every clock, for the channel search
        set registers {}
        foreach cell [all_registers -cells] {
            dict set registers [[sta::sta_to_db_inst $cell] getName] 1
        }

        # sinks of each clock: balanced flops, offset flops and macro pins
        set sinks {}
        set flop_of {}
        foreach clock $clocks {
            set pins [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins]
            if {![llength $pins]} {
                error "$clock reaches no register"
            }
            set groups {}
            foreach pin $pins {
                set name [get_full_name $pin]
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set group balanced
                if {[dict exists $class_of $name]} {
                    set group [dict get $class_of $name]
                }
                if {[[$inst getMaster] isBlock]} {
                    if {$group eq "balanced"} {
                        error "macro clock pin $name is in no offset class"
                    }
                } else {
                    dict set flop_of $clock [$inst getName] $pin
                }
                dict lappend groups $group $pin
            }
            dict set sinks $clock $groups
        }
        dict for {name count} $matched {
            set reached 0
            foreach clock $clocks {
                if {[dict exists $sinks $clock $name]} {
                    incr reached [llength [dict get $sinks $clock $name]]
                }
            }
            if {$reached != $count} {
                error "offset class $name matches $count pins, of which $reached are clock pins\
                    of registers that a clock reaches"
            }
        }

        # channel of each sram: registers before its inputs and after its outputs
        set channels {}
        foreach clock $clocks {
            dict for {group pins} [dict get $sinks $clock] {
                if {![dict exists $macro_class $group]} {
                    continue
                }
                foreach pin $pins {
                    set macro [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                    set inputs {}
                    set outputs {}
                    foreach iterm [$macro getITerms] {
                        regexp {^[^\[]+} [[$iterm getMTerm] getName] bus
                        if {$bus in $sram_channel_inputs} {
                            lappend inputs $iterm
                        } elseif {$bus in $sram_channel_outputs} {
                            lappend outputs $iterm
                        }
                    }
                    set members {}
                    set readers {}
                    set others 0
                    foreach side {in out} found [list [cone_registers $inputs in $registers] \
                            [cone_registers $outputs out $registers]] {
                        foreach name $found {
                            if {![dict exists $flop_of $clock $name]} {
                                incr others
                                continue
                            }
                            dict set members $name [dict get $flop_of $clock $name]
                            if {$side eq "out"} {
                                lappend readers [dict get $flop_of $clock $name]
                            }
                        }
                    }
                    set channel_pins [dict values $members]
                    if {![llength $readers] || [llength $channel_pins] == [llength $readers]} {
                        error "the channel of [$macro getName] has [llength $channel_pins]\
                            registers on $clock, [llength $readers] of them read registers"
                    }
                    dict set channels [get_full_name $pin] \
                        [list $clock $group $pin $channel_pins $readers $others]
                }
            }
        }

        # sram read paths
        # These paths are timed as the flow times them, with the derates of the constraints, so
        # that the reconvergence credit is the one that sign-off sees.
        if {$corner eq "slow"} {
            foreach group [dict keys $macro_class] {
                set starts {}
                set ends {}
                dict for {pin_name channel} $channels {
                    if {[lindex $channel 1] eq $group} {
                        lappend starts [lindex $channel 2]
                        lappend ends {*}[lindex $channel 4]
                    }
                }
                set ends [get_cells -of_objects $ends]
                with_output_to_variable text [list report_checks -path_delay max -format full \
                    -digits 4 -from $starts -to $ends]
                if {![regexp -line {^Endpoint: (\S+)} $text -> endpoint]
                    || ![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock reconvergence pessimism\s*$} \
                        $text -> credit]
                    || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text \
                        -> slack]} {
                    puts $text
                    error "cannot read the slack and reconvergence credit of the $group read path"
                }
                row "$group read path slack" [ns $slack] ">= 0" [judge [expr {$slack >= 0}]]
                row "$group read path reconvergence credit" [ns $credit] - info
                puts "NOTE $corner $group read path ends at $endpoint"
            }
        }

        # arrivals
        # Skew and offsets are design targets of the tree, so they are read without the OCV
        # derates of the constraints.
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0

        # The timer is brought up to date before any arrival is read, because reading a pin's
        # arrival into a graph that was never timed crashed openroad.
        with_output_to_variable worst [list report_worst_slack -max]
        set arrival {}
        foreach clock $clocks {
            dict for {group pins} [dict get $sinks $clock] {
                foreach pin $pins {
                    set value [get_property $pin arrival_max_rise]
                    if {![string is double -strict $value]} {
                        error "no arrival at [get_full_name $pin]"
                    }
                    dict set arrival [get_full_name $pin] $value
                }
            }
        }

        set regions_seen {}
        foreach clock $clocks {
            set groups [dict get $sinks $clock]
            if {![dict exists $groups balanced]} {
                error "$clock has no balanced sinks"
            }

            # balanced group
            set balanced {}
            foreach pin [dict get $groups balanced] {
                set name [get_full_name $pin]
                lappend balanced [list [dict get $arrival $name] $name]
            }
            set balanced [lsort -real -index 0 $balanced]
            lassign [lindex $balanced 0] earliest first_pin
            lassign [lindex $balanced end] latest last_pin
            set skew [expr {($latest - $earliest) * 1000.0}]
            set balanced_mean [mean [lmap entry $balanced {lindex $entry 0}]]
            row "$clock skew, balanced group of [llength $balanced]" [format "%.1f ps" $skew] \
                "<= $skew_limit_ps ps" [judge [expr {$skew <= $skew_limit_ps}]]
            puts "NOTE $corner $clock balanced group from [ns $earliest] at $first_pin to\
                [ns $latest] at $last_pin, mean [ns $balanced_mean]"

            # every flop, offsets included
            set flop_arrivals {}
            dict for {group pins} $groups {
                if {![dict exists $macro_class $group]} {
                    foreach pin $pins {
                        lappend flop_arrivals [dict get $arrival [get_full_name $pin]]
                    }
                }
            }
            row "$clock skew over every flop" [spread_ps $flop_arrivals] - info

            # regions
            set region_arrivals {}
            set region_offsets {}
            dict for {group pins} $groups {
                if {[dict exists $macro_class $group]} {
                    continue
                }
                foreach pin $pins {
                    set name [get_full_name $pin]
                    set inst [lindex [split $name /] 0]
                    set region other
                    foreach pair $clock_regions {
                        if {[string match [lindex $pair 1] $inst]} {
                            set region [lindex $pair 0]
                            break
                        }
                    }
                    dict set regions_seen $region 1
                    if {$group eq "balanced"} {
                        dict lappend region_arrivals $region [dict get $arrival $name]
                    } else {
                        dict incr region_offsets $region
                    }
                }
            }
            foreach region [concat [lmap pair $clock_regions {lindex $pair 0}] other] {
                set offset_count 0
                if {[dict exists $region_offsets $region]} {
                    set offset_count [dict get $region_offsets $region]
                }
                if {![dict exists $region_arrivals $region]} {
                    if {$offset_count} {
                        row "$clock skew in $region (no balanced sink, $offset_count offset)" \
                            - - info
                    }
                    continue
                }
                set values [dict get $region_arrivals $region]
                set label "[llength $values] balanced"
                if {$offset_count} {
                    append label ", $offset_count offset left out"
                }
                row "$clock skew in $region ($label)" [spread_ps $values] - info
            }

            # offset flops against the balanced mean
            dict for {group pins} $groups {
                if {$group eq "balanced" || [dict exists $macro_class $group]} {
                    continue
                }
                set offsets {}
                foreach pin $pins {
                    lappend offsets [expr {[dict get $arrival [get_full_name $pin]] - $balanced_mean}]
                }
                set offset [mean $offsets]
                set aim [dict get $intended $group]
                set margin [dict get $tolerance $group]
                row "$group offset, mean of [llength $pins]" [ns $offset] \
                    "[format %.3f [expr {$aim - $margin}]] to [ns [expr {$aim + $margin}]]" \
                    [judge [expr {abs($offset - $aim) <= $margin}]]
                puts "NOTE $corner $group offsets from [ns [tcl::mathfunc::min {*}$offsets]] to\
                    [ns [tcl::mathfunc::max {*}$offsets]]"
            }

            # sram pins against their channel
            # The channel mean includes the read registers, which are late on purpose, so the
            # aim of each pin is shifted by the mean intended offset of its channel's registers.
            dict for {pin_name channel} $channels {
                lassign $channel channel_clock group - channel_pins readers others
                if {$channel_clock ne $clock} {
                    continue
                }
                set values {}
                set shifts {}
                foreach pin $channel_pins {
                    set name [get_full_name $pin]
                    lappend values [dict get $arrival $name]
                    set shift 0.0
                    if {[dict exists $class_of $name]} {
                        set shift [dict get $intended [dict get $class_of $name]]
                    }
                    lappend shifts $shift
                }
                set offset [expr {[dict get $arrival $pin_name] - [mean $values]}]
                set aim [expr {[dict get $intended $group] + [mean $shifts]}]
                set margin [dict get $tolerance $group]
                set macro [lindex [split $pin_name /] 0]
                row "$group offset of $macro" [ns $offset] \
                    "[format %.3f [expr {$aim - $margin}]] to [ns [expr {$aim + $margin}]]" \
                    [judge [expr {abs($offset - $aim) <= $margin}]]
                set note "$macro clock at [ns [dict get $arrival $pin_name]], channel of\
                    [llength $channel_pins] registers ([llength $readers] read) at mean\
                    [ns [mean $values]], aim [ns $aim]"
                if {$others} {
                    append note ", $others latches, macros or registers of other clocks left out"
                }
                puts "NOTE $corner $note"
            }

            # insertion over every flop of the clock
            set insertion [tcl::mathfunc::max {*}$flop_arrivals]
            row "$clock insertion, latest flop" [ns $insertion] "<= $insertion_limit_ns ns" \
                [judge [expr {$insertion <= $insertion_limit_ns}]]
            row "$clock insertion, mean of [llength $flop_arrivals] flops" \
                [ns [mean $flop_arrivals]] - info
        }
        foreach pair $clock_regions {
            if {![dict exists $regions_seen [lindex $pair 0]]} {
                error "region [lindex $pair 0] ([lindex $pair 1]) holds no flop of any clock"
            }
        }

        # tree cells between the port and the sinks
        # A cell with one signal input and one output is counted as a tree cell, so buffers,
        # inverters and delay cells that a repair may put on a clock net are all seen.
        if {$corner eq "slow"} {
            foreach clock $clocks {
                set port [$block findBTerm $clock]
                if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                    error "no clock port $clock"
                }
                set nets [list [$port getNet]]
                set seen {}
                set tree_cells 0
                set gates 0
                set widest 0
                set widest_net ""
                while {[llength $nets]} {
                    set net [lindex $nets 0]
                    set nets [lrange $nets 1 end]
                    set loads 0
                    foreach iterm [$net getITerms] {
                        if {![$iterm isInputSignal]} {
                            continue
                        }
                        incr loads
                        set inst [$iterm getInst]
                        set master [$inst getMaster]
                        if {[dict exists $seen [$inst getName]] || [$master isBlock]} {
                            continue
                        }
                        set inputs 0
                        set outputs 0
                        foreach mterm [$master getMTerms] {
                            if {[$mterm getSigType] ne "SIGNAL"} {
                                continue
                            }
                            switch [$mterm getIoType] {
                                INPUT {incr inputs}
                                OUTPUT {incr outputs}
                            }
                        }
                        if {$inputs == 1 && $outputs == 1} {
                            incr tree_cells
                        } elseif {[regexp {^sg13g2_s?lgcp_} [$master getName]]
                                && [[$iterm getMTerm] getName] eq "CLK"} {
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
                    if {$loads > $widest} {
                        set widest $loads
                        set widest_net [$net getName]
                    }
                }
                set sink_count 0
                dict for {group pins} [dict get $sinks $clock] {
                    incr sink_count [llength $pins]
                }
                row "$clock buffers and inverters" $tree_cells "> 0" \
                    [judge [expr {$tree_cells > 0}]]
                row "$clock clock gates" $gates - info
                row "$clock sinks" $sink_count - info
                row "$clock largest fanout" $widest "<= $fanout_limit" \
                    [judge [expr {$widest <= $fanout_limit}]]
                puts "NOTE $corner $clock largest fanout on $widest_net"
            }
        }
    } message]} {
        puts "clock_report: cannot measure at the $corner corner: $message"
        exit 2
    }
    puts "END $corner $rows"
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
set threads {}
if {[info commands thread_count] ne ""} {
    set threads [list -threads [thread_count]]
}
set rows {}
set notes {}
set parasitics {}
foreach corner $corners {
    set ::env(CLOCK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] {*}$threads -no_splash -exit [info script] 2>@1} output]} {
        # line by line, because one long write to a redirected output can come out garbled
        foreach line [split $output \n] {
            puts $line
        }
        puts "clock_report: the $corner corner could not be measured"
        exit 2
    }
    set count 0
    set ended 0
    foreach line [split $output \n] {
        if {[regexp {^ROW (.*)$} $line -> fields]} {
            if {[catch {llength $fields} size] || $size != 5 || [lindex $fields 0] ne $corner
                || [lindex $fields 4] ni {pass FAIL info}} {
                puts "clock_report: cannot read the line '$line'"
                exit 2
            }
            lappend rows $fields
            incr count
        } elseif {[regexp {^NOTE \S+ (.*)$} $line -> note]} {
            lappend notes "$corner: $note"
        } elseif {[regexp {^PARASITICS \S+ (\S+)$} $line -> kind]} {
            dict set parasitics $corner $kind
        } elseif {[regexp {^END (\S+) (\d+)$} $line -> at reported]} {
            set ended [expr {$at eq $corner && $reported == $count}]
        }
    }
    if {!$ended || !$count} {
        foreach line [split $output \n] {
            puts $line
        }
        puts "clock_report: the $corner corner gave $count rows and no matching end line"
        exit 2
    }
}
unset ::env(CLOCK_CORNER)

puts "layout $layout"
dict for {corner kind} $parasitics {
    puts "$corner corner: $kind parasitics"
}
puts ""
puts [format "%-6s %-66s %12s %22s  %s" corner row figure limit result]
set misses 0
foreach fields $rows {
    lassign $fields corner name figure limit result
    puts [format "%-6s %-66s %12s %22s  %s" $corner $name $figure $limit $result]
    if {$result eq "FAIL"} {
        incr misses
    }
}
puts ""
foreach note $notes {
    puts $note
}
if {$misses} {
    puts "clock_report: FAIL, $misses rows miss their limits"
    exit 1
}
puts "clock_report: PASS, every required row at the slow corner is within its limit"
