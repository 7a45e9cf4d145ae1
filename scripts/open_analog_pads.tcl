# ============================================================================
# open_analog_pads.tcl
# Final database with the analog supply pad pins open
# ============================================================================

# The final netlist joins the pad pin of each analog supply pad and its bond
# pad to the PHY rail, as the TopMetal2 straps do. The sign-off builds its
# gate-level model of sg13g2_IOPadAnalog from the kit's Liberty function of
# pad, "(pad)", as 'assign pad = pad', which on a rail that is no port
# Verilator rejects as circular logic, so the final netlist's bench, power
# and ir do not build. This copy leaves the 16 pins open, the only change,
# for those three checks alone (make signoff-pads-open).
read_db $::env(PADS_ODB)
set block [ord::get_db_block]

set opened 0
foreach rail {PHY1_AVDD PHY1_AVSS PHY2_AVDD PHY2_AVSS} {
  set net [$block findNet $rail]
  if { $net == "NULL" } {
    puts "open_analog_pads: FAIL: no net $rail"
    exit 1
  }
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] in {sg13g2_IOPadAnalog bondpad_70x70} } {
      $iterm disconnect
      incr opened
    }
  }
}
if { $opened != 16 } {
  puts "open_analog_pads: FAIL: $opened analog supply pad pins on the rails, not 16"
  exit 1
}
write_db $::env(PADS_OPEN_ODB)
puts "open_analog_pads: 16 pad and bond-pad pins left open in $::env(PADS_OPEN_ODB)"
