source [file join [file dirname [info script]] load.tcl]
load_stage $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTLINE
# The outline is the lane's outline at RTL freeze, a fixed figure of the
# specification (section "Floorplan"): 62.64 x 123.93 um, 7,763.0 um2. At
# freeze the synthesized cells and the four banks filled 53% of its core,
# whose 454 rows are about twice as high as wide, so that four lanes and
# their channels span the top's 2:1 outline. The outline no longer follows
# the synthesized area; the utilization that the RTL gives in it is
# reported below.
set cell_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if { [$master getName] eq "fakeregfile_64x64" } {
    lappend banks $inst
  }
}
if { [llength $banks] != 4 } {
  error "expected four banks, found [llength $banks]"
}

set site_width 0.054
set row_height 0.270
set width 62.640
set rows 454
set core_height [expr {$rows * $row_height}]

# A band of four rows' height along the north edge holds the pins, so that
# they stay clear of the M5 straps, which end at the core. One empty row at
# the south edge keeps the lowest rail and its vias inside the die.
set pin_band [expr {4 * $row_height}]
set core_bottom $row_height
set core_top [expr {$core_bottom + $core_height}]
set height [expr {$core_top + $pin_band}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_bottom $width $core_top]
source $::env(MAKE_TRACKS)
puts [format "LANE OUTLINE: %.3f x %.3f um, cells and banks %.1f um2, core utilization %.1f%%" \
  $width $height $cell_area [expr {100.0 * $cell_area / ($width * $core_height)}]]

# BANKS
# Two banks stand on each side edge in the north half, flush with the edge,
# one row apart and on the row grid. Their pins are on their west edge, so
# the west banks are mirrored to face the collectors in the middle.
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set upper_y [expr {floor(($core_top - $bank_height) / $row_height) * $row_height}]
set lower_y [expr {floor(($upper_y - $bank_height - $row_height) / $row_height) * $row_height}]
set places [list \
  [list 0 $upper_y MY] \
  [list [expr {$width - $bank_width}] $upper_y R0] \
  [list 0 $lower_y MY] \
  [list [expr {$width - $bank_width}] $lower_y R0]]
foreach bank $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
  $bank setPlacementStatus FIRM
}

# PINS
# Every signal pin is on M5 at the north edge between the bank columns, in
# groups ordered as the top's north strip meets them: dispatch and control
# in the west, then the exception summary, the register path and the load
# path. The clock enters at the middle of the edge.
set groups {
  {scan_en test_mode scan_in* scan_out*}
  {core_rst_n lane_id_i* lane_en_i bist_*}
  {op_*}
  {lx_*}
  {rd_*}
  {xb_*}
  {lw_*}
}
set pins {}
foreach group $groups {
  foreach pattern $group {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      lappend pins $port
    }
  }
}
foreach port [lmap port [all_inputs] {get_full_name $port}] {
  if { $port ne "core_clk" && [lsearch -exact $pins $port] < 0 } {
    error "input $port belongs to no pin group"
  }
}
foreach port [lmap port [all_outputs] {get_full_name $port}] {
  if { [lsearch -exact $pins $port] < 0 } {
    error "output $port belongs to no pin group"
  }
}

set track_offset 0.012
set track_pitch 0.048
set pin_pitch [expr {2 * $track_pitch}]
set first_x [expr {$bank_width + 2.0}]
set last_x [expr {$width - $bank_width - 2.0}]
set clock_x [expr {$track_offset + round(($width / 2 - $track_offset) / $track_pitch) * $track_pitch}]
set slots {}
for {set x [expr {$track_offset + ceil(($first_x - $track_offset) / $pin_pitch) * $pin_pitch}]} \
    {$x <= $last_x} {set x [expr {$x + $pin_pitch}]} {
  if { abs($x - $clock_x) > 0.2 } {
    lappend slots $x
  }
}
if { [llength $slots] < [llength $pins] } {
  error "[llength $pins] pins need more than the [llength $slots] slots on the north edge"
}

# Spread the groups evenly over the free slots, in order.
set step [expr {double([llength $slots]) / [llength $pins]}]
set pin_size {0.024 0.240}
for {set index 0} {$index < [llength $pins]} {incr index} {
  set pin [lindex $pins $index]
  set x [lindex $slots [expr {int($index * $step)}]]
  place_pin -pin_name $pin -layer M5 -location [list $x $height] -pin_size $pin_size \
    -force_to_die_boundary -placed_status
}
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $height] -pin_size $pin_size \
  -force_to_die_boundary -placed_status

save_stage 2_1_floorplan
