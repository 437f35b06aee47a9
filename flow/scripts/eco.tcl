# ECO stage

source flow/scripts/session.tcl
source flow/scripts/backend_settings.tcl
source flow/scripts/clock_tree.tcl
source flow/scripts/trunk_procs.tcl
file mkdir $build/eco
set block [ord::get_db_block]

# Name this pass's outputs by mode
# The func pass repairs everything. The shift pass reads the extracted route of the trunk
# pass that follows it and repairs hold under the shift constraints, and the transitions
# that the earlier routes left; setup is looser in shift mode. The trim pass comes last: it
# reads the shift pass's extracted route under the func constraints, takes back delay cells
# that cost setup where hold allows it, and repairs setup that is still missed. It follows
# the shift pass because each hold buffer that the shift pass adds spends func setup that
# the shift constraints do not show (hold33012 on hw_data[57], top-eco-7: -22.6 ps at SS at
# sign-off, where hold passed by 68 ps at FF). The touch pass reads the trim pass's
# extracted route and repeats the trim's in-place steps without its delay-cell trim and
# sizing: threshold-voltage swaps and earlier launch clocks, so that only the nets of moved
# clock pins are routed again. The trim's own route moves paths too: on slice-eco-13 it
# took bank 1's offer-pointer captures from no worse than -5.2 to -28.9 ps, launched by a register that
# then had 35 ps of launched hold to spare.
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
if {$mode ni {func trim shift touch}} {
  error "eco: unknown pass $mode"
}
set eco [expr {$mode eq "func" ? "eco" : "eco_$mode"}]

# Size up the drivers of signal nets whose loads are slower than the target
# repair_design passes over loads a few picoseconds over the limit (slice-eco: four
# AND-OR inputs at 101.5 ps on one net). A stronger master of the same function and
# threshold voltage changes no wire; the net is routed again as a touched one.
proc size_slow_drivers {block target} {
  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [signal_load_slew $net] <= $target} {
      continue
    }
    set stronger [stronger_cell [[[$driver getInst] getMaster] getName]]
    if {$stronger ne ""} {
      [$driver getInst] swapMaster [[ord::get_db] findMaster $stronger]
      incr changed
    }
  }
  return $changed
}

# Give the timing endpoints that a cell's output reaches, through at most a few cells, as
# pins and ports of the timer
proc fanout_endpoints {inst {depth 6}} {
  set found {}
  set front [list $inst]
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [set net [$output getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [get_property [get_pins [$load getName]] is_clock]} {
            continue
          }
          if {[[[$load getInst] getMaster] isBlock] || [is_register [$load getInst]]} {
            dict set found [$load getName] [get_pins [$load getName]]
          } else {
            lappend next [$load getInst]
          }
        }
        foreach port [$net getBTerms] {
          dict set found [$port getName] [get_ports [$port getName]]
        }
      }
    }
    set front [lsort -unique $next]
  }
  return [dict values $found]
}

# Tell whether a cell is a register: one of its pins is a register's clock
proc is_register {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} {
      return 1
    }
  }
  return 0
}

# Give an endpoint's worst slack at one corner, setup (max) or hold (min); a large number
# when no path ends there
proc endpoint_slack {endpoint kind corner} {
  set path [find_timing_paths -to $endpoint -path_delay $kind -corner $corner]
  if {![llength $path]} {
    return 1e9
  }
  return [get_property [lindex $path 0] slack]
}

# Give the worst hold slack over a set of endpoints, each corner read under its own derates
proc worst_hold_by_corner {endpoints} {
  set worst 1e9
  foreach {role corner} {fast FF slow SS} {
    set ::SIGNOFF_ROLE $role
    source build/automotive/derate.tcl
    foreach endpoint $endpoints {
      set worst [expr {min($worst, [endpoint_slack $endpoint min $corner])}]
    }
  }
  unset ::SIGNOFF_ROLE
  source build/automotive/derate.tcl
  return $worst
}

# Take a buffer out, joining its loads to its input net; give what is needed to put it back
proc remove_hold_buffer {block inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lsearch -all -inline -not -exact [$output getITerms] [$inst findITerm Y]]
  set undo [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$input getName] \
    [$output getName] [lmap load $loads {list [[$load getInst] getName] [[$load getMTerm] getName]}]]
  foreach load $loads {
    $load disconnect
    $load connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $undo
}

