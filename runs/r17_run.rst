r17: make signoff from a clean clone, resumed at global route
==============================================================

Run r17 is `make signoff FLOW_CORES=12` on a clean clone of 48e542b with an
empty build folder (/var/cache/qbox/r17). 48e542b moves the PHY keep-out
band below the centre of the core (flow/macros.tcl). The flow itself stopped
the run at global route: after its 30 congestion rounds the router left 6
gcells over capacity by one (GRT-0116) and wrote 5_1_grt-failed.odb. The
clone was then brought to b30295d, which changes only the global router's
arguments (100 rounds, overflow left to the detailed router) and the same
flag on the incremental routes of flow/grt_repair.tcl and flow/eco.tcl,
and `make signoff FLOW_CORES=12` was started again in the same build folder.
Make found synthesis, floorplan, placement and the tree up to date (their
inputs do not differ between the two commits) and went on from global
route. r17 is therefore not a clean run from one commit: its stages up to
the tree come from 48e542b and the rest from b30295d.

1. The floorplan fix and where it showed
----------------------------------------

r15 and r16 placed the PHYs in the density band above the centre (y
1572.48 um). The SRAM column north of the PHY holds way 0, the status SRAM
and an egress buffer, and the one south of it way 1 and an egress buffer,
so the channel between the status SRAM and the north egress buffer shrank
from 385 um (r14, PHYs centred at 1391.04 um) to 204 um. r16's tree
database shows where port 2's egress logic went: the cells of
its worst path lie at x 2216 to 2431 um and y 2071 to 2525 um, on both
sides of way 0 of table 2 (y 2143.26 to 2262.04 um, x 2095.52 um to the
core edge), in the 80 um strip below it and the 100 um strip above it. The
net _085434_ (sg13g2_nor2_1 _151525_ at y 2313 um to its loads at y 2087
um) crosses the SRAM, which leaves no vertical routing layer over it, so
the routed net runs round the SRAM's west end and reaches 269 fF: global
route read -5.51 ns where the placement estimate of the same database read
-0.73 ns.

r17 takes the band below the centre (PHYs at y 1171.8 um, keep-out 1131.8
to 1661.8 um; 332 um of the keep-out's lower edge above a multiple of
400 um, as before, so that no 800 um window holds the whole keep-out). The
north channel is 604.6 um (status SRAM top at 2080.60 um, north egress
buffer at 2685.24 um) and the south one 375.7 um (egress buffer top at
554.22 um, way 1 at 929.88 um).

The lanes grow with the move, since the lane pads keep their lead places:
the longest, phy1_tx1n and phy2_tx1n, is 646.1 um on r17 against 426.9 um
on r14 and 502.6 um on r16 (FLW-0054 lines of the grid step).

2. Timing by stage
------------------

Setup at the slow corner, func mode, from the flow's own reports (placement
and tree against placement parasitics, global route against global-route
parasitics), beside r14 (r10's placement, PHYs centred) and r15 (band above
the centre).

===============================  ==========================  ===================  ===============================
Stage                            r14 (r10 placement)         r15                  r17
===============================  ==========================  ===================  ===============================
Placement, after its repair      -0.04 ns, TNS -0.54         -0.11 ns, TNS -3.14  -0.07 ns, TNS -1.75
Tree, before repair              -1.35 ns                    -1.42 ns             -1.43 ns
Tree, after setup round 1        -0.05 ns                    -0.84 ns             -0.03 ns, TNS -0.05
Tree, after both setup rounds    +0.03 ns                    -0.835 ns            +0.10 ns
Tree, after the hold rounds      +0.08 ns                    -3.64 ns             +0.06 ns, hold +0.10
Global route, before its repair  -1.48 ns, TNS -1221 (r14b)  -5.30 ns, TNS -3116  -2.48 ns, TNS -1511, hold -0.41
===============================  ==========================  ===================  ===============================

The tree step of r17 removed 211 and then 16 chained rebuffer cells after
its setup rounds and 0 and 17 after its hold rounds, and its setup rounds
reached the margin of 0.1 ns. The shift-mode repair after the tree ended at
+0.20 ns setup and +0.10 ns hold. Stage times at 12 threads: synthesis
3 min 9 s, grid 2 min 25 s, global placement 3 min 49 s, placement repair
and legalization 14 min 16 s, tree 16 min 36 s, shift repair 2 min 18 s.

3. Global route and the stall in its repair
-------------------------------------------

The first global route (GLOBAL_ROUTE_ARGS of the flow: 30 congestion
rounds) ended with GRT-0116 after 13 min 44 s: 6 gcells over capacity by
one, all on Metal2 and all inside the upper 20 um of a PHY keep-out, at x
662 to 677 um over u_phy1 and x 2541 to 2563 um over u_phy2
(reports/congestion.rpt). Their nets (net26547, net26625, net26626,
_111904_) join cells in the rows just above the keep-out (y 1663 um) to
cells just below it (y 1103 to 1128 um) at the same x, straight across the
PHY, where Metal1 to Metal4 are barred over the keep-out and Metal1 to
Metal5 over the macro. Three are nets of wire and slew buffers that the
placement's design repair put on the straight line across the PHY and the
legalizer moved to the nearest rows; _111904_ is the output of
u_core/g_ring[1].u_table/dq_key_q[0][7] (above), whose loads include the
scan input of dq_key_q[0][83] (below). On the tree database 112 signal nets
have pins on both sides of a PHY and none beyond its core-facing edge; in a
global route of that database their routes run to about 2 mm (net26547
1937 um, net26626 1944 um, net28212 1987 um; report_wire_length), where
their pins span about 540 um.

