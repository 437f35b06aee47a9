# Global placement

source flow/scripts/setup.tcl
source flow/scripts/constraints.tcl
source flow/scripts/free_test_ports.tcl

# Place the cells roughly without the pins, then the pins beside their cells
global_placement -skip_io -density $place_density -overflow 0.3
source flow/$level/pins.tcl

# Buffer the ports and place again, driven by timing
# The scan ports' nets are left unbuffered, since the stitch below replaces them.
set scan_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_[io]*} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    lappend scan_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $scan_nets
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_port_buffer
if {$place_timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}
unset_dont_touch $scan_nets

# Bring each port buffer to its port
# Timing-driven placement leaves a port buffer beside the logic that it serves, on the slice
# up to 95 um from its pin, and the port's wire then sets its transition (desc_data[47] at
# 106 ps at SS, slice-eco-11). Legalization and repair follow.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "global place: $moved port buffers moved to their ports"

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Tie the new buffers to the supplies
global_connect

estimate_parasitics -placement
report_tns
report_wns
file mkdir $build/place
write_db $build/place/global.odb
