source [file join [file dirname [info script]] load.tcl]
load_stage $::env(RESULTS_DIR)/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc masters_of { name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $name } {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of { inst } {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

set lanes [masters_of vfu_lane]
set buffers [masters_of fakeregfile_64x64]
if { [llength $lanes] != 4 || [llength $buffers] != 4 } {
  error "expected four lanes and four buffer macros, found [llength $lanes] and [llength $buffers]"
}
lassign [size_of [lindex $lanes 0]] lane_width lane_height
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height

# OUTLINE
# The outline is the top's outline at RTL freeze, a fixed figure of the
# specification (section "Floorplan"): 308.88 x 169.02 um. The lanes, each
# 62.64 x 123.93 um, stand in a row along the south edge with 10 um
# channels. A west column of 28 um holds the sequencer and the AXI4-Lite
# slave, and a north strip of 44 um the load port, the load return buffer
# and the crossbar. Every horizontal top route runs in the strip, and with
# 32 um global routing overflowed beside the buffer macros. Bands of four
# rows' height along the north and south edges hold the pins clear of the
# M5 straps, which end at the core.
set row_height 0.270
set site_width 0.054
set column 28.0
set channel 10.0
set strip 44.0
set pin_band [expr {4 * $row_height}]
set width 308.880
set height 169.020
set core_bottom $pin_band
set core_top [expr {$height - $pin_band}]
if { abs($lane_width - 62.640) > 0.001 || abs($lane_height - 123.930) > 0.001 } {
  error [format "lane outline %.3f x %.3f um, the floorplan holds 62.640 x 123.930 um" $lane_width $lane_height]
}
if { $column + 4 * $lane_width + 3 * $channel > $width || $core_bottom + $lane_height + $strip - $pin_band > $core_top + 0.001 } {
  error "the lanes, the column and the strip do not fit the outline"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list 0 $core_bottom $width $core_top]
source $::env(MAKE_TRACKS)
puts [format "TOP OUTLINE: %.3f x %.3f um, lanes %.3f x %.3f um" $width $height $lane_width $lane_height]

# LANES
set lane_x {}
foreach lane $lanes {
  set x [expr {$column + [llength $lane_x] * ($lane_width + $channel)}]
  lappend lane_x $x
  place_macro -macro_name [$lane getName] -location [list $x $core_bottom] -orientation R0
  $lane setPlacementStatus FIRM
}

# CHANNELS
# The lanes take M1 to M6, so a cell between them could reach the strip only
# over M7, which runs north and south. In the lanes' band the rows stop at
# the west column, which leaves the channels and the sliver east of the last
# lane without cells, taps or end caps.
set lane_top [expr {round(($core_bottom + $lane_height) * $dbu)}]
set column_end [expr {round($column * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] < round($core_bottom * $dbu) || [$box yMax] > $lane_top } {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set x [$box xMin]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL \
    [expr {($column_end - $x) / [$site getWidth]}] [$site getWidth]
}

# LOAD RETURN BUFFER
# Macro q stands in the north strip at the end of lane q away from the die's
# middle, flush with the core's north edge, with its pins facing the
# crossbar slice above the same lane. A macro takes 28 um of the strip's
# height from the horizontal routes, and the most crossbar wires cross the
# middle, where global routing overflowed with lane 1's macro at its east
# end.
set buffer_y [expr {floor(($core_top - $buffer_height) / $row_height) * $row_height}]
set middle_x [expr {$width / 2}]
foreach buffer $buffers x $lane_x {
  if { $x + $lane_width / 2 < $middle_x } {
    place_macro -macro_name [$buffer getName] -location [list $x $buffer_y] -orientation MY
  } else {
    place_macro -macro_name [$buffer getName] -location [list [expr {$x + $lane_width - $buffer_width}] $buffer_y] \
      -orientation R0
  }
  $buffer setPlacementStatus FIRM
}

# PINS
# Pins go on the M5 tracks of the north and south edges and the M4 tracks
# of the west edge, every second track, spread evenly over a span.
proc port_names { patterns } {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      lappend names $port
    }
  }
  return $names
}

proc place_pin_span { names edge from to } {
  set pitch 0.096
  set offset 0.012
  # A pin reaches into the die along its layer's direction. A west pin ends
  # 48 nm short of the M3 to M5 via stacks of the first M5 strap, whose M4
  # pads start 0.248 um in. At 0.240 um the two broke M4 spacing.
  if { $edge eq "west" } {
    set layer M4
    set size {0.200 0.024}
  } else {
    set layer M5
    set size {0.024 0.240}
  }
  set slots {}
  for {set position [expr {$offset + ceil(($from - $offset) / $pitch) * $pitch}]} {$position <= $to} \
      {set position [expr {$position + $pitch}]} {
    if { $edge ne "north" || abs($position - $::clock_x) > 0.2 } {
      lappend slots $position
    }
  }
  if { [llength $slots] < [llength $names] } {
    error "[llength $names] pins need more than the [llength $slots] slots from $from to $to on the $edge edge"
  }
  set step [expr {double([llength $slots]) / [llength $names]}]
  for {set index 0} {$index < [llength $names]} {incr index} {
    set position [lindex $slots [expr {int($index * $step)}]]
    switch $edge {
      north { set location [list $position $::height] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

set clock_x [expr {0.012 + round(($width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x $height] -pin_size {0.024 0.240} \
  -force_to_die_boundary -placed_status

# Cache data bits 64q to 64q+63 and lane q's scan chains stand above lane q.
foreach x $lane_x q {0 1 2 3} {
  set names {}
  for {set chain [expr {16 * $q}]} {$chain < 16 * $q + 16} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  for {set bit [expr {64 * $q}]} {$bit < 64 * $q + 64} {incr bit} {
    lappend names "ld_data_i\[$bit\]" "st_data_o\[$bit\]"
  }
  place_pin_span $names north [expr {$x + 1.0}] [expr {$x + $lane_width - 1.0}]
}

# The cache handshakes, tags and masks stand above the west column.
place_pin_span [port_names {ld_valid_i ld_ready_o ld_tag_i* ld_beat_i* st_valid_o st_ready_i st_tag_o* st_index_o* st_last_o st_mask_o*}] \
  north 1.0 [expr {$column - 1.0}]

# Issue link, completion and exceptions on the upper west edge, beside the
# sequencer. Test controls and the top's own chains below them.
set top_chains {}
for {set chain 64} {$chain < 74} {incr chain} {
  lappend top_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [expr {$core_bottom + $lane_height / 2}]
place_pin_span [port_names {core_rst_n axi_phase_i iss_* cpl_* exc_*}] west [expr {$middle + 2.0}] [expr {$core_top - 2.0}]
place_pin_span [concat [port_names {scan_en test_mode}] $top_chains] west [expr {$core_bottom + 2.0}] [expr {$middle - 2.0}]

# AXI4-Lite on the south edge, below the slave in the west column.
place_pin_span [port_names {s_axi_*}] south 1.0 [expr {$column - 1.0}]

# Every port must have found a place.
foreach port [concat [lmap port [all_inputs] {get_full_name $port}] [lmap port [all_outputs] {get_full_name $port}]] {
  if { [llength [[$block findBTerm $port] getBPins]] == 0 } {
    error "port $port has no pin"
  }
}

save_stage 2_1_floorplan
