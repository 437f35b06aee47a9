# Slice floorplan

source flow/scripts/setup.tcl

# Read the technology, the cells and the macro
set lef_dir $kit/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef_dir/$macro_master.lef

# Link the synthesized netlist
read_verilog $::env(FLOW_NETLIST)
link_design $level
set block [ord::get_db_block]

# Tie every cell to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Sum the synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d macros, %.1f um2 of macros, %.1f um2 of cells" [llength $macros] $macro_area $cell_area]

# Size the square outline
# The side is the square root of the synthesized area at the starting utilization, rounded
# down to the row and track step, so that the outline starts at the specification's 54% or
# just above it. The synthesized cell area is kept in the database, so that the floorplan
# check can test the outline's starting utilization.
set macro_master_db [[ord::get_db] findMaster $macro_master]
set macro_width [ord::dbu_to_microns [$macro_master_db getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master_db getHeight]]
set side [expr {floor(sqrt(($cell_area + $macro_area) / $core_utilization) / $outline_grid) * $outline_grid}]
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

# Name an outline beyond the specification's die area goal; the sign-off run judges it
set limits [open signoff/$level.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits_text match die_goal]} {
  error "floorplan: no die area goal in signoff/$level.limits.toml"
}
if {$side * $side > $die_goal} {
  puts [format "floorplan: the outline (%.0f um2) exceeds the die area goal (%.0f um2)" [expr {$side * $side}] $die_goal]
}
set array_width [expr {4 * $macro_width + 2 * $min_channel + $macro_gap + 4 * $macro_halo}]
if {$side < $array_width} {
  puts "floorplan: the macro array sets the outline ([format %.1f $array_width] um)"
  set side [expr {ceil($array_width / $outline_grid) * $outline_grid}]
}
set channel [expr {($side - 4 * $macro_width - $macro_gap) / 2.0}]
puts [format "floorplan: outline %.2f um square, utilization %.3f, channels %.2f um" \
  $side [expr {($cell_area + $macro_area) / ($side * $side)}] $channel]

# Make the rows and tracks
# The core stops one row short of the north and south edges, so that the outer rails keep
# their vias inside the die.
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $side $side] \
  -core_area [list 0 $row_height $side [expr {$side - $row_height}]] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
source flow/scripts/constraints.tcl

# Place the macro array: banks in rows from the north edge, lanes in columns
# The macros are placed by odb, since place_macro keeps them inside the core, which stops a
# row short of the die edge.
set lane_x [list 0.0 \
  [expr {$macro_width + $channel}] \
  [expr {$side - 2 * $macro_width - $channel}] \
  [expr {$side - $macro_width}]]
if {[llength $macros] != 8} {
  error "floorplan: expected 8 $macro_master macros, found [llength $macros]"
}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp $macro_name_pattern $name match bank lane]} {
    error "floorplan: no bank and lane in macro name $name"
  }
  set x [lindex $lane_x $lane]
  set y [expr {$side - ($bank + 1) * $macro_height - $bank * $macro_gap}]
  set orientation R0
  if {$lane in $macro_mirrored_lanes} {
    set orientation MY
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d lane %d at (%.3f, %.3f) %s" $bank $lane $x $y $orientation]
}

source flow/sqe_slice/pins.tcl

# Insert taps, cutting the rows under the macros and their halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Separate the tie cells
foreach {tie_cell tie_port} $tie_cells {
  set tie_library [get_name [get_property [lindex [get_lib_cells */$tie_cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_library/$tie_cell/$tie_port
}

# Swap the flops for scan flops
source flow/scripts/scan_swap.tcl
global_connect

report_design_area
file mkdir $build/floorplan
write_db $build/floorplan/floorplan.odb
