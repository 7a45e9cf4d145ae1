# ============================================================================
# check_floorplan.tcl
# Placed chip against its floorplan and scan targets
# ============================================================================

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set ::failures {}

proc verdict { item ok detail } {
  puts [format "%s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if { !$ok } {
    lappend ::failures $item
  }
}

proc um { value } {
  return [expr {round($value * $::dbu)}]
}

proc microns { value } {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc overlaps { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc contains { outer inner } {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

proc box_list { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Signal pin shapes of an instance, leaving out pins named by the patterns
proc signal_pins { inst {leave_out {}} } {
  set boxes {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    set skip 0
    foreach pattern $leave_out {
      if { [string match $pattern [$mterm getName]] } {
        set skip 1
      }
    }
    if { $skip } {
      continue
    }
    lappend boxes [box_list [$iterm getBBox]]
  }
  return $boxes
}

proc union_box { boxes } {
  set x0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]
  return [list $x0 $y0 $x1 $y1]
}

# Edge of the instance that holds all the given pins, or "spread"
proc pin_edge { inst boxes } {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  lassign [union_box $boxes] px0 py0 px1 py1
  set reach [um 5]
  if { $py1 - $y0 <= $reach } { return south }
  if { $y1 - $py0 <= $reach } { return north }
  if { $px1 - $x0 <= $reach } { return west }
  if { $x1 - $px0 <= $reach } { return east }
  return spread
}

proc finish {} {
  if { [llength $::failures] > 0 } {
    puts "check_floorplan: [llength $::failures] failed: $::failures"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals on Metal2-Metal5, TopMetal1 and TopMetal2 for power only. Wires,
# vias and special wires of every signal net are read. Pins are not, because
# the chip ports lie on the kit's bond pads, which carry them on TopMetal2.
set low  $::env(MIN_ROUTING_LAYER)
set high $::env(MAX_ROUTING_LAYER)
set power_layers {TopMetal1 TopMetal2}
set decoder [odb::dbWireDecoder]
set signal_high {}
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set layers {}
  if { [$net getWire] != "NULL" } {
    incr routed
    $decoder begin [$net getWire]
    while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
      lappend layers [[$decoder getLayer] getName]
      if { $opcode == $odb::dbWireDecoder_VIA } {
        lappend layers [[[$decoder getVia] getTopLayer] getName]
      } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        lappend layers [[[$decoder getTechVia] getTopLayer] getName]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        lappend layers [[$box getTechLayer] getName]
      } elseif { [$box getTechVia] != "NULL" } {
        lappend layers [[[$box getTechVia] getTopLayer] getName]
      } else {
        lappend layers [[[$box getBlockVia] getTopLayer] getName]
      }
    }
  }
  set above {}
  foreach layer [lsort -unique $layers] {
    if { $layer in $power_layers } {
      lappend above $layer
    }
  }
  if { [llength $above] > 0 } {
    lappend signal_high "[$net getName] on [join $above {, }]"
  }
}
# A final database without wiring is the wrong input
set final_only [expr {[info exists ::env(CHECK_ITEMS)] && $::env(CHECK_ITEMS) eq "routing"}]
verdict "routing layers" [expr {$low == "Metal2" && $high == "Metal5" && ($routed > 0 || !$final_only)
                                 && [llength $signal_high] == 0}] \
  "signal layers $low-$high (planned Metal2-Metal5), $routed nets with wiring, [llength $signal_high] signal nets on TopMetal"
foreach net [lrange $signal_high 0 20] {
  puts "      $net"
}

# The final database is checked for its routing layers alone
# (CHECK_ITEMS=routing), because the placement targets below do not apply
# once fill and the timing repairs are in.
if { $final_only } {
  finish
}

set core_box [box_list $core]
set core_cx  [expr {([$core xMin] + [$core xMax]) / 2}]
set core_cy  [expr {([$core yMin] + [$core yMax]) / 2}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells and macros over the core, against the specification's starting
# utilization of 53% with 5 points either way
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isFiller] || [$master isPad] || [$master isCover] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict "utilization" [expr {$utilization >= 48.0 && $utilization <= 58.0}] \
  [format "%.1f%% (cells %.3f mm2, macros %.3f mm2, core %.3f mm2), limits 48-58%%" \
    $utilization [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] [expr {$core_area / 1e6}]]

# ----------------------------------------------------------------------------
# PHY keep-outs
# ----------------------------------------------------------------------------

# 40 um for cells and Metal1-Metal4 around each PHY, cut at the core edge
set keepout [um 40]
set keepout_layers {Metal1 Metal2 Metal3 Metal4}
set keepouts {}
foreach name {u_phy1 u_phy2} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    verdict "keep-out $name" 0 "instance missing"
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set wanted [list [expr {max($x0 - $keepout, [$core xMin])}] [expr {$y0 - $keepout}] \
                   [expr {min($x1 + $keepout, [$core xMax])}] [expr {$y1 + $keepout}]]
  lappend keepouts $wanted

  set placement 0
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] && [contains [box_list [$blockage getBBox]] $wanted] } {
      set placement 1
    }
  }
  set missing {}
  foreach layer $keepout_layers {
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if { [[$box getTechLayer] getName] == $layer && [contains [box_list $box] $wanted] } {
        set found 1
      }
    }
    if { !$found } {
      lappend missing $layer
    }
  }
  verdict "keep-out $name" [expr {$placement && [llength $missing] == 0}] \
    "placement blockage [expr {$placement ? "present" : "missing"}], routing obstruction missing on {$missing}"
}

