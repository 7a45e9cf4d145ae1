===============================
Lockyer-QBOX integration notes
===============================

1. Design
=========

The Lockyer-QBOX is a flat chip in IHP SG13G2: two PHY hard macros
(phy_1000bx), ten SRAMs and the standard-cell core inside a ring of 71 pads,
bonded into an 80-lead QFP. It is handed to chip integration as one sign-off
level, ``qbox_chip``, on a 3240 x 3240 um die. The ports, registers and
resets are given in the Lockyer-QBOX interface specification, and the
floorplan, clocking and lead table in the Lockyer-QBOX specification,
sections 8 to 12.

The hand-off views are built by ``make handoff`` from the final routed
database (section 9). The figures of sections 2 to 9 come from run r14b and
those of section 10 from run r14c, r14b's routed database after the hold
ECO, which is the best routed database so far and from which the current
hand-off set was built. Neither is signed off, and the open items are
listed in section 10.

2. Package and leads
====================

Lead 1 is at the top of the west side, and leads count anticlockwise, 20 to
a side at a 100 um bond-pad pitch. Ring 1 connects on the west side and ring
2 on the east, in the order of the board's two ring connectors. The sides
hold the pads below.

=====  =====  =========================================  ==================================  ======================
Side   Leads  Signal pads                                Supply pads                         Unused leads
=====  =====  =========================================  ==================================  ======================
West   1-20   phy1 lanes (8), phy1_refclk                PHY1_AVDD (2), PHY1_AVSS (2),       20
                                                         2 VDD and VSS pairs, 1 IOVDD and
                                                         IOVSS pair
South  21-40  scan_in[3:0], scan_en, scan_clk,           1 VDD and VSS pair, 1 IOVDD and     40
              test_mode, spi_sck, spi_csn, spi_mosi,     IOVSS pair
              spi_miso, scan_out[3:0]
East   41-60  phy2 lanes (8), phy2_refclk                PHY2_AVDD (2), PHY2_AVSS (2),       41
                                                         2 VDD and VSS pairs, 1 IOVDD and
                                                         IOVSS pair
North  61-80  rst_n, sts[4:0]                            3 VDD and VSS pairs, 1 IOVDD and    61, 64, 75, 76, 79, 80
                                                         IOVSS pair
=====  =====  =========================================  ==================================  ======================

The lead of every pad is given in section 12 of the Lockyer-QBOX
specification. The hand-off's pad-to-lead list (``qbox_chip_leads.csv``) is written
from the final database: each bond pad's lead follows from its position, and
its net from the database's connection. ``scripts/handoff/check_leads.py``
then holds the list to that lead table and fails the hand-off on any
difference in side, net, pad instance or pad cell. On r14b all 80 leads
agree. On a copy of r14b with two pads swapped (spi_mosi and spi_miso, then
VDD and VSS on the south side) it reported six differences each and failed
(run record "Hand-off views of r14b").

3. Supplies
===========

The chip has three kinds of supply, listed below.

==============  =======  ============================  ================================================
Supply          Voltage  Pads                          Use
==============  =======  ============================  ================================================
VDD, VSS        1.2 V    8 pairs (sg13g2_IOPadVdd,     Core cells, SRAMs, PHY digital vdd and vss
                         sg13g2_IOPadVss)
IOVDD, IOVSS    3.3 V    4 pairs (sg13g2_IOPadIOVdd,   Pad ring drivers and receivers
                         sg13g2_IOPadIOVss)
PHYn_AVDD,      1.2 V    2 pairs for each PHY          PHY analog supply only, 30 mA for each macro
PHYn_AVSS                (sg13g2_IOPadAnalog)
==============  =======  ============================  ================================================

