r10: second full pass with the lanes, the analog supply pads and the shift mode
================================================================================

This pass took the RTL of 0d5daed (the frozen RTL of ccf5119 with the analog
supply pads' logic ports removed, which the r09 sign-off called for: power,
ir and gatesim could not build the final netlist, and equiv and rtl found
the ports missing from it) through every stage with the flow of 0d5daed and
the lane hook's bond-pad change (committed with this record), on 8 threads: synthesis 2 minutes,
floorplan 2, placement 21, clock trees and their repair 10, the shift-mode
repair 3, global routing 14, detailed routing 88 (three passes, the second
and third after antenna diodes), the final stage 8, GDS merge and seal ring
and fill 1. The final stage first stopped in extraction (ODB-0420, "tilepin
inside iterm") once the lanes had wiring; the lane hook now takes the bond
pads' pins off the lane nets, and the stages from the fill cells on ran
again. The whole sign-off (`signoff run signoff/qbox_chip.toml -j 12
--record --out build/signoff_r10`) and the project's own checks
(`make own-checks`) ran on the sealed, filled GDS and the final database.

1. What changed from r09
------------------------

==============================  ==============================================================
Change                          Cause (r09 figure)
==============================  ==============================================================
Analog supply pads without      Final netlist lacked the ports: power, ir, gatesim could not
logic ports (rtl/qbox_chip.sv)  run; equiv and rtl failed on ports
Lanes drawn (flow/analog.tcl,   16 lane nets unrouted: routing opens, parasitics, lvs
flow/lanes.tcl)
Fanout limit and repair_design  Clone-gate enable inverters at fanout 16 to 47, 855 fF
after the tree
Rebuffer chains removed after   Setup -1.753 ns on chains of up to 35 rebuffer cells
each setup round at the tree
Shift-mode repair step          Shift hold -2.135 ns, recovery -1.213 ns, never repaired
(flow/shift_repair.tcl)
scan_en delayed at its root     Every scan flop missed shift hold once the scan ports were
                                timed from the pin edge (up to 3.5 ns)
Scan clock legs delayed         SPI registers 2.3 ns before the core's in shift
Antenna rounds 3 and 2          5 nets left after one round each
[[crossing]] entries            3,211 func and 3,828 shift crossings unlisted
==============================  ==============================================================

2. Stages
---------

Placement gave the same result as r08 and r09 (WNS -0.04 ns, TNS -0.54 ns
at the slow corner), since the netlist's logic is the same. The placement
and floorplan checks passed.

Against the built tree, before repair, setup read -0.43 ns and hold
-0.74 ns. The two setup rounds removed 95 and 28 chained rebuffer cells and
reached -0.07 ns; after the hold rounds setup read -0.16 ns (TNS -0.74 ns)
and hold +0.05 ns, with placement parasitics. The shift-mode step found
setup -1.37 ns (596 recovery endpoints of the rst_n tree) and hold -4.75 ns
(502 endpoints), and ended at +0.76 ns and +0.04 ns with 2 buffers, 5
resized cells and 1,762 hold buffers.

Global routing ended with no overflow at 20.2% usage; three antenna rounds
took the violations from 378 to 0. Detailed routing::

  [INFO DRT-0199]   Number of violations = 30044.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 0.         (iteration 11, 48 minutes)
  [INFO GRT-0012] Found 46 antenna violations.
  [INFO DRT-0199]   Number of violations = 0.         (after the first diodes)
  [INFO ANT-0002] Found 5 net violations.
  [INFO DRT-0199]   Number of violations = 0.         (after the second)
  [INFO ANT-0002] Found 1 net violations.

The lane hook then turned the 16 drawn lanes into routed wiring (the longest,
phy1_tx1n and phy2_tx1n, 427 um: 20 um of Metal5, 383 um of Metal4, 21 um of
Metal3), runs/r10_lanes_west.png shows the lanes of u_phy1's lower half.

3. Project's own checks
-----------------------

==========================================  ==================  ======================
Check                                       Figure              Limit
==========================================  ==================  ======================
clk_core insertion from u_phy1/clk_core_o   0.934 to 1.971 ns   3.0 ns at most
clk_core skew, all sinks / registers        1.037 / 0.612 ns    not limited
Receive trees                               0.66 to 0.96 ns     about 0.9 ns
Analog drop, avdd / avss                    4.45 / 9.56 mV      24 mV (2% of 1.2 V)
Analog current density, worst ratio         0.33                1.0
TopMetal2 wide-line spacing and shorts      0 and 0             0
Scan shift, four chains                     pass                all bits
Four-state reset simulation                 pass                no unknown output
Utilization (cells and macros over core)    56.5%               starting 53%
==========================================  ==================  ======================

The TopMetal2 check first reported 32 shorts on this database: the bond pads'
pins that the lane hook takes off the lane nets were keyed as pins of their
own and overlap the lane ports and pad pins. The check now keys such an open
pin of a bond pad or analog pad by the one net its metal touches, and still
fails when it touches two; a scratch database with one lane pad pin moved to
another net gave "TM2 SPACING FAIL" with 3 shorts.

4. Sign-off
-----------

Every check but drc had ended when this record was written (the drc
partitions of the kit's main deck run flat on one thread each and took
longer than 2.5 hours on r09 without ending). Passed: lock, design,
placement, size, structure, bench, grid, coverage, crossings (14 items, with
the [[crossing]] entries), macros, corners, sdc (25 items, the port budgets
from the pin edge), exceptions, constrained, mutants, equiv (the final
netlist equal to the synthesized one) and rtl (equal to the RTL; on r09 the
4,586 register mismatches came with the missing ports). Each miss is in
signoff/pending:

=============  ============================================================================
Check          r10 figure and cause
=============  ============================================================================
slack          Func setup at the slow corner -1.309 ns on 2,166 D pins, mostly egress
               (worst u_core/g_port[3].u_egress/g_stage[1].u_stage/count[1] to link[9][0]):
               a sg13g2_nor3_1 drives 187 fF with 3.6 ns of slew (2.8 ns of delay) on a
               long routed net that the repair after the tree saw with placement
               parasitics. -3.540 ns from scan_in[0] to the chain head
               u_core/g_port[0].u_tx/shift[0]/SCD: the four delay cells on the transmit
               mux's scan leg clock that register 2.8 ns late in shift, and its shift hold
               delay exceeds the func mode's 8 ns bound. Func hold -0.156, -0.131 and
               -0.102 ns (slow, typical, fast) at the egress SRAM A_DIN pins; removal
               -0.062 ns at u_spi/spi_miso RESET_B from spi_csn (fast); shift hold
               -0.482 ns on 122 endpoints (slow). Shift recovery is met.
antenna        1 net, ratio 335 against 200 on Metal3 (fanout_phy_hold_9_net)
parasitics     the 16 lane nets extracted in part (port pins on the bond pads)
electrical     200 ns at the PHY lane pins (no input transition on the lane inouts);
               105 pins over 300 fF, slews to 4.4 ns on long nets (slow)
power, ir,     the final netlist's bench does not build: each rail's two analog supply
gatesim        pad pins share one net, and the gate-level model of sg13g2_IOPadAnalog
               assigns that net to itself
clocks         clock-pin slew 344 ps at typical on ten transmit-tree pins; shift port
               skew 2.78 ns at the transmit registers
routing        16 shorts to the bond pads' pins taken off the lane nets; the 39 ports on
               the bond pads' TopMetal2 counted above Metal5 (tool row); opens pass
lvs            24 of 25; the same 16 bond-pad pins as shorts; the PHY edge and opens pass
drc            no verdict when this record was written; the density deck found 67 items
               (global Metal2 density under 35%, M2.j; 800 um windows under 25% on Metal1
               to Metal5 and Activ near the unfilled PHY areas), the back-end deck 1,120
               items of the recommended rule Pad.fR at the pad cells; six of seven main-deck
               partitions, the front-end and well decks found nothing
=============  ============================================================================

5. Worst paths and what follows
-------------------------------

The func setup misses come from routed wire that the estimate at the tree
stage did not see; the flow had left out the repair with global-route
parasitics. The shift-mode figures show that the scan-leg delay suits the
SPI and receive muxes but not the transmit ones, whose tree is already as
long as the core's. Run r11 starts from the r10 placement
with no delay cells on the transmit legs, ORFS's design and timing repair at
global route, the analog supply pads' pins left open in the final netlist,
and a 0.1 ns input transition on the lane inouts.

6. Lane hook after r10
----------------------

The hook was changed twice after this pass and run on the r10 routed
database (5_2_route) in a scratch session, not in a full pass: each lane
port's pin moves onto the lane's Metal3 at the pad edge, the bond pads stay
on the lane nets, and the wire has points inside the moved port pin and on
the pad pin. OpenRCX then completed and wrote all three pins of each lane
into the SPEF. `signoff run --only routing,parasitics` on that scratch
database found no short on a lane, 23 ports above Metal5 (the lanes' 16 no
longer among them), 8 shorts between the PHY rails and the analog supply
pads' pins that the hook leaves open (the r11 choice, against gatesim's
model loop), and the lanes still partial in extraction, since the bond-pad
pin on each lane net is reached by no wire. It also counted 16,147 Metal2,
2,180 Metal3 and 614 Metal4 minimum-area items and one NS_Metal item that
the r10 final database did not show; the scratch database lacks the final
stage's fill and was not examined further.
