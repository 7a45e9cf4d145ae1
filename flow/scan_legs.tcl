# ============================================================================
# scan_legs.tcl
# Shift-mode balance of the scan clock legs, on the tree database
# ============================================================================

# flow/clock_trunk.tcl gives each receive and SPI clock mux a chain of
# scan_leg_cells delay cells on its scan_clk input (A1), a count fixed
# before the trees exist. On r20 (slow corner, the sign-off's SPEF) the
# registers behind g_rx_mux[3] were clocked at a mean of 5.08 ns in the
# shift mode against 3.87 ns for all registers, and the latest at 5.34 ns,
# over the clocks check's 1.2 ns from the mean (3% of the 40 ns scan
# period): its last delay cell sat 330 um from the mux and took 1.29 ns,
# and the leg's three cells 2.7 ns. The registers behind g_rx_mux[1] stood
# 0.74 ns late. The other legs were within 0.4 ns.
#
# ::balance_scan_legs runs in the shift mode with propagated clocks and
# placement parasitics. For each leg it finds the registers whose clock
# passes its mux, by tracing each register clock pin back through buffers,
# inverters and clock gates, and takes their mean arrival (max, rise) against
# the mean of every register. A leg that is late by more than half of what
# a cell is worth loses its last cell, one a round, until none is (see
# ::balance_scan_legs). Legs are never given
# cells here: none was early by a cell's delay on r20. The func mode does
# not use these cells (every mux selects its func clock on A0).

# The clock-path input of each cell that a clock passes
proc ::scan_leg_clock_input { inst } {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] ||
       [string match sg13g2_dlygate* $master] } {
    return [$inst findITerm A]
  }
  if { [string match sg13g2_*lgcp_* $master] } {
    return [$inst findITerm CLK]
  }
  return "NULL"
}

