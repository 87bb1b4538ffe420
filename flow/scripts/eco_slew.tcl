set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]

# EXTRACTED WIRES
# Setup paths that the first repair passed over get their swaps here too.
# Global route judged slew on estimated wires. After routing, the store
# path's select net (64 loads along the north strip) read 348.6 ps against
# the 320 ps limit, where global route had estimated 263.1 ps, and a leaf
# of buffer macro 0 and 1 write data registers reached 63.1 ps of clock
# slew at TT against 60 ps (run T27). Both are mended here on the extracted
# wires, and only the nets that change are routed again.
load_stage $::stage_dir/5_5_eco_clocks.odb $::stage_dir/5_3_antennas.spef
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
report_stage 5_6_eco_slew_before

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

# PATHS BEHIND THE WORST
# The first repair on extracted wires takes one path to each endpoint, so a
# second path to the same endpoint keeps its slower cells. In T27 the flat
# timer missed setup by 3.1 ps from load_vd[4] into u_lane3/op_valid_i,
# whose path kept an RVT XNOR2 behind the worse path from u_lane3's own
# op_ready_o. Cells on up to 100 paths to each endpoint under the setup
# margin go to SLVT, unless their own hold slack is under twice the hold
# margin or the design's worst hold slack falls below the lower of its
# value and zero.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_guard [expr {2 * $::env(HOLD_MARGIN)}]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
  -endpoint_path_count 100 -unique_paths_to_endpoint -slack_max $setup_margin]
set cells [dict create]
foreach path $paths {
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if { $cell ne "" } {
      dict set cells [get_full_name $cell] 1
    }
  }
}
set swapped 0
foreach name [dict keys $cells] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { [string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> base vt]
       || [get_lib_cells -quiet */${base}SL] eq "" } {
    continue
  }
  set hold 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if { $slack ne "" && $slack ne "INF" } {
      set hold [expr {min($hold, $slack)}]
    }
  }
  if { $hold < $hold_guard } {
    continue
  }
  set hold_before [worst min]
  replace_cell $cell ${base}SL
  if { [worst min] < min($hold_before, 0.0) } {
    replace_cell $cell $master
    continue
  }
  incr swapped
  puts "ECO setup: $name from $master to ${base}SL"
}
puts [format "ECO setup: %d paths, %d cells to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" \
  [llength $paths] $swapped [worst max] [worst min]]

# New and resized cells are found against this record of every cell.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CTS_ROUTING_LAYERS)
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Incremental routing starts from the routed database as it is loaded. A
# pin access pass and a full global route of the stage's own, ahead of it,
# left 392 routing violations next to cells that the stage had not changed
# (run T36), with a partial and with a full re-route alike.
global_route -start_incremental

# LONG WIRES ON CRITICAL PATHS
# In T28 the flat timer missed setup by 3.3 ps from lane_en[3] into lane
# 3's op_valid_i, on a path whose top cells were all SLVT already. The path
# crosses the top strip three times, east to lane 3's op_ready_o, west to
# the sequencer's dispatch decision and east again to lane 3, and on the
# extracted wires its three longest wires took 39.7, 55.8 and 42.1 ps at SS
# between repeaters 107 to 118 um apart, where a 63 um wire took 10.4 ps.
# A wire's delay grows with the square of its length, so a repeater halfway
# takes about half of it off. On each endpoint's worst path under the setup
# margin, a wire that takes over 20 ps from its driver to a load more than
# 50 um away gets a repeater halfway, which then drives that load alone.
# A load whose own hold slack at FF is under 50 ps keeps its wire, since the
# shorter wire is faster at FF too.
set split_wire_delay 20.0
set split_distance 50.0
set split_hold_guard 50.0
set setup_before [worst max]
set hold_before [worst min]
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 2000 \
  -endpoint_path_count 1 -slack_max $setup_margin]
