# ============================================================================
# grt_repair.tcl
# Timing repair against global-route parasitics
# ============================================================================

# ORFS's own repair at global route runs setup and hold in one repair_timing
# with both margins. On r14 its hold step (159 endpoints, after the setup
# step had left -0.057 ns against the 0.1 ns setup margin) added ten
# buffers in an hour. The flow therefore skips that repair
# (SKIP_INCREMENTAL_REPAIR) and repairs here: design, then setup with its
# margin, then hold on its own. The
# antenna rounds follow, since repair_design stopped with EST-0104
# (inconsistent parasitics state) after ORFS's own rounds, so those are off
# (MAX_REPAIR_ANTENNAS_ITER_GRT empty).
# Each incremental route, like the first (GLOBAL_ROUTE_ARGS in flow/config.mk),
# lets overflow that it cannot remove go on to the detailed router, whose
# violations are counted there and by the sign-off's drc.
proc ::grt_reroute { tag } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_$tag.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
puts "grt_repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Each repeater that repair_design inserts makes the global router reroute
# the changed nets (GlobalRouter::updateDirtyRoutes), with as many
# congestion rounds as the first route was given (100). On r17 the step
# stalled for 45 minutes at 72,000 of 116,218 nets; on the same tree
# database with 5 rounds it ended in 27 minutes. The incremental route that
# follows has its own 50 rounds for what is left.
grt::set_congestion_iterations 5
# Each repair goes on past a net whose global route it cannot read
# (flow/rsz_retry.tcl)
source $::env(PROJECT_DIR)/flow/rsz_retry.tcl
::rsz_retry repair_design -verbose
::grt_reroute design

::rsz_retry repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
::grt_reroute setup
puts "grt_repair: after setup"
report_worst_slack -max
report_worst_slack -min
report_tns

# Rebuffer chains. On r21 this setup repair strung 26 rebuffer cells
# (rebuffer29476 to rebuffer29501; none is in the tree database) in series
# between _154101_ and rebuffer27188 on the path from g_port[1] egress
# start_q[1] to port_enable, all within 30 x 30 um, each driving one load of
# 4 to 11 fF for 0.11 to 0.16 ns at the slow corner: about 3 ns of delay
# with no wire to drive, and the routed chip's worst path (-0.167 ns).
# Removing every link of every chain here made r20 worse (-0.43 to -0.59 ns,
# run record "r20: make signoff from a clean clone of 0cf8ce1", section 3;
# which links cost it was not traced), so only
# links whose removal leaves no net over QBOX_CHAIN_SPAN_UM go
# (flow/rebuffer.tcl), and a chain that repeats a long wire keeps a cell
# that often. The repair then runs once more, and its own new links go too.
# On r21's tree database (scratch run of this stage, 4 threads): after the
# first repair -0.48 ns (TNS -5.52), as r21; 93 links out, -0.15 ns (TNS
# -5.85); the second repair +0.01 ns (TNS 0); 9 more links out, -0.00 ns;
# after the hold repair -0.00 ns (global-route parasitics throughout).
source $::env(PROJECT_DIR)/flow/rebuffer.tcl
foreach round {1 2} {
  if { [::remove_rebuffer_chains_near "grt_repair: chains $round" $::env(QBOX_CHAIN_SPAN_UM)] > 0 } {
    ::grt_reroute chains$round
  }
  puts "grt_repair: after chain removal $round"
  report_worst_slack -max
  report_tns
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  if { $round == 2 } {
    break
  }
  ::rsz_retry repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
  ::grt_reroute setup$round
  puts "grt_repair: after setup $round"
  report_worst_slack -max
  report_tns
}

# Hold against placement parasitics, inside one incremental routing step.
# With global-route parasitics the router rerouted the congested nets
# around every hold buffer (GlobalRouter::updateDirtyRoutes under
# RepairHold::makeHoldDelay), a few minutes a buffer on r14.
global_route -start_incremental
estimate_parasitics -placement
::rsz_retry repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose -skip_buffer_removal
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_hold.rpt
estimate_parasitics -global_routing
puts "grt_repair: after hold"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

# A diode beside each pin of the SRAMs and PHYs and beside each cell input
# that they drive (flow/macro_diodes.tcl), before the antenna rounds, which
# see no metal or gate inside a macro
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
global_route -start_incremental
::macro_diodes grt
detailed_placement
global_connect
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_diodes.rpt
::macro_diodes_report grt

# The antenna rounds, to the LEF's cumulative ratio less QBOX_ANTENNA_MARGIN
# percent (flow/antenna_margin.tcl)
source $::env(PROJECT_DIR)/flow/antenna_margin.tcl
::antenna_margin_repair -iterations $::env(QBOX_ANTENNA_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
puts "grt_repair: after antennas"
report_worst_slack -max
report_worst_slack -min
