# Clock tree procedures

# Tell the cells that pass a clock on from the sinks
proc is_clock_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

# Give the output pin through which a tree cell passes its clock on
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# List the nets of one clock's free-running tree, root first
# Clock gates end the walk, so their gated trees are left out.
proc free_clock_nets {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_clock_repeater [$inst getMaster]]} {
        set output [clock_output $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Find the repeaters of a tree that drive registers directly
proc leaf_repeaters {nets} {
  set leaves {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ![is_clock_repeater $master] && ![is_clock_gate $master]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}

# Give the centre of a pin in microns
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Give a pin's clock arrival in ps at one corner, midway between early and late
# Reading the pin's own arrival first brings the timing up to date only as far as the pin,
# which after a change on the tree is far quicker than a design-wide update.
proc clock_arrival_ps {pin_name corner} {
  set pin [get_pins $pin_name]
  get_property $pin arrival_max_rise
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  dict for {clock corners} $times {
    if {$corner eq ""} {
      return [expr {[lindex [dict values $corners] 0] * 1e12}]
    }
    if {[dict exists $corners $corner]} {
      return [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return ""
}

# Give the mean register arrival of a clock in ps at one corner
proc mean_arrival_ps {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {$corner eq "" && [dict size $means]} {
    return [expr {[lindex [dict values $means] 0] * 1e12}]
  }
  if {![dict exists $means $corner]} {
    return ""
  }
  return [expr {[dict get $means $corner] * 1e12}]
}

# List every net of one clock's tree, gated branches included
proc all_clock_nets {block port} {
  set nets [list [[$block findBTerm $port] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_clock_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [clock_output [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# Move the buffers that a clock port drives to just inside its pin
# The tree builder places its root buffers at the middle of the tree, which leaves the
# port's weak outside driver with the whole wire from the pin. The buffers stay a few
# microns inside the edge, since the router needs room there for the via stack that
# takes the pin down past the supply straps and the other edge pins.
proc move_root_buffers {block port inset} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [ord::microns_to_dbu $inset]
  set edges [list \
    [expr {$y - [$die yMin]}] [list 0 $step] \
    [expr {[$die yMax] - $y}] [list 0 -$step] \
    [expr {$x - [$die xMin]}] [list $step 0] \
    [expr {[$die xMax] - $x}] [list -$step 0]]
  set nearest 1e30
  foreach {distance move} $edges {
    if {$distance < $nearest} {
      set nearest $distance
      lassign $move dx dy
    }
  }
  set x [expr {$x + $dx}]
  set y [expr {$y + $dy}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![is_clock_repeater [$inst getMaster]]} {
      continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "clock_tree: moved [$inst getName] to $inset um inside the $port pin"
  }
}

# Tell whether a clock net is a trunk that also drives a register or block clock pin
# The global router takes such a net for a leaf and gives it the signal layers. A hardened
# partition's clock pin passes the clock on and counts as a register pin too. A buffer
# whose output drives nothing is a dummy load of the tree and counts as neither.
proc is_mixed_trunk {net partition} {
  set passes 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set output [clock_output [$iterm getInst]]
    if {[$master isBlock]} {
      incr registers
      if {[$master getName] eq $partition} {
        incr passes
      }
    } elseif {[is_clock_repeater $master] || [is_clock_gate $master]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getITermCount] > 1} {
        incr passes
      }
    } else {
      incr registers
    }
  }
  return [expr {$passes > 0 && $registers > 0}]
}

# Add a guide box on one layer, with the layer that it connects to
proc add_guide {net layer via_layer x0 y0 x1 y1} {
  set tech [ord::get_db_tech]
  set box [odb::new_Rect [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
  odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] $box 0
}

# Replace a net's route guides by the trunk layers, with a via stack at each pin
# Each load is reached by an L from the driver: horizontal on one trunk layer, vertical on
# the other.
proc guide_trunk {net horizontal vertical} {
  set tech [ord::get_db_tech]
  set gcell 1e30
  foreach guide [$net getGuides] {
    set gcell [expr {min($gcell, [[$guide getBox] dx], [[$guide getBox] dy])}]
  }
  if {$gcell > 1e29} {
    error "guide_trunk: [$net getName] has no guides to replace"
  }
  $net clearGuides
  set top [expr {max([[$tech findLayer $horizontal] getRoutingLevel], [[$tech findLayer $vertical] getRoutingLevel])}]
  set half [expr {$gcell / 2}]

  # Stack from each pin to the upper trunk layer
  set points {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set low 99
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0} {
          set low [expr {min($low, [$layer getRoutingLevel])}]
        }
      }
    }
    for {set level $low} {$level <= $top} {incr level} {
      set layer [[$tech findRoutingLayer $level] getName]
      set above [[$tech findRoutingLayer [expr {min($level + 1, $top)}]] getName]
      add_guide $net $layer $above [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
    }
    if {[$iterm isOutputSignal]} {
      set driver [list $x $y]
    } else {
      lappend points [list $x $y]
    }
  }

  # Run an L from the driver to each load
  # Each leg reaches half a gcell past both of its ends, so that it overlaps the stacks and
  # the other leg whichever side of the driver the load lies on. Legs that only abut stop
  # the detailed router (DRT-0218).
  lassign $driver x0 y0
  foreach point $points {
    lassign $point x1 y1
    add_guide $net $horizontal $vertical [expr {min($x0, $x1) - $half}] [expr {$y0 - $half}] \
      [expr {max($x0, $x1) + $half}] [expr {$y0 + $half}]
    add_guide $net $vertical $horizontal [expr {$x1 - $half}] [expr {min($y0, $y1) - $half}] \
      [expr {$x1 + $half}] [expr {max($y0, $y1) + $half}]
  }
}

# Give an edge pin on a layer that runs along its edge room for a via
# A pin drawn one wire width deep on such an edge leaves the router no legal via, since
# the via's enclosure would reach outside the die.
proc deepen_edge_pins {block depth} {
  set die [$block getDieArea]
  set reach [ord::microns_to_dbu $depth]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
        if {$horizontal && $y0 == [$die yMin] && $y1 - $y0 < $reach} {
          set y1 [expr {$y0 + $reach}]
        } elseif {$horizontal && $y1 == [$die yMax] && $y1 - $y0 < $reach} {
          set y0 [expr {$y1 - $reach}]
        } elseif {!$horizontal && $x0 == [$die xMin] && $x1 - $x0 < $reach} {
          set x1 [expr {$x0 + $reach}]
        } elseif {!$horizontal && $x1 == [$die xMax] && $x1 - $x0 < $reach} {
          set x0 [expr {$x1 - $reach}]
        } else {
          continue
        }
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
        puts "clock_tree: [$bterm getName] pin on [$layer getName] made [format %.3f $depth] um deep"
      }
    }
  }
}

# Move the repeaters that a clock gate drives next to the gate
# A gate is a weak driver, and the tree builder puts the root of a gated tree at the middle
# of its registers, which leaves the gate with the whole wire.
proc move_gate_loads {block} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate [$inst getMaster]]} {
      continue
    }
    set output [clock_output $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [is_clock_repeater [[$iterm getInst] getMaster]]} {
        [$iterm getInst] setLocation $x $y
        [$iterm getInst] setPlacementStatus PLACED
        incr moved
      }
    }
  }
  puts "clock_tree: moved $moved gated tree roots beside their clock gates"
}

