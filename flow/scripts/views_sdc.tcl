set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# MODE CONSTRAINTS
# The hand-off constraints are sign-off's, one mode to a session, written
# out with the port budgets resolved against the final layout's clock tree.
read_db $::stage_dir/6_final.odb
read_spef -corner slow $::stage_dir/6_final.spef
read_spef -corner fast $::stage_dir/6_final.spef
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(DESIGN_NAME).$::env(VIEW_MODE).sdc
file mkdir $::stage_dir/views
write_sdc -no_timestamp $::stage_dir/views/$::env(DESIGN_NAME).$::env(VIEW_MODE).sdc
