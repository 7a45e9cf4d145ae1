r22: make signoff from a clean clone of 1371a06
===============================================

Run r22 is `make signoff FLOW_CORES=12` on a clean clone of 1371a06 with an
empty build folder (/var/cache/qbox/r22), started at 05:45 and run with no
hand step. Its flow is that of ccd9702: against r21 (flow of 6b215a1) it
carries three fixes, 56ddfc3 (the shift-mode scan clock legs balanced
after the tree), 6c9aa74 (Metal3 gap fill cut to 5 um pieces) and ccd9702
(design and setup repair in the ECO's func step, QBOX_ECO_KIND = full);
1371a06 itself changes only documents. The fix written while r22 ran
(section 6, 3e3b777) is not in it. Scratch runs beside it (section 6) took
3 to 4 threads for most of the run, so its stage times are longer than
r21's.

1. Stages
---------

Setup and hold at the worst corner, func mode, from the flow's own reports
(placement and tree against placement parasitics, global route against
global-route parasitics, the ECO against OpenRCX extraction of the routed
database, capacitance scaled 1.12 at the slow corner and 0.88 at the fast
one). Times from the stage logs and file times, at 12 threads.

===================================  ===================================  ======================================
Stage                                r21 (1a8f57e)                        r22 (1371a06)
===================================  ===================================  ======================================
Synthesis, grid, placement           -0.07 ns, TNS -1.75                  the same; legalization and repair
                                                                          11 min 16 s
Tree, end of step                    -0.07 ns, hold +0.10; 16 min 15 s    the same (-0.07 ns, hold +0.10);
                                                                          17 min 25 s
Shift repair at the tree             +0.20 ns setup, +0.10 ns hold        scan legs (flow/scan_legs.tcl): one
                                                                          delay cell out of g_rx_mux[1]
                                                                          (+0.725 to +0.179 ns from the mean
                                                                          arrival) and two out of g_rx_mux[3]
                                                                          (+1.075 to -0.101 ns; the trial on
                                                                          r20's tree database: +0.164 and
                                                                          -0.101); then +0.20 ns setup, +0.10
                                                                          ns hold
Global route, before its repair      -1.79 ns, TNS -1245, hold -0.36      -2.45 ns, TNS -1401, hold -0.07
After the setup repair               -0.48 ns, TNS -5.52                  -0.29 ns, TNS -3.62 (273 design
                                                                          buffers in 334 nets, 363 setup
                                                                          buffers, 816 resized, 190 pin swaps;
                                                                          RSZ-0062)
After the hold repair and antennas   -0.48 ns, hold -0.46; 253 diodes     -0.29 ns, hold -0.16 (global-route
                                                                          parasitics); 6 hold buffers, 284
                                                                          diodes; stage 1 h 43 min
Detailed route                       0 violations after 12 iterations;    0 violations after 15 iterations
                                     58 diodes, one round; 59 min         (48 min 15 s); 39 nets over the
                                                                          antenna ratio, 62 diodes, then 2
                                                                          nets and 3 diodes, two rounds to 0;
                                                                          1 h 19 min
ECO, shift mode                      hold -0.07 to +0.09 ns (fast);       hold -0.14 ns (slow), -0.04 (typ),
                                     13 hold buffers; 47 min              -0.07 (fast) to +0.21, +0.15 and
                                                                          +0.09 ns; 13 hold buffers (95 cells
                                                                          added, the step's count); one
                                                                          antenna round, 0 violations; 41 min
ECO, func mode, before               setup -0.18 ns (TNS -0.93); hold     setup -0.02 ns (TNS -0.03); hold
                                     -0.08 fast                           -0.09 ns fast (clk_tx1)
ECO, func mode, after                setup -0.17 ns (TNS -0.83), hold     2 clock-slew buffers; design repair
                                     +0.04 fast; 26 min (hold kind)       19 buffers in 23 nets; setup repair
                                                                          of 29 endpoints (its 0.05 ns
                                                                          margin): 3 resized, 1 pin swap; 13
                                                                          hold buffers; 77 nets routed again,
                                                                          one antenna round (3 diodes), 0
                                                                          violations; setup +0.07 ns (TNS 0),
                                                                          hold +0.03 ns fast; 43 min
Sealed GDS                           4 h 8 min (03:40)                    5 h 32 min (11:16), beside the
                                                                          scratch runs of section 6
===================================  ===================================  ======================================

2. Sign-off
-----------

The chain's whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, started at 11:17 beside the pads-open run and
the own checks, 80 minutes) ended with:

    SIGNOFF FAIL qbox_chip (not signed off): 21 passed; failed: slack,
    electrical; open: gatesim, routing, power, ir, drc, parasitics; not
    applicable: frozen, rebuilt, levels, faults, record

Its lines are in runs/r22_signoff_excerpt.txt and its recorded figures in
runs/signoff.csv. By check:

=============  ======  ==================================================================
Check          Status  r22
=============  ======  ==================================================================
slack          fail    39 of 40: setup and hold met in both modes at every corner (setup
                       +0.0676 ns func slow, hold +0.0314 ns fast in both modes; r21
                       -0.16673 ns); the one failure is the pending row, under which
                       nothing fails any more ("remove the row"; removed after r22)
electrical     fail    11 of 19: one register output, u_core/g_ring[0].u_table/
                       key_addr_q[3]/Q, at 301.6 fF against 300 fF at the slow corner in
                       both modes (no pending row; section 7); beside it only the 16
                       lane pins ('tool:' rows). The four SRAM data pins of r20 and r21
                       pass
clocks         pass    10 of 10 (shift port skew 0.6221 ns against 1.2 ns; r21 1.1214 ns)
routing        open    5 of 6: no short; top_layer, the 'tool:' row
lvs            pass    25 of 25
drc            open    3 of 4: M3Fil.h at 24.803% and 24.578% against 25% in the windows
                       (400,800)-(1200,1600) and (2000,800)-(2800,1600) um (r21 23.953%
                       and 23.736%); 1120 Pad.fR markers noted and not counted; extra
                       rules not run
parasitics     open    0 of 3: the 16 lane nets ('tool:' row)
gatesim,       open    the final netlist's bench does not build ('wire x=x' at
power, ir              flat.sv:147388, the 'tool:' rows); on the pads-open copy gatesim
                       24 of 24, power 5 of 5 (378.1 mW), ir 6 of 6 (0.825% VDD, 0.714% VSS)
