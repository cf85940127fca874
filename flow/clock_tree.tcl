clock_tree_synthesis -sink_clustering_size $leaf_sinks -max_skew $clock_skew

# earlier tap for the srams
# A pin moves up only where the net above has a load to spare under the fanout limit of 8 and
# its driver stands near the macro's clock pin, so that the pin keeps a sharp clock edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set moved 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set clock_pin [$macro findITerm A_CLK]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set driver [[$clock_pin getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set upper [$input getNet]
        set upper_driver [$upper getFirstOutput]
        if {$upper_driver eq "NULL" || [llength [$upper getITerms]] > 8} {
            break
        }
        lassign [$clock_pin getAvgXY] found pin_x pin_y
        lassign [[$upper_driver getInst] getLocation] driver_x driver_y
        if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $sram_tap_reach * $dbu} {
            break
        }
        $clock_pin disconnect
        $clock_pin connect $upper
        incr moved
    }
}
puts "sram clock pins moved up: $moved of [llength [get_cells -filter "ref_name =~ RM_*"]]"

