# Top power grid

source flow/scripts/setup.tcl

# Build the standard-cell grid and the mesh above it
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [set [string tolower $layer]_strap] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts out, since the default arrays break via spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the slices' M6 pins to the M7 straps over them
define_pdn_grid -name slices -macro -cells $block_master -voltage_domains CORE \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Keep M7 free over each slice's clock pin
# The clock pin is the slice's only signal pin on M6, and the slice's abstract blocks M5
# around it, so the top can reach it only from M7. Where an M7 strap lay over the pin
# (slices 6 and 7), the router came up from M5 and shorted to the slice. Each strap and
# via on M7 over the pin is cut for a short length across the slice's edge; the cut lies
# outside the M6 straps that feed the slice.
set clock_pin_clear_x 0.3
set clock_pin_clear_y 1.2
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set cuts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $block_master} {
    continue
  }
  set pin [[$inst findITerm $clock_pin] getBBox]
  set clear_x [ord::microns_to_dbu $clock_pin_clear_x]
  set clear_y [ord::microns_to_dbu $clock_pin_clear_y]
  set x_lo [expr {[$pin xMin] - $clear_x}]
  set x_hi [expr {[$pin xMax] + $clear_x}]
  set y_lo [expr {[$pin yMin] - $clear_y}]
  set y_hi [expr {[$pin yMax] + $clear_y}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox xMax] <= $x_lo || [$sbox xMin] >= $x_hi || [$sbox yMax] <= $y_lo || [$sbox yMin] >= $y_hi} {
          continue
        }
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getTopLayer] getName] in {M7 M8} || [[$via getBottomLayer] getName] eq "M7"} {
            odb::dbSBox_destroy $sbox
          }
          continue
        }
        if {[$sbox getTechLayer] ne $m7} {
          continue
        }
        set shape [$sbox getWireShapeType]
        lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
        odb::dbSBox_destroy $sbox
        if {$y1 < $y_lo} {
          odb::dbSBox_create $swire $m7 $x1 $y1 $x2 $y_lo $shape
        }
        if {$y2 > $y_hi} {
          odb::dbSBox_create $swire $m7 $x1 $y_hi $x2 $y2 $shape
        }
        incr cuts
        puts "pdn: $net_name M7 strap at [format %.3f [ord::dbu_to_microns $x1]] um cut over [$inst getName]'s $clock_pin pin"
      }
    }
  }
}
puts "pdn: $cuts M7 straps cut over the slices' clock pins"

file mkdir $build/pdn
write_db $build/pdn/pdn.odb
