source [file join [file dirname [info script]] flat_load.tcl]

set result [open $::env(PORT_RESULT) w]
puts $result $annotation_line
if { [llength $bare] > 0 || $partial > 0 } {
  puts $result "unannotated: [lrange $bare 0 9]"
  close $result
  error $annotation_line
}

# PORT GROUPS
# The SDC's interfaces, each timed from its input ports or to its output
# ports: setup at the slow corner, hold at the fast one.
set groups {
  issue_in in {iss_valid_i iss_op_i* core_rst_n axi_phase_i}
  issue_out out {iss_ready_o cpl_* exc_*}
  cache_in in {ld_valid_i ld_tag_i* ld_beat_i* ld_data_i* st_ready_i}
  cache_out out {ld_ready_o st_valid_o st_tag_o* st_index_o* st_last_o st_mask_o* st_data_o*}
  axi_in in {s_axi_aresetn s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
             s_axi_arvalid s_axi_araddr* s_axi_rready}
  axi_out out {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata*
               s_axi_rresp*}
}
set delay [expr {$::env(PORT_CORNER) eq "slow" ? "max" : "min"}]
set check [expr {$delay eq "max" ? "setup" : "hold"}]
foreach {name direction patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { [llength $paths] == 0 } {
    close $result
    error "no timed path $side the ports of $name"
  }
  set worst [lindex $paths 0]
  set slack [get_property $worst slack]
  if { ![string is double -strict $slack] } {
    close $result
    error "no slack on the worst path of $name ($slack)"
  }
  puts $result [format "port %s %s %d ports worst %.1f ps at %s from %s" $name $check [llength $ports] $slack \
    [get_full_name [get_property $worst endpoint]] [get_full_name [get_property $worst startpoint]]]
}
puts $result "done"
close $result
