# ============================================================================
# analog.tcl
# PHY analog supply straps from their own pads
# ============================================================================

# ORFS sources the grid script inside a procedure; the procedures below share
# these through the global scope.
global block tech dbu
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr {round($value * $::dbu)}]
}

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# Offsets in um from the pad cell's inner edge, positive towards the core.
# The via stack stands in the 10.5 um gap between the pad cells and the core
# ring. The outer column keeps 5.5 um from the pad ring's 5 um iovss rail on
# TopMetal2, which ends 47.5 um inside the pad cell.
set stack_start       0.5
set stack_end         8.0
set stack_margin      0.4
set metal2_start     -1.0
set inner_column     {-19.0  8.0}
set outer_column     {-42.0 -24.0}
set wide_space        5.0

# Via arrays: cut size, cut spacing, enclosure below, enclosure above (um).
# Via2 to Via4 arrays use the 0.29 um spacing that the kit asks for cuts with
# three or more neighbours.
set via_rules {
  Via2    {Metal2    Metal3    0.19 0.29 0.10 0.10}
  Via3    {Metal3    Metal4    0.19 0.29 0.10 0.10}
  Via4    {Metal4    Metal5    0.19 0.29 0.10 0.10}
  TopVia1 {Metal5    TopMetal1 0.42 0.42 0.10 0.42}
  TopVia2 {TopMetal1 TopMetal2 0.90 1.06 0.50 0.50}
}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Pad cell inner edge and the direction from it towards the core
proc pad_side { pad } {
  set box [$pad getBBox]
  set die [$::block getDieArea]
  if { [$box xMax] < [$die xMax] / 2 } {
    return [list [$box xMax] 1]
  }
  return [list [$box xMin] -1]
}

# x span of an offset pair from the pad edge, in DBU, low end first
proc across { edge direction offsets } {
  lassign $offsets near far
  set a [expr {$edge + $direction * [um $near]}]
  set b [expr {$edge + $direction * [um $far]}]
  return [lsort -integer [list $a $b]]
}

