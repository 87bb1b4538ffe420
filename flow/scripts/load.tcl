source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# LIBRARIES
# Setup is judged at the slow corner and hold at the fast one, with the
# macros' own views in both.
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

# LEGALIZATION
# Repair buffers a net on its Steiner route, which at the top can cross a
# lane, 40 um or more from the nearest row. The legalizer may move a cell
# this far (um), well past its default search. A lane is 124 um tall.
set ::legal_displacement {150 150}

set stage_dir $::env(WORK_HOME)
file mkdir $stage_dir/reports

# Once the tree is built, a stage sets ::clock_tree_built before it loads,
# so that the SDC propagates the clocks and counts the port budgets from the
# registers' mean clock arrival.
# With extracted wires, the SDC is read after them, because its port budgets
# take the register nearest the mean clock arrival as they find it.
proc load_stage { odb {spef ""} } {
  read_db $odb
  if { $spef ne "" } {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
  }
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl

  # Clock wires are estimated as M5, where the tree is routed, in place of
  # the platform's 51 ohm/um.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage { name } {
  write_db $::stage_dir/$name.odb
}

proc report_stage { name } {
  set report $::stage_dir/reports/$name.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 -corner slow > $report
  report_checks -path_delay min -group_path_count 3 -digits 1 -corner fast >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_worst_slack -max -digits 1 >> $report
  report_worst_slack -min -digits 1 >> $report
  report_design_area >> $report
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name $setup $total $hold]
}

# Clock arrival at the registers of each clock, macros aside, with the
# latest arrival at the slow corner.
proc report_clock_tree { name } {
  set report [open $::stage_dir/reports/$name.clock.rpt w]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $clock_name -clock_pins] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if { [$master isBlock] || [string match ICG* [$master getName]] } {
        continue
      }
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + [lindex $arrival 0]}]
    }
    set mean [expr {$total / [llength $arrivals]}]
    lassign [lindex $arrivals 0] earliest first
    lassign [lindex $arrivals end] latest last
    set line [format "%s: %s %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $name $clock_name [llength $arrivals] $earliest $latest $mean [expr {$latest - $earliest}]]
    puts $line
    puts $report $line
    puts $report "  earliest $first"
    puts $report "  latest $last"
  }
  close $report
  report_clock_latency > $::stage_dir/reports/$name.latency.rpt
}

# Hold buffers are taken from SLVT, whose delay changes least between the
# corners. Buffers that meet hold at the fast corner then cost the least
# setup at the slow one, which the port paths' narrow windows need. The top's
# inputs have no early budget, and its hold repair stopped at the default
# limit of buffers (RSZ-0060, 4,863 buffers).
proc repair_hold {} {
  set slower [get_lib_cells {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}]
  set_dont_use $slower
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 50
  unset_dont_use $slower
  set_dont_use $::env(DONT_USE_CELLS)
}