# Put a removed buffer back as it was
proc restore_hold_buffer {block undo} {
  lassign $undo name master location input_name output_name loads
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect [$block findNet $input_name]
  [$inst findITerm Y] connect $output
  foreach load $loads {
    lassign $load load_inst load_term
    set iterm [[$block findInst $load_inst] findITerm $load_term]
    $iterm disconnect
    $iterm connect $output
  }
  return $inst
}

# Trim the delay cells on paths that miss setup
# The hold repair reads the fast corner under the slow corner's derates in its second round,
# which overstates hold there by 5% of the capture clock's latency, and it judges setup
# before the new buffers have wires. On inputs whose window between the hold and setup
# checks is narrow (the host-write inputs: top-eco-4, 46 capture registers up to 40.1 ps
# short at sign-off), it so spends setup on hold that the fast corner did not need. On the
# extracted route, each delay cell on a path under the setup margin steps down to the next
# smaller delay cell, or out, as long as hold at every endpoint that it reaches stays at
# the margin, each corner read under its own derates; a step that breaks hold is taken
# back, and that cell is left as it is.
proc trim_hold_buffers {block hold_margin setup_margin delay_cells} {
  set ladder [lsort -command {apply {{a b} {expr {[string range $a 2 2] - [string range $b 2 2]}}}} $delay_cells]
  set stepped 0
  set removed 0
  set kept 0
  set tried {}
  for {set round 1} {$round <= 8} {incr round} {
    set changed 0
    # The paths are found again for each endpoint, since a path found before an edit may
    # name cells that the edit removed
    set endpoints_short [lmap path [find_timing_paths -path_delay max -corner SS -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {get_property $path endpoint}]
    foreach endpoint $endpoints_short {
      set path [find_timing_paths -to $endpoint -path_delay max -corner SS]
      if {![llength $path] || [get_property $path slack] >= $setup_margin} {
        continue
      }
      set cells {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "" || $iterm eq "NULL"} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $ladder && ![dict exists $tried [$inst getName]]} {
          lappend cells [$inst getName]
        }
      }
      foreach name $cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set endpoints [fanout_endpoints $inst]
        set master [[$inst getMaster] getName]
        set step [lsearch $ladder $master]
        if {$step > 0} {
          $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$step - 1}]]]
          if {[worst_hold_by_corner $endpoints] >= $hold_margin} {
            incr stepped
            incr changed
          } else {
            $inst swapMaster [[ord::get_db] findMaster $master]
            dict set tried $name 1
            incr kept
          }
        } else {
          set undo [remove_hold_buffer $block $inst]
          if {[worst_hold_by_corner $endpoints] >= $hold_margin} {
            dict set tried $name 1
            incr removed
            incr changed
          } else {
            restore_hold_buffer $block $undo
            dict set tried $name 1
            incr kept
          }
        }
        if {[endpoint_slack $endpoint max SS] >= $setup_margin} {
          break
        }
      }
    }
    puts "eco: trim round $round, [llength $endpoints_short] endpoints under the setup margin, $changed steps taken"
    if {!$changed} {
      break
    }
  }
  puts "eco: hold trim stepped $stepped delay cells down, removed $removed and kept $kept"
  return [expr {$stepped + $removed}]
}

# Give the fastest flavor of a cell's master with the same footprint, or nothing
proc faster_flavor {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base flavor]} {
    return ""
  }
  set faster [[ord::get_db] findMaster ${base}SL]
  if {$faster eq "NULL" || [$faster getWidth] != [$master getWidth] || [$faster getHeight] != [$master getHeight]} {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern [$faster getName]]} {
      return ""
    }
  }
  return $faster
}

# Give a cell's data inputs as pins of the timer, clocks left out
proc data_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![get_property [get_pins [$iterm getName]] is_clock]} {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# Give the worst hold slack at a cell's outputs over both corners, derates as loaded
proc output_hold_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [$iterm getName]] slack_min]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

# Give the worst hold slack over a set of endpoints at both corners, derates as loaded
proc worst_hold_loaded {endpoints} {
  set worst 1e9
  foreach corner {FF SS} {
    foreach endpoint $endpoints {
      set worst [expr {min($worst, [endpoint_slack $endpoint min $corner])}]
    }
  }
  return $worst
}

# Tell whether a cell's new master keeps hold at the margin
# A register's own data inputs count, since its hold time changes with the master.
proc swap_keeps_hold {inst hold_margin before} {
  if {$before >= $hold_margin + $::swap_unchecked_hold && ![is_register $inst]} {
    return 1
  }
  set endpoints [fanout_endpoints $inst]
  if {[is_register $inst]} {
    lappend endpoints {*}[data_inputs $inst]
  }
  return [expr {[worst_hold_loaded $endpoints] >= $hold_margin}]
}

