# ============================================================================
# lanes.tcl
# Serial lanes made routed wiring
# ============================================================================

# flow/analog.tcl draws each lane net (PHY lane pin to its analog pad) as
# special wires at the floorplan, so that the routers keep clear of it.
# Once detailed routing is done, this hook (ORFS PRE_FILLCELL_TCL) puts the
# same shapes into the net's own wiring under a non-default rule of the lane
# width, clears the net's special mark and puts the port's pin on that
# wiring, so that extraction and the routing checks see a routed signal net.
# The shapes do not move.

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
  # The Metal3 run ends 0.25 um inside the pad cell, on its 0.29 um deep
  # inner port. Its last point stands 0.1 um short of that end, with 0.1 um
  # of extension, so that the point itself lies on the pad pin and
  # extraction joins the pin (with the default half-width extension the
  # point lay outside the pin and the pad pin was left out of the net's
  # parasitics); the drawn shape is the same.
  set tip [expr {round(0.1 * $dbu)}]
  set x_end [expr {$x_pad == $m3_x0 + $half ? $m3_x0 + $tip : $m3_x1 - $tip}]
  lassign $vias via_a xa ya via_b xb yb
  if { [[$via_a getTopLayer] getName] eq "Metal5" } {
    set via4 $via_a
    set via3 $via_b
  } else {
    set via4 $via_b
    set via3 $via_a
  }

  # The chip port's pin lies on the bond pad, inside the bond pad's own pin.
  # On a routed net OpenRCX stops on that (ODB-0420, tilepin inside iterm;
  # first r10 final stage), and taking the bond pad's pin off the net made
  # the routing and lvs checks count 16 shorts to unconnected pins (r10). So
  # the port's pin moves onto the lane's own Metal3, the first micrometre of
  # it outside the pad cell, where it touches no instance pin; the bond pad
  # stays on the net. The package still bonds at the bond pad, which the
  # pad cell joins to this wire (pad-to-lead list, Lockyer-QBOX
  # specification, section 12). The wire gets a point inside that pin, so
  # that extraction joins the port as well as the pad pin at its end.
  set pad ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "sg13g2_IOPadAnalog" } {
      set pad [$iterm getInst]
    }
  }
  set bterms [$net getBTerms]
  if { $pad eq "" || [llength $bterms] != 1 } {
    utl::error FLW 67 "Lanes: [$net getName] has no analog pad or not one port"
  }
  set pad_box [$pad getBBox]
  if { abs($x_col - [$pad_box xMax]) < abs($x_col - [$pad_box xMin]) } {
    set pin_x0 [$pad_box xMax]
    set pin_x1 [expr {$pin_x0 + $dbu}]
  } else {
    set pin_x1 [$pad_box xMin]
    set pin_x0 [expr {$pin_x1 - $dbu}]
  }
  set x_mid [expr {($pin_x0 + $pin_x1) / 2}]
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
  $encoder addPoint $x_mid $y_pad
  $encoder addPoint $x_end $y_pad $tip
  $encoder end
  $net setNonDefaultRule $ndr
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  set bterm [lindex $bterms 0]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer Metal3] $pin_x0 [expr {$y_pad - $half}] $pin_x1 [expr {$y_pad + $half}]
  $bpin setPlacementStatus FIRM
  utl::info FLW 61 [format "Lane %-10s wiring Metal5 %.1f um, Metal4 %.1f um, Metal3 %.1f um" [$net getName] \
    [expr {abs($x_col - $x_pin) / double($dbu)}] [expr {abs($y_pad - $y_pin) / double($dbu)}] \
    [expr {abs($x_pad - $x_col) / double($dbu)}]]
  incr converted
}

if { $converted != 16 } {
  utl::error FLW 62 "Lanes: $converted lane nets converted, not 16"
}
utl::info FLW 63 "Lanes: 16 lane nets carry their drawn shapes as routed wiring"
