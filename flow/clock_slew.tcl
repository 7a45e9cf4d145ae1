# ============================================================================
# clock_slew.tcl
# Buffers for clock pins over the slew limit
# ============================================================================

# Clock pins whose slew is over the limit sit at the far end of long leaf
# wires: on r10 the transmit tree's buffer clkbuf_3_3_1 (sg13g2_buf_16)
# drove 445 fF of wire to six loads 1.4 mm apart, and its farthest register
# read 388 ps at the slow corner and 344 ps at the typical one (limit 150).
# The sinks of such a net that are over the limit get a buffer of their own
# at their centroid, which adds its delay to their clock; the timing repair
# that follows sees that.
proc ::clock_slew_buffers { limit prefix } {
  set block [ord::get_db_block]
  set by_net [dict create]
  set sinks [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */A_CLK] [get_pins -quiet -hierarchical */GATE_N]]
  foreach pin $sinks {
    if { [get_property $pin slew_max] > $limit } {
      set net [get_nets -of_objects $pin]
      dict lappend by_net [get_full_name $net] $pin
      set net_of([get_full_name $net]) $net
    }
  }
  set count 0
  dict for {net_name pins} $by_net {
    set xs 0.0
    set ys 0.0
    # Pin centres, since an SRAM's origin lies far from its clock pin
    foreach pin $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if { $iterm == "NULL" } {
        utl::error FLW 92 "clock_slew: no instance pin for clock pin [get_full_name $pin]"
      }
      set box [$iterm getBBox]
      set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
      set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set n [llength $pins]
    set location [list [expr {$xs / $n / $dbu}] [expr {$ys / $n / $dbu}]]
    puts "$prefix: clock net $net_name: $n sinks over [expr {$limit * 1000}] ps, buffered at $location"
    insert_buffer -buffer_cell sg13g2_buf_8 -net $net_of($net_name) -load_pins $pins \
      -location $location -buffer_name ${prefix}_clkbuf_$count -net_name ${prefix}_clknet_$count
    incr count
  }
  puts "$prefix: $count clock buffers for clock-pin slew"
  return $count
}
