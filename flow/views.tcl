source flow/settings.tcl

read_db $::env(LAYOUT_DB)

# abstract
write_abstract_lef $::env(VIEWS_DIR)/$design.lef

# netlist
write_verilog -remove_cells $fill_cells $::env(VIEWS_DIR)/$design.v
