# Not in the build or CI: the antenna step after the finish stage (make
# eco-antenna before make gds, QBOX_ECO_STEP = antenna of flow/eco.tcl, with
# QBOX_ANTENNA_PIN_UM = 0.3 and QBOX_ANTENNA_BLOCK_UM = 50), which reads the
# gate list of scripts/check_antenna_gds.py --gates; it runs at a27f057.
# ============================================================================
# antenna_gates.tcl
# Diodes beside the gates that the GDS antenna check lists
# ============================================================================
# The strict antenna deck (scripts/check_antenna_gds.py --gates) writes the
# centre of each gate it lists, in um. ::antenna_gate_diodes finds the
# instance under each centre and the input pins whose shapes lie nearest
# to it:
# - in a standard cell, the signal input (or inputs, within
#   QBOX_ANTENNA_PIN_UM of the nearest) whose pin box is nearest to the
#   gate; a diode goes on the cell itself, for the legalizer to place beside
#   it;
# - in a hardened block, every signal input whose pin box lies within
#   QBOX_ANTENNA_BLOCK_UM of the gate (an SRAM's input gates stand tens of
#   um inside it from the pin) and whose net has
#   no diode within QBOX_DIODE_BLOCK_UM of the pin; a diode goes outside the
#   block's halo straight out from the pin (as flow/macro_diodes.tcl places
#   one). A pin that has such a diode is listed and left.
# Each diode is an sg13g2_antennanp named qbox_adiode_<n>, never reused. A
# pin on a special net, and a gate under no instance or with no input pin
# near it, is listed and left; the GDS check of the sealed layout judges
# the result. The caller legalizes and routes.

source [file join [file dirname [info script]] macro_diodes.tcl]

namespace eval ::qbox_antenna_gates {
  variable master_name sg13g2_antennanp
  variable prefix      qbox_adiode_
}

# Distance (dbu) from a point to a box, 0 inside it
proc ::qbox_antenna_gates::to_box { x y box } {
  set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
  set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
  return [expr {hypot($dx, $dy)}]
}

# The nearest diode on a pin's net within QBOX_DIODE_BLOCK_UM, as
# {name distance_um}, or an empty list
proc ::qbox_antenna_gates::diode_beside { iterm } {
  variable master_name
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  foreach other [[$iterm getNet] getITerms] {
    set cell [$other getInst]
    if { [[$cell getMaster] getName] ne $master_name } {
      continue
    }
    set b [$cell getBBox]
    set d [expr {(abs(([$b xMin] + [$b xMax]) / 2 - $x) + abs(([$b yMin] + [$b yMax]) / 2 - $y)) / double($dbu)}]
    if { $d <= $::env(QBOX_DIODE_BLOCK_UM) && ($best eq {} || $d < [lindex $best 1]) } {
      set best [list [$cell getName] [format %.1f $d]]
    }
  }
  return $best
}

proc ::qbox_antenna_gates::read_gates { file } {
  if { ![file readable $file] } {
    utl::error FLW 328 "antenna_gates: no gate list $file"
  }
  set handle [open $file]
  set gates {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [llength $line] != 2 || ![string is double -strict [lindex $line 0]]
         || ![string is double -strict [lindex $line 1]] } {
      close $handle
      utl::error FLW 329 "antenna_gates: line '$line' of $file is not 'x y'"
    }
    lappend gates $line
  }
  close $handle
  return $gates
}

proc ::antenna_gate_diodes { file } {
  variable ::qbox_antenna_gates::prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::qbox_antenna_gates::master_name]
  if { $master eq "NULL" } {
    utl::error FLW 321 "antenna_gates: no master $::qbox_antenna_gates::master_name"
  }
  set pin_tol [expr {$::env(QBOX_ANTENNA_PIN_UM) * $dbu}]
  set block_reach [expr {$::env(QBOX_ANTENNA_BLOCK_UM) * $dbu}]
  set gates [::qbox_antenna_gates::read_gates $file]

  # New names continue after the highest one in use
  set index 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [string first $prefix $name] == 0 } {
      set number [string range $name [string length $prefix] end]
      if { [string is digit -strict $number] && $number >= $index } {
        set index [expr {$number + 1}]
      }
    }
  }

  set chosen [dict create]
  set left 0
  foreach gate $gates {
    lassign $gate gx gy
    set x [expr {round($gx * $dbu)}]
    set y [expr {round($gy * $dbu)}]
    set under {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if { $x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax] } {
        lappend under $inst
      }
    }
    if { [llength $under] == 0 } {
      puts "antenna_gates: gate at $gx $gy um: no instance over it; left"
      incr left
      continue
    }
    set pins {}
    foreach inst $under {
      set is_block [[$inst getMaster] isBlock]
      set inputs {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial] } {
          continue
        }
        lappend inputs [list $iterm [::qbox_antenna_gates::to_box $x $y [$iterm getBBox]]]
      }
      if { [llength $inputs] == 0 } {
        continue
      }
      set inputs [lsort -real -index 1 $inputs]
      set nearest [lindex $inputs 0 1]
      foreach entry $inputs {
        lassign $entry iterm d
        if { ($is_block && $d <= $block_reach) || (!$is_block && $d <= $nearest + $pin_tol) } {
          lappend pins $iterm
        }
      }
    }
    if { [llength $pins] == 0 } {
      puts "antenna_gates: gate at $gx $gy um: no signal input near it in [lmap i $under {$i getName}]; left"
      incr left
      continue
    }
    foreach iterm $pins {
      set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set diode [::qbox_antenna_gates::diode_beside $iterm]
        if { $diode ne "" } {
          puts "antenna_gates: gate at $gx $gy um: $key has [lindex $diode 0] [lindex $diode 1] um away; left"
          continue
        }
      }
      if { ![dict exists $chosen $key] } {
        dict set chosen $key $iterm
        puts "antenna_gates: gate at $gx $gy um: $key (net [[$iterm getNet] getName])"
      }
    }
  }

  set added 0
  dict for {key iterm} $chosen {
    set inst [$iterm getInst]
    while { [$block findInst "$prefix$index"] ne "NULL" } {
      incr index
    }
    set diode [odb::dbInst_create $block $master "$prefix$index"]
    if { [[$inst getMaster] isBlock] } {
      set box [$iterm getBBox]
      set at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      lassign [::qbox_diodes::target block_input $at $inst $master] tx ty
    } else {
      lassign [$inst getLocation] tx ty
    }
    $diode setLocation $tx $ty
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr added
  }
  puts "antenna_gates: [llength $gates] gates listed, [dict size $chosen] input pins chosen, $added diodes added, $left gates left"
  return $added
}
