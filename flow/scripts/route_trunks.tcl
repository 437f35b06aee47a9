# Clock trunk routing

source flow/scripts/trunk_procs.tcl

# List the trunks
set trunk_nets {}
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  foreach net [all_clock_nets $block $port] {
    if {[is_clock_trunk $net $partition_master]} {
      dict set trunk_nets [$net getName] $net
    }
  }
}
set trunks [dict values $trunk_nets]
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $trunk_nets [$net getName]]} {
    lappend others $net
  }
}
puts "route_trunks: [llength $trunks] clock trunks"

# Route the trunks alone, in rounds
# A trunk that the trunk report finds off its layers loses its wire, and a later round
# routes it again around the others, which are then held as special nets.
set margin [ord::microns_to_dbu $trunk_pin_reach]
for {set round 1} {$round <= $trunk_route_rounds} {incr round} {
  set unrouted {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted $net
    }
  }
  if {![llength $unrouted]} {
    break
  }

  # Keep apart the trunks that cross each other's pin windows
  # The first round takes every trunk. After it, trunks routed together again would take
  # the same steps as before, to the nanometre.
  set pending {}
  set first [expr {[llength $unrouted] == [llength $trunks]}]
  foreach net $unrouted {
    set apart 1
    if {!$first} {
      foreach other $pending {
        if {[crosses_windows $block $net $other $margin] || [crosses_windows $block $other $net $margin]} {
          set apart 0
          break
        }
      }
    }
    if {$apart} {
      lappend pending $net
    }
  }
  set routed {}
  set waiting {}
  foreach net $trunks {
    if {[$net getWire] ne "NULL"} {
      lappend routed $net
    } elseif {$net ni $pending} {
      lappend waiting $net
    }
  }
  puts "route_trunks: round $round routes [llength $pending] of [llength $unrouted] unrouted trunks"

  # Leave the pending trunks the only nets with guides, so the router routes them alone
  set frozen [freeze_trunks $routed]
  set other_guides [stash_guides [concat $others $waiting]]
  set obstructions [bar_other_layers $block $pending $clock_trunk_layers($level) $trunk_pin_reach]

  # Route them
  # Pin access starts the router afresh, so that it reads the bars and the special nets.
  pin_access
  detailed_route -no_pin_access -output_drc $build/route/drc_trunks_$round.rpt -verbose 1
  set trunk_violations [detailed_route_num_drvs]

  # Lift the bars and give the other nets their guides back
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  restore_guides $other_guides
  thaw_trunks $routed $frozen

  # Check the trunks
  write_db $build/route/trunks.odb
  file delete $build/route/trunk_offenders.txt
  catch {exec flow/scripts/trunk_offenders $build/route/trunks.odb --offenders $build/route/trunk_offenders.txt} report
  puts [join [lsearch -all -inline [split $report \n] "trunk_offenders:*"] \n]
  if {![file exists $build/route/trunk_offenders.txt]} {
    error "route_trunks: the trunk report did not run: $report"
  }
  set handle [open $build/route/trunk_offenders.txt]
  set offenders [split [string trim [read $handle]] \n]
  close $handle
  foreach name $offenders {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }

  # Leave a round's trunks to the full route if the router could not clear them
  if {$trunk_violations} {
    puts "route_trunks: round $round left $trunk_violations violations, its [llength $pending] trunks go to the full route"
    foreach net $pending {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    break
  }
}

# Hold the trunks that stayed on their layers
# The others are routed with every other net, and the trunk report then lists them.
set held {}
foreach net $trunks {
  if {[$net getWire] ne "NULL"} {
    lappend held $net
  }
}
if {[llength $held] < [llength $trunks]} {
  puts "route_trunks: [expr {[llength $trunks] - [llength $held]}] trunks are left to the full route"
}
set trunks $held

# Route the rest around the trunks
set frozen [freeze_trunks $trunks]
pin_access
detailed_route -no_pin_access -output_drc $build/route/drc.rpt -output_maze $build/route/maze.log -verbose 1

# Turn the trunks back into regular nets
# Extraction reads regular wires only; it leaves special wires unextracted.
thaw_trunks $trunks $frozen
