# Top floorplan

source flow/scripts/setup.tcl

# Read the technology, the cells and the slice abstract
set lef_dir $kit/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavor $cell_flavors {
  read_lef $lef_dir/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $block_views/$block_master.lef

# Link the synthesized netlist
read_verilog $::env(FLOW_NETLIST)
link_design $level
set block [ord::get_db_block]

# Tie every cell to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# Derive the 2:1 outline from the slice
# Two slice rows and the spine set the height, and the width left over by four slice
# columns and three channels goes to the west and east zones.
set slice_master [[ord::get_db] findMaster $block_master]
set slice_side [ord::dbu_to_microns [$slice_master getWidth]]
set height [expr {2 * $slice_side + $spine_height}]
set width [expr {$aspect_ratio * $height}]
set zone [expr {($width - 4 * $slice_side - 3 * $slice_channel) / 2.0}]
if {$zone < $min_zone} {
  error "floorplan: zones of [format %.1f $zone] um are below $min_zone um"
}
set grid 0.432
set zone [expr {round($zone / $grid) * $grid}]
set width [expr {2 * $zone + 4 * $slice_side + 3 * $slice_channel}]
puts [format "floorplan: outline %.2f x %.2f um, slice %.2f um, spine %.2f um, channels %.2f um, zones %.2f um" \
  $width $height $slice_side $spine_height $slice_channel $zone]

# Make the rows and tracks, one row short of the north and south edges
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 $row_height $width [expr {$height - $row_height}]] -site asap7sc7p5t
source $kit/openRoad/make_tracks.tcl
source flow/scripts/constraints.tcl

# Place the slices, pin edges facing the spine
# The south row sits an odd number of half M6 tracks above the edge, so that the mirrored clock
# pin lands on a track. It also rises by whole M6 tracks until its clock pin lies in one global
# router gcell (15 M2 tracks, 0.57 um from the origin): a pin across a gcell line lies partly in
# a gcell that the slice fills, without capacity on M6 and M7, and with 172.80 um slices the
# route ended with overflow at every south clock pin (top-route-13).
set gcell 0.57
set clock_pin_height [ord::dbu_to_microns [[[$slice_master findMTerm $clock_pin] getBBox] dy]]
set south_y 0.048
while {floor(($south_y + $slice_side - $clock_pin_height) / $gcell + 1e-6)
       != floor(($south_y + $slice_side) / $gcell - 1e-6)} {
  set south_y [expr {$south_y + 0.064}]
  if {$south_y > 1.0} {
    error "floorplan: no south row position puts the clock pins inside one gcell"
  }
}
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $block_master ? $inst : [continue]}}]
if {[llength $slices] != 8} {
  error "floorplan: expected 8 $block_master instances, found [llength $slices]"
}
foreach inst $slices {
  set name [$inst getName]
  set column [dict get $slice_columns $name]
  set x [expr {$zone + $column * ($slice_side + $slice_channel)}]
  if {$name in $north_slices} {
    set orientation R0
    set y [expr {floor(($height - $slice_side) / 0.064) * 0.064}]
  } else {
    set orientation MX
    set y $south_y
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s column %d at (%.3f, %.3f) %s" $name $column $x $y $orientation]
}

source flow/sqe_top/pins.tcl

# Insert taps, cutting the rows under the slices and their halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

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
