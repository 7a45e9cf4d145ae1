# ============================================================================
# cluster.tcl
# Location clusters and buffer trees for high-fanout nets
# ============================================================================

# Loads are split in two along the longer side of their bounding box until
# each group holds at most limit of them and, where span is given (in DBU),
# its bounding box is no longer than span on either side.
proc ::cluster_split {sinks limit {span 0}} {
  if { [llength $sinks] <= 1 } {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set longest [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if { [llength $sinks] <= $limit && ($span == 0 || $longest <= $span) } {
    return [list $sinks]
  }
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [::cluster_split $low $limit $span] [::cluster_split $high $limit $span]]
}

proc ::cluster_centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $sinks]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# A buffer drives each group of at most eight loads, and the buffers are
# grouped again until the net itself has at most eight loads. The leaves use
# master and every level above them upper. Where span is given, the leaf
# groups are also held to it.
proc ::cluster_tree {block master upper net sinks prefix type {span 0}} {
  if { [llength $sinks] <= 8 && $span == 0 } {
    foreach sink $sinks {
      if { [$sink getNet] != "NULL" } {
        $sink disconnect
      }
      $sink connect $net
    }
    return
  }
  set inputs {}
  set k 0
  foreach group [::cluster_split $sinks 8 $span] {
    set buffer [odb::dbInst_create $block $master "${prefix}_$k"]
    set out [odb::dbNet_create $block "${prefix}_${k}_net"]
    $out setSigType $type
    [$buffer findITerm X] connect $out
    foreach sink $group {
      if { [$sink getNet] != "NULL" } {
        $sink disconnect
      }
      $sink connect $out
    }
    $buffer setLocation {*}[::cluster_centroid $group]
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr k
  }
  ::cluster_tree $block $upper $upper $net $inputs "${prefix}_u" $type
}
