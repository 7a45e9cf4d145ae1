# ============================================================================
# check_place.tcl
# Constraint, macro and supply checks on the placed chip
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $odb_file
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::failures {}

# Open items of the project's own checks stand in signoff/pending under
# check_place/ITEM, with spaces in ITEM written as underscores
set ::open_items {}
set ::opened {}
set pending_file [file join [file dirname [file dirname [file normalize [info script]]]] signoff pending]
if { [file exists $pending_file] } {
  set pending [open $pending_file]
  foreach line [split [read $pending] "\n"] {
    if { [regexp {^check_place/(\S+)} $line -> key] } {
      lappend ::open_items $key
    }
  }
  close $pending
}

# A listed item that fails is open; a listed item that passes must lose its row
proc verdict { item ok detail } {
  set listed [expr {[lsearch -exact $::open_items [string map {" " _} $item]] >= 0}]
  if { $ok && !$listed } {
    puts [format "PASS  %-26s %s" $item $detail]
  } elseif { !$ok && $listed } {
    puts [format "OPEN  %-26s %s" $item $detail]
    lappend ::opened $item
  } elseif { $ok } {
    puts [format "FAIL  %-26s %s (passes: remove its row from signoff/pending)" $item $detail]
    lappend ::failures $item
  } else {
    puts [format "FAIL  %-26s %s" $item $detail]
    lappend ::failures $item
  }
}

proc microns { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The committed SDC is read afresh, because the flow's own copy is rewritten
# by the timer and drops any name that matched nothing.
sta::redirect_string_begin
set sdc_error [catch { read_sdc $::env(SDC_FILE) } sdc_message]
set sdc_log [sta::redirect_string_end]
puts $sdc_log
set unmatched [regexp -all -inline -line {^.*(not found|matches nothing|no .* matched).*$} $sdc_log]
verdict "sdc read" [expr {!$sdc_error}] [expr {$sdc_error ? $sdc_message : $::env(SDC_FILE)}]
verdict "sdc names" [expr {[llength $unmatched] == 0}] "[llength $unmatched] constraints match nothing"

estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
# Ports that reach only analog pad cells, bond pads and PHY pins carry no
# digital timing
set analog_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    continue
  }
  set digital 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if { ![regexp {^(sg13g2_IOPadAnalog|phy_1000bx|bondpad_\w+)$} $master] } {
      set digital 1
    }
  }
  if { !$digital } {
    lappend analog_ports [$bterm getName]
  }
}

set unconstrained_list {}
foreach line [split $setup_log "\n"] {
  if { [regexp {^\s+(\S+)$} $line -> endpoint] && [lsearch -exact $analog_ports $endpoint] < 0 } {
    lappend unconstrained_list $endpoint
  }
}
set unconstrained [llength $unconstrained_list]
if { ![regexp {unconstrained endpoints?} $setup_log] && $unconstrained > 0 } {
  puts "check_setup output not understood"
  set unconstrained -1
}
# Chain heads take SCD straight from a scan_in pad, which this mode bounds by
# set_max_delay alone; they are judged as an item of their own.
set chain_heads {}
set other_endpoints {}
foreach endpoint $unconstrained_list {
  set head 0
  if { [regexp {/SCD$} $endpoint] } {
    set starts [get_fanin -to [get_pins $endpoint] -startpoints_only -flat]
    set names [lsort -unique [lmap start $starts {get_full_name $start}]]
    if { [llength $names] > 0 && [llength [lsearch -all -not -glob $names {scan_in*}]] == 0 } {
      set head 1
    }
  }
  if { $head } {
    lappend chain_heads $endpoint
  } else {
    lappend other_endpoints $endpoint
  }
}
set scan_inputs [llength [lsearch -all -regexp $other_endpoints {/(SCD|SCE)$}]]
verdict "constrained endpoints" [expr {$unconstrained == 0 || ($unconstrained > 0 && [llength $other_endpoints] == 0)}] \
  "[llength $other_endpoints] unconstrained endpoints, $scan_inputs of them scan inputs, [llength $analog_ports] analog ports left out"
foreach endpoint [lrange $other_endpoints 0 40] {
  puts "      $endpoint"
}

# In this mode scan_in carries no tester data (it is timed in shift mode only,
# Lockyer-QBOX interface specification, section 2.2) and scan_en holds every
# SCE pin low, so a chain head's SCD value is never captured. The SDC bounds
# scan_in by set_max_delay and cuts its hold check. check_setup lists such an
# unclocked path as unconstrained, so each head is held to that bound and to
# SCE at 0 instead of a clocked check.
set scan_ports [get_ports scan_in*]
set heads [lsearch -all -inline -glob \
  [lmap pin [get_fanout -from $scan_ports -endpoints_only -flat] {get_full_name $pin}] */SCD]