# The mux that a clock net comes from: the instance name of a trunk mux,
# "-" when the trace ends elsewhere (a port or another cell)
proc ::scan_leg_mux_of { net } {
  global scan_leg_net_mux
  set seen {}
  set found "-"
  for { set k 0 } { $k < 64 } { incr k } {
    set name [$net getName]
    if { [info exists scan_leg_net_mux($name)] } {
      set found $scan_leg_net_mux($name)
      break
    }
    lappend seen $name
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { [string match *u_clkrst/*_mux/u_mux [::scan_leg_name [$inst getName]]] } {
      set found [$inst getName]
      break
    }
    set input [::scan_leg_clock_input $inst]
    if { $input eq "NULL" || [$input getNet] eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  foreach name $seen {
    set scan_leg_net_mux($name) $found
  }
  return $found
}

# The database escapes '/' and '[' in flattened names; the timer does not
proc ::scan_leg_name { name } {
  return [string map {"\\" ""} $name]
}

proc ::scan_leg_arrival { iterm } {
  set name "[::scan_leg_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    utl::error FLW 311 "scan_legs: no timing pin $name"
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || $arrival > 1e6 || $arrival < -1e6 } {
    return ""
  }
  return $arrival
}

# Means by leg: dict mux -> {count sum}, and the overall {count sum}
proc ::scan_leg_means { } {
  global scan_leg_net_mux
  array unset scan_leg_net_mux
  set legs [dict create]
  set count 0
  set sum 0.0
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      continue
    }
    set arrival [::scan_leg_arrival $iterm]
    if { $arrival eq "" } {
      incr unclocked
      continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    set mux [::scan_leg_mux_of [$iterm getNet]]
    if { ![dict exists $legs $mux] } {
      dict set legs $mux {0 0.0}
    }
    lassign [dict get $legs $mux] n s
    dict set legs $mux [list [expr {$n + 1}] [expr {$s + $arrival}]]
  }
  if { $count == 0 } {
    utl::error FLW 312 "scan_legs: no register clock pin has an arrival in the shift mode"
  }
  return [list $legs [list $count $sum] $unclocked]
}

# The delay cells of a mux's scan leg, from upstream to the mux. The trace
# passes the buffers that the repairs put on the leg: the func mode does
# not time it as a clock, and on r20's tree database the SPI leg's last
# cell had become a buffer, sg13g2_buf_4, behind two wire buffers.
proc ::scan_leg_chain { mux } {
  set chain {}
  set net [[$mux findITerm A1] getNet]
  for { set k 0 } { $k < 32 && $net ne "NULL" } { incr k } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || $driver eq "" } {
      break
    }
    set inst [$driver getInst]
    if { [string match scan_leg*_delay* [$inst getName]] } {
      set chain [linsert $chain 0 $inst]
    } elseif { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}

# Takes the last delay cell of a mux's scan leg out; its upstream net
# drives the mux (and any other load of the cell's output) from then on
proc ::scan_leg_remove_last { mux } {
  set chain [::scan_leg_chain $mux]
  set cell [lindex $chain end]
  set source [[$cell findITerm A] getNet]
  set out [[$cell findITerm X] getNet]
  set loads {}
  foreach iterm [$out getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }
  odb::dbInst_destroy $cell
  if { [llength [$out getITerms]] != 0 } {
    utl::error FLW 315 "scan_legs: [$out getName] keeps [llength [$out getITerms]] pins after its cell went"
  }
  odb::dbNet_destroy $out
  foreach iterm $loads {
    $iterm connect $source
  }
}

# One cell at most per leg and round, timed again between rounds. A leg
# loses a cell while it is later than the mean by more than half of what
# a cell is worth there: at first the leg's mean cell delay, then what the
# last removal gained. The last cell drives the long wire to the mux, so
# removing it gains less than the mean (r20's tree database: 0.61 ns
# against a mean of 0.79 ns on g_rx_mux[3]).
proc ::balance_scan_legs { } {
  set block [ord::get_db_block]
  set removed 0
  set worth [dict create]
  set last_late [dict create]
  for { set round 1 } { $round <= 8 } { incr round } {
    lassign [::scan_leg_means] legs all unclocked
    lassign $all count sum
    set mean [expr {$sum / $count}]
    puts [format "scan_legs: round %d: %d register clock pins, mean arrival %.3f ns (%d without a shift-mode arrival)" \
            $round $count $mean $unclocked]
    set changed 0
    foreach mux_name [lsort [dict keys $legs]] {
      lassign [dict get $legs $mux_name] n s
      set leg_mean [expr {$s / $n}]
      set late [expr {$leg_mean - $mean}]
      if { $mux_name eq "-" } {
        puts [format "scan_legs: round %d: %5d registers traced to no mux, mean %.3f ns (%+.3f)" $round $n $leg_mean $late]
        continue
      }
      set shown [::scan_leg_name $mux_name]
      set mux [$block findInst $mux_name]
      set chain [::scan_leg_chain $mux]
      set cells [llength $chain]
      if { $cells > 0 && ![dict exists $worth $mux_name] } {
        set a_in [::scan_leg_arrival [[lindex $chain 0] findITerm A]]
        set a_out [::scan_leg_arrival [[lindex $chain end] findITerm X]]
        if { $a_in eq "" || $a_out eq "" } {
          utl::error FLW 313 "scan_legs: no shift-mode arrival on the scan leg of $shown"
        }
        dict set worth $mux_name [expr {($a_out - $a_in) / $cells}]
      } elseif { [dict exists $last_late $mux_name] } {
        dict set worth $mux_name [expr {[dict get $last_late $mux_name] - $late}]
        dict unset last_late $mux_name
      }
      set cell_ns [expr {[dict exists $worth $mux_name] ? [dict get $worth $mux_name] : 0.0}]
      set action "kept"
      if { $cells > 0 && $cell_ns > 0 && $late > $cell_ns / 2 } {
        ::scan_leg_remove_last $mux
        dict set last_late $mux_name $late
        incr removed
        incr changed
        set action "one removed"
      }
      puts [format "scan_legs: round %d: %-40s %5d registers, mean %.3f ns (%+.3f), %d delay cells (%.3f ns each), %s" \
              $round $shown $n $leg_mean $late $cells $cell_ns $action]
    }
    if { $changed == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  return $removed
}

# Reports the leg means again (after a change), for the log
proc ::report_scan_legs { tag } {
  lassign [::scan_leg_means] legs all unclocked
  lassign $all count sum
  set mean [expr {$sum / $count}]
  puts [format "scan_legs: %s: mean arrival %.3f ns over %d register clock pins" $tag $mean $count]
  foreach mux_name [lsort [dict keys $legs]] {
    lassign [dict get $legs $mux_name] n s
    puts [format "scan_legs: %s: %-40s %5d registers, mean %.3f ns (%+.3f)" $tag [::scan_leg_name $mux_name] $n [expr {$s / $n}] [expr {$s / $n - $mean}]]
  }
}
