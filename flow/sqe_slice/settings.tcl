# Slice flow settings

source build/automotive/trunk_layers.tcl

# Cells
set cell_flavors {L SL}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICG* DHL* DLL*}
set tap_master TAPCELL_ASAP7_75t_L
set tie_cells {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H}

# Outline
set core_utilization 0.54
set outline_grid 2.16

# CMB macro array
set macro_master fakeram_256x64
set macro_name_pattern {bank\D*(\d+).*lane\D*(\d+)}
set macro_mirrored_lanes {0 2}
set macro_halo 2.0
set macro_gap 2.16
set min_channel 30.0
set tap_distance 25

# Pins
set pin_edge bottom
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_pin core_clk
set clock_pin_layer M6

# Routing
set signal_layers M2-$signal_top_layer(sqe_slice)
set clock_layers M2-$signal_top_layer(sqe_slice)
set clock_wire_layer $clock_trunk_vertical(sqe_slice)
set layer_adjustment 0.25

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap {0.12 0.072 5.4 0.300}
set m6_strap {0.288 0.096 5.4 0.513}
# Row ends beside a macro get a strap of each rail within this reach, in um
set rail_end_reach 1.0

# Placement
set place_density 0.65
set place_timing_driven 1

# Scan chains: index, clock, share of the flops, block chains in order
set scan_chains {
  0 core_clk 1 {}
  1 ring_clk 1 {}
}
set scan_stripes 8
set scan_port_buffer BUFx2_ASAP7_75t_L
# Slice outputs drive the top's nets between slices, up to 65 um, which the smallest
# buffer left at up to 115 ps (top-route-3).
set output_port_buffer BUFx4_ASAP7_75t_L
