r23: make signoff from a clean clone of cc92ac7
===============================================

Run r23 is `make signoff FLOW_CORES=12` on a clean clone of cc92ac7 with an
empty build folder (/var/cache/qbox/r23), started at 13:20 and run with no
hand step. Against r22 (flow of ccd9702) its flow carries two fixes:
3e3b777 (rebuffer chain links removed at global route and as the first step
of the full ECO, QBOX_CHAIN_SPAN_UM = 100 um) and cc92ac7 (drivers sized up
in the ECO's func step where the extracted load stays above Liberty's
max_capacitance less 10%, flow/cap_drivers.tcl). Only CI (3 threads, 30.5
minutes) ran beside it. Synthesis, placement and the tree are those of r22:
their figures and stage results are the same.

1. Stages
---------

Setup and hold at the worst corner, func mode, from the flow's own reports
(placement and tree against placement parasitics, global route against
global-route parasitics, the ECO against OpenRCX extraction of the routed
database, capacitance scaled 1.12 at the slow corner and 0.88 at the fast
one). Times from the stage logs and file times, at 12 threads.

=================================  ===================================  ======================================
Stage                              r22 (1371a06)                        r23 (cc92ac7)
=================================  ===================================  ======================================
Synthesis, grid, placement         -0.07 ns, TNS -1.75                  the same; placement done at 13:46
Tree, end of step                  -0.07 ns, hold +0.10                 the same; 17 min 4 s
Shift repair at the tree           scan legs: 3 delay cells out;        the same
                                   +0.20 ns setup, +0.10 ns hold
Global route, before its repair    -2.45 ns, TNS -1401, hold -0.07      the same
After the setup repair             -0.29 ns, TNS -3.62                  the same (273 design buffers, 363
                                                                        setup buffers, 816 resized)
Chain removal 1                    (not in the flow)                    67 links out; -0.29 ns, TNS -3.62
Second setup repair                (not in the flow)                    484 endpoints; 103 buffers, 38
                                                                        resized, 74 pin swaps; -0.06 ns,
                                                                        TNS -0.06
Chain removal 2                    (not in the flow)                    64 links out; +0.07 ns, TNS 0
After hold repair and antennas     -0.29 ns, hold -0.16; 6 hold         -0.04 ns, hold -0.16 (global-route
                                   buffers, 284 diodes; 1 h 43 min      parasitics); 6 hold buffers, 284
                                                                        diodes; stage 1 h 52 min
Detailed route                     0 violations after 15 iterations,    0 violations after 12 iterations;
                                   two antenna rounds; 1 h 19 min       36 nets over the antenna ratio, 44
                                                                        diodes, then 2 nets and 3 diodes,
                                                                        two rounds to 0; 1 h 6 min
ECO, chains step                   (not in the flow)                    no link left to remove (the two
                                                                        removals at global route took
                                                                        them); the routed database stands;
                                                                        15 s
ECO, shift mode                    hold -0.14 ns (slow) to +0.09 ns;    hold +0.06 ns (slow), -0.04 (typ),
                                   13 hold buffers; 41 min              -0.08 (fast) to +0.12, +0.14 and
                                                                        +0.09 ns; 4 hold buffers (104 cells
                                                                        added, the step's count); no
                                                                        antenna round, 0 violations; 22 min
ECO, func mode, before             setup -0.02 ns (TNS -0.03); hold     setup -0.02 ns (TNS -0.02); hold
                                   -0.09 ns fast                        -0.12 ns fast (clk_tx1)
ECO, func mode, after              2 clock-slew buffers, 19 design      2 clock-slew buffers; design repair
                                   buffers, 3 resized, 13 hold          18 buffers in 23 nets; 5 registers
                                   buffers; setup +0.07 ns, hold        sized up by the new step (section
                                   +0.03 ns; 43 min                     6); setup repair of 2 endpoints: 1
                                                                        resized; 15 hold buffers; 101 nets
                                                                        routed again, one antenna round (8
                                                                        diodes), 0 violations; setup +0.13
                                                                        ns (TNS 0), hold +0.05 ns fast
                                                                        (clk_core); 33 min
Sealed GDS                         5 h 32 min (11:16), beside scratch   4 h 55 min (18:15); CI beside it
                                   runs                                 for its first 30 minutes
=================================  ===================================  ======================================

The resizer's message RSZ-0026 after each chain removal gives 78 and 68
buffers removed for the 67 and 64 links named; the differences, 11 and 4,
are the buffers that the setup repair just before it had removed (RSZ-0059),
so its count runs on from that repair.

2. Sign-off
-----------

The chain's whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, started at 18:15 beside the pads-open run and
the own checks, 77 minutes, to 19:32) ended with:

    SIGNOFF FAIL qbox_chip (not signed off): 22 passed; failed:
    electrical; open: gatesim, routing, power, ir, drc, parasitics; not
    applicable: frozen, rebuilt, levels, faults, record

