# Top clock trunks

# Add a buffer at a point, fed from a net, and give it an output net of its own
proc trunk_buffer {block input_net name master x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$y - $height / 2.0}]]
  $inst setPlacementStatus PLACED
  return $net
}

# Run a trunk in a straight line, with a repeater at least every segment and one at the end
proc trunk_run {block input_net name master x0 y0 x1 y1 segment} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $segment)))}]
  set net $input_net
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [trunk_buffer $block $net ${name}_$step $master $x $y]
  }
  return $net
}

# Give the centre of a port's pin in microns
proc port_center {block port} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Read a block's register latency from its timing view, midway between the shortest and longest
proc view_latency_ps {lib_file pin} {
  set text [read [set handle [open $lib_file]]]
  close $handle
  if {![regexp "pin\\(\"?$pin\"?\\)\\s*\{(.*?)\n    \}" $text match body]} {
    error "top_trunk: no pin $pin in $lib_file"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.eE+-\]+)\"\\)" $body match value]} {
      error "top_trunk: no $kind on $pin in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Find the slices, their columns and the spine
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "top_trunk: expected 8 $block_master instances, found [llength $slices]"
}
set south_top 0
set north_bottom 1e30
foreach inst $slices {
  set box [$inst getBBox]
  set column [dict get $slice_columns [$inst getName]]
  dict set column_x $column [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$inst getName] in $north_slices} {
    set north_bottom [expr {min($north_bottom, [ord::dbu_to_microns [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [ord::dbu_to_microns [$box yMax]])}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2.0}]
set columns [lsort -integer [dict keys $column_x]]
puts [format "top_trunk: spine at y %.2f um, columns at x %s um" $spine_y \
  [join [lmap column $columns {format %.2f [dict get $column_x $column]}] ", "]]

# Build each clock's trunk: up from its pin to the spine, along the spine as an H, one tap a column
set local_nets {}
foreach port $trunk_clocks {
  set port_net [[$block findBTerm $port] getNet]

  # Detach every load, sorting the slice pins from the top's own sinks
  set slice_pins {}
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $block_master} {
      lappend slice_pins $iterm
    } else {
      lappend sinks $iterm
    }
    $iterm disconnect
  }
  puts "top_trunk: $port reaches [llength $slice_pins] slice pins and [llength $sinks] pins of the top"

  # Rise from the pin to the spine
  lassign [port_center $block $port] pin_x pin_y
  set root_y [expr {$pin_y + $clock_root_inset}]
  set net [trunk_buffer $block $port_net ${port}_trunk_root $trunk_buffer_master $pin_x $root_y]
  set net [trunk_run $block $net ${port}_trunk_rise $trunk_buffer_master $pin_x $root_y $pin_x $spine_y $trunk_segment]

  # Split west and east to the middle of each half, then to each column
  set half_columns [list [lrange $columns 0 1] [lrange $columns 2 3]]
  # Each side's run starts from a buffer of its own at the spine
  # The rise's last buffer driving both runs saw both first segments, 155.8 um of wire, at
  # 61.8 ps at SS (top-eco-7), over the 60 ps limit.
  foreach side {west east} half $half_columns {
    set half_x [expr {([dict get $column_x [lindex $half 0]] + [dict get $column_x [lindex $half 1]]) / 2.0}]
    set side_net [trunk_buffer $block $net ${port}_trunk_${side}_start $trunk_buffer_master $pin_x $spine_y]
    set half_net [trunk_run $block $side_net ${port}_trunk_$side $trunk_buffer_master $pin_x $spine_y $half_x $spine_y $trunk_segment]
    # Each column's run starts from a buffer of its own at the split
    # One buffer driving both runs saw 155.8 um of wire and 70.6 ps (core) and 74.3 ps
    # (ring) at SS, over the 60 ps limit (top-route-5).
    foreach column $half {
      set x [dict get $column_x $column]
      set branch [trunk_buffer $block $half_net ${port}_trunk_split$column $trunk_buffer_master $half_x $spine_y]
      dict set taps $port $column [trunk_run $block $branch ${port}_trunk_column$column $trunk_buffer_master \
        $half_x $spine_y $x $spine_y $trunk_segment]
    }
  }

  # Drive each slice pin from its own buffer just outside the slice
  # The net from that buffer is a via stack and a short run on the slice pin's layer.
  foreach iterm $slice_pins {
    set inst [$iterm getInst]
    set column [dict get $slice_columns [$inst getName]]
    lassign [pin_center $iterm] x y
    set offset [expr {$slice_pin_gap * ([$inst getName] in $north_slices ? -1 : 1)}]
    set name [$inst getName]_${port}_buffer
    set net [trunk_buffer $block [dict get $taps $port $column] $name $slice_pin_buffer $x [expr {$y + $offset}]]
    $iterm connect $net
    dict set slice_feeds $port [$inst getName] [list $name $iterm]
  }

  # Give each column a local root for the top's own sinks, nearest column by x
  foreach column $columns {
    set x [dict get $column_x $column]
    set local($port,$column) [trunk_buffer $block [dict get $taps $port $column] ${port}_local$column \
      $trunk_buffer_master $x [expr {$spine_y + $local_root_offset}]]
    lappend local_nets [$local($port,$column) getName]
  }
  foreach iterm $sinks {
    lassign [pin_center $iterm] x y
    set nearest ""
    foreach column $columns {
      set distance [expr {abs([dict get $column_x $column] - $x)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $column
        set best $distance
      }
    }
    $iterm connect $local($port,$nearest)
    dict lappend column_sinks $port,$nearest [[$iterm getInst] getName]
    set master [[$iterm getInst] getMaster]
    if {[is_clock_gate $master]} {
      set gated [[clock_output [$iterm getInst]] getNet]
      if {$gated ne "NULL"} {
        lappend local_nets [$gated getName]
      }
    }
  }
}

# Build the local trees below the column roots and behind the clock gates
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -clk_nets [join $local_nets " "] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# Delay one branch of a column by buffers at its head until its clock is later by the deficit
# The shift is read at the branch's first pin, which every register of the branch follows.
proc pad_branch {block head_inst name master deficit corner} {
  set head_pin [[$head_inst findITerm A] getName]
  set start [clock_arrival_ps $head_pin $corner]
  set shift 0.0
  set count 0
  while {$shift < $deficit} {
    set input [$head_inst findITerm A]
    set feed [$input getNet]
    lassign [$head_inst getLocation] x y
    set net [trunk_buffer $block $feed ${name}_pad$count $master [ord::dbu_to_microns $x] \
      [ord::dbu_to_microns $y]]
    $input connect $net
    foreach changed [list $feed $net] {
      est::estimate_parasitic_net [get_nets [$changed getName]]
    }
    set step [expr {[clock_arrival_ps $head_pin $corner] - $start - $shift}]
    if {$shift + $step / 2.0 > $deficit} {
      # Take the last buffer out again when it overshoots by more than half its delay
      $input connect $feed
      odb::dbInst_destroy [$block findInst ${name}_pad$count]
      odb::dbNet_destroy $net
      est::estimate_parasitic_net [get_nets [$feed getName]]
      break
    }
    set shift [expr {$shift + $step}]
    incr count
  }
  return [list $count $shift]
}

# Balance the top's registers of each column against the registers inside its slices
proc balance_top_clock {block port columns column_x slice_feeds latency master corner tolerance} {
  # Measure the top's registers by nearest column, and each slice through its view
  lassign [::clock_arrival::measure $port] name pins means
  set sums {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set nearest [lindex $columns 0]
    foreach column $columns {
      if {abs([dict get $column_x $column] - $x) < abs([dict get $column_x $nearest] - $x)} {
        set nearest $column
      }
    }
    dict lappend sums local$nearest [expr {[dict get $corners $corner] * 1e12}]
  }
  set groups {}
  dict for {group values} $sums {
    dict set groups $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  dict for {slice feed} [dict get $slice_feeds $port] {
    lassign $feed buffer_name iterm
    dict set groups $slice [expr {[clock_arrival_ps [$iterm getName] $corner] + $latency}]
  }

  # Delay every group that comes early to the latest one
  set target [tcl::mathfunc::max {*}[dict values $groups]]
  dict for {group mean} $groups {
    set deficit [expr {$target - $mean}]
    if {$deficit <= $tolerance} {
      puts [format "top_trunk: %s %s registers at %.1f ps, within %.1f ps of %.1f ps" $port $group $mean $tolerance $target]
      continue
    }
    if {[string match local* $group]} {
      set head [$block findInst ${port}_$group]
    } else {
      set head [$block findInst [lindex [dict get $slice_feeds $port $group] 0]]
    }
    lassign [pad_branch $block $head [$head getName] $master [expr {$deficit - $tolerance / 2.0}] $corner] count shift
    puts [format "top_trunk: %s %s registers at %.1f ps, %d buffers add %.1f ps toward %.1f ps" \
      $port $group $mean $count $shift $target]
  }
}
