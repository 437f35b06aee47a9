# Hand-off constraints of one mode and corner

# Read the block and its extracted parasitics in this session's one corner
set ::clock_tree_built 1
source flow/scripts/setup.tcl
read_spef $::env(FLOW_SPEF)
puts "views: read $::env(FLOW_SPEF) at $corner"

# Read the mode's SDC on the extracted layout
# The SDC picks the reference registers of its port budgets from the clocks as timed here,
# so it is read after the parasitics, in the order sign-off reads it.
source flow/scripts/constraints.tcl
set_propagated_clock [all_clocks]

# Write the constraints as read
set handoff $::env(FLOW_HANDOFF)
file mkdir $handoff
set sdc $handoff/${level}_$::env(FLOW_MODE)_$corner.sdc
write_sdc -no_timestamp $sdc
puts "views: wrote $sdc"
