source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
load_stage $::stage_dir/3_4_detail_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]

# LANES, BUFFER MACROS AND DIVIDER SET ASIDE
# The lanes take the clock from a trunk of their own, and the top's
# registers are delayed to the lanes' mean register arrival. The divider
# register is clocked from that delay chain, so that axi_clk lands near the
# core registers' mean.
set macro_clocks [set_aside_macro_clocks]
set lane_pins {}
set buffer_clocks {}
foreach pair $macro_clocks {
  lassign $pair iterm net
  if { [[[$iterm getInst] getMaster] getName] eq "vfu_lane" } {
    lappend lane_pins $iterm
  } else {
    lappend buffer_clocks $pair
  }
}
if { [llength $lane_pins] != 4 } {
  error "expected four lane clock pins, found [llength $lane_pins]"
}
set divider [[[[[$block findInst $::env(SCAN_DIVIDER)] findITerm A] getNet] getFirstOutput] getInst]
while { [regexp {^(INV|BUF)} [[$divider getMaster] getName]] } {
  set divider [[[[$divider findITerm A] getNet] getFirstOutput] getInst]
}
set divider_clock [$divider findITerm CLK]
$divider_clock disconnect
puts "CTS: [llength $lane_pins] lane clock pins, [llength $buffer_clocks] macro clock pins and divider [$divider getName] set aside"

# CLOCK TREE
set_routing_layers -clock $::env(CTS_ROUTING_LAYERS)
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -balance_levels \
  -repair_clock_nets
rejoin_clocks $buffer_clocks

