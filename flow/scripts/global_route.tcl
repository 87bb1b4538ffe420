set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
load_stage $::stage_dir/4_2_cts_repair.odb

# GLOBAL ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_ROUTING_LAYERS)

# M2 is left mostly to pin access, where detailed routing met most of its
# end-of-line and spacing markers, and the upper layers take more of the
# global routes.
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::stage_dir/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_stage 5_1_global_route_before_repair

# REPAIR ON ROUTED WIRES
# Extraction after detailed routing read up to 15% more slew than these
# wires, so slew and capacitance keep a wider margin here. The repaired
# cells are legalized and their nets routed again.
set wire_limit {}
if { [info exists ::env(MAX_WIRE_LENGTH)] } {
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
repair_design -slew_margin 25 -cap_margin 20 {*}$wire_limit
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_hold
global_route -start_incremental

# LONG WIRES
# Timing repair after repair_design may take out buffers that kept a net
# short. At the top a net from the trunk to lane 3 was left 221 um long
# (run T14), and its slew at the lane pin was more than the lane's view
# could judge. A net whose driver is more than 1.2 times the wire limit from
# a sink therefore gets repeaters on the line from the driver to its far
# sinks, one for each further wire limit, before legalization.
if { [info exists ::env(MAX_WIRE_LENGTH)] } {
  source [file join [file dirname [info script]] long_wires.tcl]
  repair_long_wires $::env(MAX_WIRE_LENGTH) BUFx6f_ASAP7_75t_SL
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $::legal_displacement
global_route -end_incremental -verbose \
  -congestion_report_file $::stage_dir/reports/5_1_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_clock_tree 5_1_global_route
report_design_area

save_stage 5_1_global_route
