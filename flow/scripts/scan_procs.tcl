# Scan procedures

# Follow a clock pin back through buffers and clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Find the flop that a synchronizer's first stage feeds
# Synthesis renames the second stage after the wrapper's output, so it is found by connectivity.
proc synchronizer_partner {inst} {
  set name [$inst getName]
  if {![string match *stage1* $name]} {
    return ""
  }
  set partners {}
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend partners $cell
          }
        } elseif {![[$cell getMaster] isBlock]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set partners [lsort -unique $partners]
  if {[llength $partners] != 1} {
    error "scan_stitch: synchronizer flop $name reaches [llength $partners] flops, not one"
  }
  return [lindex $partners 0]
}

# Find the net that a port's value reaches past any port buffers
proc port_net {bterm} {
  set net [$bterm getNet]
  while {[$net getITermCount] == 1} {
    set load [lindex [$net getITerms] 0]
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# Connect a scan output port to the chain's last net, replacing its tie
proc connect_scan_out {bterm chain_net} {
  set load $bterm
  set net [$bterm getNet]
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set load [[$driver getInst] findITerm A]
      set net [$load getNet]
      continue
    }
    if {![string match TIE* [$master getName]]} {
      error "scan_stitch: [$bterm getName] is driven by [[$driver getInst] getName], not a tie"
    }
    break
  }
  $load disconnect
  $load connect $chain_net
  if {[$net getITermCount] + [$net getBTermCount] <= 1} {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
  }
}

# Put a buffer between a scan port and its chain, unless one is there
proc buffer_scan_port {block bterm master_name} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  if {$input} {
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return 0
    }
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [$net getITermCount] == 1 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master ${name}_port_buffer]
  set buffered [odb::dbNet_create $block ${name}_port_buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
  } else {
    [$buffer findITerm A] connect $buffered
    [$buffer findITerm Y] connect $net
  }

  # Place it at the port, for legalization to settle
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return 1
}

# Give an output its own net if it has none
proc output_net {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Follow a net through plain buffers to the scan pins it reaches
# Gives one list {kind pin net entry} for each: kind is flop (an SI pin), block (a block's
# scan input) or port (a scan output port), net is the net at the pin, and entry is the
# load on the first net through which it is reached.
proc scan_successors {net} {
  set found {}
  set queue [list [list $net ""]]
  for {set index 0} {$index < [llength $queue] && $index < 64} {incr index} {
    lassign [lindex $queue $index] current entry
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $current [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach load [$current getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      set master [$inst getMaster]
      set pin [[$load getMTerm] getName]
      set reached_by [expr {$entry eq "" ? $load : $entry}]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $load $current $reached_by]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $load $current $reached_by]
      } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $reached_by]
        }
      }
    }
  }
  return $found
}

# Give the source of a net: the first output that is not a plain buffer's, found back
# through plain buffers, or the input port that drives it
proc net_source {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return "port [$bterm getName]"
        }
      }
      return "none"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "none"
}

# Give the source of every functional input: each input of a cell that is not a plain
# buffer, scan inputs and clocks left out, and each output port but the scan outputs
proc functional_sources {block} {
  set sources {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] eq "CLOCK"
          || ([string match SDFH* [$master getName]] && $pin eq "SI") || ([$master isBlock] && [string match scan_in* $pin])} {
        continue
      }
      dict set sources [$iterm getName] [net_source [$iterm getNet]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      dict set sources [$bterm getName] [net_source [$bterm getNet]]
    }
  }
  return $sources
}

# Give the pin through which a chain's end is reached on its own wire
# From the end pin (a scan output port or a block's scan input), the walk goes back through
# plain buffers as long as each net feeds nothing else, and gives the first pin on that
# path: the whole path then serves the chain alone, and relinking that pin moves no other
# load. The placement's repair can put a buffer on a flop's output net that drives both the
# scan path and functional loads (slice-cts-13: wire30656 after held_register[0] fed the
# register interface's address capture too), and relinking that buffer's input would move
# those loads with it. The reorder checks afterwards that every functional input still
# reaches the same source (functional_sources).
proc exclusive_path_pin {pin} {
  while 1 {
    set net [$pin getNet]
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads != 1 || $driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $pin
    }
    set pin [[$driver getInst] findITerm A]
  }
}