rest           pass    lock, design, placement, size, bench (18 of 18), structure, antenna,
                       grid, coverage, crossings, equiv, macros, mutants, corners,
                       exceptions, sdc, constrained, rtl (6 of 6), goals (3 of 3)
=============  ======  ==================================================================

Figures of the run (report.json): 80,707 logic cells, 16,157 registers,
116,814 placed cells, cell area 2,065,580 um2, wire 7.248 m, 814,899 vias,
0 router violations, 89,958 timed endpoints.

3. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r22 (build/own_checks.log of the run): all six pass.
Clock tree pass (clk_core insertion 1.041 to 1.971 ns, mean 1.666 ns,
register skew 0.702 ns, as r21); check-analog pass: the analog drop (PHY1
and PHY2 avss 8.85 mV, avdd 6.16 mV, current density 0.469 of the limit)
and the TopMetal2 check (4358 shapes, 0 shorts, 0 wide-spacing misses);
lanes in the sealed GDS pass (16 of 16); no signal wiring on TopMetal1 or
TopMetal2 pass (117,083 nets with wiring); scan shift pass (4 chains, 0
mismatches); four-state check pass (5659 output samples and 40 frames
without X after reset).

`make signoff-pads-open` on r22: gatesim 24 of 24, power 5 of 5 (378.1 mW),
ir 6 of 6 (0.825% on VDD, 9.9 mV at u_core/u_clkrst/g_port[2].u_gate/u_gate_copy4;
0.714% on VSS).

4. Clock-tree figures
---------------------

Insertion from u_phy1/clk_core_o (own check, OpenRCX, slow corner): 1.041
ns to 1.971 ns, mean 1.666 ns; skew 0.930 ns over all clk_core sinks and
0.702 ns over its registers, as r21 (the tree of clk_core is unchanged).
Clock-pin slew by scripts/clock_pin_slew.tcl on the sign-off's SPEF of each
corner (16,193 clock pins of registers, latches, clock gates and SRAMs):

=======  ========  ==========  ===================================================
Corner   Worst     Over 150    Worst pin
=======  ========  ==========  ===================================================
slow     139.1 ps  0           u_core/g_ring[1].u_table/dq_status_q[1] CLK
typical  105.3 ps  0           u_core/g_ring[1].u_table/dq_status_q[1] CLK
fast     86.5 ps   0           u_core/g_ring[1].u_table/dq_status_q[1] CLK
=======  ========  ==========  ===================================================

r21 read 137.2, 96.2 and 83.0 ps.

5. Worst paths
--------------

From the sign-off's reports (build/signoff_full/timing/MODE/CORNER of the
run), the worst path of each mode and check (the recovery group of the
reset aside, +1.58 ns in the func mode at the slow corner):

======================  ===========  ==========================================================
Mode, check, corner     Slack        Path
======================  ===========  ==========================================================
func, setup, slow       +0.0676 ns   u_core/g_port[1].u_egress/slot_queued[0] to free_map[4]
                                     (clk_core)
func, hold, fast        +0.0314 ns   u_core/g_ring[1].u_table/write_key_q[62] into the ring-1
                                     way-1 key SRAM (clk_core)
shift, setup, slow      +0.7696 ns   rst_n to u_core/g_port[1].u_egress/returned_q[7] (the
                                     8 ns reset bound)
shift, hold, fast       +0.0314 ns   the same SRAM input as the func mode's (clk_scan)
======================  ===========  ==========================================================