# TopMetal2 or Metal2 port boxes of an instance pin, as {x0 y0 x1 y1}
proc pin_boxes { iterm layer_name } {
  set boxes {}
  foreach shape [$iterm getGeometries] {
    lassign $shape layer rect
    if { [$layer getName] eq $layer_name } {
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return [lsort -integer -index 1 $boxes]
}

proc add_rect { swire layer_name x0 y0 x1 y1 } {
  odb::dbSBox_create $swire [$::tech findLayer $layer_name] $x0 $y0 $x1 $y1 STRIPE
  lappend ::analog_rects($layer_name) [list $x0 $y0 $x1 $y1]
}

# Largest cut array that fits the box, centred in it
proc add_via_array { swire name cut x0 y0 x1 y1 } {
  lassign [dict get $::via_rules $cut] bottom top size space enclose_below enclose_above
  set enclose [expr {max($enclose_below, $enclose_above)}]
  set pitch   [expr {$size + $space}]
  set columns [expr {int((($x1 - $x0) / double($::dbu) - 2 * $enclose - $size) / $pitch) + 1}]
  set rows    [expr {int((($y1 - $y0) / double($::dbu) - 2 * $enclose - $size) / $pitch) + 1}]
  set params [odb::new_dbViaParams]
  $params setBottomLayer [$::tech findLayer $bottom]
  $params setCutLayer    [$::tech findLayer $cut]
  $params setTopLayer    [$::tech findLayer $top]
  $params setXCutSize    [um $size]
  $params setYCutSize    [um $size]
  $params setXCutSpacing [um $space]
  $params setYCutSpacing [um $space]
  $params setXBottomEnclosure [um $enclose_below]
  $params setYBottomEnclosure [um $enclose_below]
  $params setXTopEnclosure    [um $enclose_above]
  $params setYTopEnclosure    [um $enclose_above]
  $params setNumCutRows $rows
  $params setNumCutCols $columns
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] STRIPE
  utl::info FLW 41 [format "Analog via %-28s %4d cuts (%d x %d)" $name \
    [expr {$rows * $columns}] $columns $rows]
}

# ----------------------------------------------------------------------------
# Rails: one supply net each
# ----------------------------------------------------------------------------

# Each rail's PHY pin is a supply pin, so the rail stays the supply net that
# pdn.tcl made for it. The pads' pad pins and their bond pads are joined to
# it (the netlist leaves them open, as it does for the core supply pads; a
# netlist that names them on signal nets has those nets moved onto the rail
# with their ports). The router then leaves
# the rail alone, and the database names every instance pin that the straps
# join, which is what LVS compares.
set rails {}
foreach {phy index} {u_phy1 1 u_phy2 2} {
  foreach {pin kind} {avdd POWER avss GROUND} {
    set name "PHY${index}_[string toupper $pin]"
    set net [$block findNet $name]
    if { $net == "NULL" } {
      utl::error FLW 42 "Analog supply: no net $name"
    }
    set pads {}
    foreach lead {0 1} {
      set pad [$block findInst "u_pad_phy${index}_${pin}${lead}"]
      if { $pad == "NULL" } {
        utl::error FLW 43 "Analog supply: no pad u_pad_phy${index}_${pin}${lead}"
      }
      set signal [[$pad findITerm pad] getNet]
      if { $signal == "NULL" } {
        # The netlist leaves the pad pin open (no logic port): the pad pin
        # and the bond pad on it join the rail
        set bond [$block findInst "IO_BOND_[$pad getName]"]
        set iterms [list [$pad findITerm pad]]
        if { $bond != "NULL" } {
          lappend iterms [$bond findITerm pad]
        }
        foreach iterm $iterms {
          $iterm connect $net
          $iterm setSpecial
        }
      } elseif { $signal ne $net } {
        foreach iterm [$signal getITerms] {
          $iterm connect $net
          $iterm setSpecial
        }
        foreach bterm [$signal getBTerms] {
          $bterm connect $net
          $bterm setSigType $kind
          $bterm setSpecial
        }
        odb::dbNet_destroy $signal
      }
      lappend pads $pad
    }
    $net setSpecial
    lappend rails [list $net [$block findInst $phy] $pin $pads]
  }
}

# ----------------------------------------------------------------------------
# Strap shapes
# ----------------------------------------------------------------------------

# The straps run on TopMetal2 alone, so they must nest. Of a PHY's two
# rails, the outer rail is the one whose pads lie beyond the other's on both
# sides (avss, whose pads are the lowest and the highest of the four); its
# straps take the outer column and the inner rail's the inner one. The inner
# rail takes the one port of its pin that keeps its column shortest (inside
# its pads' span where there is one), and the outer rail the port of its pin
# nearest to its pads that lies outside the inner column's span, so that the
# outer straps' jogs at their pads and their branch to the port pass the
# inner column where it is not. Both pads of a rail join that one port.
# The earlier rule (each pad to its nearest port, the farther pad of a side
# on the outer column) nested only where both ports of a side lay beyond its
# pads: with the PHY keep-out band below the centre (u_phy1 at y 1171.8 um),
# u_pad_phy1_avdd0 (y 1330 to 1410 um) lies beside the PHY, its strap came
# down to the lower avdd port (y 1176.8 um) across the avss strap going up
# to the avss port above it, and r20's sign-off found the two shorts.
array unset analog_rects
proc port_centre { box } {
  return [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
}
set straps {}
foreach phy_name {u_phy1 u_phy2} {
  set phy_rails {}
  foreach rail $rails {
    if { [[lindex $rail 1] getName] eq $phy_name } {
      lappend phy_rails $rail
    }
  }
  if { [llength $phy_rails] != 2 } {
    utl::error FLW 48 "Analog supply: $phy_name has [llength $phy_rails] rails, not 2"
  }
  # Pad spans (y) of each rail
  set span_of {}
  foreach rail $phy_rails {
    lassign $rail net phy pin pads
    set lo {}
    set hi {}
    foreach pad $pads {
      set box [lindex [pin_boxes [$pad findITerm pad] Metal2] end]
      set lo [expr {$lo eq "" ? [lindex $box 1] : min($lo, [lindex $box 1])}]
      set hi [expr {$hi eq "" ? [lindex $box 3] : max($hi, [lindex $box 3])}]
    }
    lappend span_of [list $lo $hi]
  }
  lassign $span_of span_a span_b
  if { [lindex $span_a 0] < [lindex $span_b 0] && [lindex $span_a 1] > [lindex $span_b 1] } {
    set outer_rail [lindex $phy_rails 0]
    set inner_rail [lindex $phy_rails 1]
    set inner_span $span_b
  } elseif { [lindex $span_b 0] < [lindex $span_a 0] && [lindex $span_b 1] > [lindex $span_a 1] } {
    set outer_rail [lindex $phy_rails 1]
    set inner_rail [lindex $phy_rails 0]
    set inner_span $span_a
  } else {
    utl::error FLW 49 "Analog supply: neither rail of $phy_name has its pads beyond the other's on both sides"
  }
  # Inner rail: the port that keeps its column shortest
  lassign $inner_rail inner_net inner_phy inner_pin inner_pads
  set inner_ports [pin_boxes [$inner_phy findITerm $inner_pin] TopMetal2]
  if { [llength $inner_ports] != 2 } {
    utl::error FLW 44 "Analog supply: $phy_name/$inner_pin has [llength $inner_ports] TopMetal2 ports, not 2"
  }
  set inner_port {}
  foreach port $inner_ports {
    set lo [expr {min([lindex $inner_span 0], [lindex $port 1])}]
    set hi [expr {max([lindex $inner_span 1], [lindex $port 3])}]
    if { $inner_port eq "" || $hi - $lo < $column_length } {
      set inner_port $port
      set column_length [expr {$hi - $lo}]
      set column_span [list $lo $hi]
    }
  }
  # Outer rail: the port nearest its pads outside the inner column's span
  lassign $outer_rail outer_net outer_phy outer_pin outer_pads
  set outer_ports [pin_boxes [$outer_phy findITerm $outer_pin] TopMetal2]
  if { [llength $outer_ports] != 2 } {
    utl::error FLW 44 "Analog supply: $phy_name/$outer_pin has [llength $outer_ports] TopMetal2 ports, not 2"
  }
  set space [um $wide_space]
  set outer_port {}
  foreach port $outer_ports {
    if { [lindex $port 3] + $space > [lindex $column_span 0] && [lindex $port 1] - $space < [lindex $column_span 1] } {
      continue
    }
    set distance {}
    foreach pad $outer_pads {
      set box [lindex [pin_boxes [$pad findITerm pad] Metal2] end]
      set d [expr {abs([port_centre $port] - [port_centre $box])}]
      set distance [expr {$distance eq "" ? $d : min($distance, $d)}]
    }
    if { $outer_port eq "" || $distance < $outer_distance } {
      set outer_port $port
      set outer_distance $distance
    }
  }
  if { $outer_port eq "" } {
    utl::error FLW 45 "Analog supply: no port of $phy_name/$outer_pin lies outside the $inner_pin column"
  }
  foreach pad $outer_pads {
    set box [lindex [pin_boxes [$pad findITerm pad] Metal2] end]
    if { [lindex $box 3] + $space > [lindex $column_span 0] && [lindex $box 1] - $space < [lindex $column_span 1] } {
      utl::error FLW 45 "Analog supply: pad [$pad getName] lies beside the $inner_pin column"
    }
    lappend straps [list $outer_net $outer_phy $pad $box $outer_port $outer_column]
  }
  foreach pad $inner_pads {
    set box [lindex [pin_boxes [$pad findITerm pad] Metal2] end]
    lappend straps [list $inner_net $inner_phy $pad $box $inner_port $inner_column]
  }
  utl::info FLW 50 [format "Analog supply: %s: %s on the outer column to its port at y %.2f um, %s on the inner column to y %.2f um" \
    $phy_name [$outer_net getName] [expr {[lindex $outer_port 1] / double($dbu)}] \
    [$inner_net getName] [expr {[lindex $inner_port 1] / double($dbu)}]]
}

foreach strap $straps {
  lassign $strap net phy pad port_box phy_port column
  lassign [pad_side $pad] edge direction
  set swire [odb::dbSWire_create $net ROUTED]
  set name [$pad getName]
  lassign $port_box pad_x0 pad_y0 pad_x1 pad_y1
  lassign $phy_port port_x0 port_y0 port_x1 port_y1

  # Via stack at the pad
  lassign [across $edge $direction [list $stack_start $stack_end]] stack_x0 stack_x1
  set stack_y0 [expr {$pad_y0 + [um $stack_margin]}]
  set stack_y1 [expr {$pad_y1 - [um $stack_margin]}]
  lassign [across $edge $direction [list $metal2_start $stack_end]] x0 x1
  add_rect $swire Metal2 $x0 $pad_y0 $x1 $pad_y1
  foreach layer {Metal3 Metal4 Metal5 TopMetal1} {
    add_rect $swire $layer $stack_x0 $stack_y0 $stack_x1 $stack_y1
  }
  foreach cut {Via2 Via3 Via4 TopVia1 TopVia2} {
    add_via_array $swire "${name}_[string tolower $cut]" $cut $stack_x0 $stack_y0 $stack_x1 $stack_y1
  }

  # Column from the pad to the port, jog from the stack on the outer column
  lassign [across $edge $direction $column] column_x0 column_x1
  set column_y0 [expr {min($pad_y0, $port_y0)}]
  set column_y1 [expr {max($pad_y1, $port_y1)}]
  add_rect $swire TopMetal2 $column_x0 $column_y0 $column_x1 $column_y1
  if { $column eq $outer_column } {
    lassign [across $edge $direction [list [lindex $outer_column 0] $stack_end]] x0 x1
    add_rect $swire TopMetal2 $x0 $pad_y0 $x1 $pad_y1
  }

  # Branch over the core ring to the PHY port, on TopMetal2 only
  if { $direction > 0 } {
    add_rect $swire TopMetal2 $column_x0 $port_y0 $port_x1 $port_y1
  } else {
    add_rect $swire TopMetal2 $port_x0 $port_y0 $column_x1 $port_y1
  }
}

# ----------------------------------------------------------------------------
# Clearance from the core grid
# ----------------------------------------------------------------------------

# The ring's pad connections (TopMetal2 stubs from the ring to each pad
# cell's vdd and vss rails) and the short strap ends between the ring and the
# PHY lie across the strap paths. Those within the wide-line spacing of a
# strap are removed with their vias, because the supply pads keep their own
# connections. A core strap that runs on into the core beside a column (once
# the PHY no longer stands centred on its pads, r15) is cut back to the
# spacing instead, and is still fed from its other end and by every
# TopMetal1 strap that crosses it. Any other core-grid shape in the way is
# an error.
set core [$block getCoreArea]
set edge_strip [um 30]
set clear {}
foreach rect $analog_rects(TopMetal2) {
  lassign $rect x0 y0 x1 y1
  set space [um $wide_space]
  lappend clear [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]]
}
set tm2 [$tech findLayer TopMetal2]

# Cuts up to TopMetal2 inside a removed shape, or with overlap set, any that
# reach into it. Stacks below them still join the ring and would be left
# floating without it.
proc clear_cuts { swire x0 y0 x1 y1 overlap } {
  foreach via [$swire getWires] {
    if { ![$via isVia] || [$via yMin] < $y0 || [$via yMax] > $y1 } {
      continue
    }
    if { $overlap ? ([$via xMax] <= $x0 || [$via xMin] >= $x1) : ([$via xMin] < $x0 || [$via xMax] > $x1) } {
      continue
    }
    set definition [$via getTechVia]
    if { $definition == "NULL" } {
      set definition [$via getBlockVia]
    }
    if { $definition != "NULL" && [[$definition getTopLayer] getName] == "TopMetal2" } {
      odb::dbSBox_destroy $via
    }
  }
}

set removed 0
set trimmed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} || [string match PHY*_AV* [$net getName]] } {
    continue
  }
  foreach swire [$net getSWires] {
    set doomed {}
    set cut_back {}
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] ne $tm2 } {
        continue
      }
      foreach box $clear {
        lassign $box x0 y0 x1 y1
        if { [$wire xMax] > $x0 && [$wire xMin] < $x1 && [$wire yMax] > $y0 && [$wire yMin] < $y1 } {
          if { [$wire xMax] > [$core xMin] + $edge_strip && [$wire xMin] < [$core xMax] - $edge_strip } {
            if { [$wire xMin] >= $x0 && $x1 < [$core xMin] + $edge_strip } {
              lappend cut_back [list $wire $x1 [$wire xMax]]
            } elseif { [$wire xMax] <= $x1 && $x0 > [$core xMax] - $edge_strip } {
              lappend cut_back [list $wire [$wire xMin] $x0]
            } else {
              utl::error FLW 46 [format "Analog supply: %s TopMetal2 at %.2f %.2f lies inside the core in a strap's way" \
                [$net getName] [expr {[$wire xMin] / double($dbu)}] [expr {[$wire yMin] / double($dbu)}]]
            }
          } else {
            lappend doomed $wire
          }
          break
        }
      }
    }
    foreach wire $doomed {
      clear_cuts $swire [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] 0
      odb::dbSBox_destroy $wire
      incr removed
    }
    foreach entry $cut_back {
      lassign $entry wire keep_x0 keep_x1
      set y0 [$wire yMin]
      set y1 [$wire yMax]
      if { $keep_x0 > [$wire xMin] } {
        clear_cuts $swire [$wire xMin] $y0 $keep_x0 $y1 1
      } else {
        clear_cuts $swire $keep_x1 $y0 [$wire xMax] $y1 1
      }
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire $tm2 $keep_x0 $y0 $keep_x1 $y1 STRIPE
      incr trimmed
    }
  }
}
utl::info FLW 47 "Analog supply: [llength $straps] straps, $removed core-grid stubs removed from their way, $trimmed straps cut back"

