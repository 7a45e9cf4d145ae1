# ============================================================================
# readback_lef.tcl
# Chip abstract as OpenROAD reads it
# ============================================================================

# Run as: openroad -no_init -exit scripts/handoff/readback_lef.tcl, with
# READBACK_TECH_LEF, READBACK_LEF and READBACK_PINS (expected pin count) set.

read_lef $::env(READBACK_TECH_LEF)
read_lef -library $::env(READBACK_LEF)

set master [[ord::get_db] findMaster qbox_chip]
if { $master eq "NULL" } {
  puts "readback: no macro qbox_chip in $::env(READBACK_LEF)"
  exit 1
}

set pins [llength [$master getMTerms]]
set ports 0
foreach mterm [$master getMTerms] {
  incr ports [llength [$mterm getMPins]]
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "readback: abstract %.3f x %.3f um, %d pins, %d ports, %d obstructions" \
  [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
  $pins $ports [llength [$master getObstructions]]]
if { $pins != $::env(READBACK_PINS) } {
  puts "readback: $pins pins, $::env(READBACK_PINS) expected"
  exit 1
}
