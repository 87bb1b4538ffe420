set ::clock_tree_built 1
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# FAST CORNER ALONE
# With both corners loaded, axi_clk takes the slow corner's latency up to
# its divider at the fast corner too, so the earlier stages leave hold
# between the two clocks out (see the flow's SDC). This session loads the
# fast corner only, as sign-off does, and takes those paths back in.
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty $lib
}
set stage_dir $::env(WORK_HOME)
read_db $stage_dir/5_4_eco.odb
read_spef $stage_dir/5_3_antennas.spef
read_sdc $::env(SDC_FILE)
set_dont_use $::env(DONT_USE_CELLS)
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
unset_path_exceptions -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

# Each search invalidates the paths of the one before, so every path is
# turned into its endpoint and cells at once.
proc crossing_paths { margin } {
  set found {}
  foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $launch] \
      -to [get_clocks $capture] -group_path_count 200 -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
      set cells {}
      foreach point [get_property $path points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if { $cell ne "" && [get_full_name $cell] ni $cells } {
          lappend cells [get_full_name $cell]
        }
      }
      lappend found [list [get_full_name [get_property $path endpoint]] $cells]
    }
  }
  return $found
}

# Setup at the slow corner is out of sight here. A swap is kept only where
# every output of the cell keeps 500 ps of setup slack at the fast corner,
# several times the delay of these paths, and sign-off judges setup at SS.
proc setup_room { cell } {
  set room 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" } {
      set room [expr {min($room, $slack)}]
    }
  }
  return $room
}

# SWAPS ON CROSSING PATHS
# Each cell of a path that misses the margin, from its launching register
# to its capturing one, is tried in the other flavours. The flavour that
# gives the endpoint the most hold slack is kept, unless the worst hold
# slack of the design falls or the setup room is lost.
set margin $::env(HOLD_MARGIN)
set report [open $stage_dir/reports/5_5_eco_clocks.rpt w]
set endpoints [crossing_paths $margin]
puts [format "ECO clocks: %d crossing endpoints under %.1f ps, hold WNS %.1f ps" \
  [llength $endpoints] $margin [worst_hold]]

set swaps 0
foreach entry $endpoints {
  lassign $entry endpoint cells
  set pin [get_pins $endpoint]
  foreach name $cells {
    set slack [get_property $pin slack_min]
    if { $slack >= $margin } {
      break
    }
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if { [string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base original] } {
      continue
    }
    set best $original
    set best_slack $slack
    set hold_before [worst_hold]
    foreach vt {R L SL} {
      if { $vt eq $original || [get_lib_cells -quiet */$base$vt] eq "" } {
        continue
      }
      replace_cell $cell $base$vt
      set trial [get_property $pin slack_min]
      if { $trial > $best_slack && [worst_hold] >= min($hold_before, $trial)
           && [setup_room $cell] >= 500 } {
        set best $vt
        set best_slack $trial
      }
    }
    replace_cell $cell $base$best
    if { $best ne $original } {
      incr swaps
      puts $report "hold $name $base$original $base$best"
    }
  }
  puts [format "ECO clocks at %s: slack %.1f ps" $endpoint [get_property $pin slack_min]]
}
close $report

set left [crossing_paths 0]
puts [format "ECO clocks: %d cells swapped in place, %d crossing endpoints still under 0 ps, hold WNS %.1f ps" \
  $swaps [llength $left] [worst_hold]]
report_checks -path_delay min -from [get_clocks core_clk] -to [get_clocks axi_clk] -digits 1 \
  > $stage_dir/reports/5_5_eco_clocks_paths.rpt
report_checks -path_delay min -from [get_clocks axi_clk] -to [get_clocks core_clk] -digits 1 \
  >> $stage_dir/reports/5_5_eco_clocks_paths.rpt

write_db $stage_dir/5_5_eco_clocks.odb
