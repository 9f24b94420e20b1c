# Fill and the final database and DEF
source flow/lib/kit.tcl
open_stage

# Fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Supplies of the fill
global_connect
check_supply_pins

report_design_area
save_stage
write_def [file rootname $::env(STAGE_OUT)].def
