# ============================================================================
# phy_shadow.tcl
# Buffers on nets that cross a PHY move to the PHY's core-facing side
# ============================================================================

# A PHY and its keep-out bar Metal1 to Metal4 (and the macro Metal5 too), so
# a net with pins in the rows just below and just above a PHY, and none
# beyond its core-facing edge, can only be routed round that edge. The
# repairs place their buffers on the straight Steiner line, and the
# legalizer moves a buffer that lands on the PHY to the nearest rows above
# or below it. On r17's tree database 112 nets crossed a PHY so; global
# routing detoured them by up to twice the PHY's depth, and the design
# repair at global route stalled on them (run record r17, section 3).
#
# ::qbox_phy_shadow moves every buffer, inverter and delay cell of such a
# net that stands in the PHY's shadow (the keep-out's x span) to just beyond
# the keep-out's core-facing edge, at its own height, and repeats until no
# crossing net has a movable one left. A moved cell then
# has a pin beyond that edge, so none of its nets crosses any more. The
# caller legalizes.

proc ::qbox_phy_shadow_boxes { block } {
  set boxes {}
  set core [$block getCoreArea]
  set dbu  [$block getDbUnitsPerMicron]
  set keepout [expr {round(40 * $dbu)}]
  foreach name {u_phy1 u_phy2} {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {max([$box xMin] - $keepout, [$core xMin])}]
    set x1 [expr {min([$box xMax] + $keepout, [$core xMax])}]
    set y0 [expr {[$box yMin] - $keepout}]
    set y1 [expr {[$box yMax] + $keepout}]
    # The core-facing side is the one away from the nearer core edge
    if { [$box xMin] - [$core xMin] < [$core xMax] - [$box xMax] } {
      set side east
    } else {
      set side west
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1 $side]
  }
  return $boxes
}

proc ::qbox_phy_shadow_movable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] || [$inst getPlacementStatus] ne "PLACED" } {
    return 0
  }
  return [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]
}

proc ::qbox_phy_shadow { tag {offset_um 5} {move 1} } {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gap   [expr {round($offset_um * $dbu)}]
  set moved 0
  set crossing 0
  set left 0
  foreach shadow [::qbox_phy_shadow_boxes $block] {
    lassign $shadow phy x0 y0 x1 y1 side
    for {set round 1} {$round <= 5} {incr round} {
      array unset to_move
      set crossing_now 0
      foreach net [$block getNets] {
        if { [$net getSigType] ne "SIGNAL" || [$net getITermCount] < 2 } {
          continue
        }
        set below 0
        set above 0
        set beyond 0
        set cells {}
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set ibox [$inst getBBox]
          set cx [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
          set cy [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
          if { ($side eq "east" && $cx >= $x1) || ($side eq "west" && $cx <= $x0) } {
            set beyond 1
            break
          }
          if { $cy < $y0 } { set below 1 }
          if { $cy > $y1 } { set above 1 }
          if { $cx > $x0 && $cx < $x1 && [::qbox_phy_shadow_movable $inst] } {
            lappend cells $inst
          }
        }
        if { $beyond || !$below || !$above || [$net getBTermCount] > 0 } {
          continue
        }
        incr crossing_now
        foreach inst $cells {
          set to_move([$inst getName]) $inst
        }
      }
      if { $round == 1 } {
        incr crossing $crossing_now
      }
      if { [array size to_move] == 0 || !$move } {
        incr left $crossing_now
        break
      }
      foreach name [array names to_move] {
        set inst $to_move($name)
        set ibox [$inst getBBox]
        set width [expr {[$ibox xMax] - [$ibox xMin]}]
        if { $side eq "east" } {
          set x [expr {$x1 + $gap}]
        } else {
          set x [expr {$x0 - $gap - $width}]
        }
        $inst setLocation $x [$ibox yMin]
        incr moved
      }
      array unset to_move
    }
    if { $round > 5 } {
      incr left $crossing_now
    }
  }
  if { $move } {
    puts "phy_shadow ($tag): $crossing nets crossed a PHY, $moved cells moved $offset_um um beyond the keep-out's core-facing edge, $left crossing nets left with no movable cell"
  } else {
    puts "phy_shadow ($tag): $crossing nets cross a PHY"
  }
  return $moved
}

# Moves and legalizes until legalization leaves no movable cell of a
# crossing net in a shadow, at most four times. The legalizer can spread
# moved cells back into the rows above and below the keep-out, so each pass
# moves them further beyond its edge (5, 15, 30 and 50 um). The last line
# counts the crossing nets that are left.
proc ::qbox_phy_shadow_legal { tag } {
  foreach offset {5 15 30 50} {
    if { [::qbox_phy_shadow "$tag, $offset um" $offset] == 0 } {
      break
    }
    detailed_placement
  }
  ::qbox_phy_shadow "$tag, legal" 0 0
}
