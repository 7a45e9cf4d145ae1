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
repair_design -verbose
::grt_reroute design

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
::grt_reroute setup
puts "grt_repair: after setup"
report_worst_slack -max
report_worst_slack -min
report_tns

# Hold against placement parasitics, inside one incremental routing step.
# With global-route parasitics the router rerouted the congested nets
# around every hold buffer (GlobalRouter::updateDirtyRoutes under
# RepairHold::makeHoldDelay), a few minutes a buffer on r14.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose -skip_buffer_removal
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_hold.rpt
estimate_parasitics -global_routing
puts "grt_repair: after hold"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

repair_antennas -iterations $::env(QBOX_ANTENNA_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
puts "grt_repair: after antennas"
report_worst_slack -max
report_worst_slack -min
