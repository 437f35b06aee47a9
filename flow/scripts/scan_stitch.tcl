# Scan chain stitch

set block [ord::get_db_block]

source flow/scripts/scan_procs.tcl

# Group the scan flops by clock
array set flops {}
set clocks {}
foreach {index clock share segments} $scan_chains {
  lappend clocks $clock
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni $clocks} {
    error "scan_stitch: [$inst getName] is clocked from '$clock', which has no chain"
  }
  lappend flops($clock) $inst
  incr scan_flops
}

# Order each clock's flops in a serpentine over vertical stripes, from and back to the
# south edge, with every synchronizer's second stage right after its first
set die [$block getDieArea]
set stripe_width [expr {double([$die dx]) / $scan_stripes}]
array set ordered {}
foreach clock [lsort -unique $clocks] {
  if {![info exists flops($clock)]} {
    error "scan_stitch: no scan flops on $clock"
  }
  set followers {}
  foreach inst $flops($clock) {
    set partner [synchronizer_partner $inst]
    if {$partner ne ""} {
      dict set followers $inst $partner
    }
  }
  set second_stages [dict values $followers]
  set units {}
  foreach inst $flops($clock) {
    if {$inst in $second_stages} {
      continue
    }
    lassign [$inst getLocation] x y
    set stripe [expr {min(int($x / $stripe_width), $scan_stripes - 1)}]
    set key [expr {$stripe % 2 == 0 ? $y : -$y}]
    lappend units [list $stripe $key $x $inst]
  }
  set units [lsort -integer -index 2 $units]
  set units [lsort -integer -index 1 $units]
  set units [lsort -integer -index 0 $units]
  set ordered($clock) {}
  foreach unit $units {
    set inst [lindex $unit 3]
    lappend ordered($clock) $inst
    if {[dict exists $followers $inst]} {
      lappend ordered($clock) [dict get $followers $inst]
    }
  }
}

# Split each clock's order among its chains by their shares, keeping synchronizer pairs whole
array set parts {}
foreach clock [lsort -unique $clocks] {
  set total_share 0
  foreach {index chain_clock share segments} $scan_chains {
    if {$chain_clock eq $clock} {
      incr total_share $share
    }
  }
  set count [llength $ordered($clock)]
  set start 0
  set taken 0
  foreach {index chain_clock share segments} $scan_chains {
    if {$chain_clock ne $clock} {
      continue
    }
    incr taken $share
    set end [expr {$count * $taken / $total_share}]
    while {$end > $start && $end < $count && [string match *stage1* [[lindex $ordered($clock) [expr {$end - 1}]] getName]]} {
      incr end
    }
    set parts($index) [lrange $ordered($clock) $start [expr {$end - 1}]]
    set start $end
  }
}

# Link scan_in through the chain's own flops and its blocks' chains to scan_out
set stitched 0
foreach {index clock share segments} $scan_chains {
  set net [port_net [$block findBTerm "scan_in\[$index\]"]]
  set length 0
  foreach flop $parts($index) {
    [$flop findITerm SI] connect $net
    set net [output_net $block [$flop findITerm QN]]
    incr length
  }
  foreach {instance chain} $segments {
    set inst [$block findInst $instance]
    set input [$inst findITerm "scan_in\[$chain\]"]
    $input disconnect
    $input connect $net
    set net [output_net $block [$inst findITerm "scan_out\[$chain\]"]]
  }
  connect_scan_out [$block findBTerm "scan_out\[$index\]"] $net
  puts "scan_stitch: chain $index on $clock, $length own flops, blocks: [dict keys $segments]"
  incr stitched $length
}
if {$stitched != $scan_flops} {
  error "scan_stitch: stitched $stitched of $scan_flops scan flops"
}

# Buffer the scan ports
# The chains were stitched after the ports were buffered, so each scan port gets its own
# buffer here, to meet the port rule like every other port.
set scan_port_buffers 0
foreach {index clock share segments} $scan_chains {
  incr scan_port_buffers [buffer_scan_port $block [$block findBTerm "scan_in\[$index\]"] $scan_port_buffer]
  incr scan_port_buffers [buffer_scan_port $block [$block findBTerm "scan_out\[$index\]"] $scan_port_buffer]
}
puts "scan_stitch: $scan_port_buffers scan port buffers added"

