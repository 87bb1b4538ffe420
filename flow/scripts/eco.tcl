set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# EXTRACTED TIMING
# The last setup and hold misses are judged on the routed wires, extracted
# in a session of their own, since extraction drops the router's patches.
# With the SDC read ahead of them, the input budgets of run T9 counted from
# u_store_path.spare_q[154], where sign-off took core_read_data[17], 17 ps
# earlier, and the stage read iss_op_i[0] 17 ps better than sign-off.
load_stage $::stage_dir/5_3_antennas.odb $::stage_dir/5_3_antennas.spef
report_stage 5_4_eco_before

# THRESHOLD-VOLTAGE SWAPS
# The kit's flavours of a cell share one layout, so a cell swapped in place
# keeps its wires and the routed database needs no new routing. Repair with
# new buffers was tried first: its detailed routing stopped twice on a scan
# enable pin that had lost its access point (DRT-1231) on a net the repair
# had not touched.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(HOLD_MARGIN)
set swaps {}

proc flavour {master} {
  if { [regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt] } {
    return [list $base $vt]
  }
  return {}
}

# A swap invalidates the paths found before it, so the cells of every path
# are named before the first swap of a round.
proc path_cells {paths} {
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if { $cell ne "" } {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $cells]
}

proc swap_cell {cell vt} {
  set master [get_property $cell ref_name]
  set parts [flavour $master]
  if { $parts eq "" || [string match ICG* $master] } {
    return ""
  }
  lassign $parts base old
  if { $old eq $vt || [get_lib_cells -quiet */$base$vt] eq "" } {
    return ""
  }
  replace_cell $cell $base$vt
  return $master
}

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# Worst hold slack through the cell's outputs.
proc cell_hold {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack ne "INF" } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Setup at SS: every cell on a failing path goes to SLVT, except one with a
# hold path through it that is already within a guard band, by default
# twice the hold margin. In run
# L13 a register made SLVT for setup took the scan shift path to its chain
# neighbour to -0.7 ps of hold, and no buffer was left to slow it. Swapping
# such cells and undoing the swap left the session's timing wrong (setup
# read -1,097.7 ps there and +16.4 ps in a new session), so they are passed
# over before the swap.
set hold_guard [expr {[info exists ::env(ECO_HOLD_GUARD)] ? $::env(ECO_HOLD_GUARD) : 2 * $hold_margin}]
set passed {}
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  set cells [path_cells $paths]
  set held {}
  foreach name $cells {
    if { [cell_hold [get_cells $name]] < $hold_guard } {
      dict set held $name 1
    }
  }
  set count 0
  foreach name $cells {
    if { [dict exists $held $name] } {
      dict set passed $name 1
      continue
    }
    set cell [get_cells $name]
    set old [swap_cell $cell SL]
    if { $old ne "" } {
      lappend swaps [list $name $old setup]
      incr count
    }
  }
  puts [format "ECO setup round %d: %d paths, %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $paths] $count [worst max] [worst min]]
  if { $count == 0 } {
    break
  }
}
puts "ECO setup: [dict size $passed] cells passed over for hold"

# Worst setup slack through the cell's outputs.
proc cell_setup {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if { $slack ne "" && $slack ne "INF" } {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Hold at both corners, since sign-off found hold misses at SS too, where
# the clock's variation is widest: buffers on a failing path go to RVT, one
# at a time. A swap is undone when it takes the setup slack through the
# cell, or the design's worst, lower and below the margin. In run T17 the
# design's worst was a path into lane 3 at -22.4 ps, so a guard on the worst
# alone let seven buffers on one input path go to RVT, and sign-off read
# -14.5 ps on it.
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay min -group_path_count 500 \
    -endpoint_path_count 1 -slack_max $hold_margin]
  set count 0
  foreach name [path_cells $paths] {
    set cell [get_cells $name]
    if { ![string match BUF* [get_property $cell ref_name]] } {
      continue
    }
    set before [worst max]
    set cell_before [cell_setup $cell]
    set old [swap_cell $cell R]
    if { $old eq "" } {
      continue
    }
    if { [worst max] < min($before, $setup_margin)
         || [cell_setup $cell] < min($cell_before, $setup_margin) } {
      replace_cell $cell $old
      continue
    }
    lappend swaps [list $name $old hold]
    incr count
  }
  puts [format "ECO hold round %d: %d paths, %d buffers to RVT, setup WNS %.1f ps, hold WNS %.1f ps" \
    $round [llength $paths] $count [worst max] [worst min]]
  if { $count == 0 } {
    break
  }
}