# The paths are read through first, since a slack query would update the
# timer under them.
set candidates [dict create]
foreach path $paths {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if { $previous ne "" } {
      lassign $previous driver driver_arrival
      set delay [expr {$arrival - $driver_arrival}]
      if { [get_property $driver direction] eq "output" && [get_property $pin direction] eq "input"
           && ![$driver is_top_level_port] && ![$pin is_top_level_port] && $delay > $split_wire_delay } {
        dict set candidates [get_full_name $pin] [list [get_full_name $driver] $delay]
      }
    }
    set previous [list $pin $arrival]
  }
}
set split_loads [dict create]
dict for {name entry} $candidates {
  lassign $entry driver_name delay
  set pin [get_pins $name]
  set driver [get_pins $driver_name]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found_driver x1 y1
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found_load x2 y2
  if { !$found_driver || !$found_load } {
    error "ECO wires: no place for $driver_name or $name"
  }
  set distance [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
  set hold [get_property $pin slack_min]
  if { $distance <= $split_distance } {
    puts [format "ECO wires: %s to %s, %.1f ps over %.1f um, is short and stays" \
      $driver_name $name $delay $distance]
  } elseif { $hold eq "" || $hold eq "INF" || $hold < $split_hold_guard } {
    puts [format "ECO wires: %s to %s, %.1f ps over %.1f um, stays for hold (%s ps)" \
      $driver_name $name $delay $distance $hold]
  } else {
    dict set split_loads $name [list $pin [expr {($x1 + $x2) / 2.0 / $dbu}] \
      [expr {($y1 + $y2) / 2.0 / $dbu}] $delay $distance $driver_name]
  }
}
set split 0
dict for {name entry} $split_loads {
  lassign $entry pin x y delay distance driver
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins [list $pin] \
    -location [list $x $y] -buffer_name wire_eco
  incr split
  puts [format "ECO wires: %s to %s, %.1f ps over %.1f um, repeater at (%.1f, %.1f)" \
    $driver $name $delay $distance $x $y]
}
puts [format "ECO wires: %d paths, %d repeaters, setup WNS %.1f ps (%.1f before), hold WNS %.1f ps (%.1f before), new wires unextracted" \
  [llength $paths] $split [worst max] $setup_before [worst min] $hold_before]

# DATA SLEW
# Nets over 290 ps, 10% under the limit, since the changed nets are routed
# again. The loads of such a net are dealt out by location to new buffers
# of at most 16 loads each.
set slew_limit 290
set setup_before [worst max]
set hold_before [worst min]
set_max_transition $slew_limit [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set nets [dict create]
set parsed 0
foreach line [split $text \n] {
  if { [regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name slew] } {
    incr parsed
    set pin [get_pins -quiet $name]
    if { $pin eq "" } {
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set count [sta::max_slew_violation_count]
if { $parsed != $count } {
  error "ECO slew: $count pins over $slew_limit ps, but $parsed read from the report"
}
puts "ECO slew: $count pins over $slew_limit ps on [dict size $nets] nets"

proc load_place { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Loads as {pin x y}, cut in two along the longer side until each group
# has its share.
proc bisect_loads { loads count } {
  if { $count <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $loads]) * $first / $count))}]
  return [concat [bisect_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect_loads [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set added 0
foreach name [dict keys $nets] {
  set net [get_nets $name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if { $driver eq "" || [llength $loads] <= 16 } {
    puts "ECO slew: $name has [llength $loads] loads and is left as it is"
    continue
  }
  set places {}
  foreach pin $loads {
    lappend places [list $pin {*}[load_place $pin]]
  }
  set groups [bisect_loads $places [expr {int(ceil([llength $loads] / 16.0))}]]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group])}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group])}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_SL -load_pins [lmap sink $group {lindex $sink 0}] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name slew_eco
    incr added
  }
  puts "ECO slew: $name, [llength $loads] loads on [llength $groups] new buffers"
}
set_max_transition 320 [current_design]
puts [format "ECO slew: %d buffers, setup WNS %.1f ps (%.1f before), hold WNS %.1f ps (%.1f before)" \
  $added [worst max] $setup_before [worst min] $hold_before]

