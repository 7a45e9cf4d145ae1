# ============================================================================
# clock_trunk.tcl
# Core clock trunk, H-tree and tree builder nets
# ============================================================================

source $::env(PROJECT_DIR)/flow/cluster.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set tree_master [$db findMaster sg13g2_buf_16]
set gate_master sg13g2_slgcp_1

proc ::trunk_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc ::trunk_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# ----------------------------------------------------------------------------
# Clock muxes behind each clock source
# ----------------------------------------------------------------------------

# Each clock reaches its registers through one clock mux (scan clock in
# test mode), so the mux outputs are the roots that the tree builder sees.
# The SPI clock passes its input pad first.
set source_pins {}
foreach phy {u_phy1 u_phy2} {
  foreach pin {clk_core_o rx0_clk_o rx1_clk_o tx_clk_o} {
    lappend source_pins [[$block findInst $phy] findITerm $pin]
  }
}
lappend source_pins [[$block findInst u_pad_spi_sck] findITerm p2c]

set mux_nets {}
set other_muxes {}
set core_root NULL
foreach pin $source_pins {
  set net [$pin getNet]
  if { $net == "NULL" } {
    continue
  }
  foreach load [::trunk_loads $net] {
    set inst [$load getInst]
    if { ![string match sg13g2_mux2* [[$inst getMaster] getName]] } {
      continue
    }
    set out [::trunk_output_net $inst]
    if { [[$pin getMTerm] getName] == "clk_core_o" && [[$pin getInst] getName] == "u_phy1" } {
      set core_root $out
      set core_mux  $inst
    } else {
      lappend mux_nets $out
      lappend other_muxes $inst
    }
  }
}
if { $core_root == "NULL" } {
  utl::error FLW 301 "No clock mux behind u_phy1/clk_core_o"
}

# ----------------------------------------------------------------------------
# Scan clock legs
# ----------------------------------------------------------------------------

