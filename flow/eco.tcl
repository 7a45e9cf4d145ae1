# ============================================================================
# eco.tcl
# Timing ECO on the routed database, against extracted parasitics
# ============================================================================

# Runs on 5_2_route.odb (after detailed routing and its antenna rounds,
# before the fill cells and the lane wiring of flow/lanes.tcl) in one mode,
# QBOX_ECO_MODE = func or shift, and writes 5_2_route.odb back.
#
# The repairs before routing see placement or global-route parasitics. The
# routed chip is extracted with OpenRCX and the platform's rules, and the
# capacitance is scaled as the sign-off scales it (1.12 at the slow corner,
# 0.88 at the fast one), so that the repair sees the routed wires.
# Extraction reorders the database's wires, and the router, reading such
# wires back, found 250,583 violations at 30% of its first pass on the r11
# database (against 8 on the same database unextracted) and, on r10,
# stopped with DRT-1010 (non-orthogonal wire). So QBOX_ECO_STEP = extract
# writes the SPEF in a session of its own, whose database is not kept, and
# QBOX_ECO_STEP = repair reads it, repairs and routes, writes the database,
# and only then extracts again for its report.
#
# QBOX_ECO_STEP = chains (first, in the full kind) removes the rebuffer
# chain links that the repairs before routing left, routes the merged nets
# again and writes the database; no repair or extraction comes with it.
# shift (next): hold only; the shift mode's setup has 40 ns of period.
# func (last): clock-pin slew, design repair (slew, capacitance, fanout 8),
# then setup, then hold.
# Cells that were not added or resized are locked while the new ones are
# legalized; each net whose pins changed or moved loses its wiring and is
# routed again from incremental global-route guides.

# The database is read without the flow's SDC (the func mode's), so that
# each mode's own SDC alone constrains it
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set mode $::env(QBOX_ECO_MODE)
set block [ord::get_db_block]
set ::clock_tree_built 1
if { $mode eq "func" } {
  source $::env(QBOX_FUNC_SDC)
} elseif { $mode eq "shift" } {
  source $::env(PROJECT_DIR)/constraints/qbox_shift.sdc
} else {
  utl::error FLW 90 "eco: QBOX_ECO_MODE is '$mode', not func or shift"
}
set_propagated_clock [all_clocks]
# The kit's Liberty fanout limit, which the sign-off holds every pin to
set_max_fanout 8 [current_design]

proc eco_extract { tag } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_${tag}_typ.spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/5_4_eco_${tag}_slow.spef
  adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
  write_spef $::env(RESULTS_DIR)/5_4_eco_${tag}_fast.spef
}

# Every corner that the session defines (CORNERS), each from its own SPEF
proc eco_read_spef { tag } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_${tag}_${corner}.spef
  }
}

proc eco_report { tag } {
  puts "eco: $tag ($::env(QBOX_ECO_MODE))"
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      puts "eco: $tag $corner $delay"
      report_checks -path_delay $delay -scenes $corner -format slack_only
    }
  }
  report_worst_slack -max -digits 4
  report_worst_slack -min -digits 4
  report_tns -digits 4
  puts "eco: $tag: [sta::max_slew_violation_count] slew, [sta::max_capacitance_violation_count] capacitance violations"
}

