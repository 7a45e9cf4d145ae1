# ============================================================================
# macros.tcl
# PHY and SRAM placement, PHY keep-outs
# ============================================================================

# ORFS sources this file inside a procedure; the procedures below share
# these through the global scope.
global block dbu
set block   [ord::get_db_block]
set tech    [[ord::get_db] getTech]
set dbu     [$block getDbUnitsPerMicron]
set core    [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set row     [lindex [$block getRows] 0]
set site_w  [[$row getSite] getWidth]
set row_h   [[$row getSite] getHeight]

proc um { value } {
  return [expr {round($value * $::dbu)}]
}

# Instances of one master under one unit, in name order. The database keeps
# the netlist's escapes (u_core\/g_ring\[0\]...), which are dropped here.
proc macros_under { master path } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] == $master
         && [string first $path [string map {\\ ""} [$inst getName]]] == 0 } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect_macros { names count what } {
  if { [llength $names] != $count } {
    utl::error FLW 10 "Macro placement: expected $count $what, found [llength $names]: $names"
  }
}

# Lower-left corner given in DBU, orientation applied first
proc place_at { name x y orient } {
  set inst [$::block findInst $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 11 [format "Placed %-50s %-5s at %9.3f %9.3f" $name $orient \
    [expr {double([$box xMin]) / $::dbu}] [expr {double([$box yMin]) / $::dbu}]]
}

proc snap_up { value origin step } {
  return [expr {$origin + int(ceil(double($value - $origin) / $step)) * $step}]
}

proc snap_down { value origin step } {
  return [expr {$origin + int(floor(double($value - $origin) / $step)) * $step}]
}

# ----------------------------------------------------------------------------
# PHYs
# ----------------------------------------------------------------------------

# u_phy1 stands against the west core edge and u_phy2, mirrored, against the
# east edge, so each faces its own pads.
set keepout [um 40]
set phy_master [[ord::get_db] findMaster phy_1000bx]
set phy_w [$phy_master getWidth]
set phy_h [$phy_master getHeight]

# The PHY abstract carries no fill, and centred in height each keep-out lay
# whole in one 800 um density window of the kit's deck (windows step by
# 400 um from the die origin), whose Activ, Metal2 and Metal3 densities fell
# to 21 to 24% on r14b. The keep-out (530 um tall) is therefore placed
# where no window holds it whole, its lower edge midway in the band that
# lets two windows each hold the same part.
#
# Of the two such bands next to the centre, the one below it is taken. The
# SRAM column north of the PHY holds three SRAMs (way 0, status, egress
# buffer) and the one south of it two (way 1, egress buffer). With the band
# above the centre (runs r15 and r16) the channel between the status SRAM
# and the north egress buffer shrank from 385 to 204 um; port 2's egress
# logic then spread into the 80 and 100 um strips on both sides of way 0,
# which spans the column to the core edge, and its nets routed round the
# SRAM (net _085434_, pins from y 2087 to 2313 um across way 0): global
# route read -5.51 ns where the placement estimate read -0.73 ns. The band
# below the centre leaves 604 um north and 376 um south (r14: 385 and 595).
set density_window [um 800]
set density_step   [um 400]
set keepout_h  [expr {$phy_h + 2 * $keepout}]
set centred_y0 [expr {($core_y0 + $core_y1 - $phy_h) / 2 - $keepout}]
set band_y0    [expr {($density_window - $keepout_h + $density_step) / 2}]
set band       [expr {int(floor(double($centred_y0 - $band_y0) / $density_step))}]
set phy_y [snap_down [expr {$band * $density_step + $band_y0 + $keepout}] $core_y0 $row_h]

expect_macros [macros_under phy_1000bx u_phy] 2 "PHY macros"
place_at u_phy1 $core_x0 $phy_y R0
place_at u_phy2 [expr {$core_x1 - $phy_w}] $phy_y MY

# Keep-out of 40 um for cells (placement blockage) and for Metal1 to Metal4
# (routing obstruction). On the pad side it stops at the core edge, so the
# lanes and the reference clock reach the PHY from their pads.
set keepout_layers {Metal1 Metal2 Metal3 Metal4}
foreach name {u_phy1 u_phy2} {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {max([$box xMin] - $keepout, $core_x0)}]
  set y0 [expr {[$box yMin] - $keepout}]
  set x1 [expr {min([$box xMax] + $keepout, $core_x1)}]
  set y1 [expr {[$box yMax] + $keepout}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
}

set keepout_y0 [expr {$phy_y - $keepout}]
set keepout_y1 [expr {$phy_y + $phy_h + $keepout}]

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------

# Ring 1's table and egress buffers fill the west column and ring 2's the
# east column, mirrored. SRAM pins lie along the bottom edge (R0), so R0 and
# MY face them south and MX and R180 face them north.
#
# North of the PHY band, from the band outwards: way 0 (pins south), the
# status SRAM (pins south), then the egress buffer of the ring's first port
# flush with the north core edge (pins south). South of the band: way 1 (pins
# north), then the egress buffer of the second port flush with the south
# edge (pins north). Each way stands 80 um clear of the keep-out so that its
# pins and read registers sit in reachable rows.
set way_clearance    [um 80]
set status_channel   [um 100]
set way_master       RM_IHPSG13_1P_256x64_c2_bm_bist
set status_master    RM_IHPSG13_1P_256x16_c2_bm_bist
set egress_master    RM_IHPSG13_1P_512x64_c2_bm_bist
set way_h    [[[ord::get_db] findMaster $way_master] getHeight]
set way_w    [[[ord::get_db] findMaster $way_master] getWidth]
set status_h [[[ord::get_db] findMaster $status_master] getHeight]
set status_w [[[ord::get_db] findMaster $status_master] getWidth]
set egress_h [[[ord::get_db] findMaster $egress_master] getHeight]
set egress_w [[[ord::get_db] findMaster $egress_master] getWidth]

set way0_y   [snap_up [expr {$keepout_y1 + $way_clearance}] $core_y0 $row_h]
set status_y [snap_up [expr {$way0_y + $way_h + $status_channel}] $core_y0 $row_h]
set way1_y   [snap_down [expr {$keepout_y0 - $way_clearance - $way_h}] $core_y0 $row_h]
set north_y  [expr {$core_y1 - $egress_h}]
set south_y  $core_y0

if { $status_y + $status_h + [um 40] > $north_y } {
  utl::error FLW 12 "Macro placement: the status SRAM does not fit below the north egress buffer"
}

foreach ring {0 1} {
  set table  "u_core/g_ring\[$ring\].u_table/"
  set ways   [macros_under $way_master $table]
  set status [macros_under $status_master $table]
  set first  [macros_under $egress_master "u_core/g_port\[[expr {2 * $ring}]\].u_egress/"]
  set second [macros_under $egress_master "u_core/g_port\[[expr {2 * $ring + 1}]\].u_egress/"]
  expect_macros $ways 2 "way SRAMs under $table"
  expect_macros $status 1 "status SRAM under $table"
  expect_macros $first 1 "egress buffer of port [expr {2 * $ring}]"
  expect_macros $second 1 "egress buffer of port [expr {2 * $ring + 1}]"
  set status [lindex $status 0]
  set first  [lindex $first 0]
  set second [lindex $second 0]

  # Way names sort in way order (g_way[0] before g_way[1])
  if { $ring == 0 } {
    set way_x    $core_x0
    set status_x [expr {$core_x0 + $way_w - $status_w}]
    set egress_x $core_x0
    place_at [lindex $ways 0] $way_x $way0_y R0
    place_at [lindex $ways 1] $way_x $way1_y MX
    place_at $status $status_x $status_y R0
    place_at $first $egress_x $north_y R0
    place_at $second $egress_x $south_y MX
  } else {
    set way_x    [expr {$core_x1 - $way_w}]
    set status_x $way_x
    set egress_x [expr {$core_x1 - $egress_w}]
    place_at [lindex $ways 0] $way_x $way0_y MY
    place_at [lindex $ways 1] $way_x $way1_y R180
    place_at $status $status_x $status_y MY
    place_at $first $egress_x $north_y MY
    place_at $second $egress_x $south_y R180
  }
}

# Every block macro must have been placed above
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst getPlacementStatus] != "FIRM" } {
    utl::error FLW 13 "Macro placement: [$inst getName] ([[$inst getMaster] getName]) has no place"
  }
}