# ----------------------------------------------------------------------------
# Pad sides and lead order
# ----------------------------------------------------------------------------

# The lead lists are read out of the pad ring script itself
set pad_script [file join $::env(PROJECT_DIR) flow pads.tcl]
set handle [open $pad_script]
set pad_text [read $handle]
close $handle
foreach {match side names} [regexp -all -inline {set ::pad_order\((\w+)\) \{([^\}]*)\}} $pad_text] {
  set plan($side) [lsearch -all -inline -not -exact [regexp -all -inline {\S+} $names] -]
}

set placed_pads {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
    lappend placed_pads $inst
  }
}

foreach side {west south east north} {
  if { ![info exists plan($side)] } {
    verdict "pads $side" 0 "no lead list in $pad_script"
    continue
  }
  set found {}
  foreach inst $placed_pads {
    lassign [box_list [$inst getBBox]] x0 y0 x1 y1
    set here [expr {
      ($side == "west"  && $x1 <= [$core xMin]) ? $y0 :
      ($side == "east"  && $x0 >= [$core xMax]) ? $y0 :
      ($side == "south" && $y1 <= [$core yMin]) ? $x0 :
      ($side == "north" && $y0 >= [$core yMax]) ? $x0 : ""}]
    if { $here != "" } {
      lappend found [list $here [$inst getName] $inst]
    }
  }
  # Leads run anticlockwise from the top of the west side
  set decreasing [expr {$side in {west north}}]
  set found [lsort -integer -index 0 {*}[expr {$decreasing ? "-decreasing" : "-increasing"}] $found]
  set order [lmap entry $found {lindex $entry 1}]

  set abutting {}
  for {set i 1} {$i < [llength $found]} {incr i} {
    set a [box_list [[lindex $found [expr {$i - 1}] 2] getBBox]]
    set b [box_list [[lindex $found $i 2] getBBox]]
    if { $side in {west east} } {
      set gap [expr {$decreasing ? [lindex $a 1] - [lindex $b 3] : [lindex $b 1] - [lindex $a 3]}]
    } else {
      set gap [expr {$decreasing ? [lindex $a 0] - [lindex $b 2] : [lindex $b 0] - [lindex $a 2]}]
    }
    if { $gap <= 0 } {
      lappend abutting "[lindex $found [expr {$i - 1}] 1]/[lindex $found $i 1]"
    }
  }
  set same [expr {$order == $plan($side)}]
  verdict "pads $side" [expr {$same && [llength $abutting] == 0}] \
    "[llength $order] pads [expr {$same ? "in lead order" : "out of order: $order"}], abutting {$abutting}"
}

# ----------------------------------------------------------------------------
# Macro orientation and pin sides
# ----------------------------------------------------------------------------

# u_phy1 R0 with its digital pins facing east into the core, u_phy2 MY
# facing west
foreach {name orient facing} {u_phy1 R0 east u_phy2 MY west} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    continue
  }
  set edge [pin_edge $inst [signal_pins $inst {lane* refclk_i}]]
  verdict "macro $name" [expr {[$inst getOrient] == $orient && $edge == $facing}] \
    "[$inst getOrient] (planned $orient), digital pins on the $edge edge (planned $facing)"
}

# SRAMs: ring 1's in the west column, ring 2's in the east column; pins on
# the edge that faces the PHY band, which the orientation decides
set srams {}
foreach inst [$block getInsts] {
  if { [string match RM_IHPSG13_* [[$inst getMaster] getName]] } {
    lappend srams $inst
  }
}
set sram_faults {}
foreach inst $srams {
  set name [$inst getName]
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set west [expr {($x0 + $x1) / 2 < $core_cx}]
  set north [expr {($y0 + $y1) / 2 > $core_cy}]
  set want_orient [expr {$west ? ($north ? "R0" : "MX") : ($north ? "MY" : "R180")}]
  set want_edge [expr {$north ? "south" : "north"}]
  set edge [pin_edge $inst [signal_pins $inst]]
  if { [$inst getOrient] != $want_orient || $edge != $want_edge } {
    lappend sram_faults "$name: [$inst getOrient], pins $edge (planned $want_orient, pins $want_edge)"
  }
  if { [regexp {g_ring\\?\[(\d)\\?\]} $name -> ring] && $west != ($ring == 0) } {
    lappend sram_faults "$name: table of ring [expr {$ring + 1}] in the wrong column"
  }
  if { [regexp {g_port\\?\[(\d)\\?\]} $name -> port] } {
    if { $west != ($port < 2) } {
      lappend sram_faults "$name: egress of port $port in the wrong column"
    }
    set flush [expr {$port % 2 == 0 ? $y1 == [$core yMax] : $y0 == [$core yMin]}]
    if { !$flush } {
      lappend sram_faults "$name: egress of port $port not flush with the [expr {$port % 2 == 0 ? "north" : "south"}] core edge"
    }
  }
  if { [regexp {g_way\\?\[(\d)\\?\]} $name -> way] && $north != ($way == 0) } {
    lappend sram_faults "$name: way $way on the wrong side of the PHY band"
  }
}
verdict "SRAM sides" [expr {[llength $srams] == 10 && [llength $sram_faults] == 0}] \
  "[llength $srams] SRAMs (10 planned), [llength $sram_faults] faults"
