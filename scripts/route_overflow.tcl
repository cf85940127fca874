# global route of a routed revision with the flow's layers and adjustments, to give each revision
# its own count of gcells over capacity; the database is read only and never written
source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $::env(ROUTED_DB)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_corner_rc

# drop the detailed routes, so that the global route routes every signal net again
set dropped 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire != "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "detailed routes dropped: $dropped"
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report $::env(OVERFLOW_REPORT)
file delete $report
global_route -allow_congestion -congestion_report_file $report

# a route with no overflow writes no report
if {[file exists $report]} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set overflow [regexp -all {violation type} $text]
    if {$overflow == 0 && [string length [string trim $text]] > 0} {
        error "congestion report $report holds no entry that could be read"
    }
} else {
    set overflow 0
}
puts "gcells over capacity: $overflow"
