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
estimate_parasitics -placement

report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# The kit's Liberty fanout limit of 8, which sign-off holds every pin to, is
# not in the flow's SDC, so repair_design at placement let it pass: on r09
# the inverters that drive the cloned egress clock-gate enables had fanouts
# of 23 to 47. It is set here for the design repair after the tree.
set_max_fanout 8 [current_design]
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
# round follows the legalization.
foreach round {1 2} {
  repair_timing_helper -skip_buffer_removal
  detailed_placement
  estimate_parasitics -placement
  puts "post_cts: round $round"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
check_placement -verbose
global_connect
