source flow/settings.tcl

set target_pct [expr {$start_utilisation * 100.0}]
set tolerance_pct 2.0

# one layout
if {[info exists ::env(UTIL_MEASURE)]} {
    set layout $::env(UTIL_MEASURE)
    if {[catch {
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
    } message]} {
        puts "utilization: cannot read $layout: $message"
        exit 2
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    # Fill, decap and tap cells are left out, as in the sign-off figure.
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set macros 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    if {$core_area <= 0.0 || $cells == 0} {
        puts "utilization: $layout has no core or no cells"
        exit 2
    }
    puts "RESULT $cells $cell_area $macros $macro_area $core_area"
    exit 0
}

# start of placement and end of the flow
if {![info exists ::env(UTIL_START)] || $::env(UTIL_START) eq ""} {
    puts "usage: UTIL_START=FILE.odb|FILE.def \[UTIL_END=FILE.odb|FILE.def\]"
    exit 2
}
set stages [list start $::env(UTIL_START)]
if {[info exists ::env(UTIL_END)] && $::env(UTIL_END) ne ""} {
    lappend stages end $::env(UTIL_END)
}

puts [format "%-6s %8s %14s %7s %14s %14s %7s  %s" stage cells "cell um2" macros "macro um2" "core um2" "util %" layout]
set misses 0
foreach {stage layout} $stages {
    if {![file readable $layout]} {
        puts "utilization: cannot read $layout"
        exit 2
    }
    set ::env(UTIL_MEASURE) $layout
    if {[catch {exec [info nameofexecutable] -no_splash -exit [info script] 2>@1} output]
            || ![regexp -line {^RESULT (\d+) (\S+) (\d+) (\S+) (\S+)$} $output -> cells cell_area macros macro_area core_area]} {
        puts $output
        puts "utilization: $layout could not be measured"
        exit 2
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    puts [format "%-6s %8d %14.1f %7d %14.1f %14.1f %7.2f  %s" \
        $stage $cells $cell_area $macros $macro_area $core_area $utilization $layout]
    if {$stage eq "start" && abs($utilization - $target_pct) > $tolerance_pct} {
        puts "MISS utilization at the start of placement is [format %.2f $utilization]%, the plan asks for [format %.1f $target_pct]% within $tolerance_pct points"
        incr misses
    }
}
if {[llength $stages] == 2} {
    puts "end of the flow: no layout given, not measured"
}
if {$misses} {
    puts "utilization: FAIL"
    exit 1
}
puts "utilization: PASS"