The core supply pairs are spread over all four sides (2 west, 1 south, 2 east
and 3 north), each side also has one pad-ring pair, and the pad ring runs
around the die by abutment. The analog supply of each PHY sits on the PHY's
own side between its lanes (leads 4, 7, 13 and 16 on the west, 45, 48, 54
and 57 on the east). It is kept on nets of its own (PHY1_AVDD, PHY1_AVSS,
PHY2_AVDD, PHY2_AVSS), which never join the core grid and are fed only from
their pads. On the board each analog pair should be decoupled at the package
and kept apart from VDD, because the specification limits the drop from pad
to macro pin to 2% (24 mV).

Each analog pad feeds its PHY pin through a via stack from the pad's Metal2
port to TopMetal2 and a TopMetal2 strap that crosses the core ring's
TopMetal1 side without a via. The avss straps take the outer column, so the
straps nest. With the PHY in the keep-out band below the centre (PHY at
y 1171.8 um), the avdd0 pad lies beside the PHY between its ports, so both
avdd pads join the upper avdd port (y 1606.8 um on PHY1) on the inner column
and both avss pads the lower avss port (y 1196.8 um) on the outer column,
which passes the inner column only below it and above it (flow/analog.tcl).
The earlier assignment, each pad to its nearest port, crossed the avdd strap
over the avss strap on TopMetal2 in this floorplan (two shorts in the
sign-off of run r20); the new one was checked on the grid step's database
(no TopMetal2 short or spacing miss, 8.85 mV of avss drop) and has not yet
been through a whole flow run. The sizes below are those of the earlier
straps (run record "PHY analog supply straps").

==========================  ==========  ===========
Part                        Width (um)  Path (ohm)
==========================  ==========  ===========
Via stack, Metal2 entry     7.5, 24.77  0.18
avdd column and branch      27, 10      0.27, 0.33
avss column and branch      18, 10      0.60, 0.68
==========================  ==========  ===========

The project's analog check (``scripts/check_analog_ir.tcl``) measures the
drop and current density of the drawn straps, and ``scripts/check_tm2_spacing.py``
their TopMetal2 spacing. The analog check gave the figures below on the
final database of r14b, with 30 mA drawn at each PHY pin.

==========  =========  ==========  =====================================
Rail        Drop (mV)  EM ratio    Worst part
==========  =========  ==========  =====================================
PHYn_AVDD   4.45       0.330       Metal2 entry, 16.36 mA over 24.77 um
PHYn_AVSS   9.56       0.323       Metal2 entry, 15.99 mA over 24.77 um
==========  =========  ==========  =====================================

Both PHYs give the same figures, since the east straps mirror the west ones,
and the TopMetal2 check found no TM2.bR violation and no short.
With one pad of a rail lost, its partner carries the whole 30 mA and still
meets both limits. The drop leaves out the pad cell's own metal and the bond
wire. The sign-off's core IR drop on r14b is 0.79% on VDD and 0.74% on VSS
at 369.9 mW, against the specification's 3%, measured on the copy of the
final database with the analog pad pins open (section 10).

4. Clocks
=========

Each PHY takes a 25 MHz reference on its own pad (phy1_refclk at lead 10,
phy2_refclk at lead 51), which reaches only the macro's refclk_i pin. The core
clock (120 MHz) is taken from u_phy1's clk_core_o, so the chip does not run
without a reference on phy1_refclk. The receive clocks are recovered by the
PHYs from their lanes and the transmit clocks come from each PHY's tx_clk_o
(125 MHz with 100 ppm). u_phy2's clk_core_o is not used. spi_sck runs at up to
10 MHz and only during transfers. scan_clk (25 MHz) is used in shift mode only.
All clocks are asynchronous to one another. The core clock insertion from
u_phy1/clk_core_o is 1.971 ns at the slow corner on r14b, against the
specification's 3.0 ns.

5. Board loads and timing at the pins
=====================================