foreach fault $sram_faults {
  puts "      $fault"
}

# ----------------------------------------------------------------------------
# SRAM pin access
# ----------------------------------------------------------------------------

# Each SRAM signal pin, reached from 80 um beyond its edge, must stay out of
# every keep-out
set reach [um 80]
set blocked {}
foreach inst $srams {
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  set north [expr {($y0 + $y1) / 2 > $core_cy}]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    lassign [box_list [$iterm getBBox]] px0 py0 px1 py1
    set access [expr {$north ? [list $px0 [expr {$py0 - $reach}] $px1 $py1]
                             : [list $px0 $py0 $px1 [expr {$py1 + $reach}]]}]
    foreach area $keepouts {
      if { [overlaps $access $area] } {
        lappend blocked "[$inst getName]/[[$iterm getMTerm] getName]"
        break
      }
    }
  }
}
verdict "SRAM pin access" [expr {[llength $blocked] == 0}] "[llength $blocked] pins reached through a keep-out"
foreach pin [lrange $blocked 0 10] {
  puts "      $pin"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
verdict "scan flops" [expr {$plain_flops == 0 && $scan_flops > 0}] \
  "$scan_flops scan flops, $plain_flops flops without scan"

# Four chains from scan_in[k] to scan_out[k], traced through the netlist.
# A chain element is a scan flop, entered at SCD, or a lockup latch, entered
# at D. Buffers and delay cells that repair adds are passed through.
proc scan_sinks { net } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if { $pin == "SCD" || ($pin == "D" && [string match sg13g2_dllrq* $master])
           || [string match u_pad_scan_out* [$inst getName]] } {
        lappend sinks $inst
      } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Nets that carry scan_en, through its buffer tree
set enable_nets {}
set pending [list [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net]
  dict set enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [$iterm isInputSignal] && ([string match sg13g2_buf_* $master] || [string match sg13g2_dly* $master]) } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

set chain_faults {}
set lengths {}
set lockups 0
array unset in_chain
for {set k 0} {$k < 4} {incr k} {
  set pad_in  [$block findInst u_pad_scan_in$k]
  set pad_out [$block findInst u_pad_scan_out$k]
  if { $pad_in == "NULL" || $pad_out == "NULL" } {
    lappend chain_faults "chain $k: scan pads missing"
    lappend lengths 0
    continue
  }
  set net [[$pad_in findITerm p2c] getNet]
  set length 0
  set last ""
  while { 1 } {
    set sinks [expr {$net == "NULL" ? {} : [scan_sinks $net]}]
    if { [llength $sinks] != 1 } {
      lappend chain_faults "chain $k: [llength $sinks] chain inputs after element $length ([expr {$last == "" ? "scan_in" : [$last getName]}])"
      break
    }
    set element [lindex $sinks 0]
    if { [string match u_pad_scan_out* [$element getName]] } {
      if { $element != $pad_out } {
        lappend chain_faults "chain $k: ends on [$element getName]"
      }
      break
    }
    if { [info exists in_chain($element)] } {
      lappend chain_faults "chain $k: [$element getName] already in chain $in_chain($element)"
      break
    }
    set in_chain($element) $k
    if { [$element findITerm SCD] != "NULL" } {
      incr length
      set last $element
      if { ![dict exists $enable_nets [[$element findITerm SCE] getNet]] } {
        lappend chain_faults "chain $k: [$element getName] SCE not on scan_en"
      }
    } else {
      incr lockups
    }
    set net [[$element findITerm Q] getNet]
  }
  lappend lengths $length
  if { $last != "" && [string match *meta* [$last getName]] } {
    lappend chain_faults "chain $k: ends on synchronizer first stage [$last getName]"
  }
}

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set chained [expr {[tcl::mathop::+ {*}$lengths]}]
verdict "scan chains" [expr {[llength $chain_faults] == 0 && $spread <= 1 && $chained == $scan_flops}] \
  "lengths {$lengths}, $chained of $scan_flops scan flops chained, $lockups lockup latches, [llength $chain_faults] faults"
foreach fault [lrange $chain_faults 0 10] {
  puts "      $fault"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

finish
