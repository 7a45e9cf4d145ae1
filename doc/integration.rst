===============================
Lockyer-QBOX integration notes
===============================

1. Design
=========

The Lockyer-QBOX is a flat chip in IHP SG13G2: two PHY hard macros
(phy_1000bx), ten SRAMs and the standard-cell core inside a ring of 71 pads,
bonded into an 80-lead QFP. It is handed to chip integration as one sign-off
level, ``qbox_chip``. The ports, registers and resets are given in the
Lockyer-QBOX interface specification, and the floorplan, clocking and
pad-to-lead list in the Lockyer-QBOX specification, sections 8 to 12.

2. Supplies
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
around the die by abutment. The analog supply of each PHY sits on the PHY's own
side between its lanes (leads 4, 7, 13 and 16 on the west, 45, 48, 54 and 57 on
the east). It is kept on nets of its own (PHY1_AVDD, PHY1_AVSS, PHY2_AVDD,
PHY2_AVSS), which never join the core grid and are fed only from their pads.
On the board each analog pair should be decoupled at the package and kept
apart from VDD, because the specification limits the drop from pad to macro
pin to 2% (24 mV). The straps from the analog pads to the PHY pins are TopMetal2
lines that cross the core ring's TopMetal1 without a via, with a via stack from
the pad's Metal2 and Metal3 pin beside each pad. scripts/check_analog_ir.tcl
measures their drop and current density and scripts/check_tm2_spacing.py
their TopMetal2 spacing (run record analog_supply).

3. Clocks
=========

Each PHY takes a 25 MHz reference on its own pad (phy1_refclk at lead 10,
phy2_refclk at lead 51), which reaches only the macro's refclk_i pin. The core
clock (120 MHz) is taken from u_phy1's clk_core_o, so the chip does not run
without a reference on phy1_refclk. The receive clocks are recovered by the
PHYs from their lanes and the transmit clocks come from each PHY's tx_clk_o
(125 MHz with 100 ppm). u_phy2's clk_core_o is not used. spi_sck runs at up to
10 MHz and only during transfers. scan_clk (25 MHz) is used in shift mode only.
All clocks are asynchronous to one another.

4. PHY macro views
==================

The PHY macro comes from the analog team as a black box. This project writes
its views from the figures of the specification, as listed below, so that the
chip can be placed, timed and simulated. They must be replaced by the analog
team's own views when those exist, and the chip must then be timed again.

=============================  ==========================================================================
View                           Content
=============================  ==========================================================================
views/phy_1000bx.lef           600 x 450 um block. Lanes and refclk_i on Metal5 and avdd, avss on
                               TopMetal2 along the pad-facing edge; digital pins on Metal5 tracks along
                               the core-facing edge, grouped by lane; vdd and vss as full-height
                               TopMetal1 stripes; obstructions on every layer with Metal5 open only at
                               the pins, and TopMetal2 closed along the pad-facing edge except at the
                               analog supply pins.
views/phy_1000bx_slow.lib,     Timing at the three corners. rxN_d_o, rxN_dv_o and rxN_er_o change 1.0
_typ.lib, _fast.lib            to 4.0 ns after rxN_clk_o; txN_d_i, txN_en_i and txN_er_i are checked
                               at tx_clk_i with 3.5 ns setup and 0.3 ns hold. Only the output slew
                               follows the corner.
tb/phy_1000bx_model.sv         Simulation model with the same ports, used by the testbench.
scripts/gen_phy_gds.py         Abstract GDS made from the LEF at build time: outline, pin shapes and
                               labels, no device layers, so that the decks take the macro as a black
                               box.
scripts/gen_phy_views.py       Generator of the abstract and the Liberty views.
scripts/check_phy_arcs.tcl     OpenSTA check of the receive window and the transmit setup and hold arcs
                               of both lanes against the Liberty views.
=============================  ==========================================================================

The floorplan adds a 40 um keep-out around each PHY for cells and Metal1 to
Metal4, open on the pad side so that the lanes and the reference clock reach
the macro from their pads. Its pins are therefore reached on Metal5 only.

Fill stays out of each PHY and its keep-out. With the abstract GDS, which
draws nothing inside the outline, 9 density windows of 800 um around the PHYs
fall below the kit's local minimums for Activ, Metal2 and Metal3 on the r11
layout with the project's gap fill (run record gds_finish). The analog team's
GDS must therefore carry its own fill inside the macro, about 9% of Activ,
Metal2 and Metal3 at least, for those windows to pass.

5. Board loads and pads
=======================

Every output drives a 10 pF board load. The outputs (spi_miso, scan_out[3:0],
sts[4:0]) use sg13g2_IOPadOut30mA, whose Liberty max_capacitance at the slow
corner (2.6 pF) is below the board load. The delay tables of the pad cover
10 pF, so the pad pins are held to the range of those tables instead. The
timing at that load is reported by the sign-off runs. The inputs use
sg13g2_IOPadIn and are timed with a sg13g2_buf_4 driver. The lanes and the
analog supply pass sg13g2_IOPadAnalog cells straight to the PHY.

6. Modes and test pins
======================

The chip has two modes, given below.

=======  =========  =======  ===============================================================
Mode     test_mode  scan_en  Behaviour
=======  =========  =======  ===============================================================
func     0          0        Normal operation
shift    1          timed    Every clock mux selects scan_clk, reset synchronizers pass rst_n
                             straight through, the PHY outputs are held (hold_i) and the
                             transmit data to the PHYs is 0
=======  =========  =======  ===============================================================

Four scan chains run from scan_in[3:0] to scan_out[3:0]. scan_en selects shift
(1) or capture (0) on scan_clk. In shift mode rst_n resets every register
directly, so it must be held high while chains are shifted. test_mode must not
change while the chip is in use, and the chip must be reset with rst_n after
it returns to 0.

7. Hand-off views
=================

The hand-off is made from the final routed database by the Makefile. The views
and their state are listed below.

===========================  ========================================  =====================================
View                         Source                                    State
===========================  ========================================  =====================================
GDS, sealed and filled       Final routed database                     Not built yet; the flow stops at
                                                                       placement
LEF abstract of the chip     Final routed database                     Not built yet
Liberty of the chip          Final routed database, each corner        Not built yet
Netlist                      Final routed database                     Not built yet
SPEF                         Extraction at each corner                 Not built yet
SDC                          constraints/qbox_func.sdc,                In place, checked early on the
                             constraints/qbox_shift.sdc                floorplan database
PHY views                    Section 4                                 In place
Pad-to-lead list             Lockyer-QBOX specification, section 12    In place
===========================  ========================================  =====================================

Timing, IR drop and the design-rule checks are reported by the sign-off runs.
No figure from them is given here until a routed database exists.
