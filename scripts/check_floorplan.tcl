# Floorplan and scan targets of one level, read from its databases and flow settings.
# Environment: CHECK_LEVEL, CHECK_FLOORPLAN_ODB, CHECK_PLACED_ODB, CHECK_CHAINS, CHECK_CONFIG.

set level $::env(CHECK_LEVEL)
set failures 0

proc result { name ok detail } {
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc microns { value } {
  return [expr {double($value) / $::dbu}]
}

proc box_gap { a b } {
  set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax], 0)}]
  set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax], 0)}]
  return [microns [expr {max($dx, $dy)}]]
}

# LIMITS
# Values from the specification's floorplan and scan sections.
set limits {
  vfu_lane {outline {62.640 123.930} halo 2.0 routing_layer M6 chains 16 chain_length 400 divider_flops 0}
  kelso_vfu {outline {308.880 169.020} halo 2.0 routing_layer M7 chains 10 chain_length 400 axi_chain_length 200 divider_flops 2 channel 12.0}
}
if { ![dict exists $limits $level] } {
  error "unknown level $level"
}
set limit [dict get $limits $level]

# UTILIZATION AT FLOORPLAN
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# The outline is fixed, so the utilization is what the RTL gives in it,
# reported and not judged.
set utilization [expr {100.0 * $used / $core_area}]
puts [format "INFO utilization: %.1f%% of the core at floorplan" $utilization]

# PLACED DESIGN
read_db $::env(CHECK_PLACED_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# OUTLINE
# Both outlines are the fixed figures of the specification's floorplan, to
# the database unit.
lassign [dict get $limit outline] outline_width outline_height
result outline_fixed [expr {abs($die_width - $outline_width) < 0.0005 && abs($die_height - $outline_height) < 0.0005}] \
  [format "%.3f x %.3f um, fixed at %.3f x %.3f um" $die_width $die_height $outline_width $outline_height]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# KEEP-OUTS
# No standard cell within the halo of a macro.
set halo [dict get $limit halo]
set intruders 0
foreach macro $macros {
  set macro_box [$macro getBBox]
  foreach cell $cells {
    if { [box_gap $macro_box [$cell getBBox]] < $halo - 0.001 } {
      incr intruders
    }
  }
}
result keep_outs [expr {$intruders == 0}] "$intruders cells within $halo um of a macro"

# MACRO ORIENTATION
# The banks and buffer macros have their pins on the west edge and may be
# mirrored but not turned. Banks stand flush with a side edge, facing inward.
set wrong {}
foreach macro $macros {
  set master [[$macro getMaster] getName]
  set orientation [$macro getOrient]
  if { $master ne "fakeregfile_64x64" } {
    if { $orientation ni {R0 MY MX R180} } {
      lappend wrong "[$macro getName] $orientation"
    }
    continue
  }
  if { $orientation ni {R0 MY} } {
    lappend wrong "[$macro getName] turned to $orientation"
    continue
  }
  if { $level eq "vfu_lane" } {
    set box [$macro getBBox]
    set flush_west [expr {[$box xMin] == [$die xMin]}]
    set flush_east [expr {[$box xMax] == [$die xMax]}]
    if { !(($orientation eq "MY" && $flush_west) || ($orientation eq "R0" && $flush_east)) } {
      lappend wrong "[$macro getName] $orientation not flush with the edge it faces away from"
    }
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] \
  "[llength $macros] macros[expr {[llength $wrong] ? "; [join $wrong {; }]" : ""}]"

# PIN SIDES
proc side_of { bterm } {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if { [$box yMax] == [$die yMax] } { return north }
  if { [$box yMin] == [$die yMin] } { return south }
  if { [$box xMin] == [$die xMin] } { return west }
  if { [$box xMax] == [$die xMax] } { return east }
  return inside
}

set misplaced {}
if { $level eq "vfu_lane" } {
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [side_of $bterm] ne "north" } {
      lappend misplaced "[$bterm getName] [side_of $bterm]"
    }
  }
} else {
  set lanes [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap macro $macros {expr {[[$macro getMaster] getName] eq "vfu_lane" ? $macro : [continue]}}]]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set side [side_of $bterm]
    set wanted ""
    if { [regexp {^(ld|st)_} $name] || $name eq "core_clk" } {
      set wanted north
    } elseif { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 64 } {
      set wanted north
    } elseif { [regexp {^(iss|cpl|exc|scan)_} $name] || $name in {core_rst_n axi_phase_i scan_en test_mode} } {
      set wanted west
    } elseif { [regexp {^s_axi_} $name] } {
      set wanted south
    }
    if { $wanted ne "" && $side ne $wanted } {
      lappend misplaced "$name $side, wanted $wanted"
      continue
    }
    # Data bits 64j to 64j+63 of the cache ports, and lane j's chains
    # 16j to 16j+15, stand above lane j.
    set lane_index -1
    if { [regexp {^(ld_data_i|st_data_o)\[(\d+)\]$} $name -> port bit] } {
      set lane_index [expr {$bit / 64}]
    } elseif { [regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 64 } {
      set lane_index [expr {$bit / 16}]
    }
    if { $lane_index >= 0 && [llength $lanes] == 4 } {
      set lane [lindex $lanes $lane_index]
      set x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
      set lane_box [$lane getBBox]
      if { $x < [$lane_box xMin] || $x > [$lane_box xMax] } {
        lappend misplaced "$name not above [$lane getName]"
      }
    }
    if { $name eq "core_clk" } {
      set x [microns [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]]
      if { abs($x - $die_width / 2) > 0.1 * $die_width } {
        lappend misplaced "core_clk at x $x um, not near the middle"
      }
    }
  }
}
result pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] pins off their side[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 9] {; }]" : ""}]"

