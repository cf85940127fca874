source flow/settings.tcl
set corner $::env(VIEWS_CORNER)

# Each model is written in a session with only its own corner loaded, because with both corners
# loaded a fast model can take the slow corner's clock-to-output times.
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(LAYOUT_DB)
read_spef $::env(VIEWS_DIR)/${design}_$corner.spef

# The constraints come without the chip's driving cells, whose delay the model would otherwise
# add to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_WORK)/model/func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(VIEWS_DIR)/${design}_$corner.lib
