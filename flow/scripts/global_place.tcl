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

# Stitch the scan chains by location
source flow/scripts/scan_stitch.tcl

# Tie the new buffers to the supplies
global_connect

estimate_parasitics -placement
report_tns
report_wns
file mkdir $build/place
write_db $build/place/global.odb