# ----------------------------------------------------------------------------
# Serial lanes
# ----------------------------------------------------------------------------

# Each lane net joins a PHY lane pin (Metal5, on the PHY's pad-facing edge,
# which stands on the core edge) to the inner Metal3 port of its analog
# pad's pad pin. The pad flow marks these nets special, as it does every net
# of a bond pad, and the router skips special nets; besides, the global
# router reaches the pad pin at its outer port under the bond pad, through
# the pad cell. So the lanes are drawn here, in the 40 um between the pad
# cells and the core: Metal5 from the PHY pin to a column of its own, Metal4
# along the column to the pad's height, Metal3 into the pad pin. Beside the
# rows the core ring's rail via stacks fill most of that gap, so each column
# is searched for among the clear ones, the longest lanes first. The shapes
# are special wires until detailed routing is done, so the routers keep
# clear of them; flow/lanes.tcl then turns them into the nets' routed
# wiring for extraction.
set lane_width      1.0
set lane_space      0.5
set lane_pin_depth  2.0
set lane_pad_depth  0.25
set lane_pins {lane0_txp lane0_txn lane0_rxp lane0_rxn lane1_txp lane1_txn lane1_rxp lane1_rxn}

# Special shapes of every net in an x range, by metal layer; a via's box
# stands for each of its two metal layers
proc lane_obstacles { x0 x1 } {
  array set boxes {Metal3 {} Metal4 {} Metal5 {}}
  set levels {}
  foreach name {Metal3 Metal4 Metal5} {
    lappend levels $name [[$::tech findLayer $name] getRoutingLevel]
  }
  foreach net [$::block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire xMax] < $x0 || [$wire xMin] > $x1 } {
          continue
        }
        set box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax] [$net getName]]
        if { [$wire isVia] } {
          set definition [$wire getTechVia]
          if { $definition == "NULL" } {
            set definition [$wire getBlockVia]
          }
          foreach {name level} $levels {
            if { $definition == "NULL"
                 || ([[$definition getBottomLayer] getRoutingLevel] <= $level
                     && [[$definition getTopLayer] getRoutingLevel] >= $level) } {
              lappend boxes($name) $box
            }
          }
        } else {
          set name [[$wire getTechLayer] getName]
          if { [info exists boxes($name)] } {
            lappend boxes($name) $box
          }
        }
      }
    }
  }
  return [array get boxes]
}

