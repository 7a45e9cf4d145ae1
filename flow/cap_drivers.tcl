# Drivers sized up where the extracted load stays above the kit's Liberty
# max_capacitance, less a margin, after the timing ECO's design repair
# (flow/eco.tcl, func step).
#
# Why: on r22 the sign-off's electrical item failed on one register output,
# key_addr_q[3]/Q of the ring-0 table (sg13g2_sdfrbpq_1, Liberty limit
# 300 fF), at 301.6 fF, of which 292.6 fF is the routed wire to a buffer
# about 770 um away. The ECO's design repair, run with its capacitance
# margin of 10% on the routed database with the ECO's own SPEF read, counted
# the net among its 5 capacitance violations and left it unchanged (a
# scratch repair_design on r22's routed database did the same). Why the
# repair leaves it was not traced. r20's routed chip kept another register
# output at 330 fF after the same repair. sg13g2_sdfrbpq_2 has the same
# pins and a Q limit of 600 fF.
#
# What: every net whose total capacitance at the given scene, from the
# parasitics that are loaded (the ECO's extraction), exceeds its driver's
# Liberty limit less margin_pct percent, and whose driver is a standard cell
# of a family <name>_<drive>, gets the smallest larger drive of that family
# whose limit less the margin holds the load and which is not a dont-use
# cell. A driver with no such size is listed and left; the sign-off's
# electrical item then fails on it. The ECO legalizes and routes the
# resized cells again like every other change of its repairs.