Every output drives a 10 pF board load. The outputs (spi_miso, scan_out[3:0],
sts[4:0]) use sg13g2_IOPadOut30mA, whose Liberty max_capacitance at the slow
corner (2.6 pF) is below the board load. The delay tables of the pad cover
10 pF, so the pad pins are held to the range of those tables instead. The
inputs use sg13g2_IOPadIn and are timed with a sg13g2_buf_4 driver. The lanes
and the analog supply pass sg13g2_IOPadAnalog cells straight to the PHY.

The timing at the pins below is read from the chip's timing models of r14b
(``qbox_chip_func_*.lib`` and ``qbox_chip_shift_*.lib``). Each model is
written by OpenSTA's write_timing_model from the final database, the
corner's extracted parasitics and the constraints of its mode, without the
board driver. Setup and hold count from the clock edge at the pin, and
output delays are read at 10 pF. Note that the models hold the corner's
delays without the constraints' 5% OCV derate and clock uncertainty. A slow
model written with the derates left out of its constraints was identical to
the hand-off's. The sign-off's timing of r14b applies both, and its setup
and output checks passed in both modes at every corner. The SPI figures, in
ns, are given below.

=================================================  ======  ======  ======
Parameter                                          Slow    Typ     Fast
=================================================  ======  ======  ======
spi_mosi setup to spi_sck rising                   0.476   0.263   0.123
spi_mosi hold after spi_sck rising                 0.240   0.179   0.137
spi_csn setup to spi_sck rising                    2.492   1.477   0.890
spi_csn hold after spi_sck rising                  -1.345  -0.775  -0.450
spi_miso valid after spi_sck falling, latest       7.331   4.568   3.152
spi_miso valid after spi_sck falling, earliest     7.056   4.184   2.766
spi_miso transition at 10 pF                       2.54    1.67    1.22
rst_n release before spi_sck rising                1.246   0.703   0.406
=================================================  ======  ======  ======

Against the host's budgets of the interface specification, section 2.2,
spi_mosi arrives 10 ns before the rising edge and keeps 9.52 ns of margin
at the slow corner. spi_miso, launched on the falling edge, is valid 7.67 ns
before the 35 ns output budget to the next rising edge begins. The scan
figures of the shift mode, in ns, follow.

=================================================  ======  ======  ======
Parameter                                          Slow    Typ     Fast
=================================================  ======  ======  ======
scan_in[0], [1], [3] setup to scan_clk rising      3.059   1.710   1.004
scan_in[0], [1], [3] hold after scan_clk rising    -2.033  -1.165  -0.689
scan_in[2] setup to scan_clk falling               -1.857  -1.174  -0.792
scan_in[2] hold after scan_clk falling             2.530   1.593   1.037
scan_en setup to scan_clk rising                   4.912   3.103   2.069
scan_en hold after scan_clk rising                 -1.086  -0.739  -0.568
scan_en setup to scan_clk falling                  4.001   2.512   1.686
scan_out valid after scan_clk rising, latest       9.385   5.841   4.034
scan_out valid after scan_clk rising, earliest     8.167   4.948   3.337
=================================================  ======  ======  ======

Chain 2 starts at a register clocked on the falling edge of scan_clk, so
scan_in[2] is sampled half a period after the others, and scan_en also
reaches registers clocked on the falling edge. With inputs valid 0 to 10 ns
after the rising edge and a 10 ns output budget, every scan port meets its
budget at every corner. The least margin is the hold of scan_en at the fast
corner (0.568 ns), because the tester may change it at the clock edge itself.

The models carry only what the timer sees at the ports. Note that the
func-mode models also hold checks of rst_n and scan_in[2] against spi_sck,
and the shift-mode models arcs of sts, spi_mosi and spi_miso against
scan_clk. They come from the constraints that bound those ports in length,
and carry no board timing. sts[4:0] are launched from clk_core, which is
generated inside the chip, so their func-mode model has no arc. The lanes
have their pin capacitance only, and the analog supply pads are not in the
models.

6. Reset and test-mode sequences
================================

