# Hold repair in another mode

source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
set block [ord::get_db_block]

# Time the database in this mode
# The stage before repaired hold under the func constraints only, where the reset pins'
# hold is a false path; in shift mode the tester drives them with the scan inputs' budget.
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_check_types -min_delay -violators

# Repair hold, leaving every placed cell where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set cells_before [llength [$block getInsts]]
repair_hold_by_corner $hold_margin $setup_margin $hold_buffer_percent $hold_delay_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "mode_hold: [expr {[llength [$block getInsts]] - $cells_before}] cells added in $::env(FLOW_MODE) mode"

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(FLOW_OUTPUT_DB)
