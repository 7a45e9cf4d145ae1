r15: make signoff from a clean checkout, stopped at global route
=================================================================

Run r15 is `make signoff` on a clean clone of eeba3d9 with an empty build
folder (/var/cache/qbox/r15, 12 flow threads). It carries the closure fixes
of 1aeb1d4, 3f0418c and eeba3d9, all judged here at the stage where they
show. Two earlier starts did not count: the first (1aeb1d4) stopped in the
floorplan's grid script, and the second (3f0418c) was stopped in placement
to take in the keep-out ring fill. The run was stopped in the design step of the repair at global route,
where setup read -5.30 ns (TNS -3116 ns) after the tree had ended at
-3.64 ns; whether that repair would have recovered it was not seen. No routed database, sign-off or own check came from it.

1. Fixes and where they showed
------------------------------

The table lists each fix with what the run's logs show for it.

==========================================  ==========================================================
Fix                                         r15
==========================================  ==========================================================
PHY keep-outs across two density windows    u_phy1 and u_phy2 placed at y 1572.48 um, keep-out 1532.48
(flow/macros.tcl)                           to 2062.48 um, 467 and 462 um of it in the windows from
                                            1200 and 1600 um (530 um whole in one window before)
Analog straps beside an off-centre PHY      stopped the first start with FLW-0046 (VDD TopMetal2 at
(flow/analog.tcl, 3f0418c)                  330.50 1395.08 um); then 8 straps, 58 stubs removed, 3 core
                                            straps cut back to the wide-line spacing
Receive capture cells beside the PHY pins   44 cells moved (11 on each of the four receive ports) and
(flow/place.tcl)                            legalized
SRAM and its feeding registers on one       each of the four egress SRAMs shares its copy with 75
gate copy (flow/clock_trunk.tcl)            registers (data, address and control within three gates)
Gate copies' enable and test-enable nets    fanout_phy_hold_5_net (the r14b antenna net) and its
buffered by location                        neighbours rebuilt as trees: 52, 21 and 4 x 17 loads
Gated clock leaves held to 100 um           2,660 buffers in the gate trees (r14: 2,304)
==========================================  ==========================================================

2. Timing by stage
------------------

Setup at the slow corner is compared below with r14 and r14b, whose flow
differs only by these fixes and whose placement is that of r10 (placement
and tree estimates from the flow's own reports, global route from
global-route parasitics; the global-route row of r14 is that of r14b, which
started from r14's tree).

=================================  ======================  ======================
Stage                              r14 (r10 placement)     r15
=================================  ======================  ======================
Placement, after its repair        -0.04 ns, TNS -0.54     -0.11 ns, TNS -3.14
Tree, before repair                -1.35 ns                -1.42 ns
Tree, after setup round 1          -0.05 ns                -0.84 ns, TNS -99.5
Tree, after both setup rounds      +0.03 ns                -0.835 ns
Tree, after the hold rounds        +0.08 ns                -3.64 ns, TNS -1505
Global route, before its repair    -1.48 ns, TNS -1221     -5.30 ns, TNS -3116
=================================  ======================  ======================

The setup rounds after the tree could not move the worst endpoint,
u_core/g_port[2].u_egress/own_pending_q (-0.835 ns, with 595 endpoints
left). Its path starts at spare_valid[0], is clocked 0.40 ns later than its
capture register (gate copies 14 and 10 of port 2, launch at 2.93 ns,
capture at 2.53 ns), and passes two drive-1 gates on long nets: an
sg13g2_o21ai_1 at 73 fF with 1.12 ns of slew (0.90 ns) and an
sg13g2_nand3b_1 at 55 fF (1.11 ns). The hold rounds that follow call
repair_timing for setup and hold together, and with that endpoint still
failing they strung 45 single-fanout sg13g2_buf_1 rebuffer cells (5.9 ns)
into the path from spare_valid[0] to own_entry_last[15][2], which the chain
removal after the setup rounds does not see. That is the -3.64 ns.

3. r16: the tree step again on r15's placement
----------------------------------------------

r16 runs the tree and global-route steps on a copy of r15's placement with
two changes to the tree scripts, to tell the fixes apart: the gated clock
leaves are split by count alone again (no 100 um limit), and the rebuffer
chains are removed after each hold round as after each setup round. Its
first setup round ended at -0.75 ns (TNS -68.1) against r15's -0.84 ns
(TNS -99.5), so the leaf limit is not what took
r15 from r14's -0.05 ns. The chain removal after the hold rounds did its
part: the first hold round removed 131 chained cells, and the tree step
ended at -0.73 ns (TNS -90.9 ns) with hold at +0.10 ns, where r15 ended at
-3.64 ns. Global routing then read -5.09 ns (TNS -1714 ns) before its
repair, 4.4 ns below the tree's placement estimate, where r14b lost
1.56 ns between the same two points. r16 was stopped in that repair's
design step. What remains different from r14 is the placement, which moved
with the PHYs (180 um north) and the capture cells, and the gate-copy
grouping around the SRAMs, which changes which registers share a copy. A
global route of r16's tree database alone (5 min 21 s, no repair) read
-5.51 ns with no overflow on any layer and 9.35 m of wire (r14b: 9.18 m).
Its worst path, u_core/g_port[2].u_egress/spare_block[0][1] to free_map[21],
passes drive-1 cells on nets that global routing makes long: the register's
Q at 208 fF (1.32 ns of slew), an sg13g2_inv_1 at 204 fF and an
sg13g2_nor2_1 at 269 fF with 3.43 ns of slew (2.66 ns of delay), which the
placement estimate had put far lower. The repair at global route starts
with repair_design, which did not get to run on r15 or r16; whether it
recovers this as it recovered r14b's -1.48 ns, and why these nets route so
much longer than their estimate on this floorplan, was not found.

4. Not done
-----------

The rest of the chain (detailed routing, the hold ECO, finishing, the
sign-off, signoff-pads-open and the own checks) did not run on r15. The
clock-pin slew, PHY output load, antenna and density fixes were therefore not
measured after routing on this floorplan; the ring fill and the hold ECO were
measured on r14b's routed database instead (run record r14c).
