# ECO trunk pass

source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/trunk_procs.tcl
file mkdir $build/eco
set block [ord::get_db_block]

# Read the trunk report on a database
# The report exits with 1 when it lists offenders, which is no failure here.
proc trunk_offenders {database offenders_file} {
  file delete $offenders_file
  if {[catch {exec flow/scripts/trunk_offenders $database --offenders $offenders_file} report]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
      error "eco_trunks: the trunk report did not run: $report"
    }
  }
  puts [join [lsearch -all -inline [split $report \n] "trunk_offenders:*"] \n]
  if {![file exists $offenders_file]} {
    error "eco_trunks: the trunk report wrote no offenders list: $report"
  }
  set handle [open $offenders_file]
  set names [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
  close $handle
  return $names
}

# List the trunks that the ECO passes routed off their layers
set offender_names [trunk_offenders $::env(FLOW_INPUT_DB) $build/eco/eco_trunks_before.txt]
puts "eco_trunks: [llength $offender_names] trunk nets leave the trunk layers"
set status_file $build/eco/eco_trunks_status.txt
if {![llength $offender_names]} {
  set handle [open $status_file w]
  puts $handle "nothing to route again"
  close $handle
  file copy -force $::env(FLOW_INPUT_DB) $build/eco/eco_trunks.odb
  exit
}

# Take the offenders' wires off, and keep them
set offenders {}
set old_wires {}
foreach name $offender_names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco_trunks: trunk $name is missing or unrouted"
  }
  if {![llength [$net getGuides]]} {
    error "eco_trunks: trunk $name has no guides to route from"
  }
  set wire [$net getWire]
  $wire detach
  lappend offenders $net
  lappend old_wires $wire
}

# Clear the offenders' corridors
# Held around them, the signal wires that the func pass left on the trunk layers gave
# the trunk route 41 spacing and short violations that it could not clear (slice-eco-8).
# Every regular net whose guides reach into a gcell of an offender's guides on the trunk
# layers therefore gives up its wire, which is kept, and is routed again afterwards.
set grid_x [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set corridor {}
foreach net $offenders {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $clock_trunk_layers($level)} {
      continue
    }
    set box [$guide getBox]
    lappend corridor [list [expr {[$box xMin] - $gcell}] [expr {[$box yMin] - $gcell}] \
      [expr {[$box xMax] + $gcell}] [expr {[$box yMax] + $gcell}]]
  }
}
proc in_corridor {net corridor layers} {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni $layers} {
      continue
    }
    set box [$guide getBox]
    foreach area $corridor {
      lassign $area x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set trunk_names {}
foreach port $clock_ports {
  foreach net [all_clock_nets $block $port] {
    if {[is_clock_trunk $net $partition_master]} {
      dict set trunk_names [$net getName] 1
    }
  }
}
set displaced {}
set displaced_wires {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $offenders || [$net getWire] eq "NULL" || [dict exists $trunk_names [$net getName]]} {
    continue
  }
  if {[in_corridor $net $corridor $clock_trunk_layers($level)]} {
    set wire [$net getWire]
    $wire detach
    lappend displaced $net
    lappend displaced_wires $wire
  }
}
puts "eco_trunks: [llength $displaced] signal nets leave the trunks' corridors"

# Hold every other routed net as special wires
# The router rips up regular wires near its markers, and the bars below would put markers
# on the wires of other nets, so nothing but the offenders may move. A net whose wire has
# a patch that special wires cannot carry stays regular without guides, and nets with no
# wire lose their guides too, so that the router leaves them alone.
set start [clock seconds]
set held {}
set unheld {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $offenders} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unheld $net
  } elseif {[catch {copy_to_special_wires $net} message]} {
    $net destroySWires
    lappend unheld $net
    puts "eco_trunks: [$net getName] stays regular: $message"
  } else {
    lappend held $net
  }
}
set held_wires {}
foreach net $held {
  set wire [$net getWire]
  $wire detach
  lappend held_wires $wire
  foreach iterm [$net getITerms] {
    $iterm clearPrefAccessPoints
  }
  $net setSpecial
}
set held_guides [stash_guides [concat $held $unheld]]
puts "eco_trunks: [llength $held] nets held, [llength $unheld] left without guides, in [expr {[clock seconds] - $start}] s"

