# Functional ECO on the finished slice

package require json
source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/scan_procs.tcl
source flow/scripts/trunk_procs.tcl
source flow/scripts/eco_procs.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set out $::env(FLOW_ECO_DIR)
file mkdir $out

set handle [open $::env(FLOW_ECO_PLAN)]
set plan [json::json2dict [read $handle]]
close $handle

# Database names escape the brackets that the netlist's names keep
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco_functional: no cell $name in the database"
  }
  return $inst
}

proc pin_name {pin bit} {
  return [expr {$bit eq "null" ? $pin : "$pin\[$bit\]"}]
}

# Give the database net that a plan reference names, creating new nets as needed
set new_nets {}
set eco_prefix eco_status
proc reference_net {reference} {
  global new_nets eco_prefix
  set block [ord::get_db_block]
  if {[dict exists $reference new]} {
    set name [dict get $reference new]
    if {![dict exists $new_nets $name]} {
      set net [odb::dbNet_create $block "${eco_prefix}_net[dict size $new_nets]"]
      dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
  }
  if {[dict exists $reference port]} {
    return [port_net [$block findBTerm [dict get $reference port]]]
  }
  if {[dict exists $reference inst]} {
    set inst [find_inst [dict get $reference inst]]
    set iterm [$inst findITerm [pin_name [dict get $reference pin] [dict get $reference bit]]]
    return [output_net $block $iterm]
  }
  error "eco_functional: reference $reference names no net"
}

# Remove the fillers and keep the global router's state through the edit
remove_fillers
global_route -start_incremental

# Record every cell and every net's pins before the edit
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
}

# Collect the fan-in of every input that the change reconnects
# Only these cells can fall dead once the inputs take their new nets.
set sweep_candidates {}
foreach connection [dict get $plan connections] {
  set inst [find_inst [dict get $connection inst]]
  set queue [list [[$inst findITerm [dict get $connection pin]] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]] || [dict exists $sweep_candidates [$cell getName]]} {
      continue
    }
    dict set sweep_candidates [$cell getName] $cell
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
}
puts "eco_functional: [dict size $sweep_candidates] cells in the fan-in of the reconnected inputs"

# Create the new logic cells
set created {}
foreach cell [dict get $plan new_cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master "${eco_prefix}_cell[llength $created]"]
  dict for {pin reference} [dict get $cell pins] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  lappend created $inst
}
puts "eco_functional: [llength $created] logic cells created"

# Create the new registers as scan flops on their sibling's clock leaf
# Each sibling is a frozen register of the same clock and the nearest name, and the new
# flop goes into chain 0 right after the chain-0 flop on that leaf that lies nearest to it.
set chain_flops [lindex [walk_chain $block 0] 0]
set chain_index {}
foreach inst $chain_flops {
  dict set chain_index [$inst getName] 1
}
set new_flops {}
foreach flop [dict get $plan new_flops] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $flop master] match drive flavor]} {
    error "eco_functional: no scan twin for [dict get $flop master]"
  }
  set sibling [find_inst [dict get $flop sibling]]
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] [db_name [dict get $flop name]]]
  dict for {pin reference} [dict get $flop pins] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
  set leaf [[$sibling findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  lassign [$sibling getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # Pick the chain-0 flop on the same leaf nearest to the sibling
  set best ""
  set best_distance 0
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {![dict exists $chain_index [$other getName]]} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_functional: no chain-0 flop on leaf [$leaf getName] of [dict get $flop name]"
  }
  lappend new_flops [list $inst $best]
}

# Stitch each new flop into chain 0 after its neighbour
# The neighbour's scan output may pass through buffers to the next scan input, and that
# first load moves to the new flop's output.
foreach pair $new_flops {
  lassign $pair inst neighbour
  set neighbour_net [output_net $block [$neighbour findITerm QN]]
  set successors [scan_successors $neighbour_net]
  if {[llength $successors] != 1} {
    error "eco_functional: [$neighbour getName] has [llength $successors] scan successors"
  }
  lassign [lindex $successors 0] kind pin net entry
  $entry disconnect
  $entry connect [output_net $block [$inst findITerm QN]]
  [$inst findITerm SI] connect $neighbour_net
  puts "eco_functional: [$inst getName] on [[[$inst findITerm CLK] getNet] getName] after [$neighbour getName]"
}
puts "eco_functional: [llength $new_flops] flops added to chain 0, now [llength [lindex [walk_chain $block 0] 0]] flops long"

# Move each changed register input to its new net
foreach connection [dict get $plan connections] {
  set inst [find_inst [dict get $connection inst]]
  set iterm [$inst findITerm [dict get $connection pin]]
  set net [reference_net [dict get $connection net]]
  $iterm disconnect
  $iterm connect $net
}
puts "eco_functional: [llength [dict get $plan connections]] register inputs moved to their new cones"

# Sweep the gates left without loads
set removed {}
set again 1
while {$again} {
  set again 0
  dict for {name inst} $sweep_candidates {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[$net getITermCount] > 1 || [$net getBTermCount] > 0} {
          set loaded 1
        }
      }
    }
    if {$loaded} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {[$net getITermCount] == 0 && [$net getBTermCount] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    dict unset sweep_candidates $name
    set again 1
  }
}
set handle [open $out/removed.txt w]
foreach item $removed {
  puts $handle [join $item " "]
}
close $handle
puts "eco_functional: [llength $removed] dead gates swept"