# LANES AND CHANNELS
if { $level eq "kelso_vfu" } {
  set ratio [expr {$die_width / $die_height}]
  result outline_aspect [expr {$ratio >= 1.8 && $ratio <= 2.2}] [format "%.1f x %.1f um, %.2f:1" $die_width $die_height $ratio]
  set problems {}
  if { [llength $lanes] != 4 } {
    lappend problems "[llength $lanes] lanes"
  } else {
    for {set index 0} {$index < 4} {incr index} {
      set lane [lindex $lanes $index]
      if { [$lane getName] ne "u_lane$index" } {
        lappend problems "[$lane getName] in place $index"
      }
      if { [[$lane getBBox] yMin] != [[[lindex $lanes 0] getBBox] yMin] } {
        lappend problems "[$lane getName] out of the row"
      }
      if { $index > 0 } {
        set previous [lindex $lanes [expr {$index - 1}]]
        set channel [microns [expr {[[$lane getBBox] xMin] - [[$previous getBBox] xMax]}]]
        if { $channel > [dict get $limit channel] } {
          lappend problems [format "channel %d of %.2f um" $index $channel]
        }
      }
    }
  }
  result lanes [expr {[llength $problems] == 0}] \
    "four lanes in a row, channels at most [dict get $limit channel] um[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"
}

# SCAN CHAINS
# Every scan flop is on exactly one chain, chains do not mix clocks, and only
# the clock divider's flops stay plain.
set chain_of {}
set chains 0
set problems {}
set stream [open $::env(CHECK_CHAINS)]
while { [gets $stream line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } {
    continue
  }
  if { [lindex $line 0] eq "chain" } {
    lassign $line - index scan_in scan_out clock length
    incr chains
    set longest [dict get $limit chain_length]
    if { $clock eq "axi_clk" && [dict exists $limit axi_chain_length] } {
      set longest [dict get $limit axi_chain_length]
    }
    if { $length > $longest } {
      lappend problems "chain $index has $length flops on $clock"
    }
    set current $index
    continue
  }
  if { [dict exists $chain_of $line] } {
    lappend problems "$line on two chains"
  }
  dict set chain_of $line $current
}
close $stream
if { $chains != [dict get $limit chains] } {
  lappend problems "$chains chains, planned [dict get $limit chains]"
}
set plain {}
set missing 0
set scan_flops {}
foreach cell $cells {
  set master [[$cell getMaster] getName]
  if { [string match SDF* $master] } {
    set name [string map {\\ {}} [$cell getName]]
    dict set scan_flops $name 1
    if { ![dict exists $chain_of $name] } {
      incr missing
    }
  } elseif { [string match DFF* $master] } {
    lappend plain [$cell getName]
  }
}
set strangers [llength [lmap name [dict keys $chain_of] {expr {[dict exists $scan_flops $name] ? [continue] : $name}}]]
if { $strangers } {
  lappend problems "$strangers chain entries that are not scan flops"
}
if { $missing } {
  lappend problems "$missing scan flops on no chain"
}
if { [llength $plain] != [dict get $limit divider_flops] } {
  lappend problems "[llength $plain] flops left off the chains: [lrange $plain 0 4]"
}
result scan_chains [expr {[llength $problems] == 0}] \
  "$chains chains, [dict size $chain_of] flops[expr {[llength $problems] ? "; [join $problems {; }]" : ""}]"

# ROUTING LAYERS
set setting ""
set stream [open $::env(CHECK_CONFIG)]
while { [gets $stream line] >= 0 } {
  regexp {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $line -> setting
}
close $stream
result routing_layers [expr {$setting eq [dict get $limit routing_layer]}] \
  "MAX_ROUTING_LAYER is '$setting', planned [dict get $limit routing_layer]"

puts "floorplan check of $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
