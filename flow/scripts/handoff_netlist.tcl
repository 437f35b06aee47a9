# Hand-off netlist of a finished level

source flow/scripts/setup.tcl
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff

# Leave out the taps, fillers and decaps, as the finishing stage does
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

# Write the netlist
write_verilog -remove_cells $physical_cells $handoff/$level.v
puts "views: wrote $handoff/$level.v"