# Place each new cell at the middle of the placed cells that it connects to
# Wide nets such as the reset, whose pins span the slice, count only for a cell that has
# nothing else. The rounds go on until every cell has a place and the places settle.
proc connected_places {inst wide} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || (!$wide && [$net getITermCount] > 16)} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] in {NONE UNPLACED}} {
        continue
      }
      lassign [$cell getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list $xs $ys]
}

for {set round 0} {$round < 40} {incr round} {
  set unplaced 0
  foreach inst $created {
    lassign [connected_places $inst 0] xs ys
    if {![llength $xs]} {
      lassign [connected_places $inst 1] xs ys
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    } else {
      incr unplaced
    }
  }
  if {!$unplaced && $round >= 3} {
    break
  }
}
foreach inst $created {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "eco_functional: [$inst getName] connects to no placed cell"
  }
}

# Legalize the new cells only, every frozen cell locked in place
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
if {$moved} {
  error "eco_functional: $moved frozen cells moved in legalization"
}
check_placement -verbose

# Tie the new cells to the supplies before routing
global_connect

# Route again every net that gained or lost a pin
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}

# Route again the nets whose M1 or M2 wires cross a new cell
# In the first runs of this stage the incremental route kept them, and its first pass left
# thousands of violations on the new cells' pins that it could not repair.
set over [nets_over_cells $block [concat $created [lmap pair $new_flops {lindex $pair 0}]] $touched]
foreach net $over {
  dict set touched [$net getName] $net
}
puts "eco_functional: [llength $over] unchanged nets cross the new cells on M1 or M2"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $out/rerouted.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle
puts "eco_functional: [dict size $touched] nets to route"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
write_db $out/placed.odb

# Hold every clock trunk, so that the route cannot take one off its layers
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set trunks {}
foreach port $clock_ports {
  foreach net [all_clock_nets $block $port] {
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL" && [is_clock_trunk $net $partition_master]} {
      lappend trunks $net
    }
  }
}
set frozen [freeze_trunks $trunks]
puts "eco_functional: [llength $trunks] trunks held"

# Route the changed nets over the kept wires
# The route runs in steps with large workers, first over every worker and then over the
# workers with violations only, as the release flow's repair passes do.
set route_steps {
  {21   0 8  8  0  8 3 1}
  {21   0 8  8 32 16 0 0} {21  -7 8  8 32 16 0 0} {21 -14 8  8 32 16 0 0} {21  -3 8  8 32 16 0 0}
  {21 -10 8  8 32 16 0 0} {21 -17 8  8 32 16 0 0} {21  -5 8  8 32 16 0 0}
  {21   0 8 16 32 24 0 0} {21  -7 8 16 32 24 0 0} {21 -14 8 16 32 24 0 0} {21  -3 8 16 32 24 0 0}
}
file delete $out/route_progress.txt
pin_access
set start [clock seconds]
detailed_route -single_step_dr -no_pin_access -output_drc $out/route_drc.rpt -verbose 1
set pass 0
foreach step $route_steps {
  lassign $step size offset maze_passes drc_cost marker_cost fixed_cost ripup follow_guides
  drt::detailed_route_step_drt $size $offset $maze_passes $drc_cost $marker_cost $fixed_cost 0.95 $ripup $follow_guides
  incr pass
  set left [detailed_route_num_drvs]
  set line "eco_functional: route pass $pass left $left violations after [expr {([clock seconds] - $start) / 60}] minutes"
  puts $line

  # Keep a progress file, since the stage's log is written only when the session ends
  set handle [open $out/route_progress.txt a]
  puts $handle $line
  close $handle
  if {$left == 0} {
    break
  }
}
drt::step_end
thaw_trunks $trunks $frozen
if {$left != 0} {
  error "eco_functional: the route left $left violations"
}

# Fill again and tie every new cell to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Write the figures of the edit
set handle [open $out/figures.txt w]
puts $handle "cells_created [llength $created]"
puts $handle "flops_created [llength $new_flops]"
puts $handle "gates_swept [llength $removed]"
puts $handle "nets_rerouted [dict size $touched]"
close $handle
puts "eco_functional: [llength $created] cells and [llength $new_flops] flops added, [llength $removed] gates swept, [dict size $touched] nets routed"
write_db $out/eco.odb