# List the cells on the worst path to an endpoint with their stage delays, slowest first
proc path_stages {endpoint} {
  set path [find_timing_paths -to $endpoint -path_delay max -corner SS]
  if {![llength $path]} {
    return {}
  }
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && $previous ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "" && $iterm ne "NULL"} {
        lappend stages [list [[$iterm getInst] getName] [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $stages]
}

# Repair setup on the extracted route without new cells or nets
# The trim pass cannot run the resizer's setup repair: on the routed slice it stopped on
# RSZ-0074 (slice-eco-trim on the owed-qword RTL: the global route of net _031805_ reaches
# one of its two pins), and the buffers and clones that it adds get routes that it cannot
# see: the func pass's repair there estimated +1.7 ps, and its routed result read -56.4 ps,
# with its clone34332 alone taking 86 ps on the worst path. Each cell on a path under the margin takes the fastest
# threshold voltage of its footprint, which changes no wire; then, with size set, on the
# paths still under it, the slowest stage's cell that gains at the endpoint takes the next
# stronger size. A change that takes hold under the margin at any endpoint that the cell reaches
# (and, for a register, at its own data inputs) is taken back. A cell whose outputs have
# hold to spare by this many ps is swapped without the endpoint check: one cell's new
# threshold voltage took no more than a few ps off a path at the fast corner.
set swap_unchecked_hold 15
proc swap_setup {block hold_margin setup_margin {size 1}} {
  set swapped 0
  set sized 0
  set kept 0
  set tried {}
  for {set round 1} {$round <= 4} {incr round} {
    set changed 0
    set endpoints_short [lmap path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {get_property $path endpoint}]
    foreach endpoint $endpoints_short {
      # The path's cells are listed before any edit, since an edit frees the path's points
      foreach stage [path_stages $endpoint] {
        set name [lindex $stage 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $tried $name] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set tried $name 1
        set master [$inst getMaster]
        set faster [faster_flavor $master]
        if {$faster eq ""} {
          continue
        }
        set before [output_hold_slack $inst]
        $inst swapMaster $faster
        if {[swap_keeps_hold $inst $hold_margin $before]} {
          incr swapped
          incr changed
        } else {
          $inst swapMaster $master
          incr kept
        }
      }
    }
    puts "eco: setup swap round $round, [llength $endpoints_short] endpoints under the margin, $changed cells swapped"
    if {!$changed} {
      break
    }
  }
  set sized_names {}
  for {set round 1} {$size && $round <= 4} {incr round} {
    set changed 0
    set endpoints_short [lmap path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_margin] {get_property $path endpoint}]
    foreach endpoint $endpoints_short {
      set slack [endpoint_slack $endpoint max SS]
      if {$slack >= $setup_margin} {
        continue
      }
      foreach stage [path_stages $endpoint] {
        set name [lindex $stage 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [dict exists $sized_names $name] || [[$inst getMaster] isBlock] || [is_register $inst]} {
          continue
        }
        set master [$inst getMaster]
        set stronger [stronger_cell [$master getName]]
        if {$stronger eq ""} {
          continue
        }
        dict set sized_names $name 1
        set before [output_hold_slack $inst]
        $inst swapMaster [[ord::get_db] findMaster $stronger]
        if {[endpoint_slack $endpoint max SS] > $slack + 0.5 && [swap_keeps_hold $inst $hold_margin $before]} {
          incr sized
          incr changed
          break
        }
        $inst swapMaster $master
        incr kept
      }
    }
    puts "eco: setup sizing round $round, [llength $endpoints_short] endpoints under the margin, $changed cells sized up"
    if {!$changed} {
      break
    }
  }
  puts "eco: setup repair swapped $swapped cells to the fastest threshold voltage, sized up $sized, kept $kept"
  return [expr {$swapped + $sized}]
}

