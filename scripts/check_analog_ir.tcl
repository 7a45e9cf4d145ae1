# ============================================================================
# check_analog_ir.tcl
# Static drop and current density of the PHY analog rails
# ============================================================================

# Run as: openroad -no_init -exit scripts/check_analog_ir.tcl
# ANALOG_ODB names the database; the default is the flow's final one.

set supply_v     1.2
set limit_pct    2.0
set macro_ma     30.0
set tech_lef     [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
set results      [expr {[info exists ::env(RESULTS_DIR)] ? $::env(RESULTS_DIR) : "build/flow/results/ihp-sg13g2/qbox_chip/base"}]
set odb_file     [expr {[info exists ::env(ANALOG_ODB)] ? $::env(ANALOG_ODB) : "$results/6_final.odb"}]

set failures 0
proc miss { message } {
  puts "MISS $message"
  incr ::failures
}

proc finish {} {
  if { $::failures > 0 } {
    puts "ANALOG IR FAIL ($::failures)"
    exit 1
  }
  puts "ANALOG IR PASS"
  exit 0
}

# ----------------------------------------------------------------------------
# Sheet and via resistance, DC current density
# ----------------------------------------------------------------------------

# Taken from the technology LEF as written: RESISTANCE RPERSQ (ohm/sq) and
# DCCURRENTDENSITY AVERAGE (mA/um) of routing layers, RESISTANCE (ohm) and
# DCCURRENTDENSITY AVERAGE (mA per cut) of cut layers.
if { ![file readable $tech_lef] } {
  miss "technology LEF $tech_lef not readable"
  finish
}
set section ""
set handle [open $tech_lef]
while { [gets $handle line] >= 0 } {
  set words [lsearch -all -inline -not -exact [regexp -all -inline {\S+} [lindex [split $line "#"] 0]] ";"]
  if { [llength $words] == 0 } {
    continue
  }
  set keyword [lindex $words 0]
  if { $section eq "" } {
    if { $keyword in {LAYER VIA VIARULE SITE MACRO PROPERTYDEFINITIONS UNITS NONDEFAULTRULE} } {
      set section [list $keyword [lindex $words 1]]
    }
    continue
  }
  lassign $section kind name
  if { $keyword eq "END" && ([lindex $words 1] eq $name || [lindex $words 1] eq $kind) } {
    set section ""
    continue
  }
  if { $kind ne "LAYER" } {
    continue
  }
  if { $keyword eq "RESISTANCE" } {
    set resistance($name) [lindex $words end]
  }
  if { $keyword eq "DCCURRENTDENSITY" && [lindex $words 1] eq "AVERAGE" } {
    set current_limit($name) [lindex $words 2]
  }
}
close $handle

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

if { ![file readable $odb_file] } {
  miss "database $odb_file not readable"
  finish
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set phys {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "phy_1000bx" } {
    lappend phys $inst
  }
}
if { [llength $phys] != 2 } {
  miss "found [llength $phys] PHY macros, not 2"
}

# ----------------------------------------------------------------------------
# Network of one rail
# ----------------------------------------------------------------------------

proc overlap { a b } {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set x0 [expr {max($ax0, $bx0)}]
  set y0 [expr {max($ay0, $by0)}]
  set x1 [expr {min($ax1, $bx1)}]
  set y1 [expr {min($ay1, $by1)}]
  if { $x0 > $x1 || $y0 > $y1 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

proc centre { box } {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc inside { point box } {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc new_node {} {
  return [incr ::node_count]
}

proc attach { rect_index node point } {
  lappend ::rect_points($rect_index) [list $node {*}$point]
}

proc add_resistor { a b ohm kind layer width } {
  lappend ::resistors [list $a $b $ohm $kind $layer $width]
}

proc solve_rail { net phy pin } {
  global rect_points resistors node_count resistance current_limit dbu macro_ma
  array unset rect_points
  set resistors {}
  set node_count 0

  # Wires and vias of the rail
  set rects {}
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set via [$box getBlockVia]
        if { $via != "NULL" } {
          set params [$via getViaParams]
          set cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
          set cut_layer [[$params getCutLayer] getName]
          set bottom [[$params getBottomLayer] getName]
          set top [[$params getTopLayer] getName]
        } else {
          set via [$box getTechVia]
          set cuts 0
          foreach via_box [$via getBoxes] {
            set via_layer [$via_box getTechLayer]
            if { [$via_layer getType] eq "CUT" } {
              incr cuts
              set cut_layer [$via_layer getName]
            }
          }
          set bottom [[$via getBottomLayer] getName]
          set top [[$via getTopLayer] getName]
        }
        set point [centre [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        lappend vias [list $cut_layer $cuts $bottom $top $point]
      } else {
        lappend rects [list [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if { [llength $rects] == 0 } {
    miss "[$net getName]: no wires"
    return
  }

  # Rectangles of one layer that meet share a node at their overlap
  set count [llength $rects]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $rects $i] layer_i box_i
      lassign [lindex $rects $j] layer_j box_j
      if { $layer_i ne $layer_j } {
        continue
      }
      set common [overlap $box_i $box_j]
      if { $common ne {} } {
        set node [new_node]
        attach $i $node [centre $common]
        attach $j $node [centre $common]
      }
    }
  }

  # Via arrays join the rectangles below and above their centre
  foreach via $vias {
    lassign $via cut_layer cuts bottom top point
    set nodes {}
    foreach side [list $bottom $top] {
      set node [new_node]
      set landed 0
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] layer box
        if { $layer eq $side && [inside $point $box] } {
          attach $i $node $point
          set landed 1
        }
      }
      lappend nodes $node
    }
    if { $cuts > 0 } {
      add_resistor {*}$nodes [expr {double($resistance($cut_layer)) / $cuts}] via $cut_layer $cuts
    }
  }

  # Sources at the analog pads' inner ports, sink at the PHY pin. The pads
  # are found by name (u_pad_phyN_PIN0 and 1, as the floorplan places them),
  # since the final netlist leaves their pad pins off the rail: the straps
  # reach them by metal, which is what is measured here.
  set sources {}
  set pads {}
  set terminals [$net getITerms]
  regexp {([0-9]+)$} [$phy getName] -> phy_index
  foreach lead {0 1} {
    set pad_inst [[ord::get_db_block] findInst "u_pad_phy${phy_index}_${pin}${lead}"]
    if { $pad_inst == "NULL" } {
      miss "[$net getName]: no pad u_pad_phy${phy_index}_${pin}${lead}"
      continue
    }
    set pad_iterm [$pad_inst findITerm pad]
    if { [lsearch -exact $terminals $pad_iterm] < 0 } {
      lappend terminals $pad_iterm
    }
  }
  foreach iterm $terminals {
    set master [[$iterm getInst] getMaster]
    set is_pad [expr {[$master getName] eq "sg13g2_IOPadAnalog"}]
    set is_pin [expr {[$iterm getInst] eq $phy && [[$iterm getMTerm] getName] eq $pin}]
    if { !$is_pad && !$is_pin } {
      continue
    }
    set node [new_node]
    set landed 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      set pin_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $rects $i] rect_layer box
        if { $rect_layer ne [$layer getName] } {
          continue
        }
        set common [overlap $pin_box $box]
        if { $common ne {} && [lindex $common 2] - [lindex $common 0] + [lindex $common 3] - [lindex $common 1] > 0 } {
          attach $i $node [centre $common]
          set landed 1
        }
      }
    }
    if { $is_pad } {
      set name [[$iterm getInst] getName]
      lappend pads $name
      if { !$landed } {
        miss "[$net getName]: no strap reaches $name/pad"
        continue
      }
      dict set sources $node $name
    } else {
      if { !$landed } {
        miss "[$net getName]: no strap reaches [$phy getName]/$pin"
        return
      }
      set sink $node
    }
  }
  if { [llength $pads] != 2 } {
    miss "[$net getName]: [llength $pads] analog pads on the rail, not 2"
  }
  if { ![info exists sink] || [dict size $sources] == 0 } {
    return
  }

  # Along each rectangle, between neighbouring nodes on its long axis
  for {set i 0} {$i < $count} {incr i} {
    if { ![info exists rect_points($i)] } {
      continue
    }
    lassign [lindex $rects $i] layer box
    lassign $box x0 y0 x1 y1
    set width_x [expr {($x1 - $x0) / $dbu}]
    set width_y [expr {($y1 - $y0) / $dbu}]
    set axis [expr {$width_x >= $width_y ? 1 : 2}]
    set points [lsort -real -index $axis $rect_points($i)]
    for {set k 1} {$k < [llength $points]} {incr k} {
      lassign [lindex $points [expr {$k - 1}]] a ax ay
      lassign [lindex $points $k] b bx by
      set dx [expr {abs($bx - $ax) / $dbu}]
      set dy [expr {abs($by - $ay) / $dbu}]
      set ohm [expr {$resistance($layer) * ($dx / $width_y + $dy / $width_x)}]
      set width [expr {$dx >= $dy ? $width_y : $width_x}]
      # Stacked vias meet at one point, which carries no current along the
      # landing metal, so only segments with length are held to the limit.
      set kind [expr {$dx + $dy > 0 ? "wire" : "stack"}]
      add_resistor $a $b [expr {max($ohm, 1e-6)}] $kind $layer $width
    }
  }

  # Each pad must reach the pin on its own
  foreach resistor $resistors {
    lassign $resistor a b
    lappend links($a) $b
    lappend links($b) $a
  }
  foreach pad $pads {
    set start {}
    dict for {node name} $sources {
      if { $name eq $pad } {
        lappend start $node
      }
    }
    set seen [dict create]
    set queue $start
    foreach node $start {
      dict set seen $node 1
    }
    while { [llength $queue] > 0 } {
      set queue [lassign $queue node]
      if { ![info exists links($node)] } {
        continue
      }
      foreach next $links($node) {
        if { [dict exists $seen $next] || [dict exists $sources $next] } {
          continue
        }
        dict set seen $next 1
        lappend queue $next
      }
    }
    if { [llength $start] > 0 && ![dict exists $seen $sink] } {
      miss "[$net getName]: $pad/pad has no path to [$phy getName]/$pin"
    }
  }

  # Nodes that the sources reach, numbered for the solver
  set reach [dict create]
  set queue [dict keys $sources]
  foreach node $queue {
    dict set reach $node 1
  }
  while { [llength $queue] > 0 } {
    set queue [lassign $queue node]
    if { ![info exists links($node)] } {
      continue
    }
    foreach next $links($node) {
      if { ![dict exists $reach $next] } {
        dict set reach $next 1
        lappend queue $next
      }
    }
  }
  if { ![dict exists $reach $sink] } {
    return
  }
  set unknowns {}
  foreach node [dict keys $reach] {
    if { ![dict exists $sources $node] } {
      dict set index $node [llength $unknowns]
      lappend unknowns $node
    }
  }
  set size [llength $unknowns]
  for {set r 0} {$r < $size} {incr r} {
    set row {}
    for {set c 0} {$c <= $size} {incr c} {
      lappend row 0.0
    }
    set matrix($r) $row
  }
  foreach resistor $resistors {
    lassign $resistor a b ohm
    if { ![dict exists $reach $a] } {
      continue
    }
    set g [expr {1.0 / $ohm}]
    foreach {p q} [list $a $b $b $a] {
      if { [dict exists $sources $p] } {
        continue
      }
      set r [dict get $index $p]
      lset matrix($r) $r [expr {[lindex $matrix($r) $r] + $g}]
      if { ![dict exists $sources $q] } {
        set c [dict get $index $q]
        lset matrix($r) $c [expr {[lindex $matrix($r) $c] - $g}]
      }
    }
  }
  # Drop in mV, so the sink draws the macro's current in mA
  set r [dict get $index $sink]
  lset matrix($r) $size [expr {-$macro_ma}]

  # Gaussian elimination with partial pivoting
  for {set k 0} {$k < $size} {incr k} {
    set pivot $k
    for {set r [expr {$k + 1}]} {$r < $size} {incr r} {
      if { abs([lindex $matrix($r) $k]) > abs([lindex $matrix($pivot) $k]) } {
        set pivot $r
      }
    }
    if { abs([lindex $matrix($pivot) $k]) < 1e-12 } {
      miss "[$net getName]: singular network"
      return
    }
    if { $pivot != $k } {
      set swap $matrix($k)
      set matrix($k) $matrix($pivot)
      set matrix($pivot) $swap
    }
    set lead [lindex $matrix($k) $k]
    for {set r [expr {$k + 1}]} {$r < $size} {incr r} {
      set factor [expr {[lindex $matrix($r) $k] / $lead}]
      if { $factor == 0.0 } {
        continue
      }
      set row $matrix($r)
      set top $matrix($k)
      for {set c $k} {$c <= $size} {incr c} {
        lset row $c [expr {[lindex $row $c] - $factor * [lindex $top $c]}]
      }
      set matrix($r) $row
    }
  }
  set volts [lrepeat $size 0.0]
  for {set r [expr {$size - 1}]} {$r >= 0} {incr r -1} {
    set sum [lindex $matrix($r) $size]
    for {set c [expr {$r + 1}]} {$c < $size} {incr c} {
      set sum [expr {$sum - [lindex $matrix($r) $c] * [lindex $volts $c]}]
    }
    lset volts $r [expr {$sum / [lindex $matrix($r) $r]}]
  }
  foreach node [dict keys $reach] {
    if { [dict exists $sources $node] } {
      set voltage($node) 0.0
    } else {
      set voltage($node) [lindex $volts [dict get $index $node]]
    }
  }
  set drop_mv [expr {-$voltage($sink)}]

  # Current density of every wire and via against the LEF limit
  set worst 0.0
  set worst_at ""
  foreach resistor $resistors {
    lassign $resistor a b ohm kind layer width
    if { ![dict exists $reach $a] } {
      continue
    }
    if { $kind eq "stack" } {
      continue
    }
    set ma [expr {abs($voltage($a) - $voltage($b)) / $ohm}]
    if { ![info exists current_limit($layer)] } {
      miss "[$net getName]: no DC current density for $layer"
      continue
    }
    set ratio [expr {$ma / ($width * $current_limit($layer))}]
    if { $ratio > $worst } {
      set worst $ratio
      set worst_at [format "%s %s %.2f mA over %s" $kind $layer $ma \
        [expr {$kind eq "via" ? "$width cuts" : [format "%.2f um" $width]}]]
    }
  }
  return [list $drop_mv $worst $worst_at]
}

# ----------------------------------------------------------------------------
# Rails
# ----------------------------------------------------------------------------

set limit_mv [expr {$supply_v * 1000.0 * $limit_pct / 100.0}]
puts [format "%-10s %10s %10s %10s  %s" rail drop_mv limit_mv em_ratio worst]
foreach phy $phys {
  set index [string index [$phy getName] end]
  foreach pin {avdd avss} {
    set iterm [$phy findITerm $pin]
    set net [$iterm getNet]
    set rail "PHY${index}_[string toupper $pin]"
    if { $net == "NULL" } {
      miss "[$phy getName]/$pin is not connected"
      continue
    }
    if { [$net getSigType] ni {POWER GROUND} } {
      miss "[$net getName] is a [$net getSigType] net, not a supply net"
    }
    set result [solve_rail $net $phy $pin]
    if { $result eq "" } {
      continue
    }
    lassign $result drop_mv worst worst_at
    puts [format "%-10s %10.2f %10.2f %10.3f  %s" [$net getName] $drop_mv $limit_mv $worst $worst_at]
    puts [format "FIGURE analog_drop_mv_%s %.2f" [string tolower $rail] $drop_mv]
    puts [format "FIGURE analog_em_ratio_%s %.3f" [string tolower $rail] $worst]
    if { $drop_mv > $limit_mv } {
      miss [format "%s: drop %.2f mV over %.2f mV" [$net getName] $drop_mv $limit_mv]
    }
    if { $worst > 1.0 } {
      miss [format "%s: current density %.2f times the limit at %s" [$net getName] $worst $worst_at]
    }
  }
}
finish
