source [file join [file dirname [info script]] load.tcl]
load_stage $::stage_dir/3_2_scan_stitch.odb
estimate_parasitics -placement

# PORT BUFFERS
# A buffer at every port keeps the block's timing views independent of what
# drives and loads it at the top.
buffer_ports -inputs -outputs

# ELECTRICAL REPAIR
# At the top, nets to the far lanes ran 250 um unbuffered, which took 190 ps
# in the flat design. A level can set a longest wire between repeaters.
set wire_limit {}
if { [info exists ::env(MAX_WIRE_LENGTH)] } {
  set wire_limit [list -max_wire_length $::env(MAX_WIRE_LENGTH)]
}
repair_design -slew_margin 10 -cap_margin 10 {*}$wire_limit

# SETUP REPAIR
# Hold waits for the clock tree.
repair_timing -setup -setup_margin 5 -repair_tns 100
report_stage 3_3_resize

# New buffers and flops take their supplies from the stored rules.
global_connect

save_stage 3_3_resize
