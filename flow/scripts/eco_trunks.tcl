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
  if {[catch {exec scripts/clock_trunk_report $database --offenders $offenders_file} report]} {
    if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
      error "eco_trunks: the trunk report did not run: $report"
    }
  }
  puts [join [lsearch -all -inline [split $report \n] "clock_trunk_report:*"] \n]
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
# A trunk that the router cannot bring onto its layers gets its old wire back.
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

# Check the new trunks, and give back the old wire where a trunk failed
write_db $build/eco/eco_trunks_check.odb
set still [trunk_offenders $build/eco/eco_trunks_check.odb $build/eco/eco_trunks_after.txt]
set restored 0
foreach net $offenders wire $old_wires {
  if {$violations == 0 && [$net getName] ni $still} {
    set new_wire [$net getWire]
    $new_wire detach
    $wire attach $net
    odb::dbWire_destroy $wire
    $new_wire attach $net
    continue
  }
  $wire attach $net
  incr restored
}
file delete $build/eco/eco_trunks_check.odb

# Record the outcome
set moved [expr {[llength $offenders] - $restored}]
if {$violations} {
  set status "not applied: the trunk route left $violations violations"
} elseif {$restored} {
  set status "applied to $moved of [llength $offenders] trunks, $restored kept their old wires"
} else {
  set status "applied, every trunk on its layers"
}
set handle [open $status_file w]
puts $handle $status
close $handle
puts "eco_trunks: $status"
write_db $build/eco/eco_trunks.odb