# LEAF CLUSTERS
# The tree builder scales its cluster diameter by the shorter side of a
# net's sink region. On the store path's gated registers, a strip 285 um
# long and 29 um high along the north edge, it therefore built leaves up to
# 256 um wide, whose clock slew reached 324 ps (run T9), and its own repair
# put repeaters on some of them. The repeaters of such a net's leaves are
# taken out, its registers are dealt out again to the same leaf buffers by
# recursive bisection, and each buffer moves to the centre of its
# registers. The count of leaves stays as built, so the branches above keep
# their loads.
proc bisect_sinks { sinks count } {
  if { $count <= 1 } {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sinks]) * $first / $count))}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [bisect_sinks [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc sink_span { sinks } {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc sink_centre { sinks } {
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

# The registers that a leaf net clocks, through the repeaters on it, and
# those repeaters.
proc leaf_sinks { net } {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set sinks {}
  set repeaters {}
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if { [string match clkload* [$inst getName]] } {
      continue
    }
    if { [string match BUF* [[$inst getMaster] getName]] } {
      lassign [leaf_sinks [[$inst findITerm Y] getNet]] more_sinks more_repeaters
      lappend sinks {*}$more_sinks
      lappend repeaters $inst {*}$more_repeaters
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
  return [list $sinks $repeaters]
}

# The leaf buffers of a reclustered net hang from a binary tree of new
# branch buffers, each at the centre of the leaves below it, with at most
# four leaves on a branch net.
proc branch_tree { net leaves name } {
  if { [llength $leaves] <= 4 } {
    foreach leaf $leaves {
      set input [[lindex $leaf 0] findITerm A]
      $input disconnect
      $input connect $net
    }
    return 0
  }
  set added 0
  foreach half [bisect_sinks $leaves 2] {
    lassign [sink_centre $half] x y
    set buffer [new_buffer BUFx12f_ASAP7_75t_L ${name}_$::branch_count $net $x $y]
    incr ::branch_count
    incr added
    incr added [branch_tree [[$buffer findITerm Y] getNet] $half $name]
  }
  return $added
}

proc remove_unloaded_buffers { insts } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    set kept {}
    foreach inst $insts {
      set output [[$inst findITerm Y] getNet]
      if { [llength [input_loads $output]] == 0 } {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      } else {
        lappend kept $inst
      }
    }
    set insts $kept
  }
  return $removed
}

proc recluster_leaves { limit } {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set leaves [dict create]
  foreach net [$block getNets] {
    if { [regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root] } {
      dict lappend leaves $root $net
    }
  }
  set removed 0
  dict for {root nets} $leaves {
    set buffers {}
    set sinks {}
    set repeaters {}
    set before 0.0
    foreach net $nets {
      lassign [leaf_sinks $net] own own_repeaters
      if { [llength $own] == 0 } {
        continue
      }
      lappend buffers [[$net getFirstOutput] getInst]
      lappend sinks {*}$own
      lappend repeaters {*}$own_repeaters
      set before [expr {max($before, [sink_span $own])}]
    }
    if { $before <= $limit || [llength $buffers] < 2 } {
      continue
    }
    set groups [bisect_sinks $sinks [llength $buffers]]
    set after [tcl::mathfunc::max {*}[lmap group $groups {sink_span $group}]]
    if { $after > 0.75 * $before } {
      continue
    }
    foreach inst [lreverse $repeaters] {
      bypass_buffer $inst
      incr removed
    }

    # Nearest pairs of group centre and buffer first, so that the branches
    # above keep their lengths.
    set pairs {}
    for {set g 0} {$g < [llength $groups]} {incr g} {
      lassign [sink_centre [lindex $groups $g]] gx gy
      for {set b 0} {$b < [llength $buffers]} {incr b} {
        lassign [[lindex $buffers $b] getLocation] bx by
        lappend pairs [list [expr {abs($gx - $bx / $dbu) + abs($gy - $by / $dbu)}] $g $b]
      }
    }
    set taken_group {}
    set taken_buffer {}
    foreach pair [lsort -real -index 0 $pairs] {
      lassign $pair distance g b
      if { [dict exists $taken_group $g] || [dict exists $taken_buffer $b] } {
        continue
      }
      dict set taken_group $g 1
      dict set taken_buffer $b 1
      set buffer [lindex $buffers $b]
      set group [lindex $groups $g]
      move_loads [lmap sink $group {lindex $sink 0}] $buffer
      lassign [sink_centre $group] x y
      $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }

    # The branch buffers above kept their places, so a far leaf hung on up
    # to 119 um of branch wire with eight others (run T21: 81 ps and 243 ps
    # of slew at the leaf's input after global route). The branches are
    # built again from the net's root buffer.
    set top [$block findInst clkbuf_0_$root]
    set branches 0
    if { $top ne "NULL" } {
      set old_branches {}
      foreach buffer $buffers {
        set driver [[[$buffer findITerm A] getNet] getFirstOutput]
        while { $driver ne "NULL" && [$driver getInst] ne $top
                && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
          set parent [$driver getInst]
          if { [lsearch -exact $old_branches $parent] < 0 } {
            lappend old_branches $parent
          }
          set driver [[[$parent findITerm A] getNet] getFirstOutput]
        }
      }
      set leaf_places {}
      foreach buffer $buffers {
        lassign [$buffer getLocation] x y
        lappend leaf_places [list $buffer [expr {$x / $dbu}] [expr {$y / $dbu}]]
      }
      set branches [branch_tree [[$top findITerm Y] getNet] $leaf_places clkbuf_branch_$root]
      incr branches -[remove_unloaded_buffers $old_branches]
    }
    puts [format "CTS: %s, %d registers on %d leaves, widest leaf %.1f um, now %.1f um, %+d branch buffers" \
      $root [llength $sinks] [llength $buffers] $before $after $branches]
  }
  puts "CTS: $removed repeaters taken off the leaves"
}

set ::branch_count 0
recluster_leaves [expr {1.5 * $::env(CTS_CLUSTER_DIAMETER)}]

# TREE TRIM
# At the top the tree builder nests its delay chains: a chain branches to a
# leaf buffer and to a further chain. The trim also takes those nested
# chains, which in run T17 held the sequencer's queue and exception
# registers (gates of 15 to 48 registers each) up to 85 ps after the others.
set_propagated_clock [all_clocks]
remove_single_load_buffers
trim_delay_chains core_clk 1 8
trim_delay_chains axi_clk 1 8

# The buffer macros' gates clock no register, so the tree builder padded
# them to the registers' insertion and the trim leaves them alone. Those
# chains are taken out, and the write clocks are set again further down.
set removed 0
foreach chain [delay_chains] {
  lassign [tree_below [[[lindex $chain end] findITerm Y] getNet]] registers delays
  if { [llength $registers] == 0 } {
    foreach inst $chain {
      bypass_buffer $inst
      incr removed
    }
  }
}
puts "CTS: $removed delay buffers removed ahead of the macros' gates"

# LANE TRUNK
# A root buffer, a branch buffer between each pair of lanes and a leaf
# buffer just above each lane's clock pin, all in the north strip. The root
# stands half way between the branches and each branch half way between its
# lanes' leaves, so that the trunk is even by construction. In run T33 the
# west branch drove both lanes' pins directly, and the routed wire to lane
# 0 came to 1.8 kohm against 0.65 kohm to lane 1, which put lane 1's
# registers 20 ps before the other lanes'; the leaf buffers leave only a
# short stub to each pin.
lassign [$clock_port getFirstPinLocation] found port_x port_y
set port_x [expr {double($port_x) / $dbu}]
set core_top [expr {double([[$block getCoreArea] yMax]) / $dbu}]

# ROOT REPEATERS
# The tree builder's clock net repair can put a repeater between the port
# and the tree's root buffer. The delay chain below the trunk drives the
# root from the port, so such a repeater only adds a stage ahead of every
# top register (26 ps in run T20, whose top registers then sat 12.6 ps
# after the lanes' with one delay buffer, the fewest the chain can have).
set repeaters 0
while { 1 } {
  set found {}
  foreach iterm [input_loads $port_net] {
    set inst [$iterm getInst]
    if { [string match wire* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] == 0 } {
    break
  }
  foreach inst $found {
    bypass_buffer $inst
    incr repeaters
  }
}
puts "CTS: $repeaters clock net repeaters taken off the port"

set roots [input_loads $port_net]
set lanes [lsort -command {apply {{a b} {expr {[[[$a getInst] getBBox] xMin] - [[[$b getInst] getBBox] xMin]}}}} $lane_pins]
set lane_xy [lmap pin $lanes {
  lassign [$pin getAvgXY] found pin_x pin_y
  list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]
}]
set lane_top [tcl::mathfunc::max {*}[lmap pin $lanes {expr {double([[[$pin getInst] getBBox] yMax]) / $dbu}}]]
set branch_x [list \
  [expr {([lindex $lane_xy 0 0] + [lindex $lane_xy 1 0]) / 2.0}] \
  [expr {([lindex $lane_xy 2 0] + [lindex $lane_xy 3 0]) / 2.0}]]
set root_x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2.0}]
set trunk [new_buffer BUFx16f_ASAP7_75t_L clock_trunk_root $port_net $root_x [expr {$core_top - 2.0}]]
set trunk_net [[$trunk findITerm Y] getNet]
foreach side {west east} x $branch_x first {0 2} {
  set branch [new_buffer BUFx16f_ASAP7_75t_L clock_trunk_$side $trunk_net $x [expr {$lane_top + 4.0}]]
  foreach index [list $first [expr {$first + 1}]] {
    set leaf [new_buffer BUFx12f_ASAP7_75t_L clock_trunk_lane$index [[$branch findITerm Y] getNet] \
      [lindex $lane_xy $index 0] [expr {$lane_top + 1.5}]]
    move_loads [list [lindex $lanes $index]] $leaf
  }
}

# REGISTER DELAY
# The top's registers are delayed until their mean arrival at the slow
# corner meets the lanes' clock pins plus the lanes' own mean insertion,
# which the lane's views give.
proc lane_insertion {} {
  set stream [open $::env(LANE_VIEWS)/vfu_lane_slow.insertion]
  set value [string trim [read $stream]]
  close $stream
  return $value
}

proc top_registers { clock } {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if { ![$master isBlock] && ![string match ICG* [$master getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc lane_pin_arrival {} {
  set total 0.0
  foreach pin $::lane_pins {
    set total [expr {$total + [pin_arrival [$pin getInst] core_clk]}]
  }
  return [expr {$total / [llength $::lane_pins]}]
}

# LATE BRANCHES
# Registers below the deepest gate levels and the longest branch wires can
# still arrive well after the others: in run T20 the store data registers,
# below three gates and 113 um branch wires, came up to 64 ps after the
# top's mean, against 58.8 ps of port register skew at sign-off. A tree
# buffer goes to SLVT where its registers' mean arrival is more than 25 ps
# after the top's mean, and a leaf buffer where one of its registers is
# more than 35 ps after it. The margins leave room for the routed tree
# (T18's latest top register moved 7.2 ps between this stage and the final
# database).
proc register_arrivals { insts } {
  return [lmap inst $insts {expr {[$inst findITerm CLK] eq "NULL" ? [continue] : [pin_arrival $inst CLK]}}]
}

estimate_parasitics -placement
set registers [top_registers core_clk]
set arrivals [register_arrivals $registers]
set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$arrivals]] / [llength $arrivals]}]
set latest [tcl::mathfunc::max {*}$arrivals]
set late {}
foreach inst [insts_named clkbuf_*] {
  if { ![regexp {^BUF\w+_ASAP7_75t_L$} [[$inst getMaster] getName]] } {
    continue
  }
  set below [register_arrivals [lindex [tree_below [[$inst findITerm Y] getNet]] 0]]
  if { [llength $below] == 0 } {
    continue
  }
  set below_mean [expr {[::tcl::mathop::+ {*}$below] / [llength $below]}]
  if { $below_mean > $mean + 25.0 ||
       ([string match clkbuf_leaf_* [$inst getName]] && [tcl::mathfunc::max {*}$below] > $mean + 35.0) } {
    lappend late $inst
  }
}
foreach inst $late {
  regexp {^(BUF\w+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem
  $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
}
estimate_parasitics -placement
puts [format "CTS: %d tree buffers to SLVT, latest top register %.1f ps, now %.1f ps, mean %.1f ps" \
  [llength $late] $latest [tcl::mathfunc::max {*}[register_arrivals $registers]] $mean]

# The first delay buffer takes the tree's roots off the port.
set chain_x $port_x
set chain_y [expr {$core_top - 4.0}]
set chain [list [new_buffer BUFx12f_ASAP7_75t_L clock_delay_0 $trunk_net $chain_x $chain_y]]
move_loads $roots [lindex $chain 0]

# The chain grows or shrinks until the top's registers meet the lanes'.
# It runs again after the lanes' delay, which takes load off the trunk root
# and so moves the top's registers too (run T36: from 520.7 to 496.8 ps
# with one lane delay buffer).
proc delay_top_registers {} {
  global chain chain_x chain_y step
  for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    set target [expr {[lane_pin_arrival] + [lane_insertion]}]
    set mean [mean_arrival [top_registers core_clk]]
    set step [expr {([pin_arrival [lindex $chain end] Y] - [pin_arrival [lindex $chain 0] A]) / [llength $chain]}]
    set change [expr {int(round(($target - $mean) / $step))}]
    puts [format "CTS: registers at %.1f ps, lanes' registers at %.1f ps, %d delay buffers, %+d" \
      $mean $target [llength $chain] $change]
    if { $change == 0 || ($change < 0 && [llength $chain] == 1) } {
      break
    }
    for {set count 0} {$count < $change} {incr count} {
      set net [[[lindex $chain end] findITerm Y] getNet]
      set loads [input_loads $net]
      lappend chain [new_buffer BUFx12f_ASAP7_75t_L clock_delay_[llength $chain] $net $chain_x $chain_y]
      move_loads $loads [lindex $chain end]
    }
    for {set count 0} {$count < -$change && [llength $chain] > 1} {incr count} {
      bypass_buffer [lindex $chain end]
      set chain [lrange $chain 0 end-1]
    }
  }
}
delay_top_registers

# LANE DELAY
# Where the top's registers still arrive after the lanes' with a single
# delay buffer, the lanes' branches are delayed instead, so that both meet
# one measured target. The lane of 0b200b1 has less insertion than the
# top's undelayed registers (T33's stage log: top registers at 494.0 ps,
# lanes' registers at 460.7 ps, and 110.7 ps of flat skew at the end); in
# run T34 one buffer here brought both to 480 ps.
set lane_branches [lmap side {west east} {[lindex [insts_named clock_trunk_$side] 0] findITerm A}]
set lane_chain {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set target [expr {[lane_pin_arrival] + [lane_insertion]}]
  set mean [mean_arrival [top_registers core_clk]]
  set change [expr {int(round(($mean - $target) / $step))}]
  puts [format "CTS: lanes' registers at %.1f ps, top registers at %.1f ps, %d lane delay buffers, %+d" \
    $target $mean [llength $lane_chain] $change]
  if { $change <= 0 } {
    break
  }
  for {set count 0} {$count < $change} {incr count} {
    set net [[lindex $lane_branches 0] getNet]
    set buffer [new_buffer BUFx12f_ASAP7_75t_L clock_lane_delay_[llength $lane_chain] $net $root_x \
      [expr {$core_top - 3.0}]]
    move_loads $lane_branches $buffer
    lappend lane_chain $buffer
  }
}
if { [llength $lane_chain] > 0 } {
  delay_top_registers
}

# DIVIDER TAP
# The divider register hangs on two buffers of its own, a third and two
# thirds of the way from the delay chain to the register, so that its wire
# loads no tap. With one buffer half way, the 145 um to the register gave
# 119 ps of clock slew at TT. The first buffer is joined to the chain where
# axi_clk's mean arrival comes nearest the core registers' mean.
set divider_x [expr {double([[$divider getBBox] xMin]) / $dbu}]
set divider_y [expr {double([[$divider getBBox] yMin]) / $dbu}]
set taps [concat [list $trunk_net] [lmap buffer $chain {[$buffer findITerm Y] getNet}]]
set tap_buffer [new_buffer BUFx8_ASAP7_75t_L clock_divider_tap [lindex $taps 0] \
  [expr {(2 * $chain_x + $divider_x) / 3}] [expr {(2 * $chain_y + $divider_y) / 3}]]
set tap_repeater [new_buffer BUFx8_ASAP7_75t_L clock_divider_repeater [[$tap_buffer findITerm Y] getNet] \
  [expr {($chain_x + 2 * $divider_x) / 3}] [expr {($chain_y + 2 * $divider_y) / 3}]]
move_loads [list $divider_clock] $tap_repeater
estimate_parasitics -placement
set core_mean [mean_arrival [top_registers core_clk]]
set axi_offset [expr {[mean_arrival [top_registers axi_clk]] - [pin_arrival $tap_buffer A]}]
set best 0
set best_error 1e9
for {set index 0} {$index < [llength $taps]} {incr index} {
  set arrival [pin_arrival [[[lindex $taps $index] getFirstOutput] getInst] Y]
  set error [expr {abs($arrival + $axi_offset - $core_mean)}]
  if { $error < $best_error } {
    set best $index
    set best_error $error
  }
}
set tap_input [$tap_buffer findITerm A]
$tap_input disconnect
$tap_input connect [lindex $taps $best]
puts [format "CTS: divider on tap %d of %d, axi_clk registers %.1f ps after the tap" \
  $best [llength $taps] $axi_offset]

delay_macro_write_clocks core_clk $::env(MACRO_WRITE_CLOCK_LEAD)

# LEGALIZATION
set_placement_padding -global -left 0 -right 0
detailed_placement -max_displacement $::legal_displacement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_clock_tree 4_1_cts
puts [format "CTS: lane clock pins at %.1f ps, lanes' registers at %.1f ps" [lane_pin_arrival] \
  [expr {[lane_pin_arrival] + [lane_insertion]}]]

save_stage 4_1_cts
