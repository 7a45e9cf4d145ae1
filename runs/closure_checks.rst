Closure checks on r14b
======================

Three open rows of the r14b sign-off were settled against the r14b routed
database and its sealed GDS. Each own check below reads the database or GDS
given to it by make (FINAL_ODB, SEALED_GDS), so the final run checks its own
layout. All runs used the r14b results and the r14b sign-off output, and
none of them was changed.

1. Serial lane nets
-------------------

The sign-off reports the 16 lane nets as extracted only in part, and their
PHY pins read 200 ns of slew. The r14b SPEF joins three of the four pins of
each lane net. For phy1_rx0p these are given below.

.. code-block:: text

   *D_NET *147114 0.0097117
   *CONN
   *P phy1_rx0p I
   *I *342682:lane0_rxp I *D phy_1000bx
   *I *342625:pad I *D sg13g2_IOPadAnalog

The DEF lists a fourth pin, the bond pad's (IO_BOND_u_pad_phy1_rx0p pad).
The net's routed wiring from flow/lanes.tcl runs on Metal5 from the PHY pin,
down Metal4 and along Metal3 to x 319.85 um on the pad cell's inner pad port,
so it reaches every pin that a wire can reach. The bond pad lies on the far
side of the 180 um pad cell, which the LEF closes on every layer. A digital
pad net such as spi_sck has no wire at all, so it has no D_NET in the SPEF
and is not among the loaded nets that the check counts.

In the sealed GDS the join is made inside the kit's cells. One Metal2 shape
runs from the inner pad port of u_pad_phy1_rx0p (x 319.71 to 320 um, y 1456.1
to 1480.9 um, reached by Via2 from the lane's Metal3) across
sg13g2_IOPadAnalog to its outer edge at x 140 um and on through
bondpad_70x70 (x 70 to 140 um, y 1435 to 1505 um), whose via stack reaches
TopMetal2. The LEF gives that Metal2 as the pad cell's obstruction, so the
extraction, which follows wires, cannot see it. lanes.tcl has nothing to add.
The rows are therefore tool rows, and scripts/check_lanes_gds.py stands in
(make check-lanes). It reads the layer map of the kit's KLayout technology,
starts at each lane port's label and follows Metal1 to TopMetal2 through
their vias. Each lane must reach its own PHY pin, exactly one bond pad, and
no other lane.

.. code-block:: text

   lane        phy pin     bond pad (um)           extent (um)     result
   phy1_rx0p   lane0_rxp   (70, 1435)              294 x 72        PASS
   phy1_tx0n   lane0_txn   (70, 1235)              294 x 222       PASS
   phy2_tx1p   lane1_txp   (3100, 2035)            294 x 329       PASS
   FIGURE lane_nets_failed 0
   LANES GDS PASS

A copy of the r14b GDS with the Metal4 run of phy1_tx0n cut by 2 um (x 342
to 344 um, y 1359 to 1361 um) fails.

.. code-block:: text

   phy1_tx0n   lane0_txn   (70, 1235)              274 x 124       FAIL
   MISS phy1_tx0n: reaches PHY pins none, not lane0_txn
   FIGURE lane_nets_failed 1
   LANES GDS FAIL

The 200 ns slew at the PHY lane pins is the timer's figure on these partly
extracted nets. It was not traced further.

2. Scan chain heads
-------------------

The placement check counted the four chain-head SCD pins as open, because
check_setup lists their paths from scan_in as unconstrained in the func
mode. The item's expectation of a clocked path was wrong. In the func mode
scan_in carries no tester data, since the Lockyer-QBOX interface
specification (section 2.2) times it against scan_clk in the shift mode
only, and scan_en holds every SCE pin at 0. The func SDC bounds scan_in by
set_max_delay and cuts its hold check. A clocked input delay there would
need a hold budget that the board does not give, and the sign-off's port
check does not accept a port timed for setup with its hold cut. The sign-off
itself times the heads by that bound (r14b, func, slow corner) as follows.

.. code-block:: text

   slack  max  setup  0  0.511517  u_core/g_port[1].u_rx/u_fifo/u_ack/q$_DFF_PN0_/SCD  scan_in[1]
   slack  max  setup  0  0.561558  u_core/g_port[0].u_egress/own_in_data[4]$_DFFE_PP_/SCD  scan_in[3]
   slack  max  setup  0  1.114945  u_core/g_port[0].u_tx/shift[0]$_SDFF_PN0_/SCD  scan_in[0]
   slack  max  setup  0  5.857991  u_core/u_spi/spi_miso$_DFF_NN0_/SCD  scan_in[2]

The item in flow/check_place.tcl now finds the SCD pins in the fanout of the
scan_in ports. It requires one for each port, each bounded by a
set_max_delay path from scan_in, and each with SCE at 0 under the mode's
case analysis. Its row was removed from the pending list. On a copy of the
func SDC without the two set_max_delay lines for scan_in and the SCD pins,
it fails.

.. code-block:: text

   PASS  scan chain heads           4 SCD pins fed by 4 scan_in ports, 0 faults of bound or SCE
   check_place: all passed, 0 open:

   FAIL  scan chain heads           4 SCD pins fed by 4 scan_in ports, 4 faults of bound or SCE
         u_core/g_port[0].u_tx/shift[0]$_SDFF_PN0_/SCD not bounded by set_max_delay

3. Routing layers
-----------------

The sign-off's routing check reports 23 nets above Metal5. These are the 23
signal ports whose pins are the kit's bond pads on TopMetal2 (phy1_refclk on
TopMetal2 at 105.000 1670.000 um, the centre of its bond pad), which the
check counts as nets. The floorplan check's routing-layer item stands in.
It now reads the wires, vias and special wires of every signal net, and make
check-routing-layers runs it alone on the final database (CHECK_ITEMS=routing
with scripts/check_floorplan.tcl). A copy of the r14b database with one
10 um TopMetal1 segment added to spi_sck fails.

