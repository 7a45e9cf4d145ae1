# ============================================================================
# diode_sites.tcl
# Fixed antenna diodes beside the input pins of the hardened blocks
# ============================================================================
# Each input pin of an SRAM or PHY (CLASS BLOCK) gets a diode of its own,
# sg13g2_antennanp named qbox_pdiode_<n>, fixed (FIRM) on the free row site
# nearest to the pin (Manhattan distance from the pin's centre), before any
# standard cell is placed. The rows stop MACRO_PLACE_HALO from every block
# (flow/rows.tcl), so the diode stands in the first rows outside the halo,
# where neither the placer nor a legalizer can move it. n is the pin's
# index among every input pin of every block, sorted by instance and pin
# name, so a pin always finds its diode by name (flow/macro_diodes.tcl
# reconnects it to the pin's net after each repair that put a buffer in
# front of the pin).
# Pins on special nets, on the serial lanes or on a net joined to a pad are
# left out, as in flow/macro_diodes.tcl, and so are clock pins (USE CLOCK):
# a diode on a clock pin's net before the clock tree is built would count
# as a sink of the tree. The diode step of flow/macro_diodes.tcl, after the
# tree, serves the clock pins.
# A pin with no free site within QBOX_DIODE_BLOCK_UM stops the flow (FLW 323).

namespace eval ::qbox_diode_sites {
  variable master_name sg13g2_antennanp
  variable prefix      qbox_pdiode_
  variable lane_re     {^phy[12]_(tx|rx)[01][pn]$}
}

# Every input pin of every block, sorted, as a list of {key iterm}
proc ::qbox_diode_sites::block_inputs { } {
  set block [ord::get_db_block]
  set all {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ni {SIGNAL CLOCK} } {
        continue
      }
      set io [$iterm getIoType]
      if { $io ne "INPUT" && $io ne "INOUT" } {
        continue
      }
      lappend all [list "[$inst getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }
  return [lsort -index 0 $all]
}

# The name of the diode of each block input pin, as a dict key -> name
proc ::qbox_diode_sites::names { } {
  variable prefix
  set names [dict create]
  set n 0
  foreach entry [block_inputs] {
    dict set names [lindex $entry 0] "$prefix$n"
    incr n
  }
  return $names
}

proc ::qbox_diode_sites::left_out { net } {
  variable lane_re
  if { $net eq "NULL" || [$net isSpecial] || [regexp $lane_re [$net getName]] } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] isPad] } {
      return 1
    }
  }
  return 0
}

# Whether the span [a, b) overlaps any interval of the list
proc ::qbox_diode_sites::overlaps { intervals a b } {
  foreach iv $intervals {
    if { $a < [lindex $iv 1] && [lindex $iv 0] < $b } {
      return 1
    }
  }
  return 0
}

proc ::qbox_diode_sites::place { } {
  variable master_name
  variable prefix
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    utl::error FLW 321 "diode_sites: no master $master_name"
  }
  set w [$master getWidth]
  set reach [expr {round($::env(QBOX_DIODE_BLOCK_UM) * $dbu)}]

  # Rows, and what already stands on them: placed or fixed instances and
  # hard placement blockages
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set taken [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] in {NONE UNPLACED} } {
      continue
    }
    set b [$inst getBBox]
    lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  foreach blockage [$block getBlockages] {
    if { [$blockage isSoft] } {
      continue
    }
    set b [$blockage getBBox]
    lappend obstacles [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
  }
  set index 0
  foreach r $rows {
    lassign $r row x0 y0 x1 y1
    set list {}
    foreach o $obstacles {
      lassign $o ox0 oy0 ox1 oy1
      if { $ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1 } {
        lappend list [list $ox0 $ox1]
      }
    }
    dict set taken $index $list
    incr index
  }

  set added 0
  set skipped 0
  set worst 0
  set worst_key ""
  set total 0
  set n -1
  foreach entry [block_inputs] {
    incr n
    lassign $entry key iterm
    set net [$iterm getNet]
    if { [left_out $net] || [$iterm getSigType] eq "CLOCK" } {
      incr skipped
      continue
    }
    set name "$prefix$n"
    if { [$block findInst $name] ne "NULL" } {
      utl::error FLW 324 "diode_sites: $name is already in the design"
    }
    set pb [$iterm getBBox]
    set px [expr {([$pb xMin] + [$pb xMax]) / 2}]
    set py [expr {([$pb yMin] + [$pb yMax]) / 2}]
    set best ""
    set best_cost 0
    set index -1
    foreach r $rows {
      incr index
      lassign $r row x0 y0 x1 y1
      set cy [expr {($y0 + $y1) / 2}]
      set dy [expr {abs($cy - $py)}]
      if { $dy > $reach || ($best ne "" && $dy >= $best_cost) } {
        continue
      }
      set site [[$row getSite] getWidth]
      set origin [lindex [$row getOrigin] 0]
      set sites [$row getSiteCount]
      set need [expr {($w + $site - 1) / $site}]
      # Site nearest to the pin, then outwards on both sides
      set k0 [expr {int(round(double($px - $w / 2 - $origin) / $site))}]
      set k0 [expr {min(max($k0, 0), $sites - $need)}]
      set intervals [dict get $taken $index]
      for { set step 0 } { $step <= $sites } { incr step } {
        set found 0
        foreach k [list [expr {$k0 - $step}] [expr {$k0 + $step}]] {
          if { $k < 0 || $k + $need > $sites } {
            continue
          }
          set a [expr {$origin + $k * $site}]
          set cost [expr {abs($a + $w / 2 - $px) + $dy}]
          if { $cost > $reach || ($best ne "" && $cost >= $best_cost) } {
            continue
          }
          if { ![overlaps $intervals $a [expr {$a + $need * $site}]] } {
            set best [list $index $row $a $y0]
            set best_cost $cost
            set found 1
            break
          }
        }
        if { $found } {
          break
        }
        # Every further site is farther than the best or the reach
        set nearest [expr {$step * $site - $w + $dy}]
        if { $nearest > $reach || ($best ne "" && $nearest >= $best_cost) } {
          break
        }
      }
    }
    if { $best eq "" } {
      utl::error FLW 323 "diode_sites: no free row site within $::env(QBOX_DIODE_BLOCK_UM) um of $key"
    }
    lassign $best index row a y0
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $a $y0
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect $net
    set site [[$row getSite] getWidth]
    set need [expr {($w + $site - 1) / $site}]
    dict lappend taken $index [list $a [expr {$a + $need * $site}]]
    incr added
    set total [expr {$total + $best_cost}]
    if { $best_cost > $worst } {
      set worst $best_cost
      set worst_key $key
    }
  }
  puts [format "diode_sites: %d fixed diodes beside block input pins, %d pins left out (clock pins, special, lane or pad nets);\
                mean %.1f um, farthest %.1f um (%s)" $added $skipped \
          [expr {$added ? double($total) / $added / $dbu : 0.0}] [expr {double($worst) / $dbu}] $worst_key]
  return $added
}
