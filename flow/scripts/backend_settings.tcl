# Back-end settings by stage

# Clock tree
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_root_inset 5.0
# Pins on the die edge are deepened to this, in um. M6's width may not be an even multiple
# of its minimum of 0.032 um (M6.W.3, which 0.256 broke), so the depth is nine times it.
set edge_pin_depth 0.288
set clock_cluster_size 20
set clock_cluster_diameter 40
set macro_clock_pin clk
set macro_clock_buffers {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set macro_relay_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set macro_clock_halo 2.2
set macro_clock_reach 10.0
set clock_slew_limit 60
set clock_tree_slew 50
set clock_driver_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_split_buffer BUFx12f_ASAP7_75t_SL
set macro_clock_slew 50
# Early branches of the slice's tree get buffers of this size ahead of them, up to the
# count, until their registers are within the tolerance of the mean, in ps at SS.
set branch_delay_buffer BUFx4_ASAP7_75t_SL
set branch_tolerance 12.0
set branch_max_buffers 6
set macro_balance_tolerance 10.0
# The memories are clocked this far ahead of the mean register arrival at SS, in ps, and
# their relays may tap the tree this many levels above the nearest leaf.
set macro_clock_advance 60.0
set macro_relay_levels 6

# Top trunks
# The top's hardened partitions; the slice has none.
set partition_master [expr {[info exists block_master] ? $block_master : ""}]
set trunk_clocks {core_clk ring_clk}
set trunk_buffer_master BUFx16f_ASAP7_75t_SL
# A repeater every 80 um left core_clk_trunk_east_1 at 62.1 ps at SS over 76.5 um
# (top-eco-7, BUFx24), over the 60 ps clock limit.
set trunk_segment 64.0
set trunk_pad_buffer BUFx4_ASAP7_75t_SL
set slice_pin_buffer BUFx12f_ASAP7_75t_SL
set slice_pin_gap 2.0
set local_root_offset 3.0
set balance_tolerance 5.0

# Timing repair, in ps
# The hold margin covers the few ps by which flat timing reads hold inside a block worse
# than the block alone.
set setup_margin 10
set hold_margin 12
# The global routes read setup up to 24 ps better than the extracted route did on the
# slice (slice-route-1: +10 ps at global route, -13.7 ps extracted), so the repair on
# the global routes keeps a wider margin.
set route_setup_margin 30
# The repair on the global routes also keeps signal slews this far under the limit, in
# percent: 194 pins came out up to 22% over it once extracted (slice-route-1).
set route_slew_margin 20
# Drivers of nets over this slew on the global routes, in ps, are then sized up. Extracted
# slews of the top's nets read 1.02 times their global-route slews at the median and 1.19 at
# the 90th percentile, up to 1.54 on detoured nets (top-route-3).
set route_sizing_slew 85
# Clock nets are held this far under the limit on the global routes, in ps, since the
# extracted leaf read 1.15 times its global-route slew (slice-route-2).
set route_clock_slew 45
set repair_tns_percent 100
set hold_buffer_percent 40
set test_controls {scan_en test_mode}

# Routing
set filler_cells {}
foreach flavor {L SL} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${filler}_ASAP7_75t_$flavor
  }
}
set rcx_rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
# Trunk wires below the trunk layers stay this close to a trunk pin, in um. The trunk report
# allows 1.0 um; the rest is room for the via enclosures.
set trunk_pin_reach 0.8
set trunk_route_rounds 8

# Hold repair
# The kit's delay cells are barred with the other small cells, but they pad a hold path
# with far fewer cells than buffers do, so hold repair may use them.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Repair hold at each corner under that corner's own derates
# OpenSTA's derates hold for every corner of a session, and the slow corner's late cell
# derate (1.1025) on the capture clock overstates hold at the fast corner, where sign-off
# applies 1.05. The fast corner is repaired first under its own derates; the slow corner's
# pass that follows still reads the fast corner with the slow derates, so it adds a few
# buffers where the fast corner has less than the margin plus that overstatement. Under the
# fast corner's derates the slow corner's setup reads about 5% of a period too good, so
# that pass keeps the allowance on top of the setup margin.
set hold_fast_setup_allowance 60
proc repair_hold_by_corner {hold_margin setup_margin buffer_percent delay_cells} {
  set delay_masters [get_lib_cells -quiet [lmap cell $delay_cells {string cat */ $cell}]]
  if {[llength $delay_masters]} {
    unset_dont_use $delay_masters
  }
  foreach role {fast slow} {
    set ::SIGNOFF_ROLE $role
    source build/automotive/derate.tcl
    set margin [expr {$role eq "fast" ? $setup_margin + $::hold_fast_setup_allowance : $setup_margin}]
    puts "repair_hold: hold repair under the $role corner's derates, setup margin $margin ps"
    repair_timing -hold -hold_margin $hold_margin -setup_margin $margin \
      -max_buffer_percent $buffer_percent
  }
  unset ::SIGNOFF_ROLE
  source build/automotive/derate.tcl
  if {[llength $delay_masters]} {
    set_dont_use $delay_masters
  }
}

# Give the next stronger cell of the same function and threshold voltage
proc stronger_cell {name} {
  if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)(_ASAP7_75t_[A-Z]+)$} $name match base whole fraction fast suffix]} {
    return ""
  }
  set drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]") + ($fast eq "" ? 0 : 0.1)}]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells -quiet */${base}x*$suffix] {
    set candidate [get_name $cell]
    if {![regexp "^[string map {. \\.} $base]x(\\d+)(p\\d+)?(f?)$suffix\$" $candidate match whole fraction fast]} {
      continue
    }
    set used 1
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $candidate]} {
        set used 0
      }
    }
    set candidate_drive [expr {$whole + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]") + ($fast eq "" ? 0 : 0.1)}]
    if {$used && $candidate_drive > $drive && $candidate_drive < $best_drive} {
      set best $candidate
      set best_drive $candidate_drive
    }
  }
  return $best
}
