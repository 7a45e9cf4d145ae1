# ============================================================================
# post_cts.tcl
# Timing repair against the built clock tree
# ============================================================================

# The port budgets count from the pin edge or the mean register clock
# arrival, which the SDC reads from the tree once clock_tree_built is set,
# so the SDC is read again before repair.
set ::clock_tree_built 1
source $::env(QBOX_FUNC_SDC)
source $::env(PROJECT_DIR)/flow/rebuffer.tcl
source $::env(PROJECT_DIR)/flow/clock_slew.tcl

# ----------------------------------------------------------------------------
# PHY transmit clock pins on the register tree
# ----------------------------------------------------------------------------

# The tree builder gave each PHY's tx_clk_i a branch of its own one buffer
# below the clock mux, so on r11 the PHY took its transmit data at 0.46 ns
# while the launching registers were clocked at 2.1 ns (slow corner), 1.6 ns
# out of the 3.5 ns setup window. The pin moves onto the leaf net of the
# launching registers that lies nearest to it, so that it is clocked with
# them, and the emptied branch buffer goes.
set block [ord::get_db_block]
foreach phy_name {u_phy1 u_phy2} ports {{0 1} {2 3}} {
  set clock_pin [[$block findInst $phy_name] findITerm tx_clk_i]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set leaf NULL
  set leaf_distance 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { ![regexp {^u_core/g_port\[([0-3])\]\.u_tx/launch_} $name -> port] || $port ni $ports } {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [[$net getFirstOutput] getInst]
    set only_sinks 1
    foreach load [$net getITerms] {
      if { [$load isInputSignal] && [[[$load getInst] getMaster] isBlock] == 0 && [[$load getMTerm] getName] ni {CLK GATE_N} } {
        set only_sinks 0
      }
    }
    if { !$only_sinks || [llength [$net getITerms]] > 8 } {
      continue
    }
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $leaf == "NULL" || $distance < $leaf_distance } {
      set leaf $net
      set leaf_distance $distance
    }
  }
  if { $leaf == "NULL" } {
    utl::error FLW 122 "post_cts: no leaf net of the launching registers for $phy_name/tx_clk_i"
  }

  set branch [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $leaf
  set branch_loads 0
  foreach iterm [$branch getITerms] {
    if { [$iterm isInputSignal] } {
      incr branch_loads
    }
  }
  if { $branch_loads == 0 } {
    set buffer [[$branch getFirstOutput] getInst]
    puts "post_cts: [$buffer getName] removed with its branch [$branch getName]"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $branch
  }
  puts [format "post_cts: %s/tx_clk_i on %s, driver %.0f um away" $phy_name [$leaf getName] \
    [expr {double($leaf_distance) / [$block getDbUnitsPerMicron]}]]
}

# Corner capacitance and the repairs' limits, fanout 8 among them: the
# kit's Liberty fanout limit, which the sign-off holds every pin to, is not
# in the flow's SDC, and on r09 repair_design let the inverters that drive
# the cloned egress clock-gate enables reach fanouts of 23 to 47
source $::env(PROJECT_DIR)/flow/parasitics.tcl
estimate_parasitics -placement

report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Clock nets over the fanout limit of 8 (flow/clock_slew.tcl), then clock
# pins over the sign-off's 150 ps, applied at the slow corner
::clock_fanout_split post_cts
::clock_slew_buffers 0.15 post_cts
detailed_placement
estimate_parasitics -placement

repair_design -verbose
estimate_parasitics -placement
report_worst_slack -max

# Setup first. The r09 tree repair ran repair_timing with setup and hold
# together and left chains of up to 35 single-fanout rebuffer cells (4 ns)
# on the egress start paths, which took routed setup to -1.75 ns; each
# setup round is now followed by their removal, as at placement.
foreach round {1 2} {
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  ::remove_rebuffer_chains "post_cts: setup round $round"
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose -skip_buffer_removal

# Hold, then setup again. Legalizing the hold buffers of the first round
# moved setup from -0.14 to -0.74 ns on the r07 placement, so a second
# round follows the legalization. These rounds repair setup as well, and on
# r15, with an endpoint left at -0.84 ns, they strung 45 rebuffer cells into
# one path (-3.64 ns), so the chains are removed after them too (r16: 131
# cells, -0.73 ns).
foreach round {1 2} {
  repair_timing_helper -skip_buffer_removal
  ::remove_rebuffer_chains "post_cts: hold round $round"
  detailed_placement
  estimate_parasitics -placement
  puts "post_cts: round $round"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# Buffers of these rounds on nets across a PHY go to its core-facing side
# (flow/phy_shadow.tcl), then timing is read again.
source $::env(PROJECT_DIR)/flow/phy_shadow.tcl
::qbox_phy_shadow_legal post_cts
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
check_placement -verbose
global_connect