Every reset is active low with asynchronous assertion and synchronized
release (interface specification, section 5). The chip reset runs as
follows.

====  ===================================================================
Step  Action
====  ===================================================================
1     Apply the supplies and the 25 MHz references on phy1_refclk and
      phy2_refclk, with rst_n low and test_mode low.
2     Hold rst_n low for at least 1 us. No port receives or sends,
      spi_miso is low and sts[4:0] are 0.
3     Release rst_n. The first SPI transfer may start at once.
4     Frames that start soon after the release are received or skipped
      as given in the interface specification, section 5.1. For the
      first 256 core cycles (2.2 us) the tables are cleared, and frames
      are passed but not crossed (no_way).
====  ===================================================================

The core clock comes from u_phy1, so the core reset is released only once
phy1_refclk runs. A port reset by its CTRL.soft_reset bit, by CTRL.port_en
at 0 or by a lane sync loss affects that port alone, as given in the
interface specification, section 5.3.

The chip has two modes, given below.

=======  =========  =======  ===============================================================
Mode     test_mode  scan_en  Behaviour
=======  =========  =======  ===============================================================
func     0          0        Normal operation
shift    1          timed    Every clock mux selects scan_clk, reset synchronizers pass rst_n
                             straight through, the PHY outputs are held (hold_i) and the
                             transmit data to the PHYs is 0
=======  =========  =======  ===============================================================

A scan test runs as follows.

====  ===================================================================
Step  Action
====  ===================================================================
1     Set test_mode to 1 with rst_n high. test_mode is static within a
      mode and must not change while the chip is in use.
2     Shift with scan_en at 1 and capture with scan_en at 0, on
      scan_clk (40 ns). Four chains run from scan_in[3:0] to
      scan_out[3:0]. rst_n resets every register directly in this mode,
      so it must stay high while chains are shifted.
3     Set test_mode to 0 and assert rst_n for at least 1 us. The
      transmit units hold scan state until then and can send fragments
      on the lanes, which rst_n stops at once.
====  ===================================================================

7. PHY macro views
==================

The PHY macro comes from the analog team as a black box. This project writes
its views from the figures of the specification, as listed below, so that the
chip can be placed, timed and simulated. They must be replaced by the analog
team's own views when those exist, and the chip must then be timed again.

=============================  ==========================================================================
View                           Content
=============================  ==========================================================================
views/phy_1000bx.lef           Abstract, section 7.1
views/phy_1000bx_slow.lib,     Timing at the three corners. rxN_d_o, rxN_dv_o and rxN_er_o change 1.0
_typ.lib, _fast.lib            to 4.0 ns after rxN_clk_o, and txN_d_i, txN_en_i and txN_er_i are
                               checked at tx_clk_i with 3.5 ns setup and 0.3 ns hold. Only the output
                               slew follows the corner.
tb/phy_1000bx_model.sv         Simulation model with the same ports, used by the testbench.
scripts/gen_phy_gds.py         Abstract GDS made from the LEF at build time: outline, pin shapes and
                               labels, no device layers, so that the decks take the macro as a black
                               box.
scripts/gen_phy_views.py       Generator of the abstract and the Liberty views.
scripts/check_phy_arcs.tcl     OpenSTA check of the receive window and the transmit setup and hold arcs
                               of both lanes against the Liberty views.
=============================  ==========================================================================

7.1 Abstract
------------

The macro is 600 x 450 um. In release 1.0 (r14c) u_phy1 is placed at (360,
1391.04) um and u_phy2, mirrored, at (2280, 1391.04) um, each with its
pad-facing edge on the core edge. The flow since 48e542b places both at y
1171.8 um, in the density band below the centre (Lockyer-QBOX
specification, section 11.2), which lengthens the longest lane from 426.9
to 646.1 um (phy1_tx1n and phy2_tx1n); no release is built from it yet. The pins of the abstract are listed below (coordinates in the macro's
own frame, pad-facing edge at x 0).

