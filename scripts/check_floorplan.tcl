# Floorplan and scan check

set level $::env(CHECK_LEVEL)
set block_libraries {}
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
source flow/scripts/scan_procs.tcl

# Record one result
proc check {ok message} {
  if {$ok} {
    puts "check_floorplan: pass: $message"
  } else {
    puts "check_floorplan: FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "check_floorplan: $level, die [format %.2f $die_width] x [format %.2f $die_height] um"

# Targets of the plan for each level
if {$level eq "sqe_slice"} {
  set target_utilization 0.54
  set target_aspect 1.0
  set target_signal_top M6
  set target_supply_pins M6
  set target_chains {0 core_clk 1 ring_clk}
  set target_macros 8
} else {
  set target_aspect 2.0
  set target_signal_top M7
  set target_supply_pins M9
  set target_chains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 ring_clk}
  set target_macros 8
}

# Flow settings
if {$level eq "sqe_slice"} {
  check [expr {abs($core_utilization - $target_utilization) < 1e-6}] \
    "starting utilization $core_utilization is the plan's $target_utilization"
  check [expr {$macro_mirrored_lanes eq {0 2}}] "lanes 0 and 2 are mirrored"
  check [expr {$macro_halo > 0}] "macro halo $macro_halo um"
  check [expr {$pin_edge eq "bottom"}] "pins on the spine edge ($pin_edge)"
  check [expr {$clock_pin_layer eq "M6"}] "core_clk pin on $clock_pin_layer"
}
set signal_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
check [expr {$signal_top eq $target_signal_top}] "signal layers $signal_layers end on $target_signal_top"
check [expr {[layer_number $clock_top] <= [layer_number $target_signal_top]}] "clock layers $clock_layers"
check [expr {$supply_pin_layer eq $target_supply_pins}] "supply pins on $supply_pin_layer"
set chains {}
foreach {index clock share segments} $scan_chains {
  lappend chains $index $clock
}
check [expr {$chains eq $target_chains}] "scan chains $chains"

# Outline and utilization
check [expr {abs($die_width / $die_height - $target_aspect) < 0.01}] \
  "outline aspect [format %.3f [expr {$die_width / $die_height}]], target $target_aspect"
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($die_width * $die_height)}]
puts [format "check_floorplan: utilization %.3f (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
if {$level eq "sqe_slice"} {
  # The outline's starting utilization, from the synthesized cell area that the floorplan kept:
  # at least the plan's, and below it with the side one row and track step larger
  set synthesized [odb::dbDoubleProperty_find $block synthesized_cell_area]
  if {$synthesized eq "NULL"} {
    check 0 "starting utilization: the database holds no synthesized cell area"
  } else {
    set start_area [expr {[$synthesized getValue] + $macro_area}]
    set start [expr {$start_area / ($die_width * $die_height)}]
    set larger [expr {$start_area / (($die_width + $outline_grid) * ($die_height + $outline_grid))}]
    check [expr {$start >= $target_utilization && $larger < $target_utilization}] \
      [format "starting utilization %.4f of the outline (%.0f um2 of cells and macros), plan %.2f; one step larger gives %.4f" \
        $start $start_area $target_utilization $larger]
  }
}
if {$level eq "sqe_slice"} {
  check [expr {$utilization >= 0.45 && $utilization <= 0.75}] \
    "placed utilization [format %.3f $utilization] within 0.45 to 0.75"
}

# Macros: count, status, die, grid, overlaps and halos
check [expr {[llength $macros] == $target_macros}] "[llength $macros] macros"
set grid [$tech getManufacturingGrid]
set boxes {}
set loose {}
set outside {}
set off_grid {}
set overlaps {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend loose $name
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend outside $name
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend off_grid $name
  }
  foreach other $boxes {
    lassign $other other_name other_box
    if {[$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] && [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend overlaps "$name/$other_name"
    }
  }
  lappend boxes [list $name $box]
}
check [expr {[llength $loose] == 0}] "macros fixed ([llength $loose] movable: $loose)"
check [expr {[llength $outside] == 0}] "macros inside the die ([llength $outside] outside: $outside)"
check [expr {[llength $off_grid] == 0}] "macros on the manufacturing grid ([llength $off_grid] off: $off_grid)"
check [expr {[llength $overlaps] == 0}] "macros apart ([llength $overlaps] overlaps: $overlaps)"
set halo [ord::microns_to_dbu [expr {$level eq "sqe_slice" ? $macro_halo : 0}]]
proc in_keepout {box boxes halo} {
  foreach entry $boxes {
    set macro [lindex $entry 1]
    if {[$box xMax] > [$macro xMin] - $halo && [$box xMin] < [$macro xMax] + $halo && [$box yMax] > [$macro yMin] - $halo && [$box yMin] < [$macro yMax] + $halo} {
      return 1
    }
  }
  return 0
}
set row_intruders 0
foreach row [$block getRows] {
  incr row_intruders [in_keepout [$row getBBox] $boxes [expr {$halo - 1}]]
}
check [expr {$row_intruders == 0}] "no row inside a macro or its halo ($row_intruders found)"
# Judge the cells only once they are legalized, since a global placement fails check_placement
suppress_message DPL 6
suppress_message DPL 33
set legal [expr {![catch {check_placement} message]}]
unsuppress_message DPL 6
unsuppress_message DPL 33
if {$legal} {
  set intruders 0
  foreach inst $cells {
    incr intruders [in_keepout [$inst getBBox] $boxes $halo]
  }
  check [expr {$intruders == 0}] "no standard cell inside a macro or its halo ($intruders found)"
}

# Macro array
if {$level eq "sqe_slice"} {
  set lane_edges {}
  foreach inst $macros {
    regexp $macro_name_pattern [$inst getName] match bank lane
    set box [$inst getBBox]
    set expected [expr {$lane in {0 2} ? "MY" : "R0"}]
    check [expr {[$inst getOrient] eq $expected}] "bank $bank lane $lane is [$inst getOrient], target $expected"
    if {$lane == 0} {
      check [expr {[$box xMin] == [$die xMin]}] "bank $bank lane 0 is flush with the west edge"
    }
    if {$lane == 3} {
      check [expr {[$box xMax] == [$die xMax]}] "bank $bank lane 3 is flush with the east edge"
    }
    if {$bank == 0} {
      check [expr {[$box yMax] == [$die yMax]}] "bank 0 lane $lane is flush with the north edge"
    }
    dict set lane_edges $bank $lane [list [$box xMin] [$box xMax]]
  }
  foreach bank {0 1} {
    set west [expr {[um [lindex [dict get $lane_edges $bank 1] 0]] - [um [lindex [dict get $lane_edges $bank 0] 1]]}]
    set east [expr {[um [lindex [dict get $lane_edges $bank 3] 0]] - [um [lindex [dict get $lane_edges $bank 2] 1]]}]
    check [expr {$west >= $min_channel && $east >= $min_channel}] \
      [format "bank %d logic channels %.2f and %.2f um, at least %.1f" $bank $west $east $min_channel]
  }
} else {
  set rows {}
  foreach inst $macros {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > [$die dy] / 2}]
    set expected [expr {$north ? "R0" : "MX"}]
    check [expr {[$inst getOrient] eq $expected}] "[$inst getName] is [$inst getOrient], target $expected"
    lappend rows [list $north [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  foreach north {0 1} {
    set row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $north]]
    for {set i 1} {$i < [llength $row]} {incr i} {
      set gap [um [expr {[lindex $row $i 1] - [lindex $row [expr {$i - 1}] 2]}]]
      check [expr {$gap <= 12.0 + 1e-6}] [format "channel %.2f um between slices, at most 12" $gap]
    }
  }
  set spine [um [expr {[lindex [lsort -integer -index 3 $rows] end 3] - [lindex [lsort -integer -index 4 $rows] 0 4]}]]
  puts [format "check_floorplan: spine %.2f um" $spine]
}