Its lines are in runs/r23_signoff_excerpt.txt and its recorded figures in
runs/signoff.csv. By check:

=============  ======  ==================================================================
Check          Status  r23
=============  ======  ==================================================================
slack          pass    39 of 39: setup and hold met in both modes at every corner (setup
                       +0.1319 ns func slow, r22 +0.0676 ns; hold +0.0562 ns fast in both
                       modes, r22 +0.0314 ns)
electrical     fail    13 of 20: no pin over its capacitance limit (r22: key_addr_q[3]/Q at
                       301.6 fF); the one failure is the pending row of that item, under
                       which nothing fails any more ("remove the row"; removed after r23);
                       beside it only the 16 lane pins ('tool:' rows). A run of the
                       electrical check alone on r23's build with the row removed
                       (--only electrical, build/signoff_elec23) ended SIGNOFF PARTIAL
                       with electrical open on the 'tool:' rows only
clocks         pass    10 of 10 (shift port skew 0.5737 ns against 1.2 ns at the slow
                       corner; r22 0.6221 ns)
routing        open    5 of 6: no short; top_layer, the 'tool:' row
lvs            pass    25 of 25
drc            open    3 of 4: M3Fil.h at 24.805% and 24.575% against 25% in the windows
                       (400,800)-(1200,1600) and (2000,800)-(2800,1600) um (r22 24.803%
                       and 24.578%; 1,245 and 2,719 um2 short); the main deck found
                       nothing else; extra rules not run
parasitics     open    0 of 3: the 16 lane nets ('tool:' row)
gatesim,       open    the final netlist's bench does not build ('wire x=x' at
power, ir              flat.sv:147388, the 'tool:' rows); on the pads-open copy gatesim
                       24 of 24, power 5 of 5 (378.1 mW), ir 6 of 6 (0.825% VDD, 0.713% VSS)
rest           pass    lock, design, placement, size, bench (18 of 18), structure, antenna,
                       grid, coverage, crossings, equiv, macros, mutants, corners,
                       exceptions, sdc, constrained, rtl (6 of 6), goals (3 of 3)
=============  ======  ==================================================================

Figures of the run (report.json): 80,707 logic cells, 16,157 registers,
116,778 placed cells, cell area 2,065,680 um2, wire 7.247 m, 814,427 vias,
0 router violations, 89,949 timed endpoints.

3. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r23 (build/own_checks.log of the run): all six pass.
Clock tree pass (clk_core insertion 1.041 to 1.971 ns, mean 1.666 ns,
register skew 0.702 ns, as r22); check-analog pass: the analog drop (PHY1
and PHY2 avss 8.85 mV, avdd 6.16 mV, current density 0.469 of the limit)
and the TopMetal2 check (4358 shapes, no short, no wide-spacing miss);
lanes in the sealed GDS pass (16 of 16); no signal wiring on TopMetal1 or
TopMetal2 pass (117,061 nets with wiring); scan shift pass (4 chains, 0
mismatches); four-state
check pass (5659 output samples and 40 frames without X after reset).

`make signoff-pads-open` on r23: gatesim 24 of 24, power 5 of 5 (378.1 mW),
ir 6 of 6 (0.825% on VDD, 9.9 mV at u_core/u_clkrst/g_port[2].u_gate/u_gate_copy4;
0.713% on VSS).

