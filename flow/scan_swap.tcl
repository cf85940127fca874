source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/1_floorplan.odb

# mux-d twins
# A flop is rebuilt under its own name, in its own region and place, because the database swaps
# masters only between cells with equal pins.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
        if {[regexp {^sg13g2_(dfr|dll|dlh)} $master_name]} {
            error "no scan twin for [$inst getName] ($master_name)"
        }
        continue
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set name [$inst getName]
    set region [$inst getRegion]
    set status [$inst getPlacementStatus]
    set orient [$inst getOrient]
    set location [$inst getLocation]
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] $name]
    if {$region ne "NULL"} {
        $region addInst $twin
    }
    if {$status ne "NONE"} {
        $twin setOrient $orient
        $twin setLocation {*}$location
        $twin setPlacementStatus $status
    }
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan flops: $swapped"

write_db $build/2_scan_swap.odb
