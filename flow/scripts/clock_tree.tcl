# MACRO CLOCK PINS
# The tree builder would put the macros' clock pins on a tree of their own,
# clocked well apart from the registers. Their pins are taken off the clock
# before the tree is built and joined again after it.
proc set_aside_macro_clocks {} {
  set aside {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { [llength [get_property $pin clocks]] == 0 } {
        continue
      }
      lappend aside [list $iterm $net]
      $iterm disconnect
    }
  }
  return $aside
}

proc rejoin_clocks { aside } {
  foreach pair $aside {
    lassign $pair iterm net
    $iterm connect $net
  }
}

# TREE TRIM
# The tree builder puts a root buffer and a branch buffer on every net that
# it builds, even one that drives a single clock gate, and then pads the
# other branches with delay chains to match. Each gate level thus gains
# about 50 ps. Buffers that drive a single pin are taken out, and the delay
# chains are then shortened until each branch meets the mean of the
# registers that have no padding.
proc input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc bypass_buffer { inst } {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [input_loads $output_net] {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

proc insts_named { pattern } {
  return [lmap inst [[ord::get_db_block] getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
}

# The registers and delay buffers that a net clocks through tree buffers and
# clock gates, macros aside.
proc tree_below { net } {
  set registers {}
  set delays {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [regexp {^(BUF|ICG)} [$master getName]] } {
      if { [string match delaybuf_* [$inst getName]] } {
        lappend delays $inst
      }
      set output [[$inst getFirstOutput] getNet]
      if { $output ne "NULL" } {
        lassign [tree_below $output] more_registers more_delays
        lappend registers {*}$more_registers
        lappend delays {*}$more_delays
      }
    } else {
      lappend registers $inst
    }
  }
  return [list $registers $delays]
}

proc pin_arrival { inst pin } {
  return [get_property [sta::find_pin "[$inst getName]/$pin"] arrival_max_rise]
}

# Mean clock arrival of the registers among the instances. The tree
# builder's dummy loads have no clock pin.
proc mean_arrival { insts } {
  set total 0.0
  set count 0
  foreach inst $insts {
    if { [$inst findITerm CLK] eq "NULL" } {
      continue
    }
    set total [expr {$total + [pin_arrival $inst CLK]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

# With branches set, a chain also starts where a delay buffer drives more
# than one load, so that the chains nested below such a branch are found.
proc delay_chains { {branches 0} } {
  set chains {}
  foreach inst [insts_named delaybuf_*] {
    set input [[$inst findITerm A] getNet]
    set driver [$input getFirstOutput]
    if { $driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]
         && !($branches && [llength [input_loads $input]] > 1) } {
      continue
    }
    set chain [list $inst]
    while { 1 } {
      set loads [input_loads [[[lindex $chain end] findITerm Y] getNet]]
      if { [llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]] } {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    lappend chains [list [pin_arrival $inst A] $chain]
  }
  return [lmap entry [lsort -real -index 0 $chains] {lindex $entry 1}]
}

proc remove_single_load_buffers {} {
  set removed 0
  foreach inst [insts_named clkbuf_*] {
    if { [llength [input_loads [[$inst findITerm Y] getNet]]] == 1 } {
      bypass_buffer $inst
      incr removed
    }
  }
  puts "CTS: $removed single-load tree buffers removed"
}

# A chain nested in one that was shortened waits for the next round.
proc trim_delay_chains { clock {branches 0} {rounds 4} } {
  set clocked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
      dict set clocked $inst 1
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set padded {}
    set chains {}
    foreach chain [delay_chains $branches] {
      lassign [tree_below [[[lindex $chain end] findITerm Y] getNet]] registers delays
      set registers [lmap inst $registers {expr {[dict exists $clocked $inst] ? $inst : [continue]}}]
      if { [llength $registers] == 0 } {
        continue
      }
      foreach inst $registers {
        dict set padded $inst 1
      }
      lappend chains [list $chain $registers $delays]
    }
    set free [lmap inst [dict keys $clocked] {expr {[dict exists $padded $inst] ? [continue] : $inst}}]
    set target [mean_arrival $free]
    set skipped {}
    set cuts 0
    foreach entry $chains {
      lassign $entry chain registers delays
      if { [dict exists $skipped [lindex $chain 0]] } {
        continue
      }
      set step [expr {([pin_arrival [lindex $chain end] Y] - [pin_arrival [lindex $chain 0] A]) / [llength $chain]}]
      set excess [expr {[mean_arrival $registers] - $target}]
      set cut [expr {min([llength $chain], max(0, int(round($excess / $step))))}]
      if { $cut == 0 } {
        continue
      }
      foreach inst [lrange $chain end-[expr {$cut - 1}] end] {
        bypass_buffer $inst
      }
      foreach inst $delays {
        dict set skipped $inst 1
      }
      incr cuts $cut
    }
    puts [format "CTS: %s trim round %d, %d registers without padding at %.1f ps, %d delay buffers removed" \
      $clock $round [llength $free] $target $cuts]
    if { $cuts == 0 } {
      break
    }
  }
}

# A clock buffer at a place, driven by a net, with an output net of its own.
proc new_buffer { master name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * [[ord::get_db_block] getDbUnitsPerMicron])}] [expr {round($y * [[ord::get_db_block] getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc move_loads { loads buffer } {
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
}

# MACRO WRITE CLOCKS
# A macro hangs on its gate well ahead of the registers, which gives the
# read path time and takes it from the write path. Delay buffers after each
# write gate bring wclk to the given lead ahead of the registers' mean at the
# slow corner, which still covers the macro inputs' hold at the fast one.
proc delay_macro_write_clocks { clock lead } {
  estimate_parasitics -placement
  set registers {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend registers $inst
    }
  }
  set target [expr {[mean_arrival $registers] - $lead}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set added 0
  foreach macro [[ord::get_db_block] getInsts] {
    if { ![[$macro getMaster] isBlock] || [set clock_pin [$macro findITerm wclk]] eq "NULL" } {
      continue
    }
    lassign [$clock_pin getAvgXY] found x y
    set count 0
    while { [pin_arrival $macro wclk] < $target && $count < 12 } {
      set name clock_write_delay_${added}
      set buffer [new_buffer BUFx12f_ASAP7_75t_L $name [$clock_pin getNet] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      move_loads [list $clock_pin] $buffer
      incr added
      incr count
      estimate_parasitics -placement
    }
  }
  puts [format "CTS: %d delay buffers bring the macros' write clocks to %.1f ps" $added $target]
}
