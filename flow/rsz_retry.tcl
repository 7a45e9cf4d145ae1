# ============================================================================
# rsz_retry.tcl
# A resizer repair that goes on past a net whose global route it cannot read
# ============================================================================
# repair_design and repair_timing build a buffer tree of a net from its
# global route when the parasitics come from routing, and stop with
# RSZ-0074 ("Failed to build tree from global routes ... found route to 1
# pins, expected 3") on a net whose route does not reach all its pins.
# The error is raised before the move on that net changes anything.
# ::rsz_retry runs the command and, on RSZ-0074, sets the named net
# dont_touch and runs the command again from the start, up to
# QBOX_RSZ_RETRIES nets; the nets are released afterwards. Each net is
# logged (FLW 331). Any other error, a RSZ-0074 whose net cannot be read
# from the log, or more such nets than allowed, stops the flow.

proc ::rsz_retry { args } {
  set held {}
  set rc [catch { ::rsz_retry_loop $args held } msg opts]
  foreach net $held {
    $net setDoNotTouch 0
  }
  if { $rc } {
    return -options $opts $msg
  }
  return [llength $held]
}

proc ::rsz_retry_loop { cmd held_var } {
  upvar 1 $held_var held
  set block [ord::get_db_block]
  while { 1 } {
    utl::teeStringBegin
    set rc [catch { {*}$cmd } msg opts]
    set out [utl::teeStringEnd]
    if { !$rc } {
      return
    }
    if { $msg ne "RSZ-0074" } {
      return -options $opts $msg
    }
    if { ![regexp {\[ERROR RSZ-0074\][^\n]*and net '([^']+)'} $out -> name] } {
      utl::error FLW 330 "rsz_retry: [lindex $cmd 0] stopped with RSZ-0074 and no net name was read from its log"
    }
    set net [$block findNet $name]
    if { $net eq "NULL" || $net eq "" || [$net isDoNotTouch] } {
      utl::error FLW 330 "rsz_retry: [lindex $cmd 0] stopped with RSZ-0074 on net '$name', which is missing or already dont_touch"
    }
    set limit $::env(QBOX_RSZ_RETRIES)
    if { [llength $held] >= $limit } {
      utl::error FLW 330 "rsz_retry: [lindex $cmd 0] stopped with RSZ-0074 on a net beyond the $limit allowed (QBOX_RSZ_RETRIES): $name"
    }
    $net setDoNotTouch 1
    lappend held $net
    utl::warn FLW 331 "rsz_retry: [lindex $cmd 0] stopped with RSZ-0074 on net $name; the net is set dont_touch and the command runs again"
  }
}
