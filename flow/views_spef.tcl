source flow/settings.tcl
source flow/corners.tcl

read_corner_libraries
read_db $::env(LAYOUT_DB)
write_corner_parasitics $::env(VIEWS_DIR)/$design.spef
file delete $::env(VIEWS_DIR)/$design.spef
