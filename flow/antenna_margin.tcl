# ============================================================================
# antenna_margin.tcl
# Antenna repair to the LEF's cumulative ratio less a margin
# ============================================================================
# The kit's antenna deck measures a gate's area on the GDS, and a cell's
# LEF ANTENNAGATEAREA can be the larger (the scan flop's SCD gate), so a
# repair to exactly the LEF ratio leaves no margin. repair_antennas'
# -ratio_margin does not change which nets it takes.
# ::antenna_margin_repair lowers each routing layer's cumulative area ratio
# (ANTENNACUMAREARATIO, 200 on Metal1 to TopMetal2) by QBOX_ANTENNA_MARGIN
# percent in this session's technology, runs repair_antennas with the
# given arguments and sets every ratio back, so that no database written
# afterwards holds the lowered ratios. The ratio for a net with a diffusion
# (ANTENNACUMDIFFAREARATIO) is left as it is.

proc ::antenna_margin_repair { args } {
  set margin $::env(QBOX_ANTENNA_MARGIN)
  if { ![string is double -strict $margin] || $margin < 0 || $margin >= 100 } {
    utl::error FLW 325 "antenna_margin: QBOX_ANTENNA_MARGIN is '$margin', not a percentage below 100"
  }
  set tech [[ord::get_db] getTech]
  set saved {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule] } {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    set car [$rule getCAR]
    if { $car <= 0 } {
      continue
    }
    lappend saved [list $layer $rule $car]
    $rule setCAR [expr {$car * (100.0 - $margin) / 100.0}]
  }
  if { [llength $saved] == 0 } {
    utl::error FLW 326 "antenna_margin: no routing layer has a cumulative area ratio to lower"
  }
  puts "antenna_margin: cumulative area ratios lowered by $margin% on [llength $saved] layers"
  set failed [catch { repair_antennas {*}$args } result options]
  foreach entry $saved {
    lassign $entry layer rule car
    $rule setCAR $car
  }
  foreach entry $saved {
    lassign $entry layer rule car
    if { [$rule getCAR] != $car } {
      utl::error FLW 327 "antenna_margin: the ratio of [$layer getName] reads [$rule getCAR], not $car, after the repair"
    }
  }
  puts "antenna_margin: cumulative area ratios set back"
  if { $failed } {
    return -options $options $result
  }
  return $result
}
