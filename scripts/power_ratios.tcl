set ::clock_tree_built 1

# LIBRARIES AND NETLISTS
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_LANE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design kelso_vfu

# PARASITICS
read_spef $::env(POWER_TOP_SPEF)
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  read_spef -path $lane $::env(POWER_LANE_SPEF)
}
report_parasitic_annotation
puts "nets [sta::network_net_count]"

read_sdc $::env(POWER_SDC)

# ACTIVITY AND POWER
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
puts "activity origins"
report_activity_annotation
puts "macros [llength [get_cells -hierarchical -filter {ref_name == fakeregfile_64x64}]]"
report_power -digits 4
report_power -digits 6 -format json > $::env(POWER_JSON)

# POWER OF EACH LEVEL
# Every leaf cell counts in its level, the top or the lane copy that holds
# it, and in the group that report_power puts it in: macros, then cells
# whose outputs are all clock nets, then registers, then the rest.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set scene [sta::cmd_scene]
set split {}
foreach instance [sta::network_leaf_instances] {
  set library_cell [$instance liberty_cell]
  if { $library_cell eq "NULL" } {
    continue
  }
  set name [get_full_name $instance]
  set level [expr {[regexp {^(u_lane\d)/} $name -> lane] ? $lane : "top"}]
  set outputs [get_pins -quiet -of_objects $instance -filter "direction == output"]
  set clock_outputs 0
  foreach pin $outputs {
    if { [sta::is_clock $pin] } {
      incr clock_outputs
    }
  }
  if { [get_property $library_cell is_memory] } {
    set group Macro
  } elseif { [llength $outputs] > 0 && $clock_outputs == [llength $outputs] } {
    set group Clock
  } elseif { [dict exists $registers $name] } {
    set group Sequential
  } else {
    set group Combinational
  }
  lassign [sta::instance_power $instance $scene] internal switching leakage
  set key "$level $group"
  if { ![dict exists $split $key] } {
    dict set split $key {0.0 0.0 0.0 0}
  }
  lassign [dict get $split $key] sum_internal sum_switching sum_leakage count
  dict set split $key [list [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
    [expr {$sum_leakage + $leakage}] [incr count]]
}
set stream [open $::env(POWER_LEVELS) w]
puts $stream "level\tgroup\tinternal_w\tswitching_w\tleakage_w\tcells"
foreach key [lsort [dict keys $split]] {
  puts $stream [join [concat $key [dict get $split $key]] \t]
}
close $stream
