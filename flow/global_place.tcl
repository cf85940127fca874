source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $build/3_grid.odb
read_sdc $flow_sdc
set_corner_rc
set_routing_layers -signal $signal_layers

# synchroniser stages
# The nets between the stages of a synchroniser get no buffers, so that the first stage has the
# whole period to settle.
set block [ord::get_db_block]
set channel [open $layout_synth/synchronisers.txt]
set sync_instances [lmap {instance module} [read $channel] {set instance}]
close $channel
set kept 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach instance $sync_instances {
        if {[string first "$instance." $name] != 0 || [$inst findITerm SCD] eq "NULL"} {
            continue
        }
        set net [[$inst findITerm D] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        if {[string first "$instance." [string map {\\ ""} [[$driver getInst] getName]]] == 0} {
            $net setDoNotTouch 1
            incr kept
        }
    }
}
puts "synchroniser nets kept: $kept"

global_placement -density $place_density -random_seed $place_seed -timing_driven

write_db $build/4_global_place.odb
