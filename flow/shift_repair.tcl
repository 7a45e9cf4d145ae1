# ============================================================================
# shift_repair.tcl
# Timing repair of the scan shift mode after the clock tree
# ============================================================================

# ORFS repairs against one SDC, the func mode's. In the shift mode every
# clock mux selects scan_clk, so registers of the SPI, receive and transmit
# domains meet the core's on one clock, the reset synchronizers are bypassed
# and rst_n reaches every register within the 8 ns bound. On r09 this mode
# missed hold by 2.1 ns and recovery by 1.2 ns, unrepaired. This step reads
# the tree database in a session of its own with the shift SDC alone,
# repairs setup (the reset bound) and hold, and writes the database back for
# routing, which times the func mode again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# The scan ports' budgets count from the scan_clk edge at its pin (0 ns
# minimum input delay), while the registers' clock arrives 2 ns (fast
# corner) to 4.1 ns (slow corner) after it. scan_en reaches all 16,157 scan
# flops through one fanout tree, so on r09 every one of them missed hold, by
# up to 3.5 ns. A chain of delay cells at the tree's root, beside the pad,
# holds scan_en back for all of them at once (about 0.26 ns a cell at the
# fast corner and 0.58 ns at the slow one). Its setup in the shift mode has
# 40 ns of period against a 10 ns budget; the func mode holds scan_en at 0.
set block [ord::get_db_block]
set scan_en_cells 7
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set pad [$block findInst u_pad_scan_en]
set root [[$pad findITerm p2c] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if { [$iterm isInputSignal] } {
    lappend loads $iterm
  }
}
if { [$root getName] eq "scan_en_delay${scan_en_cells}_net" || [llength $loads] == 0 } {
  utl::error FLW 80 "shift_repair: scan_en root [$root getName] already delayed or without loads"
}
lassign [$pad getLocation] x y
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$core xMax], $x))}]
set y [expr {max([$core yMin], min([$core yMax], $y))}]
foreach iterm $loads {
  $iterm disconnect
}
set upstream $root
for {set k 1} {$k <= $scan_en_cells} {incr k} {
  set cell [odb::dbInst_create $block $delay_master "scan_en_delay$k"]
  [$cell findITerm A] connect $upstream
  set upstream [odb::dbNet_create $block "scan_en_delay${k}_net"]
  [$cell findITerm X] connect $upstream
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
foreach iterm $loads {
  $iterm connect $upstream
}
puts "shift_repair: scan_en passes $scan_en_cells delay cells before its [llength $loads] tree loads"
detailed_placement

set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/qbox_shift.sdc
source $::env(PROJECT_DIR)/flow/parasitics.tcl
estimate_parasitics -placement

# The scan clock legs first (flow/scan_legs.tcl): the repairs below time
# against the clock arrivals that they leave
source $::env(PROJECT_DIR)/flow/scan_legs.tcl
set legs_removed [::balance_scan_legs]
puts "shift_repair: $legs_removed scan-leg delay cells removed"
::report_scan_legs "after the legs"
puts "shift_repair: before"
report_worst_slack -max
report_worst_slack -min
report_tns

# The func mode holds scan_en constant, so its repair leaves the scan_en
# tree alone. On r11 the last delay cell drove 663 fF of tree wiring, and
# the first tree buffers saw 4.2 ns of slew in this mode.
repair_design -verbose

# Buffers are not removed here, since those on shift paths also serve the
# func mode's repair.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose -skip_buffer_removal
detailed_placement
global_connect
estimate_parasitics -placement
puts "shift_repair: after"
report_worst_slack -max
report_worst_slack -min
report_tns
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
