source [file join [file dirname [info script]] load.tcl]
load_stage $::stage_dir/2_2_taps.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails and M5 and M6 straps serve the top's own rows and end at the lanes.
# M7 straps run over everything and land on the lanes' M6 pins. M8 and M9
# carry power from the bumps, which sit on a 50 um grid for each net, the
# two grids 25 um apart. M8 and M9 straps are 1.8 um wide (the deck allows
# 2 um at most) and come seven to a bump pitch for each net, since M9 with
# one strap a bump left 49 um of strap between the last bump column and the
# east edge and dropped 2.2% there.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 2.0
set strap_pitch [expr {round(50.0 / 7 * 1000) / 1000.0}]
set strap_spacing [expr {$strap_pitch / 2 - 1.8}]
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing $strap_spacing -pitch $strap_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's own V6 arrays break the deck's cut spacing, and its V8 arrays
# the wire checks, so these connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# LANES
define_pdn_grid -name lanes -macro -cells vfu_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# LOAD RETURN BUFFER
# The macros' supply pins are M4 bars, which the M5 straps cross.
define_pdn_grid -name buffers -macro -cells fakeregfile_64x64 -voltage_domains CORE \
  -halo {2 2 2 2}
add_pdn_connect -grid buffers -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# BUMPS
# Bumps stand on a 25 um grid centred on the die, VSS where both indices
# are even and VDD where both are odd, each with a pad of 16 um. Sign-off
# feeds each net at points on its M9 straps under its pads, three along
# each strap. The list is written for the sign-off configuration.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pad 16.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(($die_width - $pad) / 25.0) + 1}]
set rows [expr {int(($die_height - $pad) / 25.0) + 1}]
set first_x [expr {($die_width - ($columns - 1) * 25.0) / 2}]
set first_y [expr {($die_height - ($rows - 1) * 25.0) / 2}]
set sources [open $::stage_dir/reports/2_3_bump_sources.toml w]
foreach net_name {VDD VSS} parity {1 0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [[$box getTechLayer] getName] ne "M9" } {
        continue
      }
      lappend straps [list [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  set points {}
  set bumps 0
  for {set column $parity} {$column < $columns} {incr column 2} {
    for {set row $parity} {$row < $rows} {incr row 2} {
      set bump_x [expr {$first_x + 25.0 * $column}]
      set bump_y [expr {$first_y + 25.0 * $row}]
      set found 0
      foreach strap $straps {
        lassign $strap x bottom top
        if { abs($x - $bump_x) > $pad / 2 } {
          continue
        }
        foreach offset {-6.0 0.0 6.0} {
          set y [expr {$bump_y + $offset}]
          if { $y > $bottom && $y < $top } {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr found
          }
        }
      }
      if { $found == 0 } {
        error "no $net_name strap under the bump at $bump_x $bump_y"
      }
      incr bumps
    }
  }
  puts "BUMPS: $net_name $bumps bumps, [llength $points] source points"
  puts $sources "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
}
close $sources

# TIE CELLS
# Synthesis leaves one tie cell for each constant, which reached 270 pins
# across the die. Every load gets a tie cell of its own, which placement
# puts beside it. This follows the grid's check, which counts the new,
# unplaced cells as unconnected.
foreach master [lsort -unique [lmap inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match TIE* $name] } { continue }
    set name
  }]] {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout -separation 0 $library/$master/$port
}
global_connect

save_stage 2_3_pdn
