# ============================================================================
# clock_pin_slew.tcl
# Worst clock-pin slews of one corner, from the sign-off's SPEF
# ============================================================================

# A figure for the run records, one corner a session: SLEW_CORNER names it
# (slow, typ or fast), SLEW_SIGNOFF the sign-off's output folder, whose
# layout/final.odb and parasitics/CORNER.spef are read.

set root [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/ihp-sg13g2

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Corner
# ----------------------------------------------------------------------------

array set corner_of {
  slow {slow_1p08V_125C SLOW}
  typ  {typ_1p20V_25C  TYP}
  fast {fast_1p32V_m40C FAST}
}
foreach name {SLEW_CORNER SLEW_SIGNOFF} {
  if { ![info exists ::env($name)] } {
    stop "$name is not set"
  }
}
if { ![info exists corner_of($::env(SLEW_CORNER))] } {
  stop "SLEW_CORNER=$::env(SLEW_CORNER) is not slow, typ or fast"
}
lassign $corner_of($::env(SLEW_CORNER)) corner key
set odb_file  $::env(SLEW_SIGNOFF)/layout/final.odb
set spef_file $::env(SLEW_SIGNOFF)/parasitics/$corner.spef
foreach file [list $odb_file $spef_file] {
  if { ![file readable $file] } {
    stop "$file not found"
  }
}

# ----------------------------------------------------------------------------
# Views, database, parasitics, constraints
# ----------------------------------------------------------------------------

set query "include flow/config.mk\nprint:\n\t@echo \$(ADDITIONAL_${key}_LIBS)\n"
set macro_libs [exec make --no-print-directory -C $root -f - print \
  DESIGN_CONFIG=$root/flow/config.mk PROJECT_DIR=$root VERILOG_FILES= << $query]
if { [llength $macro_libs] == 0 } {
  stop "flow/config.mk gives no ADDITIONAL_${key}_LIBS"
}
suppress_message STA 1212
foreach lib [concat [list $platform_dir/lib/sg13g2_stdcell_$corner.lib] $macro_libs] {
  read_liberty $lib
}
read_db $odb_file
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef_file] 1]
read_spef $spef_file
sta::set_path_divider /
set ::clock_tree_built 1
source $root/constraints/qbox_func.sdc

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

# Clock pins of registers, latches, clock gates and macros with timing
# checks
set slews {}
foreach pin [all_registers -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if { [llength $slews] == 0 } {
  stop "no clock pins found"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if { [lindex $entry 0] > 0.150 } {
    incr over
  }
}
puts [format "clock_pin_slew %s: %d clock pins, %d over 150 ps" $corner [llength $slews] $over]
foreach entry [lrange $slews 0 4] {
  puts [format "  %7.1f ps  %s" [expr {[lindex $entry 0] * 1000}] [lindex $entry 1]]
}
