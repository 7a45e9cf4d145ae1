# ============================================================================
# parasitics.tcl
# Corner wire capacitance and flow-only electrical limits
# ============================================================================

# ----------------------------------------------------------------------------
# Wire capacitance by corner
# ----------------------------------------------------------------------------

# The platform's layer values are nominal, while the sign-off extracts with
# the kit's nominal rules and scales capacitance by 1.12 at the slow corner
# and 0.88 at the fast one. On the r11 routed chip the placement estimate
# read setup at -0.03 ns where the sign-off read -0.86 ns; one 640 um net
# read 117 fF estimated, 127 fF extracted and 142 fF at the slow corner. The
# slow corner therefore gets 1.20 times the platform's capacitance (1.12 for
# the corner and 1.07 for routed against estimated length), the fast corner
# 0.88 times, and resistance stays as it is.
set ::qbox_cap_scale {slow 1.20 fast 0.88}

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc

set scaled 0
foreach line $rc_lines {
  set line [string trim $line]
  if { [string index $line 0] eq "#" || $line eq "" } {
    continue
  }
  if { ![regexp {^(set_layer_rc|set_wire_rc) (.*)$} $line -> command arguments] } {
    utl::error FLW 120 "parasitics: unread line in the platform's setRC.tcl: $line"
  }
  set position [lsearch -exact $arguments -capacitance]
  if { $position < 0 } {
    continue
  }
  set capacitance [lindex $arguments [expr {$position + 1}]]
  foreach {corner scale} $::qbox_cap_scale {
    set flags [lreplace $arguments [expr {$position + 1}] [expr {$position + 1}] \
      [expr {$capacitance * $scale}]]
    $command {*}$flags -corner $corner
  }
  incr scaled
}
if { $scaled < 7 } {
  utl::error FLW 121 "parasitics: only $scaled capacitance lines scaled from the platform's setRC.tcl"
}
puts "parasitics: $scaled layer and wire capacitances scaled by corner ($::qbox_cap_scale)"

# ----------------------------------------------------------------------------
# Electrical limits of the repairs
# ----------------------------------------------------------------------------

# Tighter than Liberty's 2.5 ns and 300 fF, so that a net that the
# estimate puts near the limit stays under it once routed. On r11, 83 flop
# and gate outputs were over 300 fF after routing (up to 500 fF) and 188
# pins over 2.5 ns of slew, all of them inside the limits at global route.
# The sign-off holds the chip to Liberty's limits; these stay in the flow.
set_max_transition 1.2 [current_design]
set_max_capacitance 0.2 [current_design]
set_max_fanout 8 [current_design]
