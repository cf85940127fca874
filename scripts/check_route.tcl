# ROUTE_DEF=x.def ROUTE_DRC=route_check.rpt ROUTE_TIMING=final_timing.txt \
#     ROUTE_LIMITS=final_limits.txt PENDING=signoff/pending openroad -exit scripts/check_route.tcl
# Exit 1 on a miss, 2 when the check cannot run.

proc cannot_run {message} {
    puts "CANNOT RUN $message"
    exit 2
}

foreach name {ROUTE_DEF ROUTE_DRC ROUTE_TIMING ROUTE_LIMITS PENDING} {
    if {![info exists ::env($name)]} {
        cannot_run "$name is not set"
    }
    if {![file readable $::env($name)]} {
        cannot_run "$::env($name) is missing"
    }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
    $platform/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef]
if {[catch {
    foreach lef $lefs {
        read_lef $lef
    }
    read_def $::env(ROUTE_DEF)
} message]} {
    cannot_run "reading $::env(ROUTE_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    cannot_run "no block in $::env(ROUTE_DEF)"
}

# open items
set channel [open $::env(PENDING)]
set pending {}
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\S+)\s} $line -> key]} {
        lappend pending $key
    }
}
close $channel
proc listed {key} {
    foreach row $::pending {
        if {[string match $row $key] || [string match "$key*" $row]} {
            return 1
        }
    }
    return 0
}

set misses 0
proc miss {message} {
    puts "MISS $message"
    incr ::misses
}

# legal placement
if {[catch {check_placement} message]} {
    miss "placement is not legal: $message"
}

# macros inside the die, placed and fixed
set die [$block getDieArea]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] \
            || [$box yMax] > [$die yMax]} {
        miss "[$inst getName] lies outside the die"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        miss "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        miss "[$inst getName] is turned to [$inst getOrient]"
    }
}
if {$macros != 22} {
    miss "$macros macros, not 22"
}

# every supply pin on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} {
                miss "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose > 5} {
    miss "[expr {$loose - 5}] more unconnected supply pins"
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        miss "no supply net $net"
    } elseif {[catch {check_power_grid -net $net} message]} {
        miss "grid of $net is not connected: $message"
    }
}

# every signal net with a driver and a load is routed
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 5} {
            miss "net [$net getName] is not routed"
        }
    }
}
if {$unrouted > 5} {
    miss "[expr {$unrouted - 5}] more unrouted nets"
}

# router design rule violations
set channel [open $::env(ROUTE_DRC)]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "router violations: $markers"
if {$markers > 0 && ![listed piddock_tdm:routing]} {
    miss "$markers router violations, and signoff/pending lists none"
}

# slack
set channel [open $::env(ROUTE_TIMING)]
set timing [read $channel]
close $channel
foreach {figure key} {setup_slow_wns piddock_tdm:slack:setup hold_fast_wns piddock_tdm:slack:hold} {
    if {![regexp -line "^$figure (\\S+)$" $timing -> value] || ![string is double -strict $value]} {
        cannot_run "no figure $figure in $::env(ROUTE_TIMING)"
    }
    puts "$figure $value"
    if {$value < 0 && ![listed $key]} {
        miss "$figure is $value ns, and signoff/pending lists no $key"
    }
}

# slew, capacitance and fanout limits
# The timer's report of violators names each failing pin on a line of its own.
set channel [open $::env(ROUTE_LIMITS)]
set limits [read $channel]
close $channel
if {![regexp {max (slew|capacitance|fanout)|^\s*$} $limits]} {
    cannot_run "$::env(ROUTE_LIMITS) is not a report of limit violators"
}
set violators [regexp -all -line {\(VIOLATED\)$} $limits]
puts "limit violators: $violators"
if {$violators > 0 && ![listed piddock_tdm:electrical]} {
    miss "$violators pins break a slew, capacitance or fanout limit, and signoff/pending lists none"
}

if {$misses > 0} {
    puts "FAIL $misses misses"
    exit 1
}
puts "PASS"
exit 0