# Liberty max_capacitance of every output pin of the cells in lib_file, in
# pF, as a dict "cell/pin" -> limit; a pin without its own value takes the
# library's default_max_capacitance. Only a cell's own pins are read: the
# pins of a group inside the cell (the scan cells' test_cell) are not, nor
# those inside a bus or bundle (the standard cells have none).
proc ::cap_liberty_limits { lib_file } {
  set limits [dict create]
  set default ""
  set cell ""
  set pin ""
  set dir ""
  set pin_limit ""
  set depth 0
  set cell_depth -1
  set pin_depth -1
  set f [open $lib_file]
  while { [gets $f line] >= 0 } {
    set line [string trim $line]
    if { [regexp {^default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> v] } {
      set default $v
    } elseif { [regexp {^cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set cell $name
      set cell_depth $depth
    } elseif { $pin_depth < 0 && $depth == $cell_depth + 1 && [regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set pin $name
      set dir ""
      set pin_limit ""
      set pin_depth $depth
    } elseif { $pin_depth >= 0 && [regexp {^direction\s*:\s*"?(\w+)"?} $line -> v] } {
      set dir $v
    } elseif { $pin_depth >= 0 && [regexp {^max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> v] } {
      set pin_limit $v
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if { $pin_depth >= 0 && $depth <= $pin_depth } {
      if { $dir eq "output" } {
        if { $pin_limit eq "" } {
          set pin_limit $default
        }
        if { $pin_limit eq "" } {
          utl::error FLW 96 "cap_drivers: $lib_file gives no max_capacitance for $cell/$pin"
        }
        dict set limits $cell/$pin $pin_limit
      }
      set pin_depth -1
    }
  }
  close $f
  if { [dict size $limits] == 0 } {
    utl::error FLW 97 "cap_drivers: no output pin read from $lib_file"
  }
  return $limits
}

# True where master matches one of the dont-use patterns
proc ::cap_dont_use { master patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# Size up the drivers as above. Returns the number of cells resized; the
# drivers left over their limit are listed with a warning.
proc ::cap_upsize_drivers { lib_file scene margin_pct } {
  set limits [::cap_liberty_limits $lib_file]
  set keep [expr {1.0 - $margin_pct / 100.0}]
  # The smallest limit less the margin, to pass over the other nets quickly
  set floor 1e9
  dict for {key limit} $limits {
    set floor [expr {min($floor, $limit * $keep)}]
  }
  set db [ord::get_db]
  set scene_obj [sta::find_scene $scene]
  set resized 0
  set left 0
  set checked 0
  foreach net [get_nets -hierarchical *] {
    # Net_capacitance is in farads, the Liberty limits in pF
    set load [expr {[sta::Net_capacitance $net $scene_obj max] * 1e12}]
    if { $load <= $floor } {
      continue
    }
    incr checked
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      set port [get_property $pin lib_pin_name]
      if { ![dict exists $limits $master/$port] } {
        continue
      }
      set limit [dict get $limits $master/$port]
      if { $load <= $limit * $keep } {
        continue
      }
      set choice ""
      if { [regexp {^(.+)_([0-9]+)$} $master -> family drive] } {
        set best ""
        foreach key [dict keys $limits "${family}_*/$port"] {
          set other [lindex [split $key /] 0]
          if { ![regexp "^[string map {. \\.} $family]_(\[0-9\]+)\$" $other -> other_drive]
               || $other_drive <= $drive
               || [dict get $limits $key] * $keep < $load
               || [$db findMaster $other] eq "NULL"
               || [::cap_dont_use $other $::env(DONT_USE_CELLS)] } {
            continue
          }
          if { $best eq "" || $other_drive < $best } {
            set best $other_drive
            set choice $other
          }
        }
      }
      set name [get_full_name $inst]
      set load_ff [format %.1f [expr {$load * 1000}]]
      set limit_ff [format %.0f [expr {$limit * 1000}]]
      if { $choice eq "" } {
        utl::warn FLW 98 "cap_drivers: $name/$port ($master) drives $load_ff fF against $limit_ff fF and has no larger size"
        incr left
        continue
      }
      puts "cap_drivers: $name/$port $master -> $choice ($load_ff fF, limit $limit_ff fF less $margin_pct%)"
      replace_cell $inst $choice
      incr resized
    }
  }
  puts "cap_drivers: $checked nets over [format %.0f [expr {$floor * 1000}]] fF read at $scene, $resized drivers resized, $left left"
  return $resized
}

# SRAM outputs whose extracted load stays above their limit less a margin
# get a buffer at the pin.
#
# The SRAM views that the flow reads give each output's max_capacitance as
# "6.4e-14", a value in farads in a library whose unit is the pF, so the
# flow's timer reads a limit of 6.4e-14 pF on every SRAM output, which no
# repair can meet; the sign-off holds them to 64 fF (QBOX_SRAM_OUT_CAP_FF).
# An SRAM cannot be sized up, and the ECO's design repair plans its buffers
# on its own estimate of the wire, which can lie below the routed load.
# Every output pin of an instance whose master matches RM_IHPSG13_*, on a
# signal net whose load at the given scene (the loaded parasitics) exceeds
# limit_ff less margin_pct percent, gets one buffer_cell at the pin
# (named from qbox_sramout_ and qbox_sramout_net_, with the number that
# insert_buffer appends to keep names unique) that
# takes over every load of the net; the legalizer places it in the rows
# outside the halo. Returns the number of buffers; the ECO legalizes and
# routes them like every other change of its repairs.
proc ::cap_buffer_sram_outputs { scene limit_ff margin_pct buffer_cell } {
  set block [ord::get_db_block]
  set scene_obj [sta::find_scene $scene]
  set keep [expr {1.0 - $margin_pct / 100.0}]
  set buffers 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { ![string match RM_IHPSG13_* $master] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] ne "OUTPUT" } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      set pin [get_pins -quiet $name]
      if { [llength $pin] != 1 } {
        utl::error FLW 333 "cap_drivers: SRAM output pin $name not found in the timer"
      }
      incr checked
      set sta_net [get_nets -of_objects $pin]
      set load_ff [expr {[sta::Net_capacitance $sta_net $scene_obj max] * 1e15}]
      if { $load_ff <= $limit_ff * $keep } {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set n 0
      while { [$block findInst "qbox_sramout_$n"] ne "NULL" || [$block findNet "qbox_sramout_net_$n"] ne "NULL" } {
        incr n
      }
      insert_buffer -net [get_full_name $sta_net] -buffer_cell $buffer_cell -location [list $x $y] \
        -buffer_name qbox_sramout_$n -net_name qbox_sramout_net_$n
      puts "cap_drivers: $name drives [format %.1f $load_ff] fF against $limit_ff fF less $margin_pct%; $buffer_cell inserted at the pin"
      incr buffers
    }
  }
  if { $checked == 0 } {
    utl::error FLW 334 "cap_drivers: no SRAM output pin found"
  }
  puts "cap_drivers: $checked SRAM output pins read at $scene, $buffers buffers inserted"
  return $buffers
}
