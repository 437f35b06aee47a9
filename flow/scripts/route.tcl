# Routing stage

source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
source flow/scripts/clock_tree.tcl
set block [ord::get_db_block]
file mkdir $build/route

# Route globally
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Repair on the global routes
global_route -start_incremental

# Size up the clock buffers whose nets the global routes make slow
# The tree was built on a model of M5 wires, and a leaf routed lower came out at 76.8 ps on
# the global routes and 87.9 ps extracted (slice-route-2), against 60 ps. The changed nets
# keep their global-route parasitics. Nets are not split here, since the resizer stops on
# nets made by the database in this session (EST-0104).
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set ::keep_net_parasitics 1
strengthen_clock_drivers $block $clock_ports $clock_driver_sizes $route_clock_slew
set ::keep_net_parasitics 0

# Buffer the test controls too
# repair_design passes over nets held by case analysis, which would leave scan_en, with a
# load on every flop, unbuffered.
# The top repairs to the limit itself: with the margin its repair added 1,152 buffers and
# the incremental global route ended congested (GRT-0116), so its drivers are sized below.
if {$level eq "sqe_top"} {
  set route_slew_margin 0
}
unset_case_analysis [get_ports $test_controls]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports $test_controls]

# Size up the drivers that the global routes leave close to the limit
# Sizing adds no cell, so it costs the incremental route little where buffers congested it.
size_up_slow_drivers $block $route_sizing_slew 3
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $repair_tns_percent
repair_hold_by_corner $hold_margin $route_setup_margin $hold_buffer_percent $hold_delay_cells

# Leave a few congested cells to the detailed router
# The top's first global route needed extra passes to clear its overflow, and after the
# repair the incremental route, which makes none by default, stopped on GRT-0116.
detailed_placement
global_route -end_incremental -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -violators

# Repair antennas
# The kit's LEF has no antenna rules, so this finds nothing unless the rules change.
repair_antennas
check_antennas -report_file $build/route/antennas.rpt

# Hold the trunks that also drive a register or block pin to the trunk layers
guide_mixed_trunks $block $partition_master $clock_trunk_horizontal($level) $clock_trunk_vertical($level)
write_guides $build/route/route.guide
write_db $build/route/global.odb

# Route in detail, to the end
# The top's first full route left 40 violations after four passes (top-route-1, 72 min,
# the later passes shrinking from 29 to 5 min), so the router is no longer stopped early.
detailed_route -output_drc $build/route/drc.rpt -output_maze $build/route/maze.log -verbose 1
check_antennas -report_file $build/route/antennas_detail.rpt
write_db $build/route/detailed.odb

# Fill the rows and tie every new cell to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

report_design_area
write_db $build/route/routed.odb