# Pins: placed, on their sides and layers
set sides {}
set bad_layers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    check 0 "pin $name is placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$layer getRoutingLevel] > [layer_number $target_signal_top]} {
    incr bad_layers
  }
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } else {
    set side east
  }
  dict set sides $name $side
}
check [expr {$bad_layers == 0}] "no signal pin above $target_signal_top"
if {$level eq "sqe_slice"} {
  set off_edge [llength [lsearch -all -not -exact [dict values $sides] south]]
  check [expr {$off_edge == 0}] "every slice pin on the south (spine) edge ($off_edge elsewhere)"
  set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set clock_layer [$clock_box getTechLayer]
  set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  check [expr {[$clock_layer getName] eq "M6" && abs($clock_x - $die_width / 2) < 1.0}] \
    [format "core_clk on %s at x = %.2f um, middle %.2f" [$clock_layer getName] $clock_x [expr {$die_width / 2}]]
} else {
  set wrong {}
  dict for {name side} $sides {
    set expected south
    if {[string match hw_* $name]} {
      set expected west
    } elseif {[string match dl_* $name] || [string match hu_* $name]} {
      set expected east
    }
    if {$side ne $expected} {
      lappend wrong $name
    }
  }
  check [expr {[llength $wrong] == 0}] "pins on their sides ([llength $wrong] misplaced: [lrange $wrong 0 4])"
  set south_row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows 0]]
  set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
  set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
  check [expr {[$clock_box yMin] == [$die yMin] && $clock_x > [lindex $south_row 1 2] && $clock_x < [lindex $south_row 2 1]}] \
    [format "core_clk on the south edge in the middle channel (x = %.2f um)" [um $clock_x]]
}

