# ============================================================================
# check_held_nets.tcl
# The ECO's repair of held nets (flow/held_nets.tcl) on a small placed netlist
# ============================================================================
# tests/held_nets/held_nets.v: two input pads, one of them held at 0 by
# case analysis, each driving six sg13g2_buf_16 1.7 to 2.45 mm away, and a
# tie cell driving two of them. Before any repair, both pads' p2c pins are
# over the 1.2 ns of the sg13g2_io Liberty at the slow corner. The design
# repair, as the ECO runs it, must mend the pad net that toggles and leave
# the held one; the held-net repair must then leave no pin of a held net
# over its limit, and the case analysis as it was. HELD_NETS_SKIP=1 leaves
# the held-net repair out, and the check must then fail.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_io $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set kit_std $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set project [file normalize [file dirname [info script]]/..]
set ::env(PROJECT_DIR) $project

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
define_corners slow
read_liberty -corner slow $kit_std/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $kit_io/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_verilog $project/tests/held_nets/held_nets.v
link_design top
initialize_floorplan -die_area {0 0 3000 3000} -core_area {300 300 2700 2700} -site CoreSite
source $platform/setRC.tcl

proc place_at { name x y } {
  set inst [[ord::get_db_block] findInst $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
}
place_at u_pad_tm 100 1200
place_at u_pad_a 100 700
place_at t0 350 400
foreach {name x y} {g0 1800 1200 g1 2050 1300 g6 2300 1200 g7 2550 1300 g10 1900 1400 g11 2400 1400
                       g2 1800 700 g3 2050 800 g8 2300 700 g9 2550 800 g12 1900 900 g13 2400 900 g4 2400 400 g5 2600 500} {
  place_at $name $x $y
}
set_case_analysis 0 [get_ports tm]
estimate_parasitics -placement

source $project/flow/held_nets.tcl
set failures 0
proc expect { what ok } {
  if { $ok } {
    puts "check_held_nets: PASS $what"
  } else {
    puts "check_held_nets: FAIL $what"
    incr ::failures
  }
}

# Before any repair: both pads' pins over 1.2 ns
foreach {pin limit} {u_pad_tm/p2c 1.2 u_pad_a/p2c 1.2} {
  set slew [get_property [get_pins $pin] slew_max]
  expect "$pin reads [format %.4f $slew] ns before the step, over $limit ns" [expr {$slew > $limit}]
}

# The design repair of the ECO, with Liberty's limits less 10%
repair_design -slew_margin 10 -cap_margin 10
set left [::held_nets_over slow 10 check]
expect "$left held nets over their limits after the design repair (1 expected, the test-mode pad's)" \
  [expr {$left == 1}]

if { [info exists ::env(HELD_NETS_SKIP)] && $::env(HELD_NETS_SKIP) } {
  puts "check_held_nets: the held-net repair is left out (HELD_NETS_SKIP)"
} else {
  ::held_repair slow 10 check
}

# After: every pin of the held nets within its limit, the pads' pins too
set after [::held_nets_over slow 0 check_after]
expect "$after held nets over their limits after the step (0 expected)" [expr {$after == 0}]
foreach {pin limit} {u_pad_tm/p2c 1.2 u_pad_a/p2c 1.2} {
  set slew [get_property [get_pins $pin] slew_max]
  expect "$pin reads [format %.4f $slew] ns after the step, within $limit ns" [expr {$slew <= $limit}]
}
foreach pin {u_pad_tm/p2c g0/A g11/A} {
  expect "$pin is still held at 0 by the case analysis" [expr {[sta::pin_sim_logic_value [get_pins $pin]] eq "0"}]
}

if { $failures > 0 } {
  puts "check_held_nets: $failures failed"
  exit 1
}
puts "check_held_nets: all passed"
