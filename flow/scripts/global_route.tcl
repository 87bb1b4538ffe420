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
# SCAN LINKS
# A scan input driven straight from another register has no cell that the
# repair on extracted wires could swap. Where the two registers hang on
# branches whose clocks differ by more than 10 ps here, the skew moved by
# up to 33 ps between these wires and extraction (run T17, seven links from
# the store path into the load buffer, -13.6 ps at sign-off). Such a link
# with less hold slack than the guard gets buffers at its scan input, one
# for each 12 ps short, about a BUFx2's delay at the fast corner.
if { [info exists ::env(SCAN_LINK_HOLD_GUARD)] } {
  set guard $::env(SCAN_LINK_HOLD_GUARD)
  set links {}
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if { $scan_input eq "NULL" || [$scan_input getNet] eq "NULL" } {
      continue
    }
    set driver [[$scan_input getNet] getFirstOutput]
    if { $driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL" } {
      continue
    }
    set pin [sta::find_pin [$inst getName]/SI]
    set skew [expr {[get_property [sta::find_pin [$inst getName]/CLK] arrival_min_rise]
      - [get_property [sta::find_pin [[$driver getInst] getName]/CLK] arrival_min_rise]}]
    set slack [get_property $pin slack_min]
    if { abs($skew) > 10.0 && $slack < $guard } {
      lappend links [list $inst $slack $skew]
    }
  }
  set added 0
  foreach link $links {
    lassign $link inst slack skew
    lassign [[$inst findITerm SI] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set count [expr {min(3, int(ceil(($guard - $slack) / 12.0)))}]
    for {set k 0} {$k < $count} {incr k} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [sta::find_pin [$inst getName]/SI]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name scan_link
      incr added
    }
    puts [format "SCAN LINK %s: hold %.1f ps, clock skew %.1f ps, %d buffers" [$inst getName] $slack $skew $count]
  }
  puts "SCAN LINK buffers inserted: $added on [llength $links] links"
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