# Give the worst slack at a cell's data inputs (setup) or outputs, as loaded
proc pins_slack {inst which kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    if {$which eq "outputs" ? ![$iterm isOutputSignal] : (![$iterm isInputSignal] || [get_property $pin is_clock])} {
      continue
    }
    set slack [get_property $pin [expr {$kind eq "max" ? "slack_max" : "slack_min"}]]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# Clock the launch registers of the paths still under the margin one repeater earlier
# Where the in-place repair leaves paths under the margin, their launch register takes its
# clock from the input of its leaf repeater, as long as the setup at its own data inputs
# and the hold of the paths that it launches, read before the move, allow the gain; the
# gain is read from the launched setup after the move, before the two clock nets are
# routed again. A move that gains nothing or more than that allows is taken back. On the
# slice's trim pass of the owed-qword RTL, two bank offer registers launched 41 of the 44
# paths left under zero, with 235 ps of setup at their own inputs and 45 ps of launched
# hold; their leaf repeater's 33 ps took the worst path from -16.3 to -7.0 ps.
proc advance_launch_clocks {block hold_margin setup_margin} {
  set moved 0
  set tried {}
  set starts {}
  foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $setup_margin] {
    set iterm [sta::sta_to_db_pin [get_property $path startpoint]]
    if {$iterm ne "" && $iterm ne "NULL"} {
      dict set starts [[$iterm getInst] getName] 1
    }
  }
  foreach name [dict keys $starts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_register $inst]} {
      continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [get_property [get_pins [$iterm getName]] is_register_clock]} {
        set clock_pin $iterm
      }
    }
    set leaf [$clock_pin getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_repeater [[$driver getInst] getMaster]]} {
      continue
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {$upstream eq "NULL"} {
      continue
    }
    set launched [pins_slack $inst outputs max]
    set captured [pins_slack $inst inputs max]
    set launched_hold [pins_slack $inst outputs min]
    if {$launched >= $setup_margin} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $upstream
    set gain [expr {[pins_slack $inst outputs max] - $launched}]
    if {$gain > 0 && $captured - $gain >= $setup_margin && $launched_hold - $gain >= $hold_margin} {
      incr moved
      puts [format "eco: %s clocked from %s, %.1f ps earlier (launched setup %.1f, captured setup %.1f, launched hold %.1f before)" \
        $name [$upstream getName] $gain $launched $captured $launched_hold]
    } else {
      $clock_pin disconnect
      $clock_pin connect $leaf
    }
  }
  puts "eco: $moved launch registers clocked one repeater earlier"
  return $moved
}

# Tell whether a cell is new, moved or of another master than before the repair
# In the trim and touch passes, a cell that only took another threshold voltage keeps its place and its
# wires, since the flavors of one cell share their outline and pin shapes. The func and
# shift passes route the nets of such cells again, as they did when their results were
# judged (the resizer's own swaps among them).
# With where 0, a cell that has only moved counts as unchanged.
proc cell_moved {before inst {where 1}} {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    return 1
  }
  lassign [dict get $before $name] master location
  if {$where && $location ne [$inst getLocation]} {
    return 1
  }
  set now [[$inst getMaster] getName]
  if {$master eq $now} {
    return 0
  }
  if {$::mode ni {trim touch}} {
    return 1
  }
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base_before
  regsub {_ASAP7_75t_(L|R|SL)$} $now {} base_now
  set old [[ord::get_db] findMaster $master]
  return [expr {$base_before ne $base_now || $old eq "NULL"
    || [$old getWidth] != [[$inst getMaster] getWidth] || [$old getHeight] != [[$inst getMaster] getHeight]}]
}