# Snapshot of every instance and net, to find what the repair touched
proc eco_snapshot { } {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Detailed routing of what the incremental global route left to route, with
# the antenna rounds; it stops if any net is left unrouted
proc eco_detailed_route { tag } {
  set droute_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_${tag}_drc.rpt -verbose 1]
  foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer \
                      OR_SEED -or_seed OR_K -or_k DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
    if { [info exists ::env($var)] && $::env($var) ne "" } {
      lappend droute_args $flag $::env($var)
    }
  }
  detailed_route {*}$droute_args
  # One round over the whole chip to the LEF's cumulative ratio less
  # QBOX_ANTENNA_MARGIN percent (flow/antenna_margin.tcl), then rounds while
  # any net is over the LEF's ratios
  source $::env(PROJECT_DIR)/flow/antenna_margin.tcl
  if { [::antenna_margin_repair] } {
    detailed_route {*}$droute_args
  }
  set rounds 0
  while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$droute_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_${tag}_antennas.log
  if { ![design_is_routed] } {
    utl::error FLW 91 "eco: the design has unrouted nets after the $tag ECO"
  }
  set drc_left 0
  set report [open $::env(REPORTS_DIR)/5_4_eco_${tag}_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type:*" [string trim $line]] } {
      incr drc_left
    }
  }
  close $report
  puts "eco: detailed routing done ($rounds antenna rounds, $drc_left violations left)"
}

set step $::env(QBOX_ECO_STEP)

