# ============================================================================
# clock_slew.tcl
# Buffers for clock pins over the slew limit
# ============================================================================

# Clock pins whose slew is over the limit sit at the far end of long leaf
# wires: on r10 the transmit tree's buffer clkbuf_3_3_1 (sg13g2_buf_16)
# drove 445 fF of wire to six loads 1.4 mm apart, and its farthest register
# read 388 ps at the slow corner and 344 ps at the typical one (limit 150).
#
# The sinks over the limit on one net are split into clusters by distance,
# and each cluster gets a buffer of its own at its centre, which adds its
# delay to their clock; the timing repair that follows sees that. One
# buffer at the centroid of all of a net's sinks over the limit, as this
# step first did, made them worse where they lay apart: on r14c the ECO's
# func step put eco_clkbuf_028964 515 um from the SRAM clock pin
# u_core/g_ring[0].u_table/g_way[0].u_key/u_ram/A_CLK (287.1 ps at the
# slow corner on the sign-off's extraction) and eco_clkbuf_228966 up to
# 270 um from its six egress registers (242.1 ps), and every one of the 18
# clock pins over 150 ps at the slow corner sat behind one of those
# buffers.
#
# A cluster holds the sinks within ::clock_slew_radius um (Manhattan) of
# its seed, the farthest sink left from the net's driver, and at most 8
# (the kit's Liberty fanout limit).
set ::clock_slew_radius 60.0

proc ::clock_slew_pin_centre { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 92 "clock_slew: no instance pin for clock pin [get_full_name $pin]"
  }
  # Pin centres, since an SRAM's origin lies far from its clock pin
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc ::clock_slew_buffers { limit prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$::clock_slew_radius * $dbu}]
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
  set worst_spread 0.0
  dict for {net_name pins} $by_net {
    # The driver's location, from which the seeds are chosen
    set db_net [$block findNet $net_name]
    set driver_x 0.0
    set driver_y 0.0
    if { $db_net != "NULL" && [$db_net getFirstOutput] != "NULL" } {
      lassign [[[$db_net getFirstOutput] getInst] getLocation] driver_x driver_y
    }
    set left {}
    foreach pin $pins {
      lappend left [list $pin {*}[::clock_slew_pin_centre $pin]]
    }
    while { [llength $left] > 0 } {
      # Seed: the sink farthest from the driver
      set seed {}
      set seed_distance -1
      foreach entry $left {
        lassign $entry pin x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if { $distance > $seed_distance } {
          set seed $entry
          set seed_distance $distance
        }
      }
      lassign $seed seed_pin seed_x seed_y
      # Members: the sinks nearest the seed within the radius, at most 8
      set near {}
      foreach entry $left {
        lassign $entry pin x y
        set distance [expr {abs($x - $seed_x) + abs($y - $seed_y)}]
        if { $distance <= $radius } {
          lappend near [list $distance $entry]
        }
      }
      set members {}
      foreach item [lrange [lsort -real -index 0 $near] 0 7] {
        lappend members [lindex $item 1]
      }
      set cluster_pins {}
      set xs 0.0
      set ys 0.0
      foreach entry $members {
        lassign $entry pin x y
        lappend cluster_pins $pin
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        set at [lsearch -exact $left $entry]
        set left [lreplace $left $at $at]
      }
      set n [llength $cluster_pins]
      set cx [expr {$xs / $n}]
      set cy [expr {$ys / $n}]
      set spread 0.0
      foreach entry $members {
        lassign $entry pin x y
        set spread [expr {max($spread, abs($x - $cx) + abs($y - $cy))}]
      }
      set worst_spread [expr {max($worst_spread, $spread / $dbu)}]
      set location [list [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
      puts [format "%s: clock net %s: %d sinks over %.0f ps within %.1f um, buffered at %.1f %.1f" \
        $prefix $net_name $n [expr {$limit * 1000}] [expr {$spread / $dbu}] {*}$location]
      insert_buffer -buffer_cell sg13g2_buf_8 -net $net_of($net_name) -load_pins $cluster_pins \
        -location $location -buffer_name ${prefix}_clkbuf_$count -net_name ${prefix}_clknet_$count
      incr count
    }
  }
  puts [format "%s: %d clock buffers for clock-pin slew on %d nets, sinks at most %.1f um from their buffer" \
    $prefix $count [dict size $by_net] $worst_spread]
  return $count
}

# Clock nets over the kit's Liberty fanout limit of 8. The tree builder
# gave the SPI clock's tree (65 sinks in a 135 x 190 um patch) a root
# buffer, clkbuf_0__080716_, that drives all 16 of its leaf-level buffers
# directly (r18 and r20 tree databases), since its H-tree put no buffer on
# segments that short, and the sign-off's electrical check failed on its 16
# loads. Each such net's loads are split into groups of at most 8, nearest
# first from a seed (the load farthest from the driver), and each group
# gets a buffer at its centre, so that every branch gets one more level.
proc ::clock_fanout_split { prefix } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" } {
        set box [$iterm getBBox]
        lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
      }
    }
    if { [llength $loads] <= 8 } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set net_name [$net getName]
    while { [llength $loads] > 0 } {
      set seed {}
      set seed_distance -1
      foreach entry $loads {
        lassign $entry iterm x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if { $distance > $seed_distance } {
          set seed $entry
          set seed_distance $distance
        }
      }
      lassign $seed seed_iterm seed_x seed_y
      set near {}
      foreach entry $loads {
        lassign $entry iterm x y
        lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $entry]
      }
      set members {}
      foreach item [lrange [lsort -real -index 0 $near] 0 7] {
        lappend members [lindex $item 1]
      }
      set pins {}
      set xs 0.0
      set ys 0.0
      foreach entry $members {
        lassign $entry iterm x y
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if { [llength $pin] != 1 } {
          utl::error FLW 95 "clock_fanout_split: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        lappend pins $pin
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        set at [lsearch -exact $loads $entry]
        set loads [lreplace $loads $at $at]
      }
      set n [llength $pins]
      set location [list [expr {$xs / $n / $dbu}] [expr {$ys / $n / $dbu}]]
      puts [format "%s: clock net %s: %d loads, a buffer for %d at %.1f %.1f" $prefix $net_name \
        [expr {[llength $loads] + $n}] $n {*}$location]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] -load_pins $pins \
        -location $location -buffer_name ${prefix}_clksplit_$count -net_name ${prefix}_clksplitnet_$count
      incr count
    }
  }
  puts "$prefix: $count clock buffers for clock nets over 8 loads"
  return $count
}