proc lane_clear { boxes x0 y0 x1 y1 space } {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if { $x0 - $space < $bx1 && $x1 + $space > $bx0 && $y0 - $space < $by1 && $y1 + $space > $by0 } {
      return 0
    }
  }
  return 1
}

set half  [expr {[um $lane_width] / 2}]
set space [um $lane_space]
set lanes 0
foreach phy_name {u_phy1 u_phy2} {
  set phy [$block findInst $phy_name]
  set records {}
  foreach pin $lane_pins {
    set iterm [$phy findITerm $pin]
    set net [$iterm getNet]
    if { $net == "NULL" } {
      utl::error FLW 48 "Lanes: $phy_name/$pin has no net"
    }
    set pad ""
    foreach other [$net getITerms] {
      if { [[[$other getInst] getMaster] getName] eq "sg13g2_IOPadAnalog" } {
        set pad [$other getInst]
      }
    }
    if { $pad eq "" } {
      utl::error FLW 49 "Lanes: net [$net getName] has no analog pad"
    }
    lassign [pad_side $pad] edge direction
    set pin_box [lindex [pin_boxes $iterm Metal5] 0]
    # The inner Metal3 port is the one at the pad cell's inner edge
    set pad_box ""
    foreach box [pin_boxes [$pad findITerm pad] Metal3] {
      if { abs([lindex $box 0] - $edge) < [um 1] || abs([lindex $box 2] - $edge) < [um 1] } {
        set pad_box $box
      }
    }
    if { $pin_box eq "" || $pad_box eq "" } {
      utl::error FLW 50 "Lanes: no Metal5 pin on $phy_name/$pin or no inner Metal3 port on [$pad getName]"
    }
    set y_pin [expr {([lindex $pin_box 1] + [lindex $pin_box 3]) / 2}]
    set reach [expr {abs(([lindex $pad_box 1] + [lindex $pad_box 3]) / 2 - $y_pin)}]
    lappend records [list $reach $net $pad $edge $direction $pin_box $pad_box $y_pin]
  }

  # Obstacles in the gap between the pad cells and the core, once a side
  lassign [lindex $records 0] - - - edge direction
  set gap_lo [expr {min($edge, $edge + $direction * [um 42])}]
  set gap_hi [expr {max($edge, $edge + $direction * [um 42])}]
  array unset obstacles
  array set obstacles [lane_obstacles $gap_lo $gap_hi]

  foreach record [lsort -integer -decreasing -index 0 $records] {
    lassign $record reach net pad edge direction pin_box pad_box y_pin
    # Centre-line ends: inside the PHY pin, and inside the pad's port
    if { $direction > 0 } {
      set x_pin [expr {[lindex $pin_box 0] + [um $lane_pin_depth] - $half}]
    } else {
      set x_pin [expr {[lindex $pin_box 2] - [um $lane_pin_depth] + $half}]
    }
    set x_pad [expr {$edge - $direction * [um $lane_pad_depth] + $direction * $half}]
    set centre [expr {([lindex $pad_box 1] + [lindex $pad_box 3]) / 2}]

    set found 0
    for {set offset 20.5} {$offset <= 39.0 && !$found} {set offset [expr {$offset + 0.25}]} {
      set x_col [expr {$edge + $direction * [um $offset]}]
      set m5_lo [expr {min($x_pin, $x_col) - $half}]
      set m5_hi [expr {max($x_pin, $x_col) + $half}]
      if { ![lane_clear $obstacles(Metal5) $m5_lo [expr {$y_pin - $half}] $m5_hi [expr {$y_pin + $half}] $space] } {
        continue
      }
      set m3_lo [expr {min($x_pad, $x_col) - $half}]
      set m3_hi [expr {max($x_pad, $x_col) + $half}]
      for {set step 0} {$step < 240 && !$found} {incr step} {
        foreach sign {1 -1} {
          set y_pad [expr {$centre + $sign * $step * [um 0.05]}]
          if { $y_pad - $half < [lindex $pad_box 1] || $y_pad + $half > [lindex $pad_box 3] } {
            continue
          }
          if { ![lane_clear $obstacles(Metal3) $m3_lo [expr {$y_pad - $half}] $m3_hi [expr {$y_pad + $half}] $space] } {
            continue
          }
          set y_lo [expr {min($y_pin, $y_pad) - $half}]
          set y_hi [expr {max($y_pin, $y_pad) + $half}]
          if { [lane_clear $obstacles(Metal4) [expr {$x_col - $half}] $y_lo [expr {$x_col + $half}] $y_hi $space] } {
            set found 1
            break
          }
        }
      }
    }
    if { !$found } {
      utl::error FLW 51 "Lanes: no clear column and Metal3 height for [$net getName] into [$pad getName]"
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set name [$net getName]
    set shapes [list \
      Metal5 $m5_lo [expr {$y_pin - $half}] $m5_hi [expr {$y_pin + $half}] \
      Metal4 [expr {$x_col - $half}] $y_lo [expr {$x_col + $half}] $y_hi \
      Metal3 $m3_lo [expr {$y_pad - $half}] $m3_hi [expr {$y_pad + $half}]]
    foreach {layer x0 y0 x1 y1} $shapes {
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
      lappend obstacles($layer) [list $x0 $y0 $x1 $y1 $name]
    }
    foreach {cut y layers} [list Via4 $y_pin {Metal4 Metal5} Via3 $y_pad {Metal3 Metal4}] {
      set box [list [expr {$x_col - $half}] [expr {$y - $half}] [expr {$x_col + $half}] [expr {$y + $half}]]
      add_via_array $swire "${name}_[string tolower $cut]" $cut {*}$box
      foreach layer $layers {
        lappend obstacles($layer) [concat $box $name]
      }
    }
    $net setSpecial
    utl::info FLW 54 [format "Lane %-10s column %.2f um from the pad edge, %.1f um long" $name \
      [expr {abs($x_col - $edge) / double($dbu)}] \
      [expr {(abs($m5_hi - $m5_lo) + abs($y_hi - $y_lo) + abs($m3_hi - $m3_lo)) / double($dbu)}]]
    incr lanes
  }
}
utl::info FLW 55 "Lanes: $lanes lane nets drawn from the PHY pins to their pads"
