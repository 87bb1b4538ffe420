# Repeaters on nets that still run longer than the wire limit.
#
# A net's reach is the largest Manhattan distance (um) from its driver to a
# sink pin. Sinks farther than the limit are the far sinks. A net with a
# reach over 1.2 times the limit gets ceil(reach / limit) - 1 repeaters,
# spaced evenly on the line from the driver to the far sinks' centroid. The
# farthest repeater is inserted first and drives the far sinks; each nearer
# one drives the repeater after it. Clock, power and special nets are left
# alone. Each repeater is printed as a LONG WIRE line, and the count at the
# end.

proc long_wire_pin_xy { kind object } {
  # Centre of an instance pin (iterm) or a block pin (bterm), in DBU.
  if { $kind eq "iterm" } {
    lassign [$object getAvgXY] ok x y
    if { !$ok } {
      set box [[$object getInst] getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    return [list $x $y]
  }
  set box [$object getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] \
    [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc long_wire_sta_pin { kind object } {
  # The timer's pin by its exact name, since a pattern would read the
  # brackets of a bus bit.
  if { $kind eq "iterm" } {
    set name [[$object getInst] getName]/[[$object getMTerm] getName]
  } else {
    set name [$object getName]
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" || $pin eq "" } {
    utl::error FLW 901 "long wires: no timing pin $name"
  }
  return $pin
}

proc repair_long_wires { limit buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend driver [list iterm $iterm]
      } elseif { [$iterm isInputSignal] } {
        lappend sinks [list iterm $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        lappend driver [list bterm $bterm]
      } else {
        lappend sinks [list bterm $bterm]
      }
    }
    if { [llength $driver] != 1 || [llength $sinks] == 0 } {
      continue
    }
    set driver [lindex $driver 0]
    lassign [long_wire_pin_xy {*}$driver] dx dy
    set reach 0.0
    set far {}
    foreach sink $sinks {
      lassign [long_wire_pin_xy {*}$sink] sx sy
      set d [expr { double(abs($sx - $dx) + abs($sy - $dy)) / $dbu }]
      set reach [expr { max($reach, $d) }]
      if { $d > $limit } {
        lappend far [list $sink $sx $sy]
      }
    }
    if { $reach > 1.2 * $limit } {
      lappend found [list $net $driver $dx $dy $reach $far]
    }
  }

  set count 0
  foreach item $found {
    lassign $item net driver dx dy reach far
    # Clock nets are known to the timer even where the database has no
    # signal type for them.
    if { [sta::is_clock [long_wire_sta_pin {*}$driver]] } {
      continue
    }
    set cx 0.0
    set cy 0.0
    set loads {}
    foreach entry $far {
      lassign $entry sink sx sy
      set cx [expr { $cx + $sx }]
      set cy [expr { $cy + $sy }]
      lappend loads [long_wire_sta_pin {*}$sink]
    }
    set cx [expr { $cx / [llength $far] }]
    set cy [expr { $cy / [llength $far] }]
    set repeaters [expr { int(ceil($reach / $limit)) - 1 }]
    set net_name [$net getName]
    for { set k $repeaters } { $k >= 1 } { incr k -1 } {
      set f [expr { double($k) / ($repeaters + 1) }]
      set x [expr { ($dx + $f * ($cx - $dx)) / $dbu }]
      set y [expr { ($dy + $f * ($cy - $dy)) / $dbu }]
      # The net is named only for several loads; one load names its own.
      set on_net {}
      if { [llength $loads] > 1 } {
        set on_net [list -net $net_name]
      }
      set buffer [insert_buffer -buffer_cell $buffer_cell {*}$on_net \
        -load_pins $loads -location [list $x $y] -buffer_name long_wire]
      if { [catch { sta::sta_to_db_inst $buffer } inst] || [catch { $inst getName }] } {
        utl::error FLW 902 "long wires: insert_buffer on $net_name returned $buffer"
      }
      incr count
      puts [format "LONG WIRE %s reach %.1f um, %d far sinks: %s at (%.1f, %.1f)" \
        $net_name $reach [llength $far] [$inst getName] $x $y]
      set loads [list [sta::find_pin [$inst getName]/A]]
    }
  }
  puts "LONG WIRE repeaters inserted: $count"
}
