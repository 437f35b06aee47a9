# Slice power grid

source flow/scripts/setup.tcl

# Build the standard-cell grid: rails on M1 and M2, straps on M5 and M6
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $m5_strap width spacing pitch_m5 offset_m5
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch_m5 -offset $offset_m5
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# Feed the rail ends beside the macros
# A row that ends at a macro's halo may end up to a strap pitch away from the next M5 strap
# of one rail, so a clock buffer at that end drew 0.83% of drop on VSS (slice-route-3). Such
# an end gets one more M5 strap of that rail, just inside the row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set strap_width [lindex $m5_strap 0]
set strap_gap [expr {$strap_width + [lindex $m5_strap 1]}]
set rails [dict create VSS 0.0 VDD $strap_gap]
# The grid builder drops a strap of its own set closer than this to another set's strap
set strap_clearance [expr {$strap_width + 0.2}]
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set x1 [ord::dbu_to_microns [$box xMax]]
  if {$x0 > $core_x0 + 0.5} {
    lappend row_ends [list $x0 1]
  }
  if {$x1 < $core_x1 - 0.5} {
    lappend row_ends [list $x1 -1]
  }
}
set extra_straps {}
foreach end [lsort -unique $row_ends] {
  lassign $end x inward
  set placed {}
  set reach [expr {$x + $inward * $rail_end_reach}]
  set lo [expr {min($x, $reach)}]
  set hi [expr {max($x, $reach)}]
  dict for {net shift} $rails {
    set first [expr {$offset_m5 + $shift}]
    set k [expr {ceil(($lo + $strap_width / 2.0 - $core_x0 - $first) / $pitch_m5)}]
    set center [expr {$core_x0 + $first + $k * $pitch_m5}]
    if {$center + $strap_width / 2.0 <= $hi} {
      continue
    }
    # Step inward from the row end past the straps of both rails
    set candidate [expr {$x + $inward * ($strap_width / 2.0 + 0.05)}]
    for {set step 0} {$step < 40} {incr step} {
      set clear 1
      dict for {other other_shift} $rails {
        set other_first [expr {$offset_m5 + $other_shift}]
        set phase [expr {fmod($candidate - $core_x0 - $other_first, $pitch_m5)}]
        if {$phase < 0} {
          set phase [expr {$phase + $pitch_m5}]
        }
        set distance [expr {min($phase, $pitch_m5 - $phase)}]
        if {$distance < $strap_clearance} {
          set clear 0
        }
      }
      foreach center $placed {
        if {abs($candidate - $center) < $strap_clearance} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
      set candidate [expr {$candidate + $inward * 0.018}]
    }
    lappend placed $candidate
    lappend extra_straps [list $net $candidate]
    puts [format "pdn: extra %s M5 strap at %.3f um for the row end at %.3f um" $net $candidate $x]
  }
}
foreach strap [lsort -unique $extra_straps] {
  lassign $strap net center
  add_pdn_stripe -grid core -layer M5 -width $strap_width -nets $net -number_of_straps 1 \
    -pitch $pitch_m5 -offset [expr {$center - $core_x0}]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 pins to the M5 straps
define_pdn_grid -name macros -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

file mkdir $build/pdn
write_db $build/pdn/pdn.odb
