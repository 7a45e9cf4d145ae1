# ============================================================================
# chip_views.tcl
# Chip abstract, netlists and pad-to-lead list
# ============================================================================

# Run as: openroad -no_init -exit scripts/handoff/chip_views.tcl, with
# VIEWS_ODB (final database), VIEWS_LIBS (typical Liberty files) and
# VIEWS_OUT (hand-off folder) set.

foreach name {VIEWS_ODB VIEWS_LIBS VIEWS_OUT} {
  if { ![info exists ::env($name)] } {
    puts "chip_views: $name is not set"
    exit 1
  }
}

# Package: 80-lead QFP, 20 leads a side at the bond pads' 100 um pitch
set lead_pitch   100.0
set leads_a_side 20
set first_lead   {west 1 south 21 east 41 north 61}

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)

set block  [ord::get_db_block]
set design [$block getName]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

proc um { value } {
  format %.3f [expr {double($value) / $::units}]
}

# ----------------------------------------------------------------------------
# Bond pads and leads
# ----------------------------------------------------------------------------

# A pad's side is the die edge nearest its centre, and its lead follows from
# its centre along that edge. West leads run downwards and north leads
# westwards, because leads count anticlockwise from the top of the west side.
proc lead_of { box } {
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edges [list \
    west  [expr {$x - $::die_x0}] \
    east  [expr {$::die_x1 - $x}] \
    south [expr {$y - $::die_y0}] \
    north [expr {$::die_y1 - $y}]]
  set side west
  set nearest [lindex $edges 1]
  foreach {name distance} $edges {
    if { $distance < $nearest } {
      set side $name
      set nearest $distance
    }
  }

  if { $side eq "west" || $side eq "east" } {
    set along  [expr {$y - ($::die_y0 + $::die_y1) / 2.0}]
  } else {
    set along  [expr {$x - ($::die_x0 + $::die_x1) / 2.0}]
  }
  set position [expr {$along / ($::lead_pitch * $::units) + ($::leads_a_side - 1) / 2.0}]
  set slot [expr {round($position)}]
  if { abs($position - $slot) > 0.01 || $slot < 0 || $slot >= $::leads_a_side } {
    error "pad at [um $x] [um $y] um is off the lead grid of the $side side"
  }
  if { $side eq "west" || $side eq "north" } {
    set slot [expr {$::leads_a_side - 1 - $slot}]
  }
  list $side [expr {[dict get $::first_lead $side] + $slot}]
}

set bond_pads {}
set pad_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "COVER" && [$master findMTerm pad] ne "NULL" } {
    lappend bond_pads $inst
  } elseif { [string match PAD* $type] && $type ne "PAD_SPACER" } {
    lappend pad_cells $inst
  }
}

foreach inst $pad_cells {
  lassign [lead_of [$inst getBBox]] side lead
  if { [info exists pad_at($lead)] } {
    error "pads [$pad_at($lead) getName] and [$inst getName] share lead $lead"
  }
  set pad_at($lead) $inst
}

foreach inst $bond_pads {
  lassign [lead_of [$inst getBBox]] side lead
  if { [info exists bond_at($lead)] } {
    error "bond pads [$bond_at($lead) getName] and [$inst getName] share lead $lead"
  }
  if { ![info exists pad_at($lead)] } {
    error "bond pad [$inst getName] at lead $lead has no pad cell"
  }
  set net [[$inst findITerm pad] getNet]
  if { $net eq "NULL" } {
    error "bond pad [$inst getName] at lead $lead is not connected"
  }
  set bond_at($lead) $inst
  set side_of($lead) $side
  set net_of($lead) [$net getName]
}

foreach lead [array names pad_at] {
  if { ![info exists bond_at($lead)] } {
    error "pad [$pad_at($lead) getName] at lead $lead has no bond pad"
  }
}

# ----------------------------------------------------------------------------
# Pad-to-lead list
# ----------------------------------------------------------------------------

set list_file [file join $::env(VIEWS_OUT) ${design}_leads.csv]
set out [open $list_file w]
puts $out "lead,side,net,pad_instance,pad_cell,bond_pad"
for {set lead 1} {$lead <= 4 * $leads_a_side} {incr lead} {
  if { [info exists pad_at($lead)] } {
    set pad $pad_at($lead)
    puts $out [join [list $lead $side_of($lead) $net_of($lead) [$pad getName] \
      [[$pad getMaster] getName] [$bond_at($lead) getName]] ,]
  } else {
    foreach {side first} $first_lead {
      if { $lead >= $first && $lead < $first + $leads_a_side } {
        break
      }
    }
    puts $out "$lead,$side,unused,,,"
  }
}
close $out
puts "chip_views: $list_file ([llength $pad_cells] pads, [llength $bond_pads] bond pads)"

# ----------------------------------------------------------------------------
# Abstract: outline, bond-pad pins, obstructions
# ----------------------------------------------------------------------------