=====================================  =========  ==========================================
Pins                                   Layer      Place
=====================================  =========  ==========================================
lane0_*, lane1_* (8), 4 x 1 um         Metal5     Pad-facing edge, y 54.5 to 395.3 um
refclk_i                               Metal5     Pad-facing edge, y 225.0 um
avdd (2 ports), avss (2 ports),        TopMetal2  Pad-facing edge, avdd at y 5 and 435 um,
10 x 10 um                                        avss at y 25 and 415 um
rx0_*, tx0_*, clk_core_o, tx_clk_o,    Metal5     Core-facing edge (x 600), 0.2 um pins at a
tx_clk_i, hold_i, rx1_*, tx1_* (48)               1.68 um pitch, grouped by lane
vdd, vss (4 stripes each), 6 um        TopMetal1  Full height, vdd at x 80 + 150k, vss at
                                                  x 100 + 150k um
=====================================  =========  ==========================================

Metal1 to Metal4 are obstructed over the whole macro. Metal5 is obstructed
except at the pins of both edges, TopMetal1 except at the vdd and vss
stripes, and TopMetal2 along a 30 um band of the pad-facing edge except at
the analog supply pins. The floorplan adds a 40 um keep-out around each PHY
for cells and Metal1 to Metal4, open on the pad side so that the lanes and
the reference clock reach the macro from their pads. Its digital pins are
therefore reached on Metal5 only. The vdd and vss stripes join the core
grid.

8. PHY layout from the analog team
==================================

8.1 Fill
--------

The chip's fill stays out of each PHY outline and its 40 um keep-out on
every layer but Activ, GatPoly, Metal5, TopMetal1 and TopMetal2, which the
keep-out ring takes (the specification's keep-out covers cells and Metal1
to Metal4). With the abstract GDS, which draws nothing inside the outline,
the kit's density deck (800 x 800 um windows stepped by 400 um, 25% minimum
on Activ, Metal2 and Metal3) finds windows below the minimum only where a
window holds a PHY. Four fills were tried:

1. PHYs centred in height (r14b): 9 items on Activ, Metal2 and Metal3,
   20.99% to 23.60%.
2. PHYs in the band below the centre (48e542b; run r20, whole sign-off),
   so that each keep-out is split between more windows, with gap fill in
   the band: 2 items, Metal3 at 23.73% and 23.94%.
3. The same layout with Metal3's gap fill cut to pieces of the 5 um
   maximum and kept 0.46 um from other Metal3 (scripts/finish_gds.py,
   GAP_BY_LAYER), run on r20's routed GDS with the kit's density deck and
   its Metal filler table (no violation): the same 2 items at 24.45% and
   24.55%; in the clean runs r22 and r23 (whole sign-off) at 24.803% and
   24.578%, and 24.805% and 24.575%.
4. The same layout with Metal3's gap fill cut on a 5.43 um pitch by
   0.43 um lines and kept 0.43 um from other Metal3 and from other pieces
   (MFil.c and M3Fil.b ask 0.42 um). A gap between two Metal3 wires then
   takes a piece once it is 1.86 um wide, where attempt 3 needed 1.92 um,
   and the routed core in the band is crossed by many such gaps. Run with
   scripts/finish_gds.py on r23's routed GDS (6_final.gds of the clean run
   r23, 392 s on three threads): Metal3 gap fill 1,658,814 um2 against
   1,522,152 um2, the kit's density deck (``--density``) 0 markers, and the
   sign-off's drc alone on that GDS (``signoff run ... --only drc -D
   results=...``) with nothing failing: its one failed item was the
   pending density row, which it asked to remove. The two windows read
   26.113% and 26.272% of Metal3 (a KLayout measurement with the layers
   that the deck reads: drawing, pin and filler), the chip 51.11% against
   the 60% maximum. In the clean run r26 the sign-off's drc passed all 3
   items with no density marker.