# Give the worst transition at the loads of a net
# Estimate one changed net again on placement
# A stage that edits the tree on global routes sets ::keep_net_parasitics, since those
# nets get their parasitics from the incremental global route instead.
proc estimate_clock_net {net} {
  if {[info exists ::keep_net_parasitics] && $::keep_net_parasitics} {
    return
  }
  est::estimate_parasitic_net [get_nets [$net getName]]
}

proc net_load_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  return $slew
}

# Size up each clock buffer whose net is slower than the target, a step at a time
proc strengthen_clock_drivers {block ports sizes target} {
  for {set pass 1} {$pass < [llength $sizes]} {incr pass} {
    set changed 0
    foreach port $ports {
      foreach net [all_clock_nets $block $port] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_clock_repeater [[$driver getInst] getMaster]]} {
          continue
        }
        if {[net_load_slew $net] <= $target} {
          continue
        }
        set inst [$driver getInst]
        set step [lsearch $sizes [[$inst getMaster] getName]]
        if {$step < 0 || $step == [llength $sizes] - 1} {
          continue
        }
        replace_cell [$inst getName] [lindex $sizes [expr {$step + 1}]]
        estimate_clock_net $net
        estimate_clock_net [[$inst findITerm A] getNet]
        incr changed
      }
    }
    puts "clock_tree: pass $pass sized up $changed clock buffers toward $target ps"
    if {!$changed} {
      break
    }
  }
}

# List the clock nets whose loads see more than the limit
proc slow_clock_nets {block ports limit} {
  set slow {}
  foreach port $ports {
    foreach net [all_clock_nets $block $port] {
      set slew [net_load_slew $net]
      if {$slew > $limit} {
        lappend slow [format "%s %.1f" [$net getName] $slew]
      }
    }
  }
  return $slow
}