# CLOCK SLEW
# Sign-off holds register clock pins to 60 ps at TT. At SS they read about
# 1.10 times that in T27, so a leaf buffer with a register over 60 ps at SS
# takes the next larger SLVT buffer, unless setup or hold then falls below
# the lower of its value and zero.
set larger {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set leaves {}
foreach pin [all_registers -clock_pins] {
  if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
    continue
  }
  if { [get_property $pin slew_max] > 60.0 } {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if { $driver ne "" } {
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
foreach name [dict keys $leaves] {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if { ![dict exists $larger $master] } {
    puts "ECO clock slew: $name is $master and stays"
    continue
  }
  set setup_before [worst max]
  set hold_before [worst min]
  replace_cell $cell [dict get $larger $master]
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if { [worst max] < min($setup_before, 0.0) || [worst min] < min($hold_before, 0.0) } {
    replace_cell $cell $master
    puts [format "ECO clock slew: %s kept as %s, setup WNS %.1f ps, hold WNS %.1f ps" $name $master [worst max] [worst min]]
    continue
  }
  puts [format "ECO clock slew: %s from %s to %s, clock slew %.1f ps, setup WNS %.1f ps, hold WNS %.1f ps" \
    $name $master [dict get $larger $master] $slew [worst max] [worst min]]
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
       && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $::legal_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Nets of new, resized or moved cells lose their wires and are routed again.
proc destroy_wires { nets } {
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
destroy_wires [dict values $changed]
puts "ECO: [dict size $changed] nets of new, resized or moved cells routed again"
global_route -end_incremental -verbose

# Detailed routing of such a patch can stop on a pin without an access
# point (DRT-1231) on a net that was not touched. The message that the stage
# catches holds only the error code (run T34), so the pins are read from
# the router's lines in this stage's log, and found by query too: a
# standard cell's signal pin that has no preferred access point. Routing the
# nets of those pins' cells again did not converge (T34's database stayed at
# 437 violations for 60 passes, T36's at 392), so every signal wire is
# destroyed and the whole design is routed again on the global guides.
proc log_unreachable_pins {} {
  set found {}
  if { ![info exists ::env(LOG_DIR)] || ![info exists ::env(RUN_LOG_NAME_STEM)] } {
    puts "ECO: no log named in the environment"
    return $found
  }
  set path $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  flush stdout
  if { [catch {open $path} stream] } {
    puts "ECO: cannot read $path"
    return $found
  }
  foreach line [split [read $stream] \n] {
    if { [regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin] } {
      dict set found $pin 1
    }
  }
  close $stream
  return [dict keys $found]
}

proc queried_unreachable_pins { block } {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || ![$master isCore] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      if { [llength [$iterm getPrefAccessPoints]] == 0 } {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $found
}

# A pin as the router prints it: the cell's name, with its brackets escaped
# as in the database, a slash, and the pin's name.
proc pin_cell { block pin } {
  set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set inst [$block findInst $candidate]
    if { $inst ne "NULL" } {
      return $inst
    }
  }
  return NULL
}

# With no net changed, the routed wires stay as they are.
set route_patch [expr {[dict size $changed] > 0}]
for {set attempt 0} {$route_patch} {incr attempt} {
  if { ![catch {detailed_route -output_drc $::stage_dir/reports/5_6_eco_slew_drc.rpt -verbose 1} message] } {
    break
  }
  if { $attempt >= 3 || ![regexp {DRT-1231} $message] } {
    error "ECO slew: detailed routing failed: $message"
  }
  set logged [log_unreachable_pins]
  if { [catch {queried_unreachable_pins $block} queried] } {
    puts "ECO: access point query failed: $queried"
    set queried {}
  }
  puts "ECO: pins without access point, [llength $logged] in the log: [lrange $logged 0 9]"
  puts "ECO: pins without access point, [llength $queried] by query: [lrange $queried 0 9]"
  foreach pin $logged {
    if { [pin_cell $block $pin] eq "NULL" } {
      puts "ECO: no cell found for pin $pin"
    }
  }
  set nets [lmap net [$block getNets] {expr {[$net isSpecial] ? [continue] : $net}}]
  puts "ECO: routing stopped on a pin without access point, all [llength $nets] signal nets routed again"
  destroy_wires $nets
}

# A patch that leaves routing violations stops the flow here, ahead of
# fill and the final report.
if { $route_patch } {
  set drc_report [open $::stage_dir/reports/5_6_eco_slew_drc.rpt]
  set violations [regexp -all {violation type:} [read $drc_report]]
  close $drc_report
  if { $violations > 0 } {
    error "ECO slew: detailed routing left $violations violations"
  }
}

set report $::stage_dir/reports/5_6_eco_slew_antennas.rpt
set rounds 0
while { $route_patch && [check_antennas -report_file $report] > 0 && $rounds < 3 } {
  repair_antennas -iterations 1
  detailed_route -output_drc $::stage_dir/reports/5_6_eco_slew_drc.rpt -verbose 1
  incr rounds
}
global_connect

save_stage 5_6_eco_slew
