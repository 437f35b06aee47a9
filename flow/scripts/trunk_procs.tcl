# Clock trunk procedures

# Tell whether a net drives a pin or a port
proc drives_loads {net} {
  if {[$net getBTermCount] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Tell whether a clock net drives a repeater, clock gate or partition that passes the clock on
# A buffer whose output drives nothing is a dummy load of the tree, as in the trunk report.
proc is_clock_trunk {net partition} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      if {$partition ne "" && [$master getName] eq $partition} {
        return 1
      }
      continue
    }
    if {[is_clock_repeater $master] || ([is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
      set output [clock_output [$iterm getInst]]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [drives_loads [$output getNet]]} {
        return 1
      }
    }
  }
  return 0
}

# Take the guides off a list of nets, and give them back
proc stash_guides {nets} {
  set stash {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      lappend stash $net $guides
      $net clearGuides
    }
  }
  return $stash
}

proc restore_guides {stash} {
  foreach {net guides} $stash {
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested term jumper
      set restored [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
}

# Copy a net's routed wire into special wires
# The boxes are of shape COREWIRE, since the router extends a box of shape NONE by half its
# width at each end. Tcl cannot read a patch's offsets from the decoder, so they come from
# the raw wire data: opcode 14, then the four offsets.
proc copy_to_special_wires {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  set start 1
  set index 0
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
      set start 1
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } else {
        lassign [$decoder getPoint_ext] x y
      }
      set index [$decoder getJunctionId]
      if {!$start} {
        set shape [$wire getShape $index]
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      set start 0
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      odb::dbSBox_create $swire $via $x $y COREWIRE
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
      set index [$decoder getJunctionId]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      while {$index < [$wire length] && ([$wire getOpcode $index] & 31) != 14} {
        incr index
      }
      if {$index >= [$wire length]} {
        error "route_trunks: a patch of [$net getName] is missing from its wire data"
      }
      lassign [lmap step {0 1 2 3} {$wire getData [expr {$index + $step}]}] dx0 dy0 dx1 dy1
      if {($dx1 - $dx0) % 2 && ($dy1 - $dy0) % 2} {
        error "route_trunks: [$net getName] has a patch odd in both directions, which the router cannot read"
      }
      odb::dbSBox_create $swire $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}] COREWIRE
      incr index
    }
  }
}

# Turn routed trunks into special nets, and back
# The router keeps special wires as fixed shapes. It destroys the regular wire of every
# net when it writes its result, so the trunks' wires are detached meanwhile.
proc freeze_trunks {nets} {
  set wires {}
  foreach net $nets {
    copy_to_special_wires $net
    set wire [$net getWire]
    $wire detach
    lappend wires $wire

    # Clear the pins' access points
    # Pin access skips the pins of special nets but writes their stale access points back,
    # which crashes it.
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net setSpecial
  }

  # Take their guides too, since the router reads the guides of regular nets only
  return [list $wires [stash_guides $nets]]
}

proc thaw_trunks {nets frozen} {
  lassign $frozen wires guides
  foreach net $nets wire $wires {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  restore_guides $guides
}

# Give the boxes around a net's pins, clipped to the die
proc pin_windows {block net margin} {
  set die [$block getDieArea]
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return [lmap box $boxes {list [expr {max([$die xMin], [$box xMin] - $margin)}] [expr {max([$die yMin], [$box yMin] - $margin)}] \
    [expr {min([$die xMax], [$box xMax] + $margin)}] [expr {min([$die yMax], [$box yMax] + $margin)}]}]
}

# Tell whether one net's guides cross the pin windows of another
proc crosses_windows {block net other margin} {
  foreach window [pin_windows $block $other $margin] {
    lassign $window x0 y0 x1 y1
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Bar the layers outside the trunk range, except around the pins of the nets to be routed
# Below the trunk layers a window around each of their pins stays open, for the via stacks.
# Left open, the router steps a trunk between tracks on the layer below and detours under
# blocked stretches. The bars tell no net from another, so a trunk may still step inside
# the window of another trunk's pin; such trunks are routed again in later rounds, apart.
proc bar_other_layers {block nets trunk_layers reach} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set trunk_levels [lmap name $trunk_layers {[$tech findLayer $name] getRoutingLevel}]
  set low_layers {}
  set high_layers {}
  for {set level 2} {$level <= [$tech getRoutingLayerCount]} {incr level} {
    if {$level < [tcl::mathfunc::min {*}$trunk_levels]} {
      lappend low_layers [$tech findRoutingLayer $level]
    } elseif {$level > [tcl::mathfunc::max {*}$trunk_levels]} {
      lappend high_layers [$tech findRoutingLayer $level]
    }
  }
  set windows {}
  foreach net $nets {
    lappend windows {*}[pin_windows $block $net [ord::microns_to_dbu $reach]]
  }

  # Cut the free area around the windows into bands, merging equal spans of bands
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set bars {}
  set open {}
  for {set band 0} {$band < [llength $edges] - 1} {incr band} {
    set y0 [lindex $edges $band]
    set y1 [lindex $edges [expr {$band + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$wy0 <= $y0 && $wy1 >= $y1} {
        lappend spans [list $wx0 $wx1]
      }
    }
    set free {}
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span sx0 sx1
      if {$sx0 > $x} {
        lappend free "$x $sx0"
      }
      set x [expr {max($x, $sx1)}]
    }
    if {$x < [$die xMax]} {
      lappend free "$x [$die xMax]"
    }
    dict for {span from} $open {
      if {$span ni $free} {
        lappend bars [list [lindex $span 0] $from [lindex $span 1] $y0]
        dict unset open $span
      }
    }
    foreach span $free {
      if {![dict exists $open $span]} {
        dict set open $span $y0
      }
    }
  }
  dict for {span from} $open {
    lappend bars [list [lindex $span 0] $from [lindex $span 1] [$die yMax]]
  }

  set obstructions {}
  foreach layer $low_layers {
    foreach bar $bars {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$bar]
    }
  }
  foreach layer $high_layers {
    lappend obstructions [odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  }
  puts "route_trunks: [llength $windows] pin windows, [llength $bars] bars on each of [llength $low_layers] lower layers"
  return $obstructions
}
