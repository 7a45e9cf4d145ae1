# ============================================================================
# held_drive.tcl
# Slew and capacitance of the nets that the design repair does not see
# ============================================================================
# repair_design (flow/eco.tcl, func step) leaves two kinds of net alone:
# - a net whose driver the case analysis of the mode holds at 0 or 1, such
#   as the scan enable and the test-mode holds, since no transition is
#   timed on it;
# - a net driven by the core-side pin of an input pad (sg13g2_IOPadIn, pin
#   p2c), since the repair does not buffer a pad's own pin.
# Both are held to the same Liberty limits as every other pin in the
# sign-off: each pin's max_transition and each driver's max_capacitance,
# or the library's default_max_transition and default_max_capacitance
# where the pin has none (1.2 ns and 300 fF for p2c in the sg13g2_io
# Liberty).
#
# ::held_drive_buffers reads the slew and capacitance checks of every such
# net from the timer at the given scene. The caller sets no design-wide
# set_max_transition or set_max_capacitance before it, so that the limits
# read are Liberty's alone. Where a pin of the net is over
# its limit less margin_pct percent, one sg13g2_buf_16 goes in at the
# driver and takes over every load of the net, so that the driver sees only
# the short wire to that buffer and the buffer, whose own limits are far
# larger, drives the rest. The caller legalizes the new cells and routes
# the changed nets. With report_only set, the nets are listed and nothing
# is changed. Returns the number of nets over the limit less the margin.

# The held nets of the loaded mode, as a list of {net driver} timer
# objects. It stops if the mode holds no driver constant or no input pad
# drives the core, since then the reading cannot be right for this chip.
proc ::held_drive_nets { } {
  set nets {}
  set constants 0
  set pads 0
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    set pad [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_IOPadIn"
                   && [get_property $pin lib_pin_name] eq "p2c"}]
    set value [sta::pin_sim_logic_value $pin]
    set held [expr {$value eq "0" || $value eq "1"}]
    if { !$pad && !$held } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net eq "" } {
      continue
    }
    incr constants $held
    incr pads $pad
    lappend nets [list $net $pin]
  }
  if { $constants == 0 || $pads == 0 } {
    utl::error FLW 99 "held_drive: $constants drivers held constant and $pads input pads found"
  }
  puts "held_drive: [llength $nets] nets: $constants drivers held constant, $pads input pads"
  return $nets
}

# The pins of one net over their limit less the margin, at one scene, as a
# list of {pin check limit value}, from report_check_types
proc ::held_drive_over { net scene keep } {
  set over {}
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -net $net -scenes $scene \
    -max_count 100000 -digits 6
  set text [sta::redirect_string_end]
  set check ""
  set rows 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+} $line] } {
      continue
    }
    if { $line eq "max slew" } {
      set check slew
    } elseif { $line eq "max capacitance" } {
      set check capacitance
    } elseif { [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)( \(VIOLATED\)| \(MET\))?$} $line -> pin limit value slack]
               && [string is double -strict $limit] && [string is double -strict $value]
               && $check ne "" } {
      if { $check eq "slew" } {
        incr rows
      }
      if { $value > $limit * $keep } {
        lappend over [list $pin $check $limit $value]
      }
    } else {
      utl::error FLW 100 "held_drive: unread line of report_check_types for [get_full_name $net]: '$line'"
    }
  }
  # Every such net has a driver, so the timer must give a slew row; none
  # means the net was not checked, which is not a pass
  if { $rows == 0 } {
    utl::error FLW 103 "held_drive: report_check_types gives no slew of net [get_full_name $net] at $scene"
  }
  return $over
}

proc ::held_drive_buffers { scene margin_pct prefix {report_only 0} } {
  set keep [expr {1.0 - $margin_pct / 100.0}]
  set found 0
  set mends {}
  foreach item [::held_drive_nets] {
    lassign $item net driver
    set over [::held_drive_over $net $scene $keep]
    if { [llength $over] == 0 } {
      continue
    }
    incr found
    foreach row $over {
      lassign $row pin check limit value
      puts [format "%s: net %s (driver %s): %s %s %.4f against %.4f less %s%%" \
        $prefix [get_full_name $net] [get_full_name $driver] $pin $check $value $limit $margin_pct]
    }
    lappend mends [list $net $driver]
  }
  if { $report_only } {
    puts "$prefix: $found held nets over their limits less $margin_pct% at $scene"
    return $found
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach mend $mends {
    lassign $mend net driver
    set name [get_full_name $net]
    set loads {}
    foreach load [get_pins -of_objects $net] {
      if { $load ne $driver } {
        lappend loads $load
      }
    }
    if { [llength $loads] == 0 } {
      utl::error FLW 101 "held_drive: net $name is over its limits with no load pin"
    }
    set iterm [sta::sta_to_db_pin $driver]
    if { $iterm eq "" || $iterm == "NULL" } {
      utl::error FLW 102 "held_drive: no database pin for [get_full_name $driver]"
    }
    set box [$iterm getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins $loads -location $location \
      -buffer_name ${prefix}_heldbuf_$count -net_name ${prefix}_heldnet_$count
    puts [format "%s: %s buffered at its driver %s (%.1f %.1f), %d loads moved" \
      $prefix $name [get_full_name $driver] {*}$location [llength $loads]]
    incr count
  }
  puts "$prefix: $found held nets over their limits less $margin_pct% at $scene, $count buffers"
  return $found
}
