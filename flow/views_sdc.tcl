source flow/settings.tcl
source flow/corners.tcl
set mode $::env(VIEWS_MODE)

read_corner_libraries
read_db $::env(LAYOUT_DB)
read_spef -corner slow $::env(VIEWS_DIR)/${design}_slow.spef
read_spef -corner fast $::env(VIEWS_DIR)/${design}_fast.spef

# The port budgets are read against the built tree, so that each one counts from the register
# nearest the mean clock arrival at both corners.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

write_sdc $::env(VIEWS_DIR)/${design}_$mode.sdc