# Give the slowest transition at a signal net's loads, output ports included
# repair_design passes over output ports (top-eco-4: dl_data[160] at 113.0 ps). A port's
# slew_max gives its falling slew only (97.2 ps where the check reads 113.0 ps rising), so
# both edges are read.
proc signal_load_slew {net} {
  set slew [net_load_slew $net]
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      set object [get_ports [$port getName]]
      set slew [expr {max($slew, [get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
    }
  }
  return $slew
}

# Give the centre of a pin or port's box in database units
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put a repeater halfway along each signal net that stays slow once its driver is sized up
# Such a net's transition comes from its wire's resistance, which no driver removes. On
# the top (top-eco-4 and a trial of the stage) repair_design put a BUFx2 next to a BUFx24
# on an 86 um net read at 102 ps, and the net behind it came out at 124 to 141 ps once
# routed. The repeater stands midway between the driver and the middle of the loads.
proc repeat_slow_nets {block target master min_length} {
  set count 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock] || [signal_load_slew $net] <= $target} {
      continue
    }
    lassign [box_center [$driver getBBox]] x0 y0
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [box_center [$iterm getBBox]]
      }
    }
    foreach port [$net getBTerms] {
      lappend points [box_center [$port getBBox]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x1 [expr {([tcl::mathop::+ {*}$xs]) / [llength $xs]}]
    set y1 [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
    set length [ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$length < $min_length} {
      continue
    }
    set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
    set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
    # insert_buffer appends a number to the names that it is given
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $master -location [list $x $y] \
      -buffer_name ecorepeat -net_name ecorepeat_net
    puts [format "eco: a repeater on %s, %.1f um from its driver to its loads" [$net getName] $length]
    incr count
  }
  return $count
}

# Name a net's pins, in order
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

# Read the routed parasitics at both corners
# They were extracted in a session of their own, since extraction drops the router's
# patches from the database in memory, and this session writes the database.
foreach corner $repair_corners {
  read_spef -corner $corner $::env(FLOW_SPEF)
}

# Count what is left to repair
# The hold check uses the block's own margin, so a path that sign-off passes by less than
# the margin is repaired too.
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slew_violations [sta::max_slew_violation_count]
set capacitance_violations [sta::max_capacitance_violation_count]
puts [format "eco: %s mode, setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
  $mode $setup_slack $hold_slack $slew_violations $capacitance_violations]
if {$mode eq "shift"} {
  set setup_slack 0
}
# The trim and touch passes judge setup alone, against the margin
if {$mode in {trim touch}} {
  set hold_slack $hold_margin
  set slew_violations 0
  set capacitance_violations 0
  if {$setup_slack < $setup_margin} {
    set setup_slack -1
  }
}

# List the trunks that the router took off their layers
set offenders_file $build/eco/${eco}_trunk_offenders.txt
file delete $offenders_file
if {[catch {exec flow/scripts/trunk_offenders $::env(FLOW_INPUT_DB) --offenders $offenders_file} report]} {
  if {[lindex $::errorCode 0] ne "CHILDSTATUS" || [lindex $::errorCode 2] != 1} {
    error "eco: the trunk report did not run: $report"
  }
}
set handle [open $offenders_file]
set offenders [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
close $handle
puts "eco: [llength $offenders] trunk nets leave the trunk layers"

# List the clock nets over the ECO's clock slew target
set eco_clock_slew 57
# Drivers of signal nets whose loads stay over this on the extracted parasitics are sized up
set eco_sizing_slew 98
# Nets still over it once sized, and longer than this from driver to loads in um, get a repeater
set eco_repeater BUFx4_ASAP7_75t_L
set eco_repeat_length 30.0
set clock_ports [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set slow_clocks [expr {$mode eq "func" ? [slow_clock_nets $block $clock_ports $eco_clock_slew] : {}}]
puts "eco: [llength $slow_clocks] clock nets over $eco_clock_slew ps"

# The stray trunks are only reported, so they alone call for no repair
if {$setup_slack >= 0 && $hold_slack >= $hold_margin && $slew_violations == 0 && $capacitance_violations == 0
    && ![llength $slow_clocks]} {
  puts "eco: nothing to repair, the routed database is kept"
  set handle [open $build/eco/${eco}_status.txt w]
  puts $handle "nothing to repair"
  close $handle
  file copy -force $::env(FLOW_INPUT_DB) $build/eco/$eco.odb
  exit
}

# Repair on the extracted parasitics
# The global router keeps its state through the repair, so that only the changed nets
# get new guides.
remove_fillers
global_route -start_incremental

# Record every cell and every net's pins before the repair, fillers left out
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Size up the clock buffers whose nets came out slow, since repair_design leaves clocks alone
# The nets keep their extracted parasitics, since estimating one net in a session that
# read a SPEF crashes the estimator.
foreach port [expr {$mode eq "func" ? $clock_ports : {}}] {
  foreach net [all_clock_nets $block $port] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_repeater [[$driver getInst] getMaster]] || [net_load_slew $net] <= $eco_clock_slew} {
      continue
    }
    set inst [$driver getInst]
    set step [lsearch $clock_driver_sizes [[$inst getMaster] getName]]
    if {$step >= 0 && $step < [llength $clock_driver_sizes] - 1} {
      replace_cell [$inst getName] [lindex $clock_driver_sizes [expr {$step + 1}]]
      puts "eco: [$inst getName] sized up for [$net getName]"
    }
  }
}

# Size up the drivers of slow nets, a few passes
proc size_slow_drivers_passes {block target when} {
  for {set pass 1} {$pass <= 5} {incr pass} {
    set changed [size_slow_drivers $block $target]
    puts "eco: pass $pass $when sized up $changed drivers of nets over $target ps"
    if {!$changed} {
      break
    }
  }
}

