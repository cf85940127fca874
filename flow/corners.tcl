# Both corners are timed as sign-off times them: the slow one with the extraction's capacitance
# raised by 12% and the fast one with it lowered by 12%. The platform's per-layer values give
# the nominal estimate before routing, and its extraction rules the nominal parasitics after.
set corner_spread {slow 1.12 fast 0.88}

proc read_corner_libraries {} {
    global slow_libs fast_libs
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# wire and via values for estimates, scaled by corner
proc set_corner_rc {} {
    global platform corner_spread
    set channel [open $platform/setRC.tcl]
    set lines [split [read $channel] \n]
    close $channel
    set commands 0
    foreach line $lines {
        if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} [string trim $line] -> command words]} {
            continue
        }
        dict for {corner spread} $corner_spread {
            set scaled {}
            set next_is_capacitance 0
            foreach word $words {
                if {$next_is_capacitance} {
                    set word [expr {$word * $spread}]
                }
                set next_is_capacitance [expr {$word eq "-capacitance"}]
                lappend scaled $word
            }
            $command {*}$scaled -corner $corner
        }
        incr commands
    }
    if {$commands < 10} {
        error "read only $commands wire and via values from $platform/setRC.tcl"
    }
}

# Extracts the routed wires once at nominal, and writes each corner's copy with its capacitance
# unit scaled, which the timer then reads.
proc write_corner_parasitics {nominal} {
    global rcx_rules corner_spread
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $nominal
    set stem [file rootname $nominal]
    dict for {corner spread} $corner_spread {
        set scaled ${stem}_$corner.spef
        exec sed "0,/^\\*C_UNIT 1 PF\$/s//*C_UNIT $spread PF/" $nominal > $scaled
        if {[catch {exec grep -m 1 -x "\\*C_UNIT $spread PF" $scaled}]} {
            error "$nominal has no capacitance unit of 1 PF to scale"
        }
        read_spef -corner $corner $scaled
    }
}