With attempt 4 the chip meets the density rules with the abstract GDS, so
the PHY's own GDS needs no fill for the chip's windows. The figures of
attempt 3 show the margin: in r23 the windows were 1,245 and 2,719 um2
short, 0.52% and 1.22% of the PHY area inside them (239,792 and 222,664
um2, as measured on r20, whose floorplan r22 and r23 keep); with attempt 4
the same windows hold 7,123 and 8,139 um2 of Metal3 more than 25%.

The windows that fail without attempt 4 hold 35 to 38% PHY outline and
about 6% more of empty keep-out ring on Metal3; the SRAMs in them (13 to
14%) carry about 41% Metal3. The analog team's GDS, with its own fill,
must keep each layer's global density within the kit's range (35 to 60%
on Metal1 to Metal5, 35 to 55% Activ, at least 15% GatPoly, 25 to 70% on
TopMetal1 and TopMetal2) and each window's at or above 25%, which a macro
filled to the kit's usual 25% minimum on every layer meets. On r23's
routed GDS with the fill of attempt 4 the kit's density deck read 39.63%
Activ, 20.36% GatPoly and 44.70 to 57.61% on Metal1 to Metal5, so Metal5
leaves the least room below its maximum. The keep-out ring itself is part
of the chip and stays empty on Metal1 to Metal4.

8.2 What is run again
---------------------

The analog team's GDS replaces the abstract at u_phy1 and u_phy2 in
``qbox_chip.gds``. The checks below must then be run again on the merged
layout.

================================  ==============================================================
Check                             Reason
================================  ==============================================================
DRC, main deck and density        The macro's own shapes meet the chip's at the outline, and its
                                  fill decides the 9 windows of section 8.1
LVS                               The decks take the abstract as a black box. A macro with
                                  devices needs its own netlist for the comparison
Extraction of the lane nets       The 16 lane nets run from the pads to the PHY's Metal5 pins and
                                  are extracted only in part on r14b (section 10)
Timing with the analog team's     The receive window, the transmit setup and hold at tx_clk_i and
Liberty                           the clock pins' insertion follow the real macro
Analog drop and TopMetal2 check   The straps end at the macro's avdd and avss pins, and wide
                                  TopMetal2 inside the macro counts for TM2.bR
Antenna                           The lane and digital pins carry an assumed diffusion area
                                  (2.8 um2 on Metal5) in the abstract, and its GDS holds no
                                  gate or diffusion; ``make check-antenna-gds`` reads the
                                  macro's own metal, gates and diffusion in the merged GDS
================================  ==============================================================

9. Hand-off views
=================

``make handoff`` builds the sealed GDS and then runs ``make handoff-files``,
which makes the set below from an existing result folder
(``make handoff-files BUILD=... FLOW_RESULTS=...``). Every file is listed
with its SHA-256 sum in MANIFEST.sha256. The set was built from r14b in
6.0 minutes on two threads (run record "Hand-off views of r14b").

===============================  ==========================================================
File                             Content
===============================  ==========================================================
qbox_chip.gds                    Sealed GDS with metal and front-end fill, PHY abstracts
qbox_chip.def                    Final DEF
qbox_chip.lef                    Die outline, 47 pins with one TopMetal2 port on each of
                                 the 71 bond pads (supply nets have one port for each pad),
                                 Metal1 to TopMetal1 obstructed over the die, TopMetal2
                                 obstructed except at the bond pads
qbox_chip_func_<corner>.lib      Timing model of the func mode (SPI ports)
qbox_chip_shift_<corner>.lib     Timing model of the shift mode (scan ports)
qbox_chip.v, qbox_chip_pg.v      Final netlist without and with supply pins
qbox_chip_<corner>.spef          Parasitics at slow_1p08V_125C, typ_1p20V_25C and
                                 fast_1p32V_m40C
