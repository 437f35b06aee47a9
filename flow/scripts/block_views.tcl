# Timing views and abstract of a hardened block

# Read the block in this session's one corner
# The views are written from an SDC without set_driving_cell, since the timing model
# would count the driver into every arc.
set ::writing_views 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/constraints.tcl
set_propagated_clock [all_clocks]
set views $::env(FLOW_VIEWS)
file mkdir $views

# Read the routed parasitics, or estimate them for a block that has its tree but no route
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# Drop the derates, which the top applies to the block's arcs again
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "block_views: wrote $views/${level}_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "block_views: wrote $views/$level.lef"
}
