# ============================================================================
# lanes.tcl
# Serial lanes made routed wiring; analog supply pad pins left open
# ============================================================================

# flow/analog.tcl draws each lane net (PHY lane pin to its analog pad) as
# special wires at the floorplan, so that the routers keep clear of it.
# Once detailed routing is done, this hook (ORFS PRE_FILLCELL_TCL) puts the
# same shapes into the net's own wiring under a non-default rule of the lane
# width, and clears the net's special mark, so that extraction and the
# routing checks see a routed signal net. The shapes do not move.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set ndr [$block findNonDefaultRule qbox_lane]
if { $ndr == "NULL" } {
  set ndr [odb::dbTechNonDefaultRule_create $block qbox_lane]
}

set converted 0
foreach net [$block getNets] {
  if { ![regexp {^phy[12]_(tx|rx)[01][pn]$} [$net getName]] } {
    continue
  }
  set boxes {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] } {
        lappend vias [$wire getBlockVia] [expr {([$wire xMin] + [$wire xMax]) / 2}] \
          [expr {([$wire yMin] + [$wire yMax]) / 2}]
      } else {
        dict set boxes [[$wire getTechLayer] getName] \
          [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  if { [dict size $boxes] != 3 || [llength $vias] != 6 } {
    utl::error FLW 60 "Lanes: [$net getName] has [dict size $boxes] drawn layers and [expr {[llength $vias] / 3}] vias, not 3 and 2"
  }
  lassign [dict get $boxes Metal5] m5_x0 m5_y0 m5_x1 m5_y1
  lassign [dict get $boxes Metal4] m4_x0 m4_y0 m4_x1 m4_y1
  lassign [dict get $boxes Metal3] m3_x0 m3_y0 m3_x1 m3_y1
  set width [expr {$m5_y1 - $m5_y0}]
  set half  [expr {$width / 2}]
  foreach layer {Metal3 Metal4 Metal5} {
    set rule [$ndr getLayerRule [$tech findLayer $layer]]
    if { $rule == "NULL" } {
      set rule [odb::dbTechLayerRule_create $ndr [$tech findLayer $layer]]
    }
    $rule setWidth $width
    $rule setSpacing [[$tech findLayer $layer] getSpacing]
  }
  set x_col [expr {($m4_x0 + $m4_x1) / 2}]
  set y_pin [expr {($m5_y0 + $m5_y1) / 2}]
  set y_pad [expr {($m3_y0 + $m3_y1) / 2}]
  # The Metal5 and Metal3 ends away from the column
  set x_pin [expr {abs($m5_x0 + $half - $x_col) > abs($m5_x1 - $half - $x_col) ? $m5_x0 + $half : $m5_x1 - $half}]
  set x_pad [expr {abs($m3_x0 + $half - $x_col) > abs($m3_x1 - $half - $x_col) ? $m3_x0 + $half : $m3_x1 - $half}]
  lassign $vias via_a xa ya via_b xb yb
  if { [[$via_a getTopLayer] getName] eq "Metal5" } {
    set via4 $via_a
    set via3 $via_b
  } else {
    set via4 $via_b
    set via3 $via_a
  }

  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer Metal5] ROUTED [$ndr getLayerRule [$tech findLayer Metal5]]
  $encoder addPoint $x_pin $y_pin
  $encoder addPoint $x_col $y_pin
  $encoder addVia $via4
  $encoder addPoint $x_col $y_pad
  $encoder addVia $via3
  $encoder addPoint $x_pad $y_pad
  $encoder end
  $net setNonDefaultRule $ndr
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  # The bond pad lies on the pad cell's pad pin, and the chip port's pin lies
  # on the bond pad. With both on a routed net, OpenRCX stops (ODB-0420,
  # tilepin inside iterm; seen on the first r10 final stage), so the bond
  # pad's pin leaves the lane net: the bond pad stays joined to the pad pin
  # by its metal, as drawn.
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "bondpad_70x70" } {
      $iterm disconnect
    }
  }
  utl::info FLW 61 [format "Lane %-10s wiring Metal5 %.1f um, Metal4 %.1f um, Metal3 %.1f um" [$net getName] \
    [expr {abs($x_col - $x_pin) / double($dbu)}] [expr {abs($y_pad - $y_pin) / double($dbu)}] \
    [expr {abs($x_pad - $x_col) / double($dbu)}]]
  incr converted
}
# The analog supply pads have no logic port, and the netlist leaves their
# pad pins open. pdn.tcl joined those pins and their bond pads to the PHY
# rails for the strap checks; in the final netlist they are left open again,
# as the netlist has them, since two pads on one supply net made the
# sign-off's gate-level model loop on itself (r10: gatesim, power and ir did
# not build). The straps stay joined to the pads by their metal.
set opened 0
foreach rail {PHY1_AVDD PHY1_AVSS PHY2_AVDD PHY2_AVSS} {
  set net [$block findNet $rail]
  if { $net == "NULL" } {
    utl::error FLW 64 "Lanes: no net $rail"
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { $master in {sg13g2_IOPadAnalog bondpad_70x70} } {
      $iterm disconnect
      incr opened
    }
  }
}
if { $opened != 16 } {
  utl::error FLW 65 "Lanes: $opened analog supply pad pins left the rails, not 16"
}
utl::info FLW 66 "Lanes: the 16 pad and bond-pad pins of the analog supply pads are left open, as in the netlist"

if { $converted != 16 } {
  utl::error FLW 62 "Lanes: $converted lane nets converted, not 16"
}
utl::info FLW 63 "Lanes: 16 lane nets carry their drawn shapes as routed wiring"