# hold: clock-pin slew buffers (func) and hold repair only. full: design and
# setup repair as well in the func mode. On r12 and r13, with setup at
# -0.86 ns over hundreds of endpoints and buffer removal allowed, the full
# kind routed worse than it started; the chain ran the hold kind on r14b to
# r21 (see flow/flow.mk).
set kind $::env(QBOX_ECO_KIND)
if { $kind ni {hold full} } {
  utl::error FLW 94 "eco: QBOX_ECO_KIND is '$kind', not hold or full"
}
if { $step eq "chains" } {
  # Rebuffer chains (flow/rebuffer.tcl) that the setup repairs before
  # routing left: each link whose removal leaves no net over
  # QBOX_CHAIN_SPAN_UM goes, before the shift step, so that both hold
  # repairs see the shorter paths. On r21's routed database (scratch run,
  # 3 threads) the step removed 93 links of 111 chained cells and routed the
  # 30 merged nets again to 0 violations with no antenna round in 30 min;
  # OpenRCX then read func setup -0.14 ns (TNS -0.72 ns) at the slow corner
  # against -0.17 ns (TNS -0.83 ns), the path from g_port[1] egress
  # start_q[1] to port_enable +0.02 ns, and hold +0.04 ns at the fast
  # corner. The misses left there are weak cells on long routed nets
  # (a sg13g2_nand2_1 at 138 fF), which the func step's design and setup
  # repair are for.
  # The removal comes before the incremental global route: under it,
  # remove_buffers stopped with GRT-0703 (no segment at a pin position).
  # Each net that a removal merged loses its wiring, and one of its pins is
  # taken off and put back once the incremental route has begun, so that
  # the router routes it again.
  source $::env(PROJECT_DIR)/flow/rebuffer.tcl
  set links [::rebuffer_chains_near $::env(QBOX_CHAIN_SPAN_UM)]
  set gone [dict create]
  foreach name $links {
    dict set gone $name 1
  }
  set stays {}
  foreach name $links {
    set inst [$block findInst $name]
    set load [::rebuffer_single_load $inst]
    if { [dict exists $gone [$load getName]] } {
      continue
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { [$iterm isInputSignal] } {
        lappend stays [list [$load getName] [[$iterm getMTerm] getName]]
      }
    }
  }
  set removed [::remove_rebuffer_chains_near "eco: chains" $::env(QBOX_CHAIN_SPAN_UM)]
  if { $removed == 0 } {
    puts "eco: no rebuffer chain link to remove; the routed database stands as it is"
    exit
  }
  foreach pair $stays {
    lassign $pair iname mname
    set net [[[$block findInst $iname] findITerm $mname] getNet]
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source $::env(PROJECT_DIR)/flow/fastroute.tcl
  global_route -start_incremental
  foreach pair $stays {
    lassign $pair iname mname
    set iterm [[$block findInst $iname] findITerm $mname]
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_chains.rpt
  eco_detailed_route chains
  puts "eco: $removed rebuffer chain links removed, [llength $stays] merged nets routed again"
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
  exit
} elseif { $step eq "extract" } {
  eco_extract $mode
  puts "eco: parasitics of the routed database written for the $mode repair"
  exit
} elseif { $step ne "repair" } {
  utl::error FLW 93 "eco: QBOX_ECO_STEP is '$step', not chains, extract or repair"
}
# The nets that the repair creates or changes are timed by placement
# estimates, the rest by the extracted SPEF: the estimate is made first and
# the SPEF read over it. A global-route estimate is not to be had here: the
# global router skips every routed net (0 nets routed) and the estimate then
# stops with EST-0005. On r12, without the estimate, the
# repair timed its new nets by wire-load models (EST-0027), chose
# sg13g2_buf_1 fanout buffers for 320 fF, and routed setup came out at
# -1.45 ns against -0.86 ns before the ECO.
source $::env(PROJECT_DIR)/flow/fastroute.tcl
global_route -start_incremental
eco_read_spef $mode
eco_report "before"

lassign [eco_snapshot] cells_before nets_before

source $::env(PROJECT_DIR)/flow/clock_slew.tcl
# Each repair goes on past a net whose global route it cannot read
# (flow/rsz_retry.tcl)
source $::env(PROJECT_DIR)/flow/rsz_retry.tcl

# The clock buffers go in before the estimate: with a global-route one, the
# resizer's legalization after insert_buffer stopped with a floating-point
# exception (dpl::Opendp::pointOffMacro) on the first clock net
if { $mode eq "func" } {
  # 150 ps is the sign-off's clock-pin slew limit at the typical corner; it
  # is applied here at the slow one, whose slews are the larger
  ::clock_slew_buffers 0.15 eco
}
estimate_parasitics -placement
eco_read_spef $mode
# Design repair, then setup, against the extracted wires. On r20 the
# routed chip kept misses that the global-route repair had not seen: a
# register output with 328 fF against Liberty's 300 fF (the sign-off's
# capacitance item), four SRAM A_DIN pins at up to 0.737 ns against the
# SRAM's 0.595 ns, and setup at -0.291 ns (TNS -0.59 ns) on the slow corner.
# The design repair holds the nets to the sign-off's limits, Liberty's,
# less QBOX_ECO_DESIGN_MARGIN percent, and not to the tighter 1.2 ns and
# 200 fF that flow/parasitics.tcl sets for the repairs before routing. Two
# trials of this func step on r20's routed database, each routed to 0
# violations after one antenna round (scratch runs, the ECO's own
# extraction after routing):
# - with the tighter limits and fanout 8: 97 buffers, 40 resized; every
#   sign-off pin over its limit left the violators before routing, but the
#   routed chip read -0.300 ns and TNS -7.24 ns, its new worst path through
#   a fanout buffer of the repair (fanout29770, sg13g2_buf_1, 0.94 ns with
#   171 fF once routed). The repair counts antenna diodes as fanout, which
#   the sign-off does not, and Liberty's fanout limit of 8 stays in force
#   whatever the SDC sets: 13 such nets in both trials.
# - with Liberty's limits less 10%: 22 buffers in 20 nets, 7 resized, 1 pin
#   swap and 11 hold buffers; setup -0.160 ns (TNS -2.43 ns), hold +0.07 ns
#   at the fast corner; the SRAM pins pass, and the register output still
#   reads 330 fF after routing (why the repair left it was not traced).
# Gate cloning is left out, as it rewires a driver's loads.
if { $mode eq "func" && $kind eq "full" } {
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  ::rsz_retry repair_design -verbose -slew_margin $::env(QBOX_ECO_DESIGN_MARGIN) -cap_margin $::env(QBOX_ECO_DESIGN_MARGIN)
  # The nets that the case analysis holds constant, which the repair above
  # leaves alone, repaired with the same limits and margins
  # (flow/held_nets.tcl)
  source $::env(PROJECT_DIR)/flow/held_nets.tcl
  ::held_repair slow $::env(QBOX_ECO_DESIGN_MARGIN) eco
  # Drivers whose extracted load the repair left above Liberty's limit less
  # the same margin are sized up (flow/cap_drivers.tcl). On r22's routed
  # database the repair left key_addr_q[3]/Q of the ring-0 table at
  # 301.6 fF (sign-off limit 300 fF); the placement estimate of that net is
  # 144.7 fF, which is consistent with the repair planning its buffers on
  # its own estimate of the wire rather than the SPEF. A scratch run of this
  # step on that database (ECO's own slow SPEF after routing) resized 3
  # registers, sg13g2_sdfrbpq_1 to _2 (281.3, 301.6 and 292.0 fF), and left
  # none over 270 fF.
  source $::env(PROJECT_DIR)/flow/cap_drivers.tcl
  ::cap_upsize_drivers [lindex $::env(SLOW_LIB_FILES) 0] slow $::env(QBOX_ECO_DESIGN_MARGIN)
  # SRAM outputs likewise, by a buffer at the pin (flow/cap_drivers.tcl)
  ::cap_buffer_sram_outputs slow $::env(QBOX_SRAM_OUT_CAP_FF) $::env(QBOX_ECO_DESIGN_MARGIN) sg13g2_buf_2
  # Back to the limits of flow/parasitics.tcl for the repairs that follow
  set_max_transition 1.2 [current_design]
  set_max_capacitance 0.2 [current_design]
  set_max_fanout 8 [current_design]
  ::rsz_retry repair_timing -setup -setup_margin $::env(QBOX_ECO_SETUP_MARGIN) -repair_tns 100 -verbose \
    -skip_buffer_removal -skip_gate_cloning
}

# Hold buffers may not take setup below zero (repair_timing's default)
::rsz_retry repair_timing -hold -hold_margin $::env(QBOX_ECO_HOLD_MARGIN) -verbose -skip_buffer_removal

# The diodes beside the macro pins and the cells they drive
# (flow/macro_diodes.tcl): a repair may have put a buffer between a pin and
# its diode or a new cell on a block's output
source $::env(PROJECT_DIR)/flow/macro_diodes.tcl
::macro_diodes eco_$mode

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name] } {
    continue
  }
  lassign [dict get $cells_before $name] master
  if { $master eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
::macro_diodes_report eco_$mode

# Nets whose pins changed or moved lose their wiring. The repair itself
# already took the wiring off each net whose connections it changed.
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] > 1 } {
    incr unrouted
  }
}
set to_route {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] == "NULL" } {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name]}]
  if { !$changed } {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set changed [expr {[lsort $pins] ne [dict get $nets_before $name]}]
  }
  if { !$changed } {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set was [dict get $cells_before [$inst getName]]
      if { $was ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
        set changed 1
        break
      }
    }
  }
  if { $changed } {
    lappend to_route $net
    set in_route($name) 1
  }
}
set rerouted [llength $to_route]
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
foreach net $to_route {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: $added cells added, [llength $locked] locked, $unrouted nets unrouted by the repair, $rerouted more to route again"
if { $added == 0 && $rerouted == 0 && $unrouted == 0 } {
  # Nothing changed: the routed database stands as it is
  global_route -end_incremental -allow_congestion
  puts "eco: no change in the $mode mode; detailed routing skipped"
} else {
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_${mode}.rpt

  eco_detailed_route $mode
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# The report after the repair, from a new extraction of the database just
# written (this session's database is not written again)
eco_extract ${mode}_after
eco_read_spef ${mode}_after
eco_report "after"
if { $mode eq "func" } {
  # The held nets against Liberty's limits, listed only: the sign-off's
  # electrical item judges them
  source $::env(PROJECT_DIR)/flow/held_nets.tcl
  set_max_transition 100 [current_design]
  set_max_capacitance 100 [current_design]
  ::held_nets_over slow 0 eco_after
}
