# Early block views for the top, from the placed block
# They go to their own folder, so that the finished block's views in views/ are never
# overwritten by these.

# Read the placed block in this session's one corner
# The views are written from an SDC without set_driving_cell, since the timing model
# would count the driver into every arc.
set ::writing_views 1
source flow/scripts/setup.tcl
source flow/scripts/constraints.tcl
set views $build/views_placed
file mkdir $views

# Drop the derates, which the top applies to the block's arcs again
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0

# Write the timing model without source latency
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
puts "views: wrote $views/${level}_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  puts "views: wrote $views/$level.lef"
}
