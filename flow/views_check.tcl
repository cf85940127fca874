source flow/settings.tcl
source flow/corners.tcl
set view $::env(VIEWS_FILE)
set clocks {core_clk fab_clk}

proc read_kit_lefs {} {
    global tech_lef cell_lef macro_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
}

# a view that reads with warnings fails
proc read_cleanly {args} {
    set messages ""
    set failed [catch {with_output_to_variable messages [list uplevel #0 $args]} result]
    set warnings [lsearch -all -inline -regexp [split $messages \n] {WARNING|ERROR}]
    if {$failed} {
        error "[lindex $args end]: $result\n[join [lrange $warnings 0 9] \n]"
    }
    if {[llength $warnings]} {
        error "[lindex $args end]: [llength $warnings] warnings\n[join [lrange $warnings 0 9] \n]"
    }
}

proc pass {summary} {
    puts $summary
    set channel [open $::env(VIEWS_PASS) w]
    puts $channel $summary
    close $channel
}

# {pin {layer box ...}} of a LEF master or of the layout's ports, in um from the die's corner
proc pin_shapes {terms origin_x origin_y} {
    set shapes {}
    foreach term $terms {
        set boxes {}
        if {[string match *dbMTerm* $term]} {
            foreach mpin [$term getMPins] {
                lappend boxes {*}[$mpin getGeometry]
            }
        } else {
            foreach bpin [$term getBPins] {
                lappend boxes {*}[$bpin getBoxes]
            }
        }
        set found {}
        foreach box $boxes {
            lappend found [list [[$box getTechLayer] getName] [expr {[$box xMin] - $origin_x}] \
                [expr {[$box yMin] - $origin_y}] [expr {[$box xMax] - $origin_x}] \
                [expr {[$box yMax] - $origin_y}]]
        }
        dict set shapes [$term getName] [list [$term getIoType] [lsort $found]]
    }
    return $shapes
}

# {kind {pin ...}} and the clock-to-output times of each pin, from the Liberty text
proc liberty_arcs {file} {
    set arcs {}
    set delays {}
    set pin ""
    set related ""
    set kind ""
    set table ""
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
            continue
        }
        if {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set kind ""
        } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
        } elseif {[regexp {timing_type : (\w+)} $line -> kind]} {
            dict lappend arcs [string trim "$kind $related"] $pin
        } elseif {[regexp {^\s*(cell_rise|cell_fall)\(} $line -> table]} {
        } elseif {$kind eq "rising_edge" && $table ne ""
                  && [regexp {values\("([-0-9.eE+]+)} $line -> value]} {
            dict lappend delays $pin $value
            set table ""
        }
    }
    close $channel
    dict for {kind pins} $arcs {
        dict set arcs $kind [lsort -unique $pins]
    }
    return [list $arcs $delays]
}

switch $::env(VIEWS_CHECK) {
    lef {
        # abstract against the layout's ports
        read_kit_lefs
        read_cleanly read_lef $view
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "$view: no macro $design"
        }
        read_def $::env(LAYOUT_DEF)
        set block [ord::get_db_block]
        set die [$block getDieArea]
        if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
            error "$view: size [$master getWidth] x [$master getHeight], die [$die dx] x [$die dy]"
        }
        set abstract [pin_shapes [$master getMTerms] 0 0]
        set layout [pin_shapes [$block getBTerms] [$die xMin] [$die yMin]]
        set faults {}
        dict for {name pin} $layout {
            if {![dict exists $abstract $name]} {
                lappend faults "$name missing"
            } elseif {[dict get $abstract $name] ne $pin} {
                lappend faults "$name differs:\
                    [lrange [dict get $abstract $name] 0 1] against [lrange $pin 0 1]"
            }
        }
        dict for {name pin} $abstract {
            if {![dict exists $layout $name]} {
                lappend faults "$name is no port of the layout"
            }
        }
        if {[llength $faults]} {
            error "$view: [llength $faults] pins\n[join [lrange $faults 0 9] \n]"
        }
        set blocked {}
        foreach box [$master getObstructions] {
            dict incr blocked [[$box getTechLayer] getName]
        }
        set pin_layers {}
        foreach pin [dict values $abstract] {
            foreach shape [lindex $pin 1] {
                dict incr pin_layers [lindex $shape 0]
            }
        }
        set chip_layer TopMetal2
        foreach layer [[[ord::get_db] getTech] getLayers] {
            set name [$layer getName]
            if {[$layer getType] ne "ROUTING"} {
                continue
            } elseif {$name eq $chip_layer} {
                if {[dict exists $blocked $name] || [dict exists $pin_layers $name]} {
                    error "$view: shapes on $chip_layer"
                }
            } elseif {![dict exists $blocked $name]} {
                error "$view: no obstruction on $name"
            }
        }
        pass "lef: [dict size $abstract] pins as in the layout,\
            obstructions on [dict keys $blocked]"
    }

    liberty {
        # model alone, then its pins against the abstract
        read_liberty $view
        set cell [get_lib_cells */$design]
        if {[llength $cell] != 1} {
            error "$view: no cell $design"
        }
        set model {}
        foreach pin [get_lib_pins -of_objects $cell] {
            dict set model [get_name $pin] [get_property $pin direction]
        }
        read_lef $tech_lef
        read_lef $::env(VIEWS_LEF)
        set ports {}
        foreach mterm [[[ord::get_db] findMaster $design] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
            }
        }
        set faults {}
        dict for {name direction} $ports {
            if {![dict exists $model $name]} {
                lappend faults "$name missing"
            } elseif {[dict get $model $name] ne $direction} {
                lappend faults "$name is [dict get $model $name], the abstract says $direction"
            }
        }
        foreach name [dict keys $model] {
            if {![dict exists $ports $name]} {
                lappend faults "$name is no pin of the abstract"
            }
        }
        lassign [liberty_arcs $view] arcs delays
        foreach clock $clocks {
            foreach kind {setup_rising hold_rising rising_edge} {
                if {![dict exists $arcs "$kind $clock"]} {
                    lappend faults "no $kind arc of $clock"
                }
            }
            foreach kind {min_clock_tree_path max_clock_tree_path} {
                if {![dict exists $arcs $kind] || $clock ni [dict get $arcs $kind]} {
                    lappend faults "no $kind on $clock"
                }
            }
        }
        set outputs [dict keys [dict filter $ports value output]]
        foreach name $outputs {
            if {![dict exists $delays $name]} {
                lappend faults "$name has no clock-to-output arc"
            }
        }
        if {[info exists ::env(VIEWS_SLOWER)]} {
            set slower [lindex [liberty_arcs $::env(VIEWS_SLOWER)] 1]
            foreach name $outputs {
                if {![dict exists $delays $name] || ![dict exists $slower $name]} {
                    continue
                }
                set longest [tcl::mathfunc::max {*}[dict get $delays $name]]
                if {$longest >= [tcl::mathfunc::min {*}[dict get $slower $name]]} {
                    lappend faults "$name: clock-to-output not below $::env(VIEWS_SLOWER)"
                }
            }
        }
        if {[llength $faults]} {
            error "$view: [llength $faults] faults\n[join [lrange $faults 0 9] \n]"
        }
        set counts {}
        foreach clock $clocks {
            lappend counts "$clock [llength [dict get $arcs "setup_rising $clock"]] setup,\
                [llength [dict get $arcs "rising_edge $clock"]] clock-to-output"
        }
        pass "liberty [file tail $view]: [dict size $model] pins, [join $counts {; }]"
    }

    netlist {
        # netlist against the kit
        read_kit_lefs
        foreach lib $slow_libs {
            read_liberty $lib
        }
        read_cleanly read_verilog $view
        read_cleanly link_design $design
        set instances 0
        foreach inst [[ord::get_db_block] getInsts] {
            set master [$inst getMaster]
            if {[$master isFiller] || [$master getName] in $fill_cells} {
                error "$view: fill cell [$inst getName]"
            }
            if {[get_property [get_cells [$inst getName]] liberty_cell] eq ""} {
                error "$view: [$inst getName] ([$master getName]) has no timing"
            }
            incr instances
        }
        pass "netlist: $instances instances, [llength [get_ports *]] ports, linked"
    }

    spef {
        # capacitance unit of the corner
        set corner $::env(VIEWS_CORNER)
        set scale [dict get $corner_spread $corner]
        set channel [open $view]
        set unit ""
        while {[gets $channel line] >= 0 && ![string match "*NAME_MAP*" $line]} {
            regexp {^\*C_UNIT (\S+) PF} $line -> unit
        }
        close $channel
        if {$unit != $scale} {
            error "$view: capacitance unit '$unit PF', $corner needs $scale PF"
        }
        read_kit_lefs
        foreach lib [set ${corner}_libs] {
            read_liberty $lib
        }
        read_def $::env(LAYOUT_DEF)
        read_cleanly read_spef $view
        with_output_to_variable report {report_parasitic_annotation -report_unannotated}
        set block [ord::get_db_block]
        set missing {}
        set unloaded 0
        foreach line [split $report \n] {
            if {![regexp {^ (\S+)$} $line -> driver]} {
                continue
            }
            set pin [get_pins -quiet $driver]
            if {[llength $pin]} {
                set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            } else {
                set net [[$block findBTerm $driver] getNet]
            }
            # A driver without a load (a spare clock leaf, an unread input) needs no parasitics.
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend missing $driver
            } else {
                incr unloaded
            }
        }
        if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
            error "$view: no annotation report"
        }
        if {[llength $missing]} {
            error "$view: [llength $missing] loaded nets without parasitics\n\
                [join [lrange $missing 0 9] \n]"
        }
        pass "spef $corner: C_UNIT $unit PF, [llength [$block getNets]] nets, every loaded net\
            annotated ($unloaded of $unannotated unannotated drivers have no load)"
    }

    sdc {
        # constraints on the netlist
        read_kit_lefs
        foreach lib $slow_libs {
            read_liberty $lib
        }
        read_verilog $::env(VIEWS_NETLIST)
        link_design $design
        read_cleanly read_sdc $view
        foreach clock $clocks {
            set found [get_clocks -quiet $clock]
            if {![llength $found] || ![get_property $found is_propagated]} {
                error "$view: $clock missing or not propagated"
            }
        }
        # The raw core reset's functional budget counts from the clock pin, because its release
        # is bounded by one period from the pin rather than timed to an edge.
        set pin_budget_ports [expr {[string match *_func.sdc $view] ? {core_rst_n} : {}}]
        set delays 0
        set referenced 0
        set from_pin 0
        set channel [open $view]
        while {[gets $channel line] >= 0} {
            if {[regexp {^set_(input|output)_delay } $line]} {
                set port_name ""
                regexp {\[get_ports \{?([^\{\}\s]+)\}?\]\s*$} $line -> port_name
                if {[lsearch -exact $pin_budget_ports [string trim $port_name]] >= 0} {
                    if {[string match "* -reference_pin *" $line]} {
                        error "$view: $port_name has a reference pin, where its budget counts from the clock pin"
                    }
                    incr from_pin
                    continue
                }
                incr delays
                if {[string match "* -reference_pin *" $line]} {
                    incr referenced
                }
            }
        }
        close $channel
        if {$delays == 0 || $referenced != $delays || $from_pin != 2 * [llength $pin_budget_ports]} {
            error "$view: $referenced of $delays port delays have a reference pin,\
                $from_pin count from the clock pin"
        }
        pass "sdc [file tail $view]: read without warnings,\
            [llength [all_clocks]] clocks propagated, $delays port delays from the tree,\
            $from_pin from the clock pin"
    }

    default {
        error "no check $::env(VIEWS_CHECK)"
    }
}