# Supplies: every cell on VDD and VSS, and the nets' own checks
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      incr unconnected
    }
  }
}
check [expr {$unconnected == 0}] "every supply pin on its net ($unconnected not)"
if {$legal} {
  check 1 "placement is legal"
  set grid_options {}
} else {
  puts "check_floorplan: note: cells are not legalized yet, so placement is not judged and the grid is checked without them"
  set grid_options -floorplanning
}
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net {*}$grid_options} message]}]
  check $ok "check_power_grid on $net"
  set net_db [$block findNet $net]
  check [expr {$net_db ne "NULL" && [$net_db getBTermCount] > 0}] "$net has block pins"
}
set high_supply 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [layer_number $target_supply_pins]} {
        incr high_supply
      }
    }
  }
}
check [expr {$high_supply == 0}] "no supply wire above $target_supply_pins"

# Find the scan input that a net reaches, past any buffers
proc scan_load {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set pin [[$load getMTerm] getName]
        set inst [$load getInst]
        if {$pin eq "SI" || ([string match "scan_in*" $pin] && [[$inst getMaster] isBlock])} {
          return $load
        }
        if {$pin eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return ""
}

# Find the net that reaches a port, past any buffers
proc reaches_port {net name} {
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
          return 1
        }
      }
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# Scan: no plain flop left, and chains from each scan_in through every scan flop to its scan_out
set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFFHQN}]]
check [expr {$plain == 0}] "no DFFHQN flop left ($plain)"
set scan_flops [lmap inst [$block getInsts] {expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set visited 0
foreach {index clock} $target_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set ended 0
  set wrong_clock 0
  set broken_pairs 0
  for {set step 0} {$step < 200000} {incr step} {
    if {[reaches_port $net "scan_out\[$index\]"]} {
      set ended 1
      break
    }
    set next [scan_load $net]
    if {$next eq ""} {
      break
    }
    set inst [$next getInst]
    set pin [[$next getMTerm] getName]
    if {$pin eq "SI"} {
      incr length
      if {$last ne "" && [synchronizer_partner $last] ni [list "" $inst]} {
        incr broken_pairs
      }
      if {[clock_port [$inst findITerm CLK]] ne $clock} {
        incr wrong_clock
      }
      set last $inst
      set net [[$inst findITerm QN] getNet]
    } else {
      regexp {\[(\d+)\]} $pin match chain
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
    if {$net eq "NULL"} {
      break
    }
  }
  check $ended "chain $index reaches scan_out\[$index\] ($length own flops)"
  check [expr {$last eq "" || ![string match *stage1* [$last getName]]}] "chain $index does not end on a synchronizer's first stage"
  check [expr {$wrong_clock == 0}] "chain $index flops all on $clock ($wrong_clock not)"
  check [expr {$broken_pairs == 0}] "chain $index keeps each synchronizer's stages together ($broken_pairs apart)"
  incr visited $length
}
check [expr {$visited == [llength $scan_flops]}] "chains hold every scan flop ($visited of [llength $scan_flops])"

if {$failures} {
  puts "check_floorplan: $failures FAILED"
  exit 1
}
puts "check_floorplan: all passed"
