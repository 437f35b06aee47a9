# Hand-off timing model and abstract

# Read the block in this session's one corner
# The model is written from an SDC without set_driving_cell, since the timing model
# would count the driver into every arc.
set ::writing_views 1
set ::clock_tree_built 1
source flow/scripts/setup.tcl
source flow/scripts/constraints.tcl
set_propagated_clock [all_clocks]
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff

# Read the extracted parasitics
read_spef $::env(FLOW_SPEF)
puts "views: read $::env(FLOW_SPEF) at $corner"

# Record the constraints the model is made with
# write_timing_model sets the derates aside, so the model holds none; the manifest takes
# the corner's derates, which the reader applies, from this record.
write_sdc -no_timestamp $handoff/${level}_model_$corner.sdc
puts "views: wrote $handoff/${level}_model_$corner.sdc"

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $handoff/${level}_$corner.lib
puts "views: wrote $handoff/${level}_$corner.lib"

# Write the abstract once, with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$level.lef
  puts "views: wrote $handoff/$level.lef"
}