set head_faults {}
foreach head $heads {
  set pin [get_pins $head]
  set ends [find_timing_paths -to $pin -path_delay max]
  if { [llength $ends] == 0 || ![[lindex $ends 0] is_path_delay] } {
    lappend head_faults "$head not bounded by set_max_delay"
  } elseif { ![string match scan_in* [get_full_name [get_property [lindex $ends 0] startpoint]]] } {
    lappend head_faults "$head bounded from [get_full_name [get_property [lindex $ends 0] startpoint]]"
  }
  set enable [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == SCE"]
  set level [expr {[llength $enable] == 1 ? [sta::pin_sim_logic_value $enable] : "none"}]
  if { $level != "0" } {
    lappend head_faults "$head with SCE at $level"
  }
}
verdict "scan chain heads" [expr {[llength $heads] == [llength $scan_ports] && [llength $head_faults] == 0}] \
  "[llength $heads] SCD pins fed by [llength $scan_ports] scan_in ports, [llength $head_faults] faults of bound or SCE"
foreach fault $head_faults {
  puts "      $fault"
}

# The functional SDC bounds the scan data pins in place of a clocked check,
# which holds only while every scan flop's SCE comes from scan_en through
# buffers alone
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set enable_faults {}
set enable_pins 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  if { $sce == "NULL" || [$inst findITerm SCD] == "NULL" } {
    continue
  }
  incr enable_pins
  set net [$sce getNet]
  while { $net != "NULL" && $net != $scan_enable } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if { $net != $scan_enable } {
    lappend enable_faults "[$inst getName]/SCE"
  }
}
verdict "scan enables" [expr {$enable_pins > 0 && [llength $enable_faults] == 0}] \
  "$enable_pins SCE pins, [llength $enable_faults] not driven from scan_en through buffers"
foreach fault [lrange $enable_faults 0 20] {
  puts "      $fault"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every block lies inside the core, on the manufacturing grid, fixed, and
# clear of every other block.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}

set bad_macros {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend bad_macros "$name outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend bad_macros "$name off the [microns $grid] um grid"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend bad_macros "$name not fixed ([$inst getPlacementStatus])"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend bad_macros "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict "macros legal" [expr {[llength $bad_macros] == 0 && [llength $macros] > 0}] \
  "[llength $macros] macros, [llength $bad_macros] faults"
foreach fault $bad_macros {
  puts "      $fault"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin is on a supply net
set loose {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    } elseif { [$net getSigType] != $type } {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName] ([$net getSigType])"
    }
  }
}
verdict "supply pins" [expr {[llength $loose] == 0}] "$supply_pins pins, [llength $loose] not on a supply net"
foreach fault [lrange $loose 0 20] {
  puts "      $fault"
}

# The core grid reaches every cell, SRAM and PHY pin on it
foreach net {VDD VSS} {
  set grid_error [catch { check_power_grid -net $net -dont_require_terminals } grid_message]
  verdict "grid $net" [expr {!$grid_error}] [expr {$grid_error ? $grid_message : "connected"}]
}

# Each analog supply holds only its own PHY's pin and its two pads with their
# bond pads, has no chip port (a supply pad carries none), and carries its
# own straps
foreach {phy index} {u_phy1 1 u_phy2 2} {
  foreach rail {AVDD AVSS} {
    set net [$block findNet "PHY${index}_${rail}"]
    if { $net == "NULL" } {
      verdict "analog PHY${index}_${rail}" 0 "net missing"
      continue
    }
    set pin [string tolower $rail]
    set expected [list "$phy/$pin"]
    foreach k {0 1} {
      lappend expected "u_pad_phy${index}_${pin}$k/pad" "IO_BOND_u_pad_phy${index}_${pin}$k/pad"
    }
    set expected [lsort $expected]
    set members {}
    foreach iterm [$net getITerms] {
      lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set ports [lsort [lmap bterm [$net getBTerms] {$bterm getName}]]
    set own [expr {[lsort $members] == $expected && [llength $ports] == 0}]
    set wires [llength [$net getSWires]]
    verdict "analog PHY${index}_${rail}" [expr {$own && $wires > 0}] \
      "pins {[lsort $members]}, ports {$ports}, [expr {$wires > 0 ? "strapped" : "no straps"}]"
  }
}

# TopMetal2 lines wider than 5 um keep 5 um from any neighbour that runs
# beside them for over 50 um (TM2.bR), rings and straps alike
set tm2 {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] == "TopMetal2" } {
        lappend tm2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide [expr {round(5.0 * $dbu)}]
set run_limit [expr {round(50.0 * $dbu)}]
set close_pairs {}
for {set i 0} {$i < [llength $tm2]} {incr i} {
  lassign [lindex $tm2 $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $tm2]} {incr j} {
    lassign [lindex $tm2 $j] bx0 by0 bx1 by1
    if { min($ax1 - $ax0, $ay1 - $ay0) <= $wide && min($bx1 - $bx0, $by1 - $by0) <= $wide } {
      continue
    }
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    if { ($run_x > $run_limit && $gap_y > 0 && $gap_y < $wide)
         || ($run_y > $run_limit && $gap_x > 0 && $gap_x < $wide) } {
      lappend close_pairs "[lindex $tm2 $i] / [lindex $tm2 $j]"
    }
  }
}
verdict "TopMetal2 wide spacing" [expr {[llength $close_pairs] == 0}] \
  "[llength $tm2] supply lines, [llength $close_pairs] pairs closer than 5 um"
foreach pair [lrange $close_pairs 0 10] {
  puts "      $pair"
}

# ----------------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------------

puts "\nSetup at the slow corner, clk_core, placement parasitics:"
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -path_group clk_core -format end -no_line_splits
report_checks -path_delay max -corner slow -path_group clk_core -fields {slew cap fanout} \
  -digits 3
set wns [sta::worst_slack_cmd max]
puts "worst setup slack, all clocks and corners: [format %.3f [expr {$wns * 1e9}]] ns"
report_tns -digits 3

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if { [llength $::failures] > 0 } {
  puts "check_place: [llength $::failures] failed: $::failures"
  exit 1
}
puts "check_place: all passed, [llength $::opened] open: $::opened"
