# Detailed placement

source flow/scripts/setup.tcl
source flow/scripts/constraints.tcl
source flow/scripts/free_test_ports.tcl

# Legalize and improve
detailed_placement
improve_placement
optimize_mirroring

# Repair what legalization cost, then legalize the changes
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect

# Check the supplies of every placed cell
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_tns
report_wns
report_design_area
file mkdir $build/place
write_db $build/place/placed.odb