# In the shift mode scan_clk reaches every register through these muxes.
# Behind the core mux it passes the trunk, the H-tree and the tree (2.0 ns
# at the fast corner and about 2.3 ns more than the others at the slow one
# on r09), behind the SPI, receive and transmit muxes only a short tree, so
# the SPI registers stood 2.3 ns before the core's (shift port skew) and
# their paths into core registers missed hold by up to 2.1 ns. Each of
# those muxes takes scan_clk through a chain of delay cells (about 0.58 ns
# each at the slow corner, 0.26 ns at the fast one), which the func mode
# does not use. The remaining spread is left to the shift-mode hold repair
# (flow/shift_repair.tcl).
#
# The transmit muxes take none: their registers sit behind the transmit tree,
# which reaches the PHY's tx_clk_i, and with four cells on r10 they were
# clocked at 6.6 ns in the shift mode against a mean of 3.9 ns (slow corner),
# 2.8 ns late, so the chain head behind one of them needed hold delay beyond
# the func mode's 8 ns bound on scan_in. With four cells on r11 the receive
# capture registers stood 1.57 ns after the mean (port skew limit 1.2 ns),
# so the other legs take three.
set scan_leg_cells 3
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
set scan_legs 0
foreach mux $other_muxes {
  if { [string match *g_tx_mux* [$mux getName]] } {
    puts "clock_trunk: [$mux getName] takes scan_clk without delay cells"
    incr scan_legs
    continue
  }
  set pin [$mux findITerm A1]
  set net [$pin getNet]
  if { $net == "NULL" } {
    utl::error FLW 302 "Clock mux [$mux getName] has no scan clock on A1"
  }
  lassign [$mux getLocation] x y
  $pin disconnect
  set upstream $net
  for {set k 1} {$k <= $scan_leg_cells} {incr k} {
    set name "scan_leg${scan_legs}_delay$k"
    set cell [odb::dbInst_create $block $delay_master $name]
    [$cell findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block "${name}_clk"]
    $upstream setSigType CLOCK
    [$cell findITerm X] connect $upstream
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  $pin connect $upstream
  puts "clock_trunk: [$mux getName] takes scan_clk through $scan_leg_cells delay cells"
  incr scan_legs
}
if { $scan_legs != 7 } {
  utl::error FLW 303 "Scan clock legs: $scan_legs muxes besides the core's, not 7"
}

# ----------------------------------------------------------------------------
# Clock gates near their registers
# ----------------------------------------------------------------------------

# Each egress clock gate drives about 2,900 registers spread over its
# quarter of the die, and a single gate with a drive of 1 made the deepest
# branches 5.3 ns long. Each gate is therefore cloned, one copy for every
# group of at most gate_group registers found by splitting the group's
# bounding box along its longer side, and each copy is placed at its
# group's centroid. The copies share the enable and test inputs, so the
# gated clock is unchanged.
#
# An SRAM and the registers that feed its inputs share one copy. On r14b an
# egress buffer's data registers stood on another copy, clocked 0.27 ns
# before the SRAM, whose 0.86 ns hold time (slow corner) they then missed
# by 0.152 ns after routing.
set gate_group 250
set feeder_depth 3

# Registers on the gated net that reach an input of the macro through at
# most feeder_depth combinational cells
proc ::trunk_feeders {macro gated depth} {
  set feeders {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      lappend frontier [$iterm getNet]
    }
  }
  for {set level 0} {$level <= $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set inst [$driver getInst]
      if { [info exists seen([$inst getName])] || [[$inst getMaster] isBlock] } {
        continue
      }
      set seen([$inst getName]) 1
      set clock [$inst findITerm CLK]
      if { $clock != "NULL" } {
        if { [$clock getNet] == $gated } {
          lappend feeders $clock
        }
        continue
      }
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return $feeders
}

set gate_nets {}
set gate_count 0
set shared_nets {}
foreach load [::trunk_loads $core_root] {
  set gate [$load getInst]
  if { [[$gate getMaster] getName] != $gate_master } {
    continue
  }
  set gated  [::trunk_output_net $gate]
  set rest   [::trunk_loads $gated]
  set groups {}
  foreach sink $rest {
    set macro [$sink getInst]
    if { ![[$macro getMaster] isBlock] } {
      continue
    }
    set group [concat [list $sink] [::trunk_feeders $macro $gated $feeder_depth]]
    foreach member $group {
      set in_group([$member getId]) 1
    }
    puts "clock_trunk: [$macro getName] shares its gate copy with [expr {[llength $group] - 1}] feeding registers"
    lappend groups $group
  }
  set free {}
  foreach sink $rest {
    if { ![info exists in_group([$sink getId])] } {
      lappend free $sink
    }
  }
  array unset in_group
  if { [llength $free] > 0 } {
    set groups [concat $groups [::cluster_split $free $gate_group]]
  }

  # The first group stays on the original gate
  $gate setLocation {*}[::cluster_centroid [lindex $groups 0]]
  $gate setPlacementStatus PLACED
  lappend gate_nets $gated
  incr gate_count

  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set name "[$gate getName]_copy$copy"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block "${name}_gclk"]
    $net setSigType CLOCK
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      $sink disconnect
      $sink connect $net
    }
    $clone setLocation {*}[::cluster_centroid $group]
    $clone setPlacementStatus PLACED
    lappend gate_nets $net
    incr gate_count
  }
  if { $copy > 0 } {
    foreach pin {GATE SCE} {
      set net [[$gate findITerm $pin] getNet]
      if { [lsearch -exact $shared_nets $net] < 0 } {
        lappend shared_nets $net
      }
    }
  }
}

# The copies' enable and test-enable nets span the gate's whole group. On
# r14b one such net (fanout_phy_hold_5_net, to 16 SCE pins) carried a
# Metal3 run with an antenna ratio of 227.6 against 200, so each of these
# nets gets a tree by location, its leaves no wider than 150 um.
set enable_leaf [$db findMaster sg13g2_buf_4]
set enable_upper [$db findMaster sg13g2_buf_8]
foreach net $shared_nets {
  set loads [::trunk_loads $net]
  regsub -all {[^A-Za-z0-9_]} [$net getName] _ prefix
  ::cluster_tree $block $enable_leaf $enable_upper $net $loads "gate_enable_$prefix" SIGNAL [expr {150 * $dbu}]
  puts "clock_trunk: [$net getName], [llength $loads] loads, buffered by location"
}

# A gate has a drive of 1 only. Each one gets a 16x buffer beside it, and
# below that a tree with at most eight loads a buffer (8x at the leaves,
# 16x above), built by splitting the gate's registers by location. The
# tree builder would make a two-way tree six levels deep here.
# Leaves are also held to 100 um: on r14b a leaf of eight registers split
# by count alone spanned far enough that three clock pins read 192.5 ps of
# slew at the typical corner, against 150 ps.
set leaf_master [$db findMaster sg13g2_buf_8]
set leaf_span [expr {100 * $dbu}]

