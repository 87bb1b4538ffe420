set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# CLOCK GATE ENABLES
# The swaps of the repair stage leave clock gates alone, since a faster gate
# also clocks its registers earlier. Where a gate's own enable check misses,
# nothing else may be left to swap: in run T37 the input path from
# st_ready_i into inferred_clock_gate_59 missed by 7.3 ps at sign-off, its
# other cells SLVT already, and with that gate in SLVT a sign-off session
# read +0.3 ps there. A gate at the end of a path under the setup margin
# goes to SLVT, unless the design's worst hold then falls below the lower of
# its value and zero. The hold margin is not kept here: T37's flow read
# 6.2 ps of hold before the swap and 4.2 ps after it, and sign-off read
# 10.3 ps at FF before it. The kit's flavours of a cell share one layout, so
# the routed wires stay as they are.
load_stage $::stage_dir/5_5_eco_clocks.odb $::stage_dir/5_3_antennas.spef
report_stage 5_6_eco_gates_before

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100 \
  -endpoint_path_count 1 -slack_max $setup_margin]
set gates {}
foreach path $paths {
  set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
  if { $cell ne "" && [string match ICG* [get_property $cell ref_name]] } {
    dict set gates [get_full_name $cell] 1
  }
}
set report [open $::stage_dir/reports/5_6_eco_gates.rpt w]
foreach name [dict keys $gates] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]
       || [get_lib_cells -quiet */${base}SL] eq "" } {
    puts "ECO clock gate: $name is $master and stays"
    continue
  }
  set hold_before [worst min]
  replace_cell $cell ${base}SL
  if { [worst min] < min($hold_before, 0.0) } {
    replace_cell $cell $master
    puts [format "ECO clock gate: %s kept as %s, hold WNS %.1f ps" $name $master [worst min]]
    continue
  }
  puts $report "gate $name $master ${base}SL"
  puts [format "ECO clock gate: %s from %s to %sSL, setup WNS %.1f ps, hold WNS %.1f ps" \
    $name $master $base [worst max] [worst min]]
}
close $report

report_stage 5_6_eco_gates
save_stage 5_6_eco_gates
