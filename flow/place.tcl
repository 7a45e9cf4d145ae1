# ============================================================================
# place.tcl
# Setup repair on the legal placement
# ============================================================================

# ----------------------------------------------------------------------------
# Receive capture beside the PHYs
# ----------------------------------------------------------------------------

# Receive data leaves the PHY 1.0 to 4.0 ns after its receive clock, and the
# placer had put the capture registers 130 to 970 um from the pins (on r14b
# u_phy1/rx0_d_o[3] drove 216.6 fF against its Liberty's 200 fF). Every
# cell that a PHY's digital output drives is moved just outside the
# keep-out in front of its pin and legalized there.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set capture_offset [expr {round(45 * $dbu)}]
set moved 0
foreach phy_name {u_phy1 u_phy2} {
  set phy [$block findInst $phy_name]
  set phy_box [$phy getBBox]
  foreach iterm [$phy getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set to_west  [expr {$x - [$phy_box xMin]}]
    set to_east  [expr {[$phy_box xMax] - $x}]
    set to_south [expr {$y - [$phy_box yMin]}]
    set to_north [expr {[$phy_box yMax] - $y}]
    set nearest [lindex [lsort -integer [list $to_west $to_east $to_south $to_north]] 0]
    if { $nearest == $to_east } {
      set x [expr {[$phy_box xMax] + $capture_offset}]
    } elseif { $nearest == $to_west } {
      set x [expr {[$phy_box xMin] - $capture_offset}]
    } elseif { $nearest == $to_north } {
      set y [expr {[$phy_box yMax] + $capture_offset}]
    } else {
      set y [expr {[$phy_box yMin] - $capture_offset}]
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { ![$load isInputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]
           || [$inst getPlacementStatus] ne "PLACED" } {
        continue
      }
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "place: $moved receive capture cells moved beside their PHY pins"
detailed_placement

# ----------------------------------------------------------------------------
# Constant nets of the functional mode
# ----------------------------------------------------------------------------

# scan_en and the test-mode holds are constant under the functional case
# analysis, so repair_design leaves them unbuffered (scan_en reached 16,157
# pins). Every signal net with more than eight loads that is still
# unbuffered gets a tree by location here.
source $::env(PROJECT_DIR)/flow/cluster.tcl

set db    [ord::get_db]
set fanout_leaf  [$db findMaster sg13g2_buf_8]
set fanout_upper [$db findMaster sg13g2_buf_16]
set fanout_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 8 } {
    continue
  }
  set name [$net getName]
  regsub -all {[^A-Za-z0-9_]} $name _ prefix
  ::cluster_tree $block $fanout_leaf $fanout_upper $net $loads "fanout_$prefix" SIGNAL
  puts "place: $name, [llength $loads] loads, buffered by location"
  incr fanout_nets
}
if { $fanout_nets > 0 } {
  detailed_placement
}

# Buffers added since synthesis have no supply nets until the next
# global_connect, which ORFS runs only at the end of the flow.
global_connect

# CI stops at the legal placement to stay short (QBOX_PLACE_REPAIR = 0)
if { [info exists ::env(QBOX_PLACE_REPAIR)] && !$::env(QBOX_PLACE_REPAIR) } {
  return
}

# ----------------------------------------------------------------------------
# Nets across a PHY
# ----------------------------------------------------------------------------

# The placement's design repair put buffers on the straight line across each
# PHY, which the legalizer moved to the rows just above or below it; their
# nets can only be routed round the PHY (flow/phy_shadow.tcl).
source $::env(PROJECT_DIR)/flow/phy_shadow.tcl
::qbox_phy_shadow_legal place

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Hold waits for the clock tree. Each round is followed by removal of the
# chains of single-fanout rebuffer cells that repair_timing leaves on side
# paths, which otherwise cost up to 3 ns on the egress start paths
# (flow/rebuffer.tcl).
source $::env(PROJECT_DIR)/flow/rebuffer.tcl

# ORFS carries the SDC as written at synthesis, before the scan flops
# existed, so the project's SDC is read again for its scan data bounds.
source $::env(QBOX_FUNC_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_tns

foreach round {1 2} {
  repair_timing -setup -repair_tns 100 -verbose
  ::remove_rebuffer_chains "place: round $round"
  estimate_parasitics -placement
  report_worst_slack -max
}

repair_timing -setup -repair_tns 100 -verbose -skip_buffer_removal
detailed_placement
::qbox_phy_shadow_legal "place, after repair"
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
