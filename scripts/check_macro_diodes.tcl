# ============================================================================
# check_macro_diodes.tcl
# The diode step of the flow (flow/macro_diodes.tcl) on a small netlist
# ============================================================================
# tests/macro_diodes/macro_diodes.v: one RM_IHPSG13_1P_256x16_c2_bm_bist,
# rows cut 40 um around it as in flow/rows.tcl. Its 24 input pins whose
# drivers are far from it (or absent) and the 3 core cell inputs that its
# outputs drive must each get a diode of their own within the step's
# distance, on the pin's net; the enable pin, whose tie cell stands beside
# it, and the clock pin, whose net an input pad drives, must get none. Then two repairs are imitated: a diode moved 500 um
# away, and a buffer put between a data pin and its diode; the step must
# remove the two diodes that no pin takes and add two beside the pins.
# MACRO_DIODES_SKIP=1 leaves the first call of the step out, and the check
# must then fail.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set project [file normalize [file dirname [info script]]/..]
set sram RM_IHPSG13_1P_256x16_c2_bm_bist

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $kit_sram/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit_sram/lib/${sram}_slow_1p08V_125C.lib
read_verilog $project/tests/macro_diodes/macro_diodes.v
link_design top
initialize_floorplan -die_area {0 0 1200 1200} -core_area {100 100 1100 1100} -site CoreSite

# The step's settings, as flow/config.mk gives them, for one block
foreach {name value} {QBOX_DIODE_HALO_UM 40 QBOX_DIODE_BLOCK_UM 80 QBOX_DIODE_GATE_UM 30 QBOX_DIODE_BLOCKS 1} {
  set ::env($name) $value
}

set block [ord::get_db_block]
proc place_at { name x y { status PLACED } } {
  set inst [$::block findInst $name]
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus $status
}
# SRAM pins along its bottom edge at y 500 um
place_at u_ram 400 500 FIRM
place_at u_pad_clk 0 900 FIRM
cut_rows -halo_width_x 40 -halo_width_y 40
foreach {name x y} {b0 150 150 b1 160 150 b2 170 150 b3 180 150 b4 190 150 b5 200 150 b6 210 150 b7 220 150
                     bd 230 150 g0 900 200 g1 950 250 g2 1000 300} {
  place_at $name $x $y
}
# The tie cell beside the enable pin, in the first row below the halo
set men [[[$block findInst u_ram] findITerm A_MEN] getBBox]
place_at t_men [expr {([$men xMin] + [$men xMax]) / 2000.0}] 450
detailed_placement

source $project/flow/macro_diodes.tcl
set failures 0
proc expect { what ok } {
  if { $ok } {
    puts "check_macro_diodes: PASS $what"
  } else {
    puts "check_macro_diodes: FAIL $what"
    incr ::failures
  }
}

proc diodes { } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq "sg13g2_antennanp" } {
      lappend found $inst
    }
  }
  return $found
}

# The diodes on the net of one pin within a distance (um) of the pin
proc diodes_beside { inst_name pin_name radius } {
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set count 0
  foreach other [[$iterm getNet] getITerms] {
    set cell [$other getInst]
    if { [[$cell getMaster] getName] ne "sg13g2_antennanp" } {
      continue
    }
    set b [$cell getBBox]
    set d [expr {abs(([$b xMin] + [$b xMax]) / 2 - $x) + abs(([$b yMin] + [$b yMax]) / 2 - $y)}]
    if { $d <= $radius * 1000 } {
      incr count
    }
  }
  return $count
}

set protected {}
foreach pin {A_ADDR[0] A_ADDR[1] A_ADDR[2] A_ADDR[3] A_ADDR[4] A_ADDR[5] A_ADDR[6] A_ADDR[7]} {
  lappend protected [list u_ram $pin 80]
}
for { set i 0 } { $i < 16 } { incr i } {
  lappend protected [list u_ram "A_DIN\[$i\]" 80]
}
foreach cell {g0 g1 g2} {
  lappend protected [list $cell A 30]
}

if { [info exists ::env(MACRO_DIODES_SKIP)] && $::env(MACRO_DIODES_SKIP) } {
  puts "check_macro_diodes: the first call of the step is left out (MACRO_DIODES_SKIP)"
  set added 0
} else {
  set added [::macro_diodes check]
}
detailed_placement
expect "$added diodes added (27 expected)" [expr {$added == 27}]
expect "[llength [diodes]] diodes in the design (27 expected)" [expr {[llength [diodes]] == 27}]
foreach p $protected {
  lassign $p inst pin radius
  set n [diodes_beside $inst $pin $radius]
  expect "$inst/$pin has $n diode(s) of its net within $radius um after legalization (1 expected)" [expr {$n == 1}]
}
expect "u_ram/A_MEN, tied beside, has no diode" [expr {[diodes_beside u_ram A_MEN 1000] == 0}]
expect "u_ram/A_CLK, on a pad's net, has no diode" [expr {[diodes_beside u_ram A_CLK 1000] == 0}]
expect "the report finds no pin without a diode" [expr {[catch {::macro_diodes_report check 1} missing] == 0 && $missing == 0}]

# A repair moves the diode of A_ADDR[3] 500 um away
set iterm [[$block findInst u_ram] findITerm {A_ADDR[3]}]
foreach other [[$iterm getNet] getITerms] {
  if { [[[$other getInst] getMaster] getName] eq "sg13g2_antennanp" } {
    set moved [$other getInst]
  }
}
set moved_name [$moved getName]
$moved setLocation 900000 900000
# A repair puts a buffer between A_DIN[1] and its diode
set din1 [[$block findInst u_ram] findITerm {A_DIN[1]}]
set old_net [$din1 getNet]
set new_net [odb::dbNet_create $block repair_net]
set buf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] repair_buf]
$buf setLocation 230000 300000
$buf setPlacementStatus PLACED
$din1 disconnect
$din1 connect $new_net
[$buf findITerm A] connect $old_net
[$buf findITerm X] connect $new_net
expect "the report finds the two pins without a diode" \
  [expr {[catch {::macro_diodes_report moved} missing] == 0 && $missing == 2}]
expect "the strict report stops on them" [expr {[catch {::macro_diodes_report moved 1}] == 1}]

set added [::macro_diodes repaired]
detailed_placement
expect "$added diodes added after the repairs (2 expected)" [expr {$added == 2}]
expect "[llength [diodes]] diodes in the design (27 expected: 2 unused removed)" [expr {[llength [diodes]] == 27}]
expect "the moved diode $moved_name is removed" [expr {[$block findInst $moved_name] eq "NULL"}]
foreach pin {A_ADDR[3] A_DIN[1]} {
  set n [diodes_beside u_ram $pin 80]
  expect "u_ram/$pin has $n diode(s) of its net within 80 um (1 expected)" [expr {$n == 1}]
}
set left 0
foreach other [$old_net getITerms] {
  if { [[[$other getInst] getMaster] getName] eq "sg13g2_antennanp" } {
    incr left
  }
}
expect "$left diode(s) left on the net in front of the new buffer (0 expected)" [expr {$left == 0}]
expect "the report finds no pin without a diode after the repairs" \
  [expr {[catch {::macro_diodes_report repaired 1} missing] == 0 && $missing == 0}]
check_placement -verbose

if { $failures > 0 } {
  puts "check_macro_diodes: $failures failed"
  exit 1
}
puts "check_macro_diodes: all passed"
