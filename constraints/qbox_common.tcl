# ============================================================================
# qbox_common.tcl
# Settings shared by the functional and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Clock margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The analog pad has the same view at every corner, so it is derated as a
# cell with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */sg13g2_IOPadAnalog]

# ----------------------------------------------------------------------------
# Board drive and load
# ----------------------------------------------------------------------------

set digital_inputs  [get_ports -filter "direction == input"]
set digital_outputs [get_ports -filter "direction == output"]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X $digital_inputs

# 10 pF of board load on every output pad
set_load 10.0 $digital_outputs

# The serial lanes are inouts that join the board straight to the PHY lane
# pins (analog, listed as such in the sign-off configuration). Without a
# transition of their own, the PHY pins' slew read 200 ns, the timer's value
# for an undriven net (r10); the lane driver's 100 ps edge is given instead.
set_input_transition 0.1 [get_ports -filter "direction == inout"]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

set crossing_bound 8.0

# rst_n is asynchronous to every clock and is released through the reset
# synchronizers (in shift mode it drives the resets directly), so its paths
# are bounded in length and have no hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# Reset assertion is asynchronous, so there is no hold relation to a clock
set_false_path -hold -from [get_ports rst_n]

# Lane sync is launched by the lane's receive clock (PHY Liberty) and taken
# into the core through a two-stage synchronizer, so it is bounded with the
# other receive-to-core crossings.

# ----------------------------------------------------------------------------
# Status outputs
# ----------------------------------------------------------------------------

# sts is read by the board with no relation to any chip clock, so the path
# from the status registers through the pad is bounded in length only.
set_max_delay $crossing_bound -ignore_clock_latency -to [get_ports sts*]