set tree_buffers 0
foreach gated $gate_nets {
  set gate  [[$gated getFirstOutput] getInst]
  set loads [::trunk_loads $gated]
  set buffer [odb::dbInst_create $block $tree_master "[$gate getName]_drive"]
  set net [odb::dbNet_create $block "[$gate getName]_drive_clk"]
  $net setSigType CLOCK
  foreach sink $loads {
    $sink disconnect
  }
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
  set before [llength [$block getInsts]]
  ::cluster_tree $block $leaf_master $tree_master $net $loads "[$gate getName]_tree" CLOCK $leaf_span
  incr tree_buffers [expr {[llength [$block getInsts]] - $before}]
}
set gate_nets {}
puts "clock_trunk: $gate_count clock gates, $tree_buffers buffers in their trees"

# ----------------------------------------------------------------------------
# Trunk and H-tree
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set quarter_x [expr {([$core xMax] - [$core xMin]) / 4}]
set quarter_y [expr {([$core yMax] - [$core yMin]) / 4}]

# Buffers that land on a macro or its halo are moved sideways to the
# nearest free edge, towards the core centre.
proc ::trunk_free_x {block x y halo} {
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    if { $x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo } {
      set west [expr {[$box xMin] - $halo}]
      set east [expr {[$box xMax] + $halo}]
      set x [expr {abs($x - $west) < abs($east - $x) ? $west : $east}]
    }
  }
  return $x
}

proc ::trunk_buffer {block master name input x y} {
  set inst [odb::dbInst_create $block $master $name]
  set halo [expr {45 * [$block getDbUnitsPerMicron]}]
  $inst setLocation [::trunk_free_x $block $x $y $halo] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block "${name}_clk"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  return $net
}

# The core sinks move off the mux output first, which then drives only
# the trunk.
set sinks [::trunk_loads $core_root]
foreach sink $sinks {
  $sink disconnect
}

# Trunk from the mux to the core centre, one buffer every 320 um or so
lassign [$core_mux getLocation] mux_x mux_y
set span [expr {$center_x - $mux_x}]
set steps [expr {max(1, int(ceil($span / (320.0 * $dbu))))}]
# The first buffer sits at the mux, which then drives a short wire only
set net [::trunk_buffer $block $tree_master clk_core_trunk0 $core_root $mux_x $mux_y]
for {set k 1} {$k <= $steps} {incr k} {
  set x [expr {$mux_x + $span * $k / $steps}]
  set y [expr {$mux_y + ($center_y - $mux_y) * $k / $steps}]
  set net [::trunk_buffer $block $tree_master clk_core_trunk$k $net $x $y]
}

# H-tree: centre to two half taps, each to two quadrant taps. A 16x
# buffer drives each 630 um branch with under 0.1 ns of wire delay, so the
# branches carry no repeaters.
set taps {}
foreach side {w e} sign_x {-1 1} {
  set half [::trunk_buffer $block $tree_master clk_core_h_${side} $net \
    [expr {$center_x + $sign_x * $quarter_x}] $center_y]
  foreach quadrant {s n} sign_y {-1 1} {
    set tap [::trunk_buffer $block $tree_master clk_core_q_${quadrant}${side} $half \
      [expr {$center_x + $sign_x * $quarter_x}] [expr {$center_y + $sign_y * $quarter_y}]]
    set tap_net(${quadrant}${side}) $tap
    lappend taps $tap
  }
}

# Sinks to the tap of their quadrant
foreach sink $sinks {
  lassign [[$sink getInst] getLocation] x y
  set quadrant [expr {$y < $center_y ? "s" : "n"}][expr {$x < $center_x ? "w" : "e"}]
  $sink connect $tap_net($quadrant)
  incr tap_count($quadrant)
}
foreach quadrant {sw nw se ne} {
  puts "clock_trunk: quadrant $quadrant [$tap_net($quadrant) getName] $tap_count($quadrant) sinks"
}
global_connect

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# Only the listed nets get a tree, so the trunk and the gated trees are
# kept as drawn. Leaves hold to the Liberty fanout limit of 8.
set clock_nets {}
foreach net [concat $taps $gate_nets $mux_nets] {
  lappend clock_nets [$net getName]
}
set ::env(CTS_ARGS) [list \
  -clk_nets [join $clock_nets " "] \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 150 \
  -balance_levels \
  -dont_use_dummy_load \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -repair_clock_nets]
puts "clock_trunk: tree nets $clock_nets"
