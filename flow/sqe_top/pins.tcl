# Top pins

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# Sort the ports by side
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq $clock_pin} {
    continue
  }
  if {[string match hw_* $name]} {
    lappend west $name
  } elseif {[string match dl_* $name] || [string match hu_* $name]} {
    lappend east $name
  } else {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $south -region bottom:*

# Keep the south pins off the slices' edges, and clear of their corners
# A pin right beside a south slice's corner was joined by a jog that broke spacing or
# end-of-line rules against the slice (top-route-2), so each span is widened.
set slice_corner_clearance 2.0
set excluded {}
set slice_spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < [$die dy] / 2} {
    set low [expr {[ord::dbu_to_microns [$box xMin]] - $slice_corner_clearance}]
    set high [expr {[ord::dbu_to_microns [$box xMax]] + $slice_corner_clearance}]
    lappend excluded -exclude bottom:$low-$high
    lappend slice_spans [list [$box xMin] [$box xMax]]
  }
}

# Fix core_clk at the middle channel of the south edge
set slice_spans [lsort -integer -index 0 $slice_spans]
set middle [expr {([lindex $slice_spans 1 1] + [lindex $slice_spans 2 0]) / 2}]
place_pin -pin_name $clock_pin -layer $clock_pin_layer -location [list [ord::dbu_to_microns $middle] 0] \
  -pin_size {0.064 0.256} -force_to_die_boundary

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -exclude top:* {*}$excluded -corner_avoidance 2