4. Clock-tree figures
---------------------

Clock-pin slew by scripts/clock_pin_slew.tcl on the sign-off's SPEF of each
corner (16,193 clock pins of registers, latches, clock gates and SRAMs):

=======  ========  ==========  ===================================================
Corner   Worst     Over 150    Worst pin
=======  ========  ==========  ===================================================
slow     139.4 ps  0           u_core/g_ring[1].u_table/dq_status_q[1] CLK
typical  105.5 ps  0           u_core/g_ring[1].u_table/dq_status_q[1] CLK
fast     86.6 ps   0           u_core/g_ring[1].u_table/dq_status_q[1] CLK
=======  ========  ==========  ===================================================

r22 read 139.1, 105.3 and 86.5 ps.

5. Worst paths
--------------

From the sign-off's reports (build/signoff_full/timing/MODE/CORNER of the
run), the path of least slack in each report:

======================  ==========  ==========================================================
Mode, check, corner     Slack       Path
======================  ==========  ==========================================================
func, setup, slow       +0.1319 ns  u_core/g_ring[0].u_table/dq_key_q[0][96] to key_addr_q[7]
                                    (clk_core)
func, hold, fast        +0.0562 ns  u_core/g_ring[1].u_table/write_key_q[62] into the ring-1
                                    way-1 key SRAM (clk_core)
shift, setup, slow      +0.7965 ns  rst_n to u_core/g_port[1].u_egress/returned_q[7] (the
                                    8 ns reset bound)
shift, hold, fast       +0.0562 ns  the same SRAM input as the func mode's
======================  ==========  ==========================================================

r22's worst func path (slot_queued[0] to free_map[4] of g_port[1]'s egress,
+0.0676 ns) is not the worst here.

6. The two fixes in their first flow run
----------------------------------------

3e3b777, rebuffer chain links (flow/rebuffer.tcl, flow/grt_repair.tcl,
flow/eco.tcl step chains). On r22 the global-route stage ended at -0.29 ns
(TNS -3.62) after its setup repair and kept 86 chained rebuffer cells into
the final database. On r23 the first removal took out 67 links and left the
stage's timing as it was (-0.29 ns, TNS -3.62, global-route parasitics);
the second setup repair then worked on 484 endpoints (103 buffers, 38
resized, 74 pin swaps) to -0.06 ns, and the second removal took out 64
more links to +0.07 ns (TNS 0). After the hold repair and the antenna
diodes the stage ended at -0.04 ns against r22's -0.29 ns, 9 minutes
longer (1 h 52 min). The ECO's chains step on the routed database found no
link left and changed nothing.

cc92ac7, register and gate outputs sized up in the ECO (flow/cap_drivers.tcl).
After the func step's design repair (18 buffers in 23 nets), 106 nets read
over 270 fF at the slow corner from the ECO's own extraction, and the step
sized up 5 registers from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2 (600 fF on
Q), among them r22's failing net:

===========================================================  ========
Register output                                              Load
===========================================================  ========
u_core/g_ring[0].u_table/key_addr_q[3]/Q                     301.1 fF
u_core/g_port[1].u_egress/pend_valid[1]/Q                    288.6 fF
u_core/g_ring[0].u_table/dq_key_q[0][88]/Q                   284.5 fF
u_core/g_ring[1].u_table/dq_key_q[0][78]/Q                   279.6 fF
u_core/u_clkrst/g_port[2].u_tx_reset/synced/Q                276.5 fF
===========================================================  ========

No driver was left over its limit less 10% for want of a larger size.

7. Not checked or not done
--------------------------

- The density miss stays (section 2, drc): the PHY's own GDS must carry
  the Metal3 fill that its keep-out bars (doc/integration.rst, section
  8.1).
- The 'tool:' rows (gatesim, power, ir, routing top_layer, parasitics and
  the lane slew) were tried again on r23 with signoff 1.6d and are
  unchanged; their own checks pass (section 3).
- The gate copy u_gate_copy8 of port 3 (registers 250 um apart, clock
  arrivals spread over 0.434 ns on r20) was not changed.
- No hand-off set and no release run were made from r23.
