# ============================================================================
# scan_stitch.tcl
# Four scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set chain_count   4
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master    [$db findMaster sg13g2_tiehi]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set scan_en_net [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
for {set k 0} {$k < $chain_count} {incr k} {
  set scan_in_net($k) [[[$block findInst u_pad_scan_in$k] findITerm p2c] getNet]
  set scan_out_pin($k) [[$block findInst u_pad_scan_out$k] findITerm c2p]
}

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

# A clock net driven by an inverter marks a falling-edge flop
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL" } {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if { ![info exists falling([$clock getName])] } {
    set falling([$clock getName]) 0
    foreach iterm [$clock getITerms] {
      if { [$iterm isOutputSignal] && [string match sg13g2_inv* [[[$iterm getInst] getMaster] getName]] } {
        set falling([$clock getName]) 1
      }
    }
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y [$clock getName]]
}

# ----------------------------------------------------------------------------
# Location order
# ----------------------------------------------------------------------------

# Columns 40 um wide, walked up and down from west to east. The scan pads
# sit on the south side, so each chain covers a slab of columns.
set column [expr {40 * $dbu}]
set keyed {}
foreach flop $flops {
  lassign $flop inst x y
  set index [expr {$x / $column}]
  set along [expr {$index % 2 ? -$y : $y}]
  lappend keyed [list $index $along {*}$flop]
}
set ordered [lsort -integer -index 1 $keyed]
set ordered [lsort -integer -index 0 $ordered]

# ----------------------------------------------------------------------------
# Chain membership and order
# ----------------------------------------------------------------------------

# Each chain takes one slab, and inside it each clock net forms one run in
# location order, so that a lockup latch is needed only between runs. The
# runs follow the mean position of their flops. Falling-edge flops lead the
# chain: from there the next rising edge is half a period away, which no
# clock skew reaches.
set total [llength $ordered]
set chains {}
for {set k 0} {$k < $chain_count} {incr k} {
  set first [expr {$k * $total / $chain_count}]
  set last  [expr {($k + 1) * $total / $chain_count - 1}]
  array unset runs
  array unset run_sum
  set position 0
  foreach entry [lrange $ordered $first $last] {
    set clock [lindex $entry 5]
    lappend runs($clock) [lindex $entry 2]
    set run_sum($clock) [expr {[info exists run_sum($clock)] ? $run_sum($clock) + $position : $position}]
    incr position
  }
  set run_order {}
  foreach clock [array names runs] {
    set mean [expr {double($run_sum($clock)) / [llength $runs($clock)]}]
    lappend run_order [list [expr {$falling($clock) ? 0 : 1}] $mean $clock]
  }
  set run_order [lsort -real -index 1 $run_order]
  set run_order [lsort -integer -index 0 $run_order]

  # A synchronizer's first stage never ends a run: at the chain's end
  # scan_out would see a crossing, and between runs its output would also
  # feed the lockup latch, where the crossing check wants it to feed its
  # own second stage alone. The last other flop of the run moves to the
  # run's end.
  set members {}
  foreach run $run_order {
    set run_members $runs([lindex $run 2])
    if { [string match *meta* [[lindex $run_members end] getName]] } {
      set moved 0
      for {set i [expr {[llength $run_members] - 2}]} {$i >= 0} {incr i -1} {
        set candidate [lindex $run_members $i]
        if { ![string match *meta* [$candidate getName]] } {
          set run_members [lreplace $run_members $i $i]
          lappend run_members $candidate
          set moved 1
          break
        }
      }
      if { !$moved } {
        utl::error FLW 332 "scan_stitch: chain $k: the run of clock net [lindex $run 2] holds only synchronizer first stages"
      }
    }
    lappend members {*}$run_members
  }
  lappend chains $members
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A lockup latch (transparent while its clock is low) sits wherever the
# clock net changes between rising-edge flops. It is clocked by the flop
# before it and placed on top of it, for detailed placement to legalize.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# chain index instance clock_net edge"
set lockups 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous_net   $scan_in_net($k)
  set previous_clock ""
  set previous_inst  ""
  set index 0
  foreach inst [lindex $chains $k] {
    set clock [[$inst findITerm CLK] getNet]
    if { $previous_clock != "" && $clock != $previous_clock && !$falling([$previous_clock getName]) } {
      set name "scan_lockup_${k}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
      set q_net [odb::dbNet_create $block ${name}_q]
      set reset [odb::dbNet_create $block ${name}_reset]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      [$latch findITerm D]       connect $previous_net
      [$latch findITerm GATE_N]  connect $previous_clock
      [$latch findITerm RESET_B] connect $reset
      [$latch findITerm Q]       connect $q_net
      [$tie findITerm L_HI]      connect $reset
      puts $report "$k $index $name [$previous_clock getName] lockup"
      incr index
      incr lockups
      set previous_net $q_net
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $scan_en_net
    puts $report "$k $index [$inst getName] [$clock getName] [expr {$falling([$clock getName]) ? "fall" : "rise"}]"
    incr index
    set q_pin [$inst findITerm Q]
    if { [$q_pin getNet] == "NULL" } {
      $q_pin connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous_net   [$q_pin getNet]
    set previous_clock $clock
    set previous_inst  $inst
  }

  # The core ties scan_out low until stitching: the pad now takes the last
  # flop's output, and a tie left without loads goes.
  set tied [$scan_out_pin($k) getNet]
  $scan_out_pin($k) disconnect
  $scan_out_pin($k) connect $previous_net
  if { $tied != "NULL" && [llength [$tied getITerms]] == 1 } {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if { [string match sg13g2_tie* [[$driver getMaster] getName]] } {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
    }
  }
  puts [format "scan chain %d: %d flops" $k [llength [lindex $chains $k]]]
}
close $report
puts "scan chains: $lockups lockup latches"

global_connect