# Split a clock net in two halves, each behind a buffer of its own at its middle
# This is for nets whose wire is too long for any driver. The halves are cut across the
# longer side of the loads' box, at the median.
proc split_clock_net {block net master name} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [pin_center $iterm] [list $iterm]]
    }
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 0 : 1}] $loads]
  set middle [expr {[llength $sorted] / 2}]
  set part 0
  foreach half [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 0}]] / [llength $half]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_$part]
    set output [odb::dbNet_create $block ${name}_${part}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach load $half {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    estimate_clock_net $output
    incr part
  }
  estimate_clock_net $net
  return 1
}

# Split every clock net that stays slower than the target after sizing
proc split_slow_clock_nets {block ports master target passes {prefix clksplit}} {
  set count 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set split 0
    foreach port $ports {
      foreach net [all_clock_nets $block $port] {
        if {[net_load_slew $net] > $target} {
          incr split [split_clock_net $block $net $master ${prefix}_$count]
          incr count
        }
      }
    }
    puts "clock_tree: pass $pass split $split slow clock nets"
    if {!$split} {
      break
    }
  }
}

# Guide every clock trunk that the global router would route as a leaf on the trunk layers
proc guide_mixed_trunks {block partition horizontal vertical} {
  foreach clock [all_clocks] {
    set port [get_name [lindex [get_property $clock sources] 0]]
    foreach net [all_clock_nets $block $port] {
      if {[is_mixed_trunk $net $partition]} {
        guide_trunk $net $horizontal $vertical
        puts "clock_tree: [$net getName] guided on $horizontal and $vertical"
      }
    }
  }
}

# List the register clock pins below a clock net, through repeaters, gates and all
proc register_sinks {net} {
  set sinks {}
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[is_clock_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set output [clock_output [$iterm getInst]]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {![is_clock_gate $master] && [$master getType] ne "BLOCK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Give the mean clock arrival over a sample of pins, in ps at one corner
proc sample_arrival_ps {sinks corner count} {
  set step [expr {max(1, [llength $sinks] / $count)}]
  set total 0.0
  set taken 0
  for {set index 0} {$index < [llength $sinks]} {incr index $step} {
    set arrival [clock_arrival_ps [[lindex $sinks $index] getName] $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr taken
    }
  }
  if {!$taken} {
    return ""
  }
  return [expr {$total / $taken}]
}

# Put one buffer ahead of a cell's clock input, beside the cell
proc delay_clock_input {block iterm master name} {
  set upstream [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  est::estimate_parasitic_net [get_nets [$upstream getName]]
  est::estimate_parasitic_net [get_nets [$net getName]]
}

# Delay the branches of a clock whose registers are clocked early
# The tree builder balances gated branches against free ones coarsely, and the edits after
# it (gated roots moved beside their gates, slow nets sized and split) move the branches
# apart again. Each clock gate, and then each leaf buffer, whose registers arrive earlier
# than the clock's mean register arrival less the tolerance gets buffers ahead of its
# clock input, one at a time, until it is within the tolerance. Late branches are left as
# they are, so the spread closes from below.
proc balance_early_branches {block port master corner tolerance max_buffers} {
  set target [mean_arrival_ps $port $corner]
  if {$target eq ""} {
    error "clock_tree: no register arrival on $port"
  }
  set nets [all_clock_nets $block $port]
  set gates {}
  set leaves {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set driver_inst [$driver getInst]
    if {[is_clock_gate [$driver_inst getMaster]]} {
      lappend gates [$driver_inst findITerm CLK]
    }
    if {[is_clock_repeater [$driver_inst getMaster]] && [llength [leaf_repeaters [list $net]]]} {
      lappend leaves [$driver_inst findITerm A]
    }
  }
  set added 0
  foreach {kind inputs samples} [list gate $gates 8 leaf $leaves 4] {
    set delayed 0
    foreach input $inputs {
      set inst [$input getInst]
      set output_net [[clock_output $inst] getNet]
      if {$kind eq "gate"} {
        set sinks [register_sinks $output_net]
      } else {
        set sinks {}
        foreach iterm [$output_net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && ![is_clock_repeater [$load getMaster]] && ![is_clock_gate [$load getMaster]]
              && [[$load getMaster] getType] ne "BLOCK"} {
            lappend sinks $iterm
          }
        }
      }
      if {![llength $sinks]} {
        continue
      }
      set arrival [sample_arrival_ps $sinks $corner $samples]
      set count 0
      while {$arrival ne "" && $arrival < $target - $tolerance && $count < $max_buffers} {
        delay_clock_input $block $input $master clkdelay_${port}_$added
        incr added
        incr count
        set input [[$block findInst clkdelay_${port}_[expr {$added - 1}]] findITerm A]
        set arrival [sample_arrival_ps $sinks $corner $samples]
      }
      if {$count} {
        incr delayed
      }
    }
    puts [format "clock_tree: %s %s branches delayed toward %.1f ps (%d buffers so far)" $port $kind $target $added]
  }
  return $added
}
