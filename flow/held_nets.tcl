# ============================================================================
# held_nets.tcl
# Design repair of the nets that the case analysis holds constant
# ============================================================================
# repair_design (flow/eco.tcl, func step) leaves alone every net whose
# driver the case analysis of the mode holds at 0 or 1, such as the scan
# enable and the test-mode holds, since no transition is timed on it. The
# sign-off holds those nets to the same Liberty limits as every other pin:
# each pin's max_transition and each driver's max_capacitance, or the
# library's default_max_transition and default_max_capacitance where the
# pin has none (1.2 ns and 300 fF for the core-side pin p2c of an input pad
# in the sg13g2_io Liberty).
#
# ::held_repair lists every held net, and every net driven by an input
# pad, with a pin over its limit less the margin, from the timer's slew and
# capacitance checks at the given scene. If there is one, it lifts each
# set_case_analysis of the loaded constraints, runs repair_design again
# with the same margins, so that the held nets are repaired like every
# other net, puts the case analysis back as it was, and lists the nets
# again. The caller sets the design-wide slew and capacitance limits that
# the repair is to use (Liberty's alone in the ECO) and legalizes and
# routes what the repair changed. ::held_nets_over only lists them.

# The held nets of the loaded mode, as a list of {net driver} timer
# objects. It stops if the mode holds no driver constant or no input pad
# drives the core, since then the reading cannot be right for this chip.
proc ::held_nets { } {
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
    utl::error FLW 99 "held_nets: $constants drivers held constant and $pads input pads found"
  }
  puts "held_nets: [llength $nets] nets: $constants drivers held constant, $pads input pads"
  return $nets
}

# The pins of one net over their limit less the margin, at one scene, as a
# list of {pin check limit value}, from report_check_types
proc ::held_net_over { net scene keep } {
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
      utl::error FLW 100 "held_nets: unread line of report_check_types for [get_full_name $net]: '$line'"
    }
  }
  # Every such net has a driver, so the timer must give a slew row; none
  # means the net was not checked, which is not a pass: it is listed as
  # over its limit
  if { $rows == 0 } {
    utl::warn FLW 103 "held_nets: report_check_types gives no slew of net [get_full_name $net] at $scene"
    lappend over [list "(no slew row)" slew 0 0]
  }
  return $over
}

# The held nets over their limits less margin_pct percent at the scene,
# each listed with its pins; returns their number
proc ::held_nets_over { scene margin_pct prefix } {
  set keep [expr {1.0 - $margin_pct / 100.0}]
  set found 0
  foreach item [::held_nets] {
    lassign $item net driver
    set over [::held_net_over $net $scene $keep]
    if { [llength $over] == 0 } {
      continue
    }
    incr found
    foreach row $over {
      lassign $row pin check limit value
      puts [format "%s: net %s (driver %s): %s %s %.4f against %.4f less %s%%" \
        $prefix [get_full_name $net] [get_full_name $driver] $pin $check $value $limit $margin_pct]
    }
  }
  puts "$prefix: $found held nets over their limits less $margin_pct% at $scene"
  return $found
}

# The set_case_analysis commands of the loaded constraints, as written by
# write_sdc
proc ::held_case_commands { } {
  set file [file tempfile path held_case.sdc]
  close $file
  write_sdc $path
  set commands {}
  set f [open $path]
  while { [gets $f line] >= 0 } {
    if { [regexp {^set_case_analysis\s+(\S+)\s+(.+)$} [string trim $line] -> value objects] } {
      lappend commands [list $value $objects]
    }
  }
  close $f
  file delete $path
  return $commands
}

source [file join [file dirname [info script]] rsz_retry.tcl]

proc ::held_repair { scene margin_pct prefix } {
  set before [::held_nets_over $scene $margin_pct $prefix]
  if { $before == 0 } {
    return 0
  }
  set commands [::held_case_commands]
  if { [llength $commands] == 0 } {
    utl::error FLW 104 "held_nets: $before held nets, but write_sdc gives no set_case_analysis"
  }
  foreach command $commands {
    lassign $command value objects
    puts "$prefix: case analysis lifted: set_case_analysis $value $objects"
    eval unset_case_analysis $objects
  }
  ::rsz_retry repair_design -verbose -slew_margin $margin_pct -cap_margin $margin_pct
  foreach command $commands {
    lassign $command value objects
    eval set_case_analysis $value $objects
  }
  set after [::held_nets_over $scene $margin_pct $prefix]
  puts "$prefix: held nets over their limits less $margin_pct%: $before before the repair, $after after it"
  return $after
}