qbox_chip_func.sdc,              Constraints of each mode in one file, with qbox_common.tcl
qbox_chip_shift.sdc              inlined
qbox_chip_leads.csv              Pad-to-lead list (lead, side, net, pad instance, pad cell,
                                 bond pad)
phy/                             PHY views of section 7, with the abstract GDS as the
                                 stand-in that the analog team's GDS replaces
===============================  ==========================================================

Each model is written in an OpenROAD session of its own, which loads only
the libraries and parasitics of its corner, so that a fast model cannot take
the slow corner's delays. The SPEF files are the flow's OpenRCX extraction of
the final database with the kit's rules, scaled as the sign-off scales its
own (capacitance x 1.12 at the slow corner and x 0.88 at the fast one). The
netlists leave out fill, taps, bond pads, corner cells and I/O filler but keep
the antenna diodes, whose pins the SPEF holds. The power netlist has VDD,
VSS, IOVDD and IOVSS as ports, while the PHY analog rails are internal nets,
because they have no logic port. The timing models list the same four
supply ports as input pins without arcs, as write_timing_model writes them.

Note that the models' arcs count from the clock pin, so a design that reads
them must propagate its clocks. With an ideal clock the timer takes the
model's clock tree path off every arc. The constraints set propagated clocks
only when the Tcl variable ``::clock_tree_built`` is 1, as the flow does
after the clock tree.

The target reads the views back once. OpenSTA times spi_mosi and spi_miso
against each func-mode model, OpenROAD reads the chip's LEF with the
technology LEF, and OpenSTA loads the final netlist with the slow SPEF and
the func constraints. A read-back that cannot run fails the target. It is
not a sign-off check.

10. Open items and known weaknesses
===================================

The chip is not signed off. The figures of this section are those of run
r14c, the routed database of r14b after the hold ECO, finished again and
sealed with the keep-out ring fill, and the release 1.0 database. Its
release run (``signoff run --release``, 78 minutes, run alone) ended with
SIGNOFF FAIL: 21 checks passed, lvs among them (25 of 25 items), and
gatesim, routing, power, ir, drc, parasitics, slack, clocks and electrical
failed, each on a row of signoff/pending (runs/r14c_release_excerpt.txt).
The open rows are listed below with their r14c figure and cause.

================================  =====================================  ================================================
Row                               r14c figure                            Cause
================================  =====================================  ================================================
slack (hold)                      -0.0018 ns at the fast corner, 1       u_core/g_ring[0].u_table/age_now[2] to
                                  endpoint in both modes. Met at slow    u_core/g_port[1].u_egress/age_q[2], whose clock
                                  (+0.068 ns) and typical (+0.017 ns),   the ECO delayed with a clock-slew buffer. The
                                  setup met at every corner              ECO's own extraction read it 0.02 ns better
parasitics (tool)                 16 lane nets extracted in part         No wire reaches the bond pad's pin, which the
                                                                         kit's cells join to the pad pin inside the cells
electrical                        16 lane pins at 200 ns slew,           The slew is the timer's value on the partly
                                  u_phy1/rx0_d_o[3] at 216.6 fF          extracted lane nets. The capture register of
                                  against 200 fF                         rx0_d_o[3] is about 510 um from the pin on r10's
                                                                         placement
clocks                            Clock-pin slew 167.73 ps at typical    u_core/g_port[1].u_egress/age_q[0] and age_q[2],
                                  on 2 pins against 150 ps               behind the clock-slew buffer that the ECO placed
                                                                         on their leaf
drc                               4 density items: M2Fil.h and M3Fil.h   The PHY outline and keep-out hold no fill
                                  in the windows centred at (800, 1600)  (section 8.1)
                                  and (2400, 1600) um, as on r14b
