# Functional ECO procedures

# Give the routed nets, other than those named in skip, whose M1 or M2 wires cross one of
# the cells
# Cells placed where fillers stood have pins under wires that were legal over the fillers.
# Those wires belong to nets that the edit did not touch, so an incremental route keeps them
# and cannot repair the shorts.
proc nets_over_cells {block cells skip} {
  set bin 2000
  set boxes {}
  set bins {}
  foreach inst $cells {
    set box [$inst getBBox]
    set index [llength $boxes]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set gx [expr {[$box xMin] / $bin}]} {$gx <= [$box xMax] / $bin} {incr gx} {
      for {set gy [expr {[$box yMin] / $bin}]} {$gy <= [$box yMax] / $bin} {incr gy} {
        dict lappend bins "$gx,$gy" $index
      }
    }
  }
  set decoder [odb::new_dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }
    set layer ""
    set previous {}
    set crossing 0
    $decoder begin $wire
    while {!$crossing && [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
        set layer [[$decoder getLayer] getName]
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        set point [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}]
        lassign $point x y
        if {[llength $previous] && $layer in {M1 M2}} {
          lassign $previous px py
          set x0 [expr {min($px, $x)}]
          set x1 [expr {max($px, $x)}]
          set y0 [expr {min($py, $y)}]
          set y1 [expr {max($py, $y)}]
          for {set gx [expr {$x0 / $bin}]} {!$crossing && $gx <= $x1 / $bin} {incr gx} {
            for {set gy [expr {$y0 / $bin}]} {!$crossing && $gy <= $y1 / $bin} {incr gy} {
              if {![dict exists $bins "$gx,$gy"]} {
                continue
              }
              foreach index [dict get $bins "$gx,$gy"] {
                lassign [lindex $boxes $index] bx0 by0 bx1 by1
                if {$x0 <= $bx1 && $bx0 <= $x1 && $y0 <= $by1 && $by0 <= $y1} {
                  set crossing 1
                  break
                }
              }
            }
          }
        }
        set previous [list $x $y]
      } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set layer [expr {$layer eq [[$via getBottomLayer] getName] ? [[$via getTopLayer] getName] : [[$via getBottomLayer] getName]}]
      }
    }
    if {$crossing} {
      lappend found $net
    }
  }
  return $found
}