if {$mode in {trim touch}} {
  # Trim only, on the extracted route; with nothing to take back, the database is kept
  # The trim keeps 10 ps more setup than the repair: sign-off, timing one corner at a
  # time, takes the port budgets' reference register nearest the mean at SS alone, which
  # on top-eco-4 read the host-write inputs 7.5 ps worse than this session, where the
  # register nearest the mean at both corners is taken.
  set trim_setup_margin [expr {$setup_margin + 10}]
  set trimmed [expr {$mode eq "trim" ? [trim_hold_buffers $block $hold_margin $trim_setup_margin $hold_delay_cells] : 0}]
  set size [expr {$mode eq "trim"}]

  # Repair the setup that the routes of the earlier passes took
  # A trunk routed again on its layers moves the clock of its registers (slice-eco-8: the
  # group-15 tracker lanes lost 10 ps), and the func pass's repair is routed only after it
  # has judged it. The repair swaps and sizes cells in place (swap_setup). The timer's
  # worst slack is not read after the swaps: in that session it read -516.8 ps where the
  # paths, and the same database read again, gave -16.3 ps.
  # Registers that launch the paths still under the margin are then clocked earlier, and
  # the cells of the paths that this moves under the margin are swapped in their turn.
  set repaired [swap_setup $block $hold_margin $trim_setup_margin $size]
  for {set round 1} {$round <= 2} {incr round} {
    set advanced [advance_launch_clocks $block $hold_margin $trim_setup_margin]
    if {!$advanced} {
      break
    }
    incr repaired $advanced
    incr repaired [swap_setup $block $hold_margin $trim_setup_margin $size]
  }

  # Repair the transitions of nets that the trim joined
  if {[sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]} {
    repair_design
    set repaired 1
  }
  if {!$trimmed && !$repaired} {
    puts "eco: nothing to trim, the database is kept"
    set handle [open $build/eco/${eco}_status.txt w]
    puts $handle "nothing to trim"
    close $handle
    file copy -force $::env(FLOW_INPUT_DB) $build/eco/$eco.odb
    exit
  }
} else {
  # Size up the drivers of slow nets first
  # A stronger driver changes no wire, where a buffer from repair_design brings a new net
  # whose route the repair cannot see: on the top (top-eco-4) such a buffer put in by the
  # shift pass on a net read at 104 ps came out at 140.7 ps once routed.
  size_slow_drivers_passes $block $eco_sizing_slew "before repair"
  repeat_slow_nets $block $eco_sizing_slew $eco_repeater $eco_repeat_length

  # Buffer the test controls too
  # repair_design passes over nets held by case analysis, which would leave scan_en, with a
  # load on every flop, unbuffered.
  if {$mode eq "func"} {
    unset_case_analysis [get_ports $test_controls]
    repair_design
    set_case_analysis 0 [get_ports $test_controls]
    repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
  }
  # The shift pass reads the extracted route of the passes before it, so it repairs the
  # transitions that their routes left, which are the same in both modes
  if {$mode ne "func" && ([sta::max_slew_violation_count] || [sta::max_capacitance_violation_count])} {
    repair_design
  }

  # Repair hold
  # The func pass repairs every path to the hold margin. At the top, the shift pass repairs
  # only paths that the shift constraints alone make miss by more than a smaller margin: it
  # reads setup under the shift clock's 10 ns, so each buffer that it adds to a path that the
  # func pass had left a little under the margin (RSZ-0064) spends func setup that it does
  # not see, as hold34451 did on hw_data[98] (top-eco-4, func setup -40.1 ps at sign-off).
  # The slice keeps the full margin in both passes, since flat timing reads hold inside it
  # a few ps worse than the slice alone.
  set shift_hold_margin [expr {$level eq "sqe_top" ? $hold_margin - 4 : $hold_margin}]
  set pass_hold_margin [expr {$mode eq "func" ? $hold_margin : $shift_hold_margin}]
  repair_hold_by_corner $pass_hold_margin $setup_margin $hold_buffer_percent $hold_delay_cells
  size_slow_drivers_passes $block $eco_sizing_slew "after hold repair"
}