With 100 rounds (b30295d) the router removed the overflow in 39 rounds,
with 9.43 m of wire, and the repair hook (flow/grt_repair.tcl) read
-2.48 ns (TNS -1511 ns) and -0.41 ns of hold before its first step,
repair_design. That step reached 72,000 of 116,218 nets in 25 minutes and
then made no progress for 45 minutes; r15 and r16 had stopped in the same
step. A stack of the running process showed where the time goes: each
repeater that repair_design inserts on a long net (RepairDesign::
repairNetWire, makeRepeater) asks for that net's parasitics, and the global
router reroutes the changed nets first (GlobalRouter::updateDirtyRoutes,
FastRouteCore::run in its maze rerouting and overflow count). r17 was
stopped there, at 13:28, with no routed database.

4. Experiments on r17's tree database
-------------------------------------

Each experiment loads r17's 4_cts.odb, routes it globally as the flow does
but without its pin access step (3 min 15 s to 3 min 42 s, 4 threads), and
runs repair_design against global-route parasitics.

=========================================  =============  ================  ==========================
Experiment                                 Before repair  repair_design     After repair_design
=========================================  =============  ================  ==========================
As routed, congestion rounds lowered to    -1.59 ns, TNS  27 min, to the    -1.55 ns, TNS -1046 ns
5 before repair_design                     -1109 ns       end
As routed, 1 round                         -1.59 ns       stopped at        not reached
                                                          66,000 nets
Buffers of crossing nets moved beyond the  -1.90 ns, TNS  see below         see below
core-facing edge first (flow/phy_shadow.   -1437 ns
tcl), 100 rounds
=========================================  =============  ================  ==========================

The flow's own global route, with pin access, read -2.48 ns where the same
database without it reads -1.59 ns. The moves of flow/phy_shadow.tcl take
the 112 crossing nets to 1 (its three passes moved 209, 15 and 0 cells, at
5, 15 and 30 um beyond the keep-out edge); the one left has no buffer in
the shadow. In the experiment of the table, an earlier form of the script
moved once, legalized, and then moved the 31 cells that the legalizer had
spread back into the shadow without legalizing them again; its global
route read 0.31 ns worse than the unmoved database. Why it reads worse was
not traced.

5. r18: the fixes from a clean clone
------------------------------------

Run r18 is `make signoff FLOW_CORES=12` on a clean clone of bec41da with an
empty build folder (/var/cache/qbox/r18), started at 13:53. bec41da adds
flow/phy_shadow.tcl, which moves the buffers, inverters and delay cells of
nets across a PHY beyond its core-facing edge (after the placement's
fanout trees, after its setup repair, at the end of the tree step and
before global route, each time legalized), and lowers the global router's
congestion rounds to 5 for the design repair at global route.

===================================  ====================  =====================
Stage                                r17                   r18
===================================  ====================  =====================
Nets across a PHY moved              -                     placement 70 (61, 8
(cells moved per pass)                                     and 1 cells), tree
                                                           61 (146, 4, 0), before
                                                           global route 6 (8, 2,
                                                           0)
Crossing nets left with no buffer    -                     12 after placement, 1
                                                           after the tree
Placement, after its repair          -0.07 ns, TNS -1.75   -0.07 ns, TNS -1.75
Tree, after both setup rounds        +0.10 ns              +0.01 ns
Tree, end of step                    +0.06 ns, hold +0.10  -0.07 ns, hold +0.10
Global route: rounds to no overflow  39 (of 100)           15 (of 100)
Global route: wire                   9.43 m                9.48 m
Global route, before its repair      -2.48 ns, TNS -1511,  -1.91 ns, TNS -1362,
                                     hold -0.41            hold -0.08
Design repair at global route        stalled at 72,000 of  27 min: 119 resized,
                                     116,218 nets after    285 buffers in 350
                                     70 min; stopped       nets; then -1.31 ns
Setup repair at global route         not reached           -0.121 ns at its end;
                                                           -0.23 ns, TNS -2.49
                                                           after rerouting
Hold repair, antenna rounds          not reached           hold -0.15 ns
                                                           (global-route
                                                           parasitics); setup
                                                           -0.23 ns after the
                                                           antenna rounds
Global-route stage                   -                     54 min 33 s
===================================  ====================  =====================

At the same point r14b read -0.17 ns (TNS -1.73 ns) and -0.25 ns of hold,
and routed to +0.068 ns of setup. Detailed routing of r18 started at 15:33
and its first pass ended at 0 violations after 22 iterations (30,318 after
the first, 219 after the fourth, 18 after the twelfth) at about 16:18. The
antenna check then found 30 nets over the ratio, and the antenna rounds and
their rerouting were running when this record landed. What follows (the
hold ECO, finishing, the sign-off and the own checks) had not run; the run
ends with this session, so r18 gives no routed timing, no sign-off and no
record.

The 12 nets left after placement join registers and logic on both sides of
a PHY with no buffer between them; 1 is left after the tree.
