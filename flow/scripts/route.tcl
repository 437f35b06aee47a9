# Routing stage

source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
source flow/scripts/clock_tree.tcl
set block [ord::get_db_block]
file mkdir $build/route

# Size up the drivers of nets whose loads are slower than the target
proc size_up_drivers {nets target sizes} {
  set changed 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [net_load_slew $net] <= $target} {
      continue
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[llength $sizes]} {
      set step [lsearch $sizes $name]
      set stronger [expr {$step >= 0 ? [lindex $sizes [expr {$step + 1}]] : ""}]
    } else {
      set stronger [stronger_cell $name]
    }
    if {$stronger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $stronger]
      incr changed
    }
  }
  return $changed
}

# Route globally
# The top routes globally from the pins' shapes. From the access points, the slices' clock
# pins fell in gcells that the M7 straps leave without capacity, and the route ended with
# 206 overflow (top-route-8); from the shapes it has none.
if {$level ne "sqe_top"} {
  pin_access
}
global_route -congestion_iterations 100 -congestion_report_file $build/route/congestion.rpt -verbose
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Repair on the global routes
global_route -start_incremental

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

# Size up slow drivers on the repaired global routes
# This follows the last repair, since any resizer command after a cell swap stops on the
# swapped cells' stale parasitics (EST-0104). The swapped cells are legalized and their
# nets routed again.
global_route -start_incremental

# Size up the clock buffers whose nets the global routes make slow
# The tree was built on a model of M5 wires, and a leaf routed lower came out at 76.8 ps on
# the global routes and 87.9 ps extracted (slice-route-2), against 60 ps.
set clock_nets {}
foreach clock [all_clocks] {
  lappend clock_nets {*}[all_clock_nets $block [get_name [lindex [get_property $clock sources] 0]]]
}
for {set pass 1} {$pass <= 4} {incr pass} {
  set changed [size_up_drivers $clock_nets $route_clock_slew $clock_driver_sizes]
  puts "route: pass $pass sized up $changed clock buffers toward $route_clock_slew ps"
  if {!$changed} {
    break
  }
}

# Size up the drivers that the global routes leave close to the limit
# Sizing adds no cell, so it costs the incremental route little where the top's buffers
# congested it.
set signal_nets [lsearch -all -inline -not -exact [lmap net [$block getNets] {
  expr {![$net isSpecial] && [$net getSigType] eq "SIGNAL" ? $net : ""}}] ""]
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed [size_up_drivers $signal_nets $route_sizing_slew {}]
  puts "route: pass $pass sized up $changed drivers of nets over $route_sizing_slew ps"
  if {!$changed} {
    break
  }
}
detailed_placement
global_route -end_incremental -congestion_iterations 100 -allow_congestion \
  -congestion_report_file $build/route/congestion_sizing.rpt
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -violators

# Hold the trunks that also drive a register or block pin to the trunk layers
guide_mixed_trunks $block $partition_master $clock_trunk_horizontal($level) $clock_trunk_vertical($level)
write_guides $build/route/route.guide
write_db $build/route/global.odb

# Route in detail, to the end
# The trunks are routed first on their own layers and held while the rest is routed, since
# the router otherwise steps them down to lower layers (291 shapes in slice-route-3). The
# top's first full route left 40 violations after four passes (top-route-1), so the router
# is not stopped early.
source flow/scripts/route_trunks.tcl
check_antennas -report_file $build/route/antennas_detail.rpt
write_db $build/route/detailed.odb

# Fill the rows and tie every new cell to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

report_design_area
write_db $build/route/routed.odb