# Route the offenders alone between bars
set obstructions [bar_other_layers $block $offenders $clock_trunk_layers($level) $trunk_pin_reach]
pin_access
detailed_route -no_pin_access -output_drc $build/eco/eco_trunks_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach net $held wire $held_wires {
  $net destroySWires
  $net clearSpecial
  $wire attach $net
}
restore_guides $held_guides
puts "eco_trunks: the trunk route left $violations violations"

# Check the new trunks
write_db $build/eco/eco_trunks_check.odb
set still [trunk_offenders $build/eco/eco_trunks_check.odb $build/eco/eco_trunks_after.txt]
file delete $build/eco/eco_trunks_check.odb
set trunks_routed [expr {$violations == 0}]
foreach net $offenders {
  if {[$net getName] in $still} {
    set trunks_routed 0
  }
}

# Route the displaced nets again around the held trunks
# The steps are the func pass's: one pass over every worker from the guides, then passes
# over the workers with violations only.
set signal_status "not run"
if {$trunks_routed && [llength $displaced]} {
  set trunks {}
  foreach net [$block getNets] {
    if {[dict exists $trunk_names [$net getName]] && [$net getWire] ne "NULL"} {
      lappend trunks $net
    }
  }
  set frozen [freeze_trunks $trunks]
  pin_access
  set start [clock seconds]
  if {[catch {
    detailed_route -single_step_dr -no_pin_access -output_drc $build/eco/eco_trunks_signal_drc.rpt -verbose 1
    set pass 0
    foreach step {
      {21   0 8  8  0  8 3 1}
      {21   0 8  8 32 16 0 0} {21  -7 8  8 32 16 0 0} {21 -14 8  8 32 16 0 0} {21  -3 8  8 32 16 0 0}
      {21 -10 8  8 32 16 0 0} {21 -17 8  8 32 16 0 0} {21  -5 8  8 32 16 0 0}
      {21   0 8 16 32 24 0 0} {21  -7 8 16 32 24 0 0} {21 -14 8 16 32 24 0 0} {21  -3 8 16 32 24 0 0}
    } {
      lassign $step size offset maze_passes drc_cost marker_cost fixed_cost ripup follow_guides
      drt::detailed_route_step_drt $size $offset $maze_passes $drc_cost $marker_cost $fixed_cost 0.95 $ripup $follow_guides
      incr pass
      set left [detailed_route_num_drvs]
      puts "eco_trunks: signal pass $pass left $left violations after [expr {([clock seconds] - $start) / 60}] minutes"
      if {$left == 0} {
        break
      }
    }
    drt::step_end
  } message]} {
    set signal_status "stopped: $message"
  } elseif {$left} {
    set signal_status "left $left violations"
  } else {
    set signal_status "clean"
  }
  thaw_trunks $trunks $frozen
  puts "eco_trunks: the displaced nets' route is $signal_status"
} elseif {$trunks_routed} {
  set signal_status "clean"
}

# Free the old wires if both routes are clean
# Otherwise the input database is kept as it was, since the router may have moved other
# nets next to its markers.
set applied [expr {$trunks_routed && $signal_status eq "clean"}]
if {$applied} {
  foreach net [concat $offenders $displaced] wire [concat $old_wires $displaced_wires] {
    set new_wire [$net getWire]
    $new_wire detach
    $wire attach $net
    odb::dbWire_destroy $wire
    $new_wire attach $net
  }
}

# Record the outcome
if {$applied} {
  set status "applied, [llength $offenders] trunks on their layers, [llength $displaced] signal nets routed again"
} elseif {!$trunks_routed} {
  set status "not applied: the trunk route left $violations violations and [llength $still] trunks off their layers"
} else {
  set status "not applied: the displaced nets' route $signal_status"
}
set handle [open $status_file w]
puts $handle $status
close $handle
puts "eco_trunks: $status"
if {$applied} {
  write_db $build/eco/eco_trunks.odb
} else {
  file copy -force $::env(FLOW_INPUT_DB) $build/eco/eco_trunks.odb
}