# A hold miss left where the path has no buffer to swap: the capturing
# register, and then the launching one, is tried in the other flavours, and
# the one that gives the endpoint the most hold slack is kept, unless setup
# falls below its margin or the worst hold slack gets worse.
set paths [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
set misses {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_cells -quiet -of_objects [get_property $path startpoint]]
  set cells [list [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]
  if { $start ne "" } {
    lappend cells [get_full_name $start]
  }
  dict set misses $endpoint $cells
}
dict for {endpoint cells} $misses {
  foreach name $cells {
    set slack [get_property [get_pins $endpoint] slack_min]
    if { $slack >= 0 } {
      break
    }
    set cell [get_cells $name]
    set parts [flavour [get_property $cell ref_name]]
    if { $parts eq "" } {
      continue
    }
    lassign $parts base original
    set best $original
    set best_slack $slack
    set setup_before [worst max]
    set hold_before [worst min]
    foreach vt {R L SL} {
      if { $vt eq $original || [get_lib_cells -quiet */$base$vt] eq "" } {
        continue
      }
      replace_cell $cell $base$vt
      set slack [get_property [get_pins $endpoint] slack_min]
      if { $slack > $best_slack && [worst max] >= min($setup_before, $setup_margin)
           && [worst min] >= min($hold_before, $slack) } {
        set best $vt
        set best_slack $slack
      }
    }
    replace_cell $cell $base$best
    if { $best ne $original } {
      lappend swaps [list $name $base$original hold]
    }
    puts [format "ECO hold at %s: register %s kept as %s, slack %.1f ps" $endpoint $name $best $best_slack]
  }
}

# LATER LEAVES
# Where setup still fails at a register, the leaf buffer that clocks it is
# tried in the slower flavours, which moves the capturing edge later. The
# swap is kept only if those registers' worst setup slack rises, the
# design's worst setup slack does not fall, its worst hold slack does not
# fall below the lower of its value and the hold margin, and the leaf's
# slew stays under 40 ps at SS. In run T13 every cell on the last
# failing paths (st_ready_i into st_data_o[136]) was SLVT already, and the
# registers on that leaf had 37 ps of hold slack or more. Registers under
# 10 ps of setup slack count as failing: the flat timer read the input path
# from st_ready_i into st_data_o[76] at -1.5 ps in capture where this stage
# read +2.4 ps (run T18).
if { [info exists ::env(ECO_LATER_LEAVES)] && $::env(ECO_LATER_LEAVES) } {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 50 \
    -endpoint_path_count 1 -slack_max 10]
  set leaves {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set register [get_cells -quiet -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if { $clock_pin eq "" } {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if { $driver ne "" } {
      dict lappend leaves [get_full_name [get_cells -of_objects $driver]] [get_full_name $endpoint]
    }
  }
  dict for {name endpoints} $leaves {
    set cell [get_cells $name]
    set parts [flavour [get_property $cell ref_name]]
    if { $parts eq "" || ![string match BUF* [get_property $cell ref_name]] } {
      continue
    }
    lassign $parts base original
    set best $original
    set best_slack [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property [get_pins $pin] slack_max}]]
    set setup_before [worst max]
    set hold_before [worst min]
    foreach vt {R L} {
      if { $vt eq $original || [get_lib_cells -quiet */$base$vt] eq "" } {
        continue
      }
      replace_cell $cell $base$vt
      set slack [tcl::mathfunc::min {*}[lmap pin $endpoints {get_property [get_pins $pin] slack_max}]]
      set slew 0.0
      foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      if { $slack > $best_slack && [worst max] >= $setup_before
           && [worst min] >= min($hold_before, $hold_margin) && $slew < 40 } {
        set best $vt
        set best_slack $slack
      }
    }
    replace_cell $cell $base$best
    if { $best ne $original } {
      lappend swaps [list $name $base$original setup]
    }
    puts [format "ECO leaf %s kept as %s, its failing registers at %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
      $name $best $best_slack [worst max] [worst min]]
  }
}

# CLOCK SLEW
# Sign-off holds register clock pins to 60 ps at TT, a corner that this
# stage does not load. At SS the pins read about 1.18 times their TT slew
# (run T18: 72.4 ps at SS on u_load_buffer.g_macro[0].u_sram.write_data_i[1]
# where sign-off read 61.5 ps at TT), so a leaf buffer with a register over
# 65 ps at SS goes to SLVT, unless setup or hold then falls below the lower
# of its value and its margin.
set leaves {}
foreach pin [all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  if { [get_property $pin slew_max] > 65.0 } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { $driver ne "" } {
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $leaves] {
  set cell [get_cells $name]
  if { ![string match BUF* [get_property $cell ref_name]] } {
    puts "ECO clock slew: $name is not a buffer and stays"
    continue
  }
  set setup_before [worst max]
  set hold_before [worst min]
  set old [swap_cell $cell SL]
  if { $old eq "" } {
    puts "ECO clock slew: $name has no faster flavour"
    continue
  }
  if { [worst max] < min($setup_before, $setup_margin) || [worst min] < min($hold_before, $hold_margin) } {
    replace_cell $cell $old
    puts [format "ECO clock slew: %s kept as %s, setup WNS %.1f ps, hold WNS %.1f ps" $name $old [worst max] [worst min]]
    continue
  }
  lappend swaps [list $name $old slew]
  puts [format "ECO clock slew: %s to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" $name [worst max] [worst min]]
}

set report [open $::stage_dir/reports/5_4_eco_swaps.rpt w]
foreach swap $swaps {
  lassign $swap name old reason
  puts $report "$reason $name $old [get_property [get_cells $name] ref_name]"
}
close $report
puts "ECO: [llength $swaps] cells swapped in place"

report_stage 5_4_eco
save_stage 5_4_eco
