# Top flow settings

source build/automotive/trunk_layers.tcl

# Cells and block views
set cell_flavors {L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_L
set tie_cells {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}
set block_master sqe_slice
set block_views build/sqe_slice/views
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  set block_views $::env(FLOW_BLOCK_VIEWS)
}
set block_libraries [list $block_views/sqe_slice_CORNER.lib]

# Outline: slices in two rows of four, the spine between them
set aspect_ratio 2.0
set slice_channel 10.8
set spine_height 40.0
set min_zone 20.0
set slice_halo 1.08
set tap_distance 25
set slice_columns {
  u_slice0 0 u_slice1 0
  u_slice2 1 u_slice3 1
  u_slice4 2 u_slice5 2
  u_slice6 3 u_slice7 3
}
set north_slices {u_slice0 u_slice2 u_slice4 u_slice6}

# Pins
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_pin core_clk
set clock_pin_layer M7

# Routing
set signal_layers M2-$signal_top_layer(sqe_top)
set clock_layers M2-$signal_top_layer(sqe_top)
set clock_wire_layer $clock_trunk_vertical(sqe_top)
set layer_adjustment 0.25

# Power grid: rails, straps up to a mesh on M8 and M9
set supply_pin_layer M9
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
set m7_strap {0.544 0.544 10.8 1.0}
# M8 runs twice as dense as M9 and just under the deck's 2.0 um width limit, since the M8
# mesh carried most of the drop into the slices (2.33% on VSS with 1.6 um at 25 um).
set m8_strap {1.9 1.3 12.5 4.0}
set m9_strap {1.6 1.6 25.0 4.0}

# Placement
# Timing-driven placement needs slice views with a buffered scan_en. With the slice's 8,800
# scan enables on one pin, buffering the top's scan_en net stopped the resizer (RSZ-2008).
set place_density 0.60
set place_timing_driven 1

# Scan chains: index, clock, share of the top's own flops, slice chains in order
# Slice 7 follows slice 6 in its column, so chain 6 takes none of the top's own flops.
set scan_chains {
  0 core_clk 1 {u_slice0 0}
  1 core_clk 1 {u_slice1 0}
  2 core_clk 1 {u_slice2 0}
  3 core_clk 1 {u_slice3 0}
  4 core_clk 1 {u_slice4 0}
  5 core_clk 1 {u_slice5 0}
  6 core_clk 0 {u_slice6 0 u_slice7 0}
  7 ring_clk 1 {u_slice0 1 u_slice1 1 u_slice2 1 u_slice3 1 u_slice4 1 u_slice5 1 u_slice6 1 u_slice7 1}
}
set scan_stripes 16
set scan_port_buffer BUFx2_ASAP7_75t_L
set output_port_buffer BUFx2_ASAP7_75t_L
