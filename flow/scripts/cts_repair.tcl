set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage $::stage_dir/4_1_cts.odb
estimate_parasitics -placement
report_stage 4_2_cts_before_repair

# ELECTRICAL REPAIR
set wire_limit {}
if { [info exists ::env(MAX_WIRE_LENGTH)] } {
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
repair_design -slew_margin 10 -cap_margin 10 {*}$wire_limit

# SETUP AND HOLD REPAIR
# Setup at the slow corner, hold at the fast one. The hold margin covers the
# difference between the block alone and the block in the flat design.
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $::legal_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_cts_repair
report_clock_tree 4_2_cts_repair
report_design_area

save_stage 4_2_cts_repair