# Split the slice's clock nets that stay slow with the largest driver
# The new nets come from the database and not from the resizer, which would stop on them
# (EST-0104), so the split follows the last repair. They have no parasitics until routed.
if {$level ne "sqe_top" && $mode eq "func"} {
  set ::keep_net_parasitics 1
  split_slow_clock_nets $block $clock_ports $clock_split_buffer $eco_clock_slew 1 ecosplit
}

# Legalize only the new and resized cells
set locked {}
foreach inst [$block getInsts] {
  if {![cell_moved $before $inst 0] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set changed 0
set swapped_in_place 0
foreach inst [$block getInsts] {
  if {[cell_moved $before $inst]} {
    incr changed
  } elseif {[lindex [dict get $before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    incr swapped_in_place
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed cells new, resized or moved"
puts "eco: $swapped_in_place cells took another threshold voltage in place"

# Route the changed nets again
# Only the nets on a new, resized or moved cell lose their wires, not those on a cell that
# only took another threshold voltage. The trunks that left their
# layers keep theirs: guides of their own, given after the incremental global route, stop
# the detailed router (DRT-0218), so they stay listed by the trunk report instead.
set touched {}
foreach inst [$block getInsts] {
  if {![cell_moved $before $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Route again every net that gained or lost a pin, even between untouched cells
# Repair can move loads between existing nets, and a kept wire would then end on a pin of
# another net.
set repinned 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set touched $name $net
    incr repinned
  }
}
puts "eco: $repinned nets gained or lost pins on unchanged cells"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $build/eco/${eco}_congestion.rpt
write_db $build/eco/${eco}_repaired.odb

# Route again the nets whose wires end inside their own pins on a gcell line
# The router cuts wires at its workers' edges, which lie on gcell lines. Where such a cut
# end sits on a pin whose access points all lie across the line, as on the long M2 strip
# of SDFHx1's SE and SI pins, the incremental route stops on that pin (DRT-1231) at the
# first worker that reads the kept wire, touched by the ECO or not.
set grid_x [[$block getGCellGrid] getGridX]
set gcell_step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pin_bins {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    for {set gx [expr {[$box xMin] / $gcell_step}]} {$gx <= [$box xMax] / $gcell_step} {incr gx} {
      for {set gy [expr {[$box yMin] / $gcell_step}]} {$gy <= [$box yMax] / $gcell_step} {incr gy} {
        dict lappend pin_bins "$gx,$gy" $iterm
      }
    }
  }
}
set decoder [odb::new_dbWireDecoder]
set cut_ends {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set ends {}
  set layer ""
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      if {$x % $gcell_step == 0 || $y % $gcell_step == 0} {
        lappend ends [list $x $y [$layer getName]]
      }
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      if {$x % $gcell_step == 0 || $y % $gcell_step == 0} {
        lappend ends [list $x $y [[$via getBottomLayer] getName]] [list $x $y [[$via getTopLayer] getName]]
      }
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  foreach end [lsort -unique $ends] {
    lassign $end x y layer
    set key "[expr {$x / $gcell_step}],[expr {$y / $gcell_step}]"
    if {![dict exists $pin_bins $key]} {
      continue
    }
    foreach iterm [dict get $pin_bins $key] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape shape_layer rect
        if {[$shape_layer getName] eq $layer && [$rect xMin] <= $x && $x <= [$rect xMax] && [$rect yMin] <= $y && $y <= [$rect yMax]} {
          dict set cut_ends [$net getName] $net
          puts "eco: [$net getName] ends on a gcell line inside [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}
dict for {name net} $cut_ends {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [dict size $cut_ends] nets with wires cut inside their own pins are routed again"

# Hold the untouched trunks as special nets
# The incremental route would otherwise move trunks near the changes off their layers.
set trunks {}
foreach port $clock_ports {
  foreach net [all_clock_nets $block $port] {
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL" && [is_clock_trunk $net $partition_master]} {
      lappend trunks $net
    }
  }
}
set frozen [freeze_trunks $trunks]
puts "eco: [llength $trunks] trunks held"

# Route in detail over the kept wires
# The router's own schedule runs three passes over every worker of the slice on an
# incremental route, and its workers hold a copy of the kept wires around them until a
# quarter of the slice is done: at four threads those passes went over the stage's 14 GB,
# and so did its later passes over the workers with violations. The route therefore runs
# in steps, all with workers three times the router's size, whose margins copy less: one
# pass over every worker from the guides, then passes over the workers with violations
# only. Where the route still stops on a pin without access point, that pin's net loses
# its wire too and the route runs again.
set eco_route_passes 12
set eco_route_attempts 4
set eco_route_steps {
  {21   0 8  8  0  8 3 1}
  {21   0 8  8 32 16 0 0} {21  -7 8  8 32 16 0 0} {21 -14 8  8 32 16 0 0} {21  -3 8  8 32 16 0 0}
  {21 -10 8  8 32 16 0 0} {21 -17 8  8 32 16 0 0} {21  -5 8  8 32 16 0 0}
  {21   0 8 16 32 24 0 0} {21  -7 8 16 32 24 0 0} {21 -14 8 16 32 24 0 0} {21  -3 8 16 32 24 0 0}
}
pin_access
set status "applied"
for {set attempt 1} {1} {incr attempt} {
  # The router logs the pin or net that it stopped on, and the error carries only the
  # message's number, so its output is kept to be read.
  set start [clock seconds]
  utl::teeStringBegin
  set stopped [catch {
    detailed_route -single_step_dr -no_pin_access -output_drc $build/eco/${eco}_drc.rpt -verbose 1
    set pass 0
    foreach step [lrange $eco_route_steps 0 [expr {$eco_route_passes - 1}]] {
      lassign $step size offset maze_passes drc_cost marker_cost fixed_cost ripup follow_guides
      drt::detailed_route_step_drt $size $offset $maze_passes $drc_cost $marker_cost $fixed_cost 0.95 $ripup $follow_guides
      incr pass
      set left [detailed_route_num_drvs]
      puts "eco: attempt $attempt pass $pass left $left violations after [expr {([clock seconds] - $start) / 60}] minutes"
      if {$left == 0} {
        break
      }
    }
    drt::step_end
  } message]
  set output [utl::teeStringEnd]
  if {!$stopped} {
    break
  }
  append message "\n" [join [lsearch -all -inline -regexp [split $output "\n"] {ERROR}] "\n"]
  puts "eco: detailed route attempt $attempt stopped: $message"
  set named {}
  foreach {match name} [regexp -all -inline {[Nn]et:? +([^ ,;:]+)} $message] {
    set net [$block findNet [string trim $name "'\""]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend named $net
    }
  }
  # DRT-1231 names a pin without an access point ("Pin INST/TERM does not have access
  # point"), or a port by its name alone: its net is routed again.
  foreach {match name} [regexp -all -inline {Pin +([^ ]+) +does not have access point} $message] {
    set net NULL
    set slash [string last "/" $name]
    if {$slash > 0} {
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      if {$inst ne "NULL"} {
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
    } else {
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL"} {
        set net [$bterm getNet]
      }
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend named $net
    }
  }
  if {$attempt >= $eco_route_attempts || ![llength $named]} {
    set status "not applied: the incremental detailed route stopped ($message)"
    break
  }
  foreach net $named {
    puts "eco: routing [$net getName] again from its guides"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
# Route every signal net again from the kept guides where the incremental route stopped
# Only the wires go; the guides of the global route stay, so the nets take the same
# corridors. The route runs to its own end. On the top (top-eco-2) it left no violation
# and cut the slews at SS from 183 to 38, but the new route, which the repair had not
# timed, missed setup by 7.8 ps on one input path and shift-mode hold by 25.6 ps. It stays
# off until the stage extracts and repairs once more after it.
set eco_full_route 0
if {$eco_full_route && [string match "not applied: the incremental detailed route stopped*" $status]} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "eco: $destroyed nets lose their wires and are routed again from their guides"
  if {[catch {detailed_route -output_drc $build/eco/${eco}_drc.rpt -verbose 1} message]} {
    set status "not applied: the full detailed route stopped ($message)"
  } else {
    set status "applied"
  }
}

# Count the router's violations left, from its report
if {$status eq "applied"} {
  if {[file exists $build/eco/${eco}_drc.rpt]} {
    set handle [open $build/eco/${eco}_drc.rpt]
    set left [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  } else {
    set left "an unknown number of (no report)"
  }
  if {$left eq "0"} {
    set status "applied, no router violations left"
  } else {
    set status "not applied: the incremental detailed route left $left violations"
  }
}
thaw_trunks $trunks $frozen
set handle [open $build/eco/${eco}_status.txt w]
puts $handle $status
close $handle
puts "eco: $status"
if {![string match "applied*" $status]} {
  file copy -force $::env(FLOW_INPUT_DB) $build/eco/$eco.odb
  exit
}

# Fill again and tie every new cell to the supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

report_design_area
write_db $build/eco/$eco.odb