gatesim, power, ir (tool)         Do not build on the final netlist      The sign-off's model of sg13g2_IOPadAnalog reads
                                                                         'assign n = n' on an analog rail. The copy with
                                                                         the analog pad pins open stands in: bench 24 of
                                                                         24, 370.0 mW, IR drop 0.79% VDD and 0.75% VSS
routing: top layer (tool)         23 signal nets counted above Metal5    The check counts the bond pads' TopMetal2 pin
                                                                         shapes. No signal wire is drawn above Metal5
================================  =====================================  ================================================

The antenna row was removed, because r14c leaves no net over the ratio in
the sign-off's antenna item, which reads check_antennas on the routed
wires. That item sees neither the metal nor the gates inside the SRAMs and
counts a driver on layers below the one that joins it; the GDS check that
does not (``make check-antenna-gds``) was written later and was not run on
r14c.
The project's own checks pass on r14c, with a clock insertion of 1.971 ns,
analog drops of 9.56 mV (avss) and 4.45 mV (avdd) and 16 of 16 lanes
continuous in the sealed GDS. On r14c the hand-off netlist with its slow
SPEF reads +0.079 ns of setup and +0.068 ns of hold, as the sign-off does
at the slow corner, so the fast-corner hold miss does not show there.

The release run failed only on the rows above, since the release bars
count each pending row as a failure. r14c is not a clean build, because its
placement is that of r10 and its PHYs stand centred in height. The newest
flow run, r17 (b30295d), places the PHYs in the density band below the
centre; it was resumed at global route in its build folder and is not a
clean run either, and it stalled in the design repair there; r18, a clean
clone of bec41da, passed that repair and was in detailed routing when these
notes landed (run record "r17: make signoff from a clean clone, resumed at
global route", section 5). The kit's extra DRC rules were not run: the release run
leaves them out for a design of over 10,000 cells, and their general
partition ran for over 2 h 20 min on r10 without ending.

The known weaknesses below were found by review, by the models, by the
bench or by the hand-off, and were not changed.

=====================================  ========================================  ==================================
Weakness                               Cause                                     Shown by
=====================================  ========================================  ==================================
A table holds about 512 crossings per  An INSERTED way is never replaced before  Bench run test=table (set full of
expiry window                          it expires, so that the returning copies  inserted entries), model run
                                       of a crossing are removed                 messages_inserted_replaced
A partner copy's lap is covered only   The partner's hit sets its seen bit       Derivation in the Lockyer-QBOX
for round trips up to 2.5 ticks (853   without a new stamp. A longer lap can     specification, section 6 (design
us at the reset AGE_TICK)              cross once more and is removed in the     review, finding M3), not modelled
                                       far ring
Two crossings that reach an egress in  Stated as the counter's outcome and not   Interface specification, section
reset in the same cycle count one      changed                                   3.3
cross_dropped
Only DESC_DEPTH 4 is tested at the     The bench runs the built configuration    r14b sign-off bench
chip level
Six mutants survive the bench          Three change no output in the bench's     Run record "Bench: first mutant
                                       modes (way SRAM read enable, a clock      runs", r14b sign-off mutants
                                       gate's enable and scan enable). One is
                                       a receive FIFO path that the core never
                                       reaches, and two need one side of a
                                       crossing FIFO reset alone
The transmit outputs are not judged    A shift leaves scan state in the          Interface specification, section
between a shift and the next reset     transmit units until rst_n                2.3, and section 6 above
The models leave out timing between    Larger models ran past five minutes       Run record "Model runs of the
frames, corrupt returns, a second                                                forwarding protocol", section 3
QuadBox, buffer blocks and the stale
drop
Two sg13g2_buf_16 at the roots of the  Not analysed. Each drives a net           Hand-off read-back of r14b (run
transmit clocks of ports 0 and 2       (clknet_0_u_core/g_port[N].u_tx/clk_tx)   record "Hand-off views of r14b"),
drive no load                          with no other pin                         not checked again on r14c
=====================================  ========================================  ==================================