# Every bond pad is a pin on TopMetal2, named by its net, so supply nets get
# one port for each of their pads.
set pin_names {}
foreach lead [lsort -integer [array names bond_at]] {
  set net_name $net_of($lead)
  if { [lsearch -exact $pin_names $net_name] < 0 } {
    lappend pin_names $net_name
  }
  lappend ports($net_name) [$bond_at($lead) getBBox]
  set cell_of($net_name) [[$pad_at($lead) getMaster] getName]
}

# Lanes pass the analog pad cell straight to the PHY, so they are analog pins
proc pin_header { net_name pad_cell } {
  set bterm [$::block findBTerm $net_name]
  set use [[$::block findNet $net_name] getSigType]
  if { $use eq "SIGNAL" && [string match *Analog $pad_cell] } {
    set use ANALOG
  }
  if { $use in {POWER GROUND} || $bterm eq "NULL" } {
    set direction INOUT
  } else {
    set direction [$bterm getIoType]
  }
  list $direction $use
}

set top_layer TopMetal2
set lef_file [file join $::env(VIEWS_OUT) ${design}.lef]
set out [open $lef_file w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out ""
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN [um [expr {-$die_x0}]] [um [expr {-$die_y0}]] ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  SIZE [um [expr {$die_x1 - $die_x0}]] BY [um [expr {$die_y1 - $die_y0}]] ;"
foreach net_name $pin_names {
  lassign [pin_header $net_name $cell_of($net_name)] direction use
  puts $out "  PIN $net_name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  foreach box $ports($net_name) {
    puts $out "    PORT"
    puts $out "      LAYER $top_layer ;"
    puts $out "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
    puts $out "    END"
  }
  puts $out "  END $net_name"
}

# Every layer below the pad layer is obstructed over the whole die. On the
# pad layer the obstruction is the die less the bond pads, cut into bands.
puts $out "  OBS"
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] ne "ROUTING" || [$layer getName] eq $top_layer } {
    continue
  }
  puts $out "    LAYER [$layer getName] ;"
  puts $out "      RECT [um $die_x0] [um $die_y0] [um $die_x1] [um $die_y1] ;"
}

set cuts [list $die_y0 $die_y1]
foreach inst $bond_pads {
  lappend cuts [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
set cuts [lsort -integer -unique $cuts]
set bands {}
for {set index 0} {$index < [llength $cuts] - 1} {incr index} {
  set y0 [lindex $cuts $index]
  set y1 [lindex $cuts [expr {$index + 1}]]
  set covered {}
  foreach inst $bond_pads {
    set box [$inst getBBox]
    if { [$box yMin] <= $y0 && [$box yMax] >= $y1 } {
      lappend covered [list [$box xMin] [$box xMax]]
    }
  }
  set free {}
  set x $die_x0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x0 x1
    if { $x0 > $x } {
      lappend free [list $x $x0]
    }
    set x [expr {max($x, $x1)}]
  }
  if { $x < $die_x1 } {
    lappend free [list $x $die_x1]
  }
  # Bands with the same openings merge into one rectangle each
  set last [lindex $bands end]
  if { [llength $bands] > 0 && [lindex $last 2] eq $free && [lindex $last 1] == $y0 } {
    set bands [lreplace $bands end end [list [lindex $last 0] $y1 $free]]
  } else {
    lappend bands [list $y0 $y1 $free]
  }
}
puts $out "    LAYER $top_layer ;"
set pieces 0
foreach band $bands {
  lassign $band y0 y1 free
  foreach span $free {
    lassign $span x0 x1
    puts $out "      RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
    incr pieces
  }
}
puts $out "  END"
puts $out "END $design"
puts $out ""
puts $out "END LIBRARY"
close $out
puts "chip_views: $lef_file ([llength $pin_names] pins, [llength $bond_pads] ports, $pieces $top_layer obstructions)"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Fill, taps, bond pads, corners and I/O filler are left out. The antenna
# diodes stay, unlike in the flow's final netlist, because the SPEF holds
# their pins and its RC networks break where a pin is missing.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_WELLTAP ENDCAP*}
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set physical 0
    foreach pattern $physical_types {
      if { [string match $pattern $type] } {
        set physical 1
      }
    }
    if { !$physical && [get_lib_cells -quiet */[$master getName]] eq "" } {
      set physical 1
      foreach mterm [$master getMTerms] {
        if { [$mterm getSigType] ni {POWER GROUND} } {
          set physical 0
        }
      }
    }
    if { $physical } {
      lappend physical_only [$master getName]
    }
  }
}

set logical [file join $::env(VIEWS_OUT) ${design}.v]
write_verilog -remove_cells $physical_only $logical
set powered [file join $::env(VIEWS_OUT) ${design}_pg.v]
write_verilog -include_pwr_gnd -remove_cells $physical_only $powered
puts "chip_views: $logical, $powered ([llength $physical_only] physical-only masters left out)"
