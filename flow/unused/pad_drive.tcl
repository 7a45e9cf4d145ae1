# Not in the build or CI: the ECO's pad buffer, called from flow/eco.tcl's func
# step at e8ed268 and replaced there by flow/held_nets.tcl; it runs at that commit.
# ============================================================================
# pad_drive.tcl
# Buffers at the core-side pins of input pads whose slew is over the limit
# ============================================================================
# The core-side output of an input pad (sg13g2_IOPadIn, pin p2c) is held to
# the kit's sg13g2_io Liberty, whose default_max_transition is 1.2 ns and
# which gives p2c no limit of its own. The test-mode pad drives phy_hold,
# a net that is constant under the case analysis of both modes, so
# repair_design leaves it alone, and flow/place.tcl gives it a tree by
# location whose two upper buffers lie at the centres of their loads. On
# r27 the pad drove those two sg13g2_buf_16, 1.5 and 1.9 mm away, and its
# p2c pin read 1.279 ns of slew at the slow corner in the sign-off's
# electrical check (and 1.2795 ns in the ECO's own extraction), the one pin
# over its limit there that is not a PHY lane pin.
#
# Each input pad whose p2c slew is over the limit less the margin gets one
# sg13g2_buf_16 at its p2c pin, which takes over every load of the pad's
# net; the pad then drives only the short wire to that buffer. The caller
# legalizes the new cell and routes the changed nets.
proc ::pad_drive_buffers { limit prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] ne "sg13g2_IOPadIn" } {
      continue
    }
    set iterm [$inst findITerm p2c]
    if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
      continue
    }
    set name [$inst getName]
    set pin [get_pins $name/p2c]
    set slew [get_property $pin slew_max]
    if { $slew eq "" } {
      utl::error FLW 95 "pad_drive: no slew at $name/p2c"
    }
    if { $slew <= $limit } {
      continue
    }
    set net [get_nets -of_objects $pin]
    set loads {}
    foreach load [get_pins -of_objects $net] {
      if { [get_full_name $load] ne "$name/p2c" } {
        lappend loads $load
      }
    }
    if { [llength $loads] == 0 } {
      utl::error FLW 96 "pad_drive: $name/p2c reads $slew ns with no load pin"
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    puts [format "%s: %s/p2c on net %s reads %.4f ns (limit %.3f), %d loads moved to a buffer at %.1f %.1f" \
      $prefix $name [get_full_name $net] $slew $limit [llength $loads] {*}$location]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location $location \
      -buffer_name ${prefix}_padbuf_$count -net_name ${prefix}_padnet_$count
    incr count
  }
  puts "$prefix: $count pad buffers for p2c slew"
  return $count
}