r21's worst func path (start_q[1] to port_enable of g_port[1]'s egress,
-0.1667 ns through 27 chained rebuffer cells) is not among the worst here.
r22's final database still holds 86 chained rebuffer cells, 67 of them
links whose removal would leave no net over 100 um (flow/rebuffer.tcl on
6_final.odb); they sit on no failing path. The setup repair of the ECO
(ccd9702) sized 3 cells and swapped 1 pin on 29 endpoints below its
0.05 ns margin.
6. Fixes written while r22 ran, not yet in a flow run
-----------------------------------------------------

3e3b777 removes rebuffer chain links. Cause, from r21's databases: the
cells rebuffer29476 to rebuffer29501 on r21's worst path (g_port[1]
egress start_q[1] to port_enable) are not in r21's tree database
(4_cts.odb) and are in its global-route database (5_1_grt.odb), so the
setup repair at global route strung them; all 26 lie within 30 x 30 um
between _154101_ (1157.3, 865.6 um) and rebuffer27188, and each drives
one load of 4 to 11 fF for 0.11 to 0.16 ns at the slow corner. The
repair's own table ended at -0.010 ns; the reroute after it read -0.48
ns. The register start_q[1] itself lies at (1077.1,
2124.4 um), next to the logic that feeds it, and its loads lie 1,260 um
of wire further south (fanout22305 at y 1644 um, wire29020, fanout22303
at y 862 um); from its clock pin to fanout22303's output takes 1.40 ns,
and that is wire, not a chain.

The fix (flow/rebuffer.tcl, ::rebuffer_chains_near) walks each chain from
its first cell and removes a link when the cell before it that stays lies
within QBOX_CHAIN_SPAN_UM (100 um, flow/config.mk) of the link's load, so
that no net left behind spans more than that and a chain that repeats a
long wire keeps a cell every 100 um. It runs twice at global route (after
the setup repair, then after a second setup repair; flow/grt_repair.tcl)
and once as the first step of the full ECO (flow/eco.tcl, step chains),
which routes the merged nets again. remove_buffers under the incremental
global route stopped with GRT-0703 (r21, a scratch run); the step
therefore removes the links first, takes the wiring off each merged net,
and marks the net for the incremental router by taking one of its pins
off and putting it back.

Judged on r21's databases in scratch copies of the project
(/var/cache/qbox/s11 and s12), 3 and 4 threads beside r22:

=====================================  ==================================
Scratch run                            Result
=====================================  ==================================
Global-route stage from r21's tree     before its repair -1.79 ns (TNS
database (do-5_1_grt)                  -1245), as r21; after the setup
                                       repair -0.48 ns (TNS -5.52), as
                                       r21; 93 links out: -0.15 ns (TNS
                                       -5.85); second repair: +0.01 ns
                                       (TNS 0); 9 more links out: -0.00
                                       ns; after the hold repair and the
                                       antenna diodes +0.04 ns, hold -0.46
                                       ns (global-route parasitics, which
                                       the ECO then repairs); 82.6 min
                                       (r21 56.4 min at 12 threads)
The ECO's chains step on r21's         93 links of 111 chained cells
routed database                        removed, 30 merged nets routed
                                       again to 0 violations with no
                                       antenna round (30 min of detailed
                                       routing at 3 threads); OpenRCX at
                                       the slow corner: setup -0.14 ns
                                       (TNS -0.72) against -0.17 ns (TNS
                                       -0.83); start_q[1] to port_enable
                                       +0.02 ns; hold +0.04 ns at the fast
                                       corner
=====================================  ==================================

On the ECO copy the worst paths left (port_source[2] and port_address[0]
of g_port[1] egress, -0.14 ns) pass a sg13g2_nand2_1 that drives 138 fF
(1.28 ns of slew) and a sg13g2_inv_1 at 168 fF; these are the design
repair's to fix, which the ECO's func step does after the chains step.
Neither copy was routed through the rest of the flow or signed off.

7. Not checked or not done
--------------------------

- The register output u_core/g_ring[0].u_table/key_addr_q[3]/Q (an
  sg13g2_sdfrbpq_1 at 782, 1680 um) drives 301.6 fF against Liberty's
  300 fF at the slow corner: 292.6 fF of it is the wire to wire24076
  (sg13g2_buf_4 at 1003, 1128 um, about 770 um away). The ECO's own slow
  SPEF gave the net 294.4 fF of wire before its func repair, above the
  design repair's 270 fF target. A scratch repair_design on r22's final
  routed database with the ECO's SPEFs (/var/cache/qbox/s13) counts 5
  capacitance violations, inserts 1 buffer in 6 nets, and leaves this net
  as it was; why it leaves it was not traced. sg13g2_sdfrbpq_2, the same
  function, allows 600 fF on Q. No fix is written; it is the item that
  fails electrical on r22.
- 3e3b777 (section 6) was judged on r21's databases only; neither scratch
  copy was routed through the rest of the flow or signed off.
- The gate copy u_gate_copy8 of port 3 (registers 250 um apart, clock
  arrivals spread over 0.434 ns on r20) was not changed.
- No hand-off set and no release run were made from r22.
