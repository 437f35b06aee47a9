# Memory clock leaves

# Detach the memory clock pins from their clock nets
# The tree builder would otherwise put the memories on a tree of their own, clocked well
# before the registers. Each pin is hung on the register tree once that is built.
proc detach_macro_clocks {block clock_pin} {
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set iterm [$inst findITerm $clock_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set port ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port eq ""} {
      error "macro_leaves: [$inst getName]/$clock_pin is not on a clock port net"
    }
    lappend detached [list [$inst getName] $port]
    $iterm disconnect
  }
  puts "macro_leaves: detached [llength $detached] memory clock pins"
  return $detached
}

# Place a cell beside a macro pin, in the channel that the pin faces
proc place_beside_pin {inst iterm halo} {
  set macro_box [[$iterm getInst] getBBox]
  set master [$inst getMaster]
  lassign [pin_center $iterm] x y
  set macro_middle [ord::dbu_to_microns [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$x < $macro_middle} {
    set x [expr {$x - $halo - $width}]
  } else {
    set x [expr {$x + $halo}]
  }
  set y [expr {$y - $height / 2.0}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Hang each memory clock pin on its own buffer, fed like a leaf buffer of the register tree
# The buffer joins a net that feeds a nearby leaf buffer, so the memory sits one buffer
# below the same branch point as its neighbouring registers.
proc hang_macro_clocks {block detached clock_pin buffer_master halo} {
  set master [[ord::get_db] findMaster $buffer_master]

  # Collect the leaf buffers of each port's tree before any memory buffer joins it
  set leaves {}
  foreach entry $detached {
    set port [lindex $entry 1]
    if {![dict exists $leaves $port]} {
      dict set leaves $port [leaf_repeaters [free_clock_nets $block $port]]
    }
  }

  set hung {}
  set index 0
  foreach entry $detached {
    lassign $entry inst_name port
    set iterm [[$block findInst $inst_name] findITerm $clock_pin]

    # Add the buffer and its net beside the pin
    set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
    set net [odb::dbNet_create $block macro_clknet_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    place_beside_pin $buffer $iterm $halo

    # Rank the leaf buffers by distance and keep the parent nets of the nearest
    lassign [pin_center $iterm] pin_x pin_y
    set ranked {}
    foreach leaf [dict get $leaves $port] {
      lassign [$leaf getLocation] x y
      set distance [expr {abs([ord::dbu_to_microns $x] - $pin_x) + abs([ord::dbu_to_microns $y] - $pin_y)}]
      lappend ranked [list $distance [[$leaf findITerm A] getNet] [$leaf getName]]
    }
    if {![llength $ranked]} {
      error "macro_leaves: no leaf buffer on the $port tree for $inst_name"
    }
    set candidates {}
    foreach item [lsort -real -index 0 $ranked] {
      if {[lsearch -exact -index 1 $candidates [lindex $item 1]] < 0} {
        lappend candidates $item
      }
    }
    lappend hung [list $inst_name [$buffer getName] $port [lrange $candidates 0 2]]
    incr index
  }
  return $hung
}

# Time one trial arrangement of a memory's clock
# Only the nets that a trial changes are estimated again, since a design-wide estimate
# for each trial would take minutes. The slew is taken at every load of those nets, so that
# a memory buffer or relay added earlier to the same feed is held to the limit too.
proc macro_trial {nets pin_name corner target slew_limit} {
  foreach net $nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  set arrival [clock_arrival_ps $pin_name $corner]
  set slew [get_property [get_pins $pin_name] slew_max]
  if {$arrival eq "" || $target eq ""} {
    error "macro_leaves: no clock arrival at $pin_name"
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [expr {max($slew, [get_property [get_pins [$iterm getName]] slew_max])}]
      }
    }
  }
  set error [expr {abs($arrival - $target) + ($slew > $slew_limit ? 1000.0 : 0.0)}]
  return [list $error $arrival $slew]
}

# Choose each memory buffer's feed and size so that the memory's clock lands closest to
# its target, within the clock slew limit
# The target is the mean register arrival less an advance. The memory's hold time (50 ps)
# is the largest of any endpoint, and its write inputs come straight from registers, so a
# memory clocked after its registers needs hold buffers on every input; clocked early, it
# gives the write inputs' setup slack to the read path instead.
# Where no nearby feed lands close enough, a relay buffer halfway to the pin takes the
# memory from a net higher up the tree, up to $levels levels above the leaf.
proc balance_macro_clocks {block hung clock_pin sizes relay_sizes corner slew_limit tolerance advance levels} {
  set targets {}
  set index 0
  foreach entry $hung {
    lassign $entry inst_name buffer_name port candidates
    if {![dict exists $targets $port]} {
      set mean [mean_arrival_ps $port $corner]
      if {$mean eq ""} {
        error "macro_leaves: no register arrival on $port"
      }
      dict set targets $port [expr {$mean - $advance}]
    }
    set target [dict get $targets $port]
    set buffer [$block findInst $buffer_name]
    set input [$buffer findITerm A]
    set output_net [[$buffer findITerm Y] getNet]
    set pin_name $inst_name/$clock_pin

    # Try each nearby feed directly
    set best ""
    foreach candidate $candidates {
      lassign $candidate distance feed leaf_name
      $input connect $feed
      foreach size $sizes {
        replace_cell $buffer_name $size
        set trial [macro_trial [list $feed $output_net] $pin_name $corner $target $slew_limit]
        if {$best eq "" || [lindex $trial 0] < [lindex $best 0]} {
          set best [concat $trial [list $feed $size "" "" "beside leaf $leaf_name" $distance]]
        }
      }
      $input disconnect
      est::estimate_parasitic_net [get_nets [$feed getName]]
    }

    # Fall back on a relay, from the same feed or from the level above
    # A relay from the same feed clocks the memory one buffer later than its neighbours,
    # which suits a memory whose neighbours sit behind clock gates.
    if {[lindex $best 0] > $tolerance} {
      set relay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $relay_sizes 0]] macro_clkrelay_$index]
      set relay_net [odb::dbNet_create $block macro_clkrelay_net_$index]
      $relay_net setSigType CLOCK
      [$relay findITerm Y] connect $relay_net
      $input connect $relay_net
      lassign [pin_center [[$block findInst $inst_name] findITerm $clock_pin]] pin_x pin_y
      foreach candidate $candidates {
        lassign $candidate distance feed leaf_name
        set leaf [$block findInst $leaf_name]
        set sources [list [list $feed $leaf "beside leaf"]]
        set driver [[$feed getFirstOutput] getInst]
        for {set level 1} {$level <= $levels} {incr level} {
          set input_pin [$driver findITerm A]
          if {$input_pin eq "NULL" || [$input_pin getNet] eq "NULL"} {
            break
          }
          set upper [$input_pin getNet]
          lappend sources [list $upper $driver "$level above leaf"]
          set upper_output [$upper getFirstOutput]
          if {$upper_output eq "NULL" || ![is_clock_repeater [[$upper_output getInst] getMaster]]} {
            break
          }
          set driver [$upper_output getInst]
        }
        foreach source $sources {
          lassign $source source_net anchor how
          lassign [$anchor getLocation] x y
          set x [expr {([ord::dbu_to_microns $x] + $pin_x) / 2.0}]
          set y [expr {([ord::dbu_to_microns $y] + $pin_y) / 2.0}]
          $relay setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
          $relay setPlacementStatus PLACED
          [$relay findITerm A] connect $source_net
          foreach relay_size $relay_sizes {
            replace_cell [$relay getName] $relay_size
            foreach size $sizes {
              replace_cell $buffer_name $size
              set trial [macro_trial [list $source_net $relay_net $output_net] $pin_name $corner $target $slew_limit]
              if {[lindex $trial 0] < [lindex $best 0]} {
                set best [concat $trial [list $source_net $size $relay_size [list $x $y] "$how $leaf_name" $distance]]
              }
            }
          }
          [$relay findITerm A] disconnect
          est::estimate_parasitic_net [get_nets [$source_net getName]]
        }
      }
    }

    # Keep the best arrangement
    lassign $best error arrival slew feed size relay_size relay_place leaf_name distance
    replace_cell $buffer_name $size
    if {$relay_size eq ""} {
      if {[info exists relay] && [$input getNet] ne "NULL" && [[$input getNet] getName] eq "macro_clkrelay_net_$index"} {
        $input disconnect
        odb::dbInst_destroy $relay
        odb::dbNet_destroy $relay_net
      }
      $input connect $feed
      set nets [list $feed $output_net]
    } else {
      replace_cell [$relay getName] $relay_size
      lassign $relay_place x y
      $relay setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      [$relay findITerm A] connect $feed
      set nets [list $feed $relay_net $output_net]
      puts "macro_leaves: [$relay getName] on $relay_size relays the clock to $buffer_name"
    }
    lassign [macro_trial $nets $pin_name $corner $target $slew_limit] error arrival slew
    puts [format "macro_leaves: %s on %s fed %s (%.1f um), clock at %.1f ps against a target of %.1f ps (register mean %.1f ps), slew %.1f ps" \
      $pin_name $size $leaf_name $distance $arrival $target [expr {$target + $advance}] $slew]
    if {$slew > $slew_limit} {
      puts "macro_leaves: warning: $pin_name keeps a clock slew of [format %.1f $slew] ps"
    }
    unset -nocomplain relay relay_net
    incr index
  }
  estimate_parasitics -placement
}

# Check that every memory buffer stayed beside its pin through legalization
proc check_macro_reach {block hung clock_pin reach} {
  foreach entry $hung {
    lassign $entry inst_name buffer_name
    set buffer [$block findInst $buffer_name]
    lassign [pin_center [[$block findInst $inst_name] findITerm $clock_pin]] pin_x pin_y
    lassign [pin_center [$buffer findITerm Y]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    puts [format "macro_leaves: %s is %.1f um from %s/%s" $buffer_name $distance $inst_name $clock_pin]
    if {$distance > $reach} {
      error "macro_leaves: $buffer_name is [format %.1f $distance] um from its memory pin, beyond $reach um"
    }
  }
}
