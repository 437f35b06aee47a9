# Planned via stacks at clock trunk pins
# flow/scripts/plan_trunk_stacks plans a straight via stack from each trunk pin to the
# lowest trunk layer. While the trunks are routed, each planned pin is stood in for by a
# terminal on the stack's top, so that the router stays on the trunk layers there; the
# stacks then join the trunks' wires.

# Read a plan: a list of stacks, each {net inst mterm vias patches top}
proc read_stack_plan {path} {
  set stacks {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set words [split $line " "]
    switch -- [lindex $words 0] {
      stack {
        lassign [lrange $words 1 3] net inst mterm
        set vias {}
        set patches {}
        set top {}
      }
      via {
        lappend vias [lrange $words 1 3]
      }
      patch {
        lappend patches [lrange $words 1 5]
      }
      top {
        set top [lrange $words 1 5]
      }
      end {
        lappend stacks [list $net $inst $mterm $vias $patches $top]
      }
      nostack {
      }
      default {
        error "stack plan: cannot read the line '$line' of $path"
      }
    }
  }
  close $handle
  return $stacks
}

# Stand in for each planned pin with a terminal on its stack's top, and bar the stack's
# shapes below the trunk layers to other nets
proc stack_terminals {block stacks} {
  set tech [ord::get_db_tech]
  set standins {}
  set obstructions {}
  set count 0
  foreach stack $stacks {
    lassign $stack net_name inst_name mterm vias patches top
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL"} {
      error "stack plan: $net_name or $inst_name is not in the design"
    }
    set iterm [$inst findITerm $mterm]
    if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
      error "stack plan: $inst_name/$mterm is not on $net_name"
    }
    $iterm disconnect
    set bterm [odb::dbBTerm_create $net trunk_stack_[incr count]]
    $bterm setSigType CLOCK
    $bterm setIoType INPUT
    set bpin [odb::dbBPin_create $bterm]
    lassign $top layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus FIRM
    lappend standins [list $bterm $iterm $net]
    foreach patch $patches {
      lassign $patch layer x0 y0 x1 y1
      if {$layer ne [lindex $top 0]} {
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
      }
    }
  }
  puts "stacks: [llength $standins] trunk pins stood in for by terminals on their stacks' tops"
  return [list $standins $obstructions]
}

# Put the pins back, and add each stack to its trunk's wire
proc join_stacks {block stacks terminals} {
  lassign $terminals standins obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach standin $standins {
    lassign $standin bterm iterm net
    odb::dbBTerm_destroy $bterm
    $iterm connect $net
  }
  set tech [ord::get_db_tech]
  set by_net {}
  foreach stack $stacks {
    dict lappend by_net [lindex $stack 0] $stack
  }
  set joined 0
  set unjoined 0
  dict for {net_name list} $by_net {
    set net [$block findNet $net_name]
    set wire [$net getWire]
    # A trunk left to the full route gets no stacks; the router reaches its pins itself
    if {$wire eq "NULL"} {
      incr unjoined [llength $list]
      continue
    }
    set encoder [odb::new_dbWireEncoder]
    $encoder append $wire
    foreach stack $list {
      lassign $stack - - - vias patches top
      set first [lindex $vias 0]
      set via [$tech findVia [lindex $first 0]]
      $encoder newPath [$via getBottomLayer] ROUTED
      set here [lrange $first 1 2]
      $encoder addPoint {*}$here
      foreach step $vias {
        lassign $step name x y
        set via [$tech findVia $name]
        if {"$x $y" ne $here} {
          $encoder addPoint $x $y
          set here "$x $y"
        }
        $encoder addTechVia $via
        # The patches of the layer above the via, relative to the via
        foreach patch $patches {
          lassign $patch layer x0 y0 x1 y1
          if {$layer eq [[$via getTopLayer] getName]} {
            $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
          }
        }
      }
      incr joined
    }
    $encoder end
  }
  puts "stacks: $joined stacks joined to their trunks, $unjoined left out with trunks left to the full route"
}

# Name the nets of a router violation report
proc drc_report_nets {path} {
  set names {}
  if {![file exists $path]} {
    error "route_trunks: no violation report $path"
  }
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[string match "*srcs:*" $line]} {
      foreach word [split [string trim $line]] {
        if {[string match net:* $word]} {
          lappend names [string range $word 4 end]
        }
      }
    }
  }
  close $handle
  return [lsort -unique $names]
}