.. code-block:: text

   PASS  routing layers         signal layers Metal2-Metal5 (planned Metal2-Metal5), 115558 nets with wiring, 0 signal nets on TopMetal
   FAIL  routing layers         signal layers Metal2-Metal5 (planned Metal2-Metal5), 115559 nets with wiring, 1 signal nets on TopMetal
         spi_sck on TopMetal1

4. Analog supply pads in the netlist checks
-------------------------------------------

The gatesim, power and ir rows rest on the kit's Liberty function of the pad
pin of sg13g2_IOPadAnalog (function : "(pad)"; in every sg13g2_io corner).
The r14b netlist puts the pad pins of the analog supply pads on the PHY rails
(sg13g2_IOPadAnalog u_pad_phy1_avdd0 (.pad(PHY1_AVDD));), and the sign-off's
flattened model reads each as a loop on a net that is no port.

.. code-block:: text

   assign n_so263 = n_so263;  // u_pad_phy1_avdd0
   %Error: .../gatesim/final/flat.sv:147392:16: Wire inputs its own output, creating circular logic (wire x=x)
   %Error: Exiting due to 4 error(s)

The power and ir runs stop on the same four lines of their own model. On the
copy with those 16 pad and bond-pad pins open (make signoff-pads-open), r14b
passed gatesim (24 of 24 items), power (369.9 mW) and ir (0.786% on VDD,
0.744% on VSS).

5. Results
----------

The results before and after are listed below.

=========================  ===================================  =============================================
Item                       Before                               After (r14b)
=========================  ===================================  =============================================
Lane nets                  16 partly extracted, no stand-in     Tool rows, 16 of 16 lanes continuous in GDS
Scan chain heads           OPEN, 4 pins with no clocked path    PASS, 4 heads bounded with SCE at 0
Signal wiring on TopMetal  Item on r09 and r10 only             0 nets, own target in make own-checks
Analog pads in gatesim     Evidence from r11                    r14b error lines, pads-open run passed
=========================  ===================================  =============================================

The lane check takes about 3.5 minutes on the r14b GDS. The 200 ns lane slew
and the pending key split of the electrical row (slew and capacitance) have
not been through a whole sign-off run yet.