# Walk one chain from its scan input to the first load that is not one of its own flops
# Gives the chain's flops, the net at the first flop's SI, and the tail: the kind of load
# after the last flop and the pin that is relinked to reach it (exclusive_path_pin).
proc walk_chain {block index} {
  set start [port_net [$block findBTerm "scan_in\[$index\]"]]
  set successors [scan_successors $start]
  set flops {}
  set head ""
  while 1 {
    if {[llength $successors] != 1} {
      error "scan_reorder: chain $index branches or ends early after [llength $flops] flops ([llength $successors] loads)"
    }
    lassign [lindex $successors 0] kind pin net entry
    if {$kind ne "flop"} {
      if {![llength $flops]} {
        return [list {} "" {}]
      }
      return [list $flops $head [list $kind [exclusive_path_pin $pin]]]
    }
    if {$head eq ""} {
      set head $net
    }
    set flop [$pin getInst]
    lappend flops $flop
    set successors [scan_successors [output_net $block [$flop findITerm QN]]]
  }
}

# Remove buffers left driving nothing, and their nets
proc remove_dead_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      # Dummy loads of the clock tree have no output net and are kept
      set net [[$inst findITerm Y] getNet]
      set input [[$inst findITerm A] getNet]
      if {$net eq "NULL" || [$net getITermCount] > 1 || [$net getBTermCount] > 0
          || ($input ne "NULL" && [$input getSigType] eq "CLOCK")} {
        continue
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# Order the flops of each chain by the clock leaf that drives them
# After the tree is built, flops next to each other in the chain but on different
# branches see the branches' skew on their scan path, and at the fast corner most of it
# needs hold buffers. Each chain keeps its flops and its ends, and its flops are put in
# order of their leaf nets, leaves along a serpentine over the die, flops along each
# leaf by position, with every synchronizer's second stage right after its first.
proc reorder_chains_by_leaf {block chains stripes} {
  # Record the source of every functional input, so that a relink that changes anything
  # but the chains' scan inputs and ends stops the stage
  set sources_before [functional_sources $block]
  set die [$block getDieArea]
  set stripe_width [expr {double([$die dx]) / $stripes}]
  set total 0
  foreach {index clock share segments} $chains {
    lassign [walk_chain $block $index] flops head tail
    if {![llength $flops]} {
      continue
    }
    set followers {}
    foreach inst $flops {
      set partner [synchronizer_partner $inst]
      if {$partner ne ""} {
        dict set followers $inst $partner
      }
    }
    set second_stages [dict values $followers]
    set units {}
    foreach inst $flops {
      if {$inst in $second_stages} {
        continue
      }
      set leaf [[$inst findITerm CLK] getNet]
      set driver [$leaf getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] leaf_x leaf_y
      } else {
        lassign [$inst getLocation] leaf_x leaf_y
      }
      set stripe [expr {min(int($leaf_x / $stripe_width), $stripes - 1)}]
      set leaf_key [expr {$stripe % 2 == 0 ? $leaf_y : -$leaf_y}]
      lassign [$inst getLocation] x y
      lappend units [list $stripe $leaf_key [$leaf getName] $y $x $inst]
    }
    set units [lsort -integer -index 4 $units]
    set units [lsort -integer -index 3 $units]
    set units [lsort -index 2 $units]
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]
    set ordered {}
    foreach unit $units {
      set inst [lindex $unit 5]
      lappend ordered $inst
      if {[dict exists $followers $inst]} {
        lappend ordered [dict get $followers $inst]
      }
    }
    if {[llength $ordered] != [llength $flops]} {
      error "scan_reorder: chain $index ordered [llength $ordered] of [llength $flops] flops"
    }

    # Relink the chain in the new order
    foreach inst $flops {
      [$inst findITerm SI] disconnect
    }
    set net $head
    foreach inst $ordered {
      [$inst findITerm SI] connect $net
      set net [output_net $block [$inst findITerm QN]]
    }
    lassign $tail kind pin
    $pin disconnect
    $pin connect $net
    puts "scan_reorder: chain $index on $clock, [llength $ordered] flops in leaf order"
    incr total [llength $ordered]
  }
  set moved {}
  dict for {name source} [functional_sources $block] {
    if {![dict exists $sources_before $name] || [dict get $sources_before $name] ne $source} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "scan_reorder: [llength $moved] functional inputs reach another source than before: [lrange $moved 0 9]"
  }
  puts "scan_reorder: removed [remove_dead_buffers $block] buffers left without loads"
  return $total
}
