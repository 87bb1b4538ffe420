set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage $::stage_dir/$::env(FILL_SOURCE).odb

# FILLER CELLS
# Every row is filled, so that the wells and rails run through.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

save_stage 6_1_fill
