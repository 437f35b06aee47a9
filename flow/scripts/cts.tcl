# Clock tree stage

source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/macro_leaves.tcl
set block [ord::get_db_block]
file mkdir $build/cts
deepen_edge_pins $block $edge_pin_depth

# Build the level's tree
if {$level eq "sqe_top"} {
  source flow/scripts/top_trunk.tcl
} else {
  set detached [detach_macro_clocks $block $macro_clock_pin]

  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets
  foreach clock [all_clocks] {
    move_root_buffers $block [get_name [lindex [get_property $clock sources] 0]] $clock_root_inset
  }
  move_gate_loads $block
  set hung [hang_macro_clocks $block $detached $macro_clock_pin [lindex $macro_clock_buffers 2] $macro_clock_halo]
}

# Time the built tree
# The SDC is read again so that the port budgets refer to the mean register arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$level eq "sqe_top"} {
  foreach port $trunk_clocks {
    set latency [view_latency_ps $::env(FLOW_BLOCK_VIEWS)/${block_master}_SS.lib $port]
    puts [format "top_trunk: %s registers inside %s at %.1f ps from its pin, by its slow view" $port $block_master $latency]
    balance_top_clock $block $port $columns $column_x $slice_feeds $latency $trunk_pad_buffer SS $balance_tolerance
  }
  estimate_parasitics -placement
}

# Size up the clock buffers of slow nets
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
strengthen_clock_drivers $block $clock_ports $clock_driver_sizes $clock_tree_slew

# Split the nets that stay slow, whose wire is too long for any driver
split_slow_clock_nets $block $clock_ports $clock_split_buffer $clock_tree_slew 2

# Delay the early branches, then clock the memories ahead of their registers
if {$level ne "sqe_top"} {
  foreach port $clock_ports {
    balance_early_branches $block $port $branch_delay_buffer SS $branch_tolerance $branch_max_buffers
  }
  estimate_parasitics -placement
  balance_macro_clocks $block $hung $macro_clock_pin $macro_clock_buffers $macro_relay_buffers SS $macro_clock_slew \
    $macro_balance_tolerance $macro_clock_advance $macro_relay_levels
  strengthen_clock_drivers $block $clock_ports $clock_driver_sizes $clock_tree_slew
}

# Order the chains by clock leaf, now that the leaves are known
source flow/scripts/scan_procs.tcl
reorder_chains_by_leaf $block $scan_chains $scan_stripes

# Legalize the new buffers
detailed_placement
if {$level ne "sqe_top"} {
  check_macro_reach $block $hung $macro_clock_pin $macro_clock_reach
}
estimate_parasitics -placement
foreach net [slow_clock_nets $block $clock_ports $clock_slew_limit] {
  puts "cts: clock net over $clock_slew_limit ps: $net"
}
report_clock_skew
write_db $build/cts/tree.odb

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_hold_by_corner $hold_margin $setup_margin $hold_buffer_percent $hold_delay_cells

# Legalize the repair
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_tns
report_wns
report_worst_slack -min
report_design_area
write_db $build/cts/cts_func.odb
