r20: make signoff from a clean clone of 0cf8ce1
===============================================

Run r20 is `make signoff FLOW_CORES=12` on a clean clone of 0cf8ce1 with an
empty build folder (/var/cache/qbox/r20), started at 16:56 and run with no
hand step. 0cf8ce1 differs from bec41da (r18) in the flow only by the
clock-slew step (flow/clock_slew.tcl), which the tree step and the ECO's
func step call; r18's flow was otherwise the same, and r18 was stopped in
its antenna rounds at the end of the last session. A clean clone of
3799cd8 (the flow of r18) was started first as r19 and stopped in its
global placement, 9 minutes in, once the cause below had been found, so
that the clean run would carry the fix.

1. The clock-slew fix
---------------------

On r14c's sign-off extraction (the release run's parasitics, read by an
own scratch script with the slow views), all 18 clock pins over 150 ps at
the slow corner lay behind the clock-slew buffers that the ECO's func step
had put at the centroid of each net's sinks over the limit: the SRAM clock
pin u_core/g_ring[0].u_table/g_way[0].u_key/u_ram/A_CLK (287.1 ps) 515 um
from its buffer eco_clkbuf_028964, and six egress registers of port 1
(242.1 to 200.7 ps) up to 270 um from eco_clkbuf_228966. One buffer for
sinks that lie apart leaves each of them at the end of a long wire. The
step now splits a net's sinks over the limit into clusters of at most 8
within 60 um of a seed (the sink farthest from the driver), each with its
own buffer at the cluster's centre. On the same r14c database the new step
forms 17 clusters on 5 nets, each sink within 10.3 um of its buffer.

In r20 the tree step put 13 such buffers on 12 nets (r18: 12, one a net),
and the ECO's func step 3 on 3 nets, each for one sink.

2. Stages
---------

Setup and hold at the worst corner, func mode, from the flow's own reports
(placement and tree against placement parasitics, global route against
global-route parasitics, the ECO against OpenRCX extraction of the routed
database, capacitance scaled 1.12 at the slow corner and 0.88 at the fast
one). The times are those of the stage logs at 12 threads.

===================================  ===================================  ======================================
Stage                                r18 (bec41da)                        r20 (0cf8ce1)
===================================  ===================================  ======================================
Synthesis, grid, placement           -0.07 ns, TNS -1.75 after the        the same (-0.07 ns, TNS -1.75); 12
                                     placement repair                     crossing nets left with no buffer;
                                                                          synthesis 2 min 50 s, grid 2 min 6 s,
                                                                          global placement 3 min 11 s, repair
                                                                          and legalization 15 min 39 s
Tree, end of step                    -0.07 ns, hold +0.10                 -0.07 ns, hold +0.10 (13 clock-slew
                                                                          buffers; 191 chained rebuffer cells
                                                                          removed after setup round 1); 15 min
                                                                          46 s; shift repair +0.20 ns setup,
                                                                          +0.10 ns hold, 2 min 12 s
Global route, before its repair      -1.91 ns, TNS -1362, hold -0.08      -1.79 ns, TNS -1243, hold -0.36
Design repair at global route        285 buffers, 27 min                  304 buffers in 358 nets, 120 resized
After the setup repair               -0.23 ns, TNS -2.49                  -0.43 ns, TNS -3.98 (368 buffers
                                                                          inserted, 759 resized, 189 pin swaps;
                                                                          RSZ-0062: not all setup violations
                                                                          repaired)
After the hold repair and antennas   hold -0.15 ns                        -0.42 ns, hold -0.47 (global-route
                                                                          parasitics; the placement estimate of
                                                                          the same database reads -0.40 ns and
                                                                          hold +0.10); 264 diodes; stage 1 h 10
                                                                          min 33 s
Detailed route                       0 violations after 22 iterations     0 violations after 7 iterations
                                                                          (30,255 after the first); 44 nets over
                                                                          the antenna ratio, 73 diodes, one
                                                                          round, 0 violations; 1 h 3 min 43 s
ECO, shift mode, before              -                                    hold -0.02 slow, -0.05 typical, -0.08
                                                                          fast; setup +0.79 ns
ECO, shift mode, after               -                                    89 cells on 105 endpoints (RSZ-0064:
                                                                          not all within the 0.1 ns margin);
                                                                          hold +0.07, +0.13, +0.06 ns; router
                                                                          0 violations after one antenna round;
                                                                          40 min
ECO, func mode, before               -                                    setup -0.32 ns slow (clk_core, TNS
                                                                          -0.71); hold +0.19 slow, +0.07 typical,
                                                                          -0.08 fast (clk_tx2)
ECO, func mode, after                -                                    3 clock-slew buffers, 20 hold buffers,
                                                                          23 nets routed again, router 0
                                                                          violations with no antenna round;
                                                                          setup -0.29 ns slow (TNS -0.59), hold
                                                                          +0.19 slow, +0.14 typical, +0.06
                                                                          fast; 22 min
===================================  ===================================  ======================================

The ECO repairs hold only (QBOX_ECO_KIND = hold), so the setup that global
route leaves is what the routed chip keeps, less what extraction gives
back: r20 went from -0.43 ns at global route to -0.32 ns extracted.

3. The setup miss at global route
---------------------------------

A scratch session on r20's 5_1_grt.odb, with the flow's corner-scaled
placement estimate, gives the worst func path at the slow corner as
u_core/g_port[1].u_egress/start_q[1] to port_enable (-0.40 ns). Its data
path runs from the register's first fanout buffers just above u_phy1
(fanout22305 at 1092, 1644 um; the PHY's top edge is at 1621.8 um and its
east edge at 960 um) down to logic at y 790 to 880 um below the PHY, and
then through 26 single-fanout rebuffer cells (rebuffer29488 to
rebuffer29513, sg13g2_buf_1 and buf_2, about 0.12 ns each, 3.2 ns in all)
that the setup repair at global route strung within a 30 x 30 um patch at
(1143 to 1171, 854 to 885 um). Its launch clock passes through a
clock-slew buffer of the tree step (post_cts_clkbuf_124521, 0.26 ns) ahead
of the clock gate copy u_gate_copy13, whose CLK pin it serves alone.

An experiment on r20's tree database (a scratch copy of the project with
flow/grt_repair.tcl changed, /var/cache/qbox/s8): the same global route
(9,501,566 um, as r20), the setup repair, then the removal of every
chained rebuffer cell (flow/rebuffer.tcl: 111 cells), a reroute, and a
second setup repair with -skip_buffering. It read -0.59 ns after the
removal, -0.45 ns (TNS -1.73) after the second repair and -0.58 ns after
the antenna diodes (r20: -0.43, -0.42 ns). Its worst path by the same
scratch session is start_q[1] to released_q[0] (-0.16 ns placement
estimate), the same start register north of the PHY and the same
0.26 ns launch buffer. The chain removal alone does not close setup here;
the path's length (about 780 um from the register to its cone) and the
launch buffer are the next causes to take on. Not tried in this session.

4. Sign-off
-----------

The chain's whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, started at 21:18 beside the pads-open run and
the own checks, 85 minutes) ended with:

    SIGNOFF FAIL qbox_chip (not signed off): 19 passed; failed: routing, lvs,
    electrical; open: gatesim, power, ir, drc, parasitics, slack, clocks;
    not applicable: frozen, rebuilt, levels, faults, record

Its lines are in runs/r20_signoff_excerpt.txt and its recorded figures in
runs/signoff.csv. By check:

=============  ======  ==================================================================
Check          Status  r20
=============  ======  ==================================================================
slack          open    38 of 39: setup -0.291483 ns, func, slow corner, 5 endpoints (TNS
                       -0.59 ns), u_core/g_port[3].u_egress/u_order/older[0][1] to
                       u_core/g_port[3].u_egress/released_q[0]; setup met at the typical
                       (+2.549 ns) and fast (+3.154 ns) corners and in the shift mode
                       (+0.774 ns slow); hold met everywhere: func +0.188, +0.142 and
                       +0.068 ns (slow, typical, fast), shift +0.074, +0.126 and +0.068 ns
clocks         open    9 of 10: clock-pin slew passes (96.8 ps at typical, the judged
                       corner); port_skew/shift/slow_1p08V_125C/clk_scan 1.3929 ns against
                       1.2 ns, u_core/g_port[3].u_rx/crc[19] CLK at 5.05 ns against a mean
                       of 3.657 ns, 395 of 16157 port registers over
electrical     fail    5 of 19: fanout 16 on clkbuf_0__080716_/X (SPI tree root, every mode
                       and corner; no pending row when r20 started); at the slow corner 4
                       SRAM data pins over 0.5952 ns (A_DIN[12] of the ring-0 way-0 key
                       SRAM 0.7368 ns) beside the 16 lane pins, and
                       u_core/g_ring[1].u_table/dq_key_q[0][84]/Q at 328.1 fF against 300
                       fF; the PHY output pins pass
routing        fail    4 of 6: shorts, PHY1_AVDD to PHY1_AVSS on TopMetal2 at 314.5, 1181.8
                       um and the same on PHY2 (section 5); top_layer, the 'tool:' row
lvs            fail    24 of 25: the same two shorts, PHY1_AVDD (u_pad_phy1_avdd0/pad) with
                       PHY1_AVSS (u_pad_phy1_avss0/pad) and on PHY2
drc            open    3 of 4: M3Fil.h at 23.729% and 23.942% against 25% in the windows
                       (400,800)-(1200,1600) and (2000,800)-(2800,1600) um; 1120 Pad.fR
                       markers where the kit's bond pads meet their I/O cells, noted and
                       not counted; extra rules not run
parasitics     open    0 of 3: the 16 lane nets ('tool:' row)
gatesim,       open    the final netlist's bench does not build ('wire x=x' at
power, ir              flat.sv:147388, the 'tool:' rows); on the pads-open copy gatesim
                       24 of 24, power 5 of 5 (378.1 mW), ir 6 of 6 (0.83% VDD, 0.69% VSS)
rest           pass    lock, design, placement, size, bench (18 of 18), structure, antenna,
                       grid, coverage, crossings, equiv, macros, mutants, corners,
                       exceptions, sdc, constrained, rtl (6 of 6), goals (3 of 3)
=============  ======  ==================================================================

Figures of the run (report.json): 80,707 logic cells, 16,157 registers,
116,716 placed cells, cell area 2,063,882 um2, utilization 57.36%, wire
7.246 m, 813,419 vias, 0 router violations, 89,943 timed endpoints.

5. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r20 (build/own_checks.log of the run): clock tree pass
(clk_core insertion 1.041 to 1.971 ns, mean 1.666 ns, register skew
0.702 ns; utilization 57.4%), lanes in the sealed GDS pass (16 of 16), no
signal wiring on TopMetal1 or TopMetal2 pass (116,997 nets with wiring),
scan shift pass, four-state check pass (5659 output samples and 40 frames
without X after reset); check-analog fails: the analog drop passes (PHY1
avss 7.06 mV, avdd 6.81 mV, current density 0.44 of the limit) and the
TopMetal2 check finds two shorts, PHY1_AVSS wire (301.00 1056.11 328.00
1206.80) against PHY1_AVDD wire (278.00 1176.80 370.00 1186.80), and the
same on PHY2, which the sign-off's routing check also reports (section 4).

Cause: the floorplan of 48e542b lowered the PHYs to y 1171.8 um, so
u_pad_phy1_avdd0 (y 1330 to 1410 um) lies beside u_phy1, above its lower
avdd port (y 1176.8 to 1186.8 um) and above the lower avss port (1196.8 to
1206.8 um) that u_pad_phy1_avss0 (y 1030 to 1110 um) reaches from below.
flow/analog.tcl joined each pad to its nearest port and put the pad with
the longer strap on the outer column, so the avdd strap came down on the
outer column and its branch crossed the avss column. The fix (6b215a1)
assigns columns by rail and one port per rail: avss, whose pads lie beyond
avdd's on both sides, takes the outer column and the port outside the avdd
column's span (1196.8 um), and avdd the inner column and its upper port
(1606.8 um). The grid step run alone on r20's tap-cell database with the
fix gives no TopMetal2 short and no wide-spacing miss
(scripts/check_tm2_spacing.py) and passes the analog drop (avss 8.85 mV,
avdd 6.16 mV, current density 0.469 of the limit); no flow run has carried
it to the sealed GDS yet.

`make signoff-pads-open` on r20: gatesim 24 of 24, power 5 of 5 (378.1 mW),
ir 6 of 6 (0.83% on VDD, 0.69% on VSS).

6. Clock-tree figures
---------------------

Insertion from u_phy1/clk_core_o (own check, OpenRCX, slow corner): 1.041
ns to 1.971 ns, mean 1.666 ns; skew 0.930 ns over all clk_core sinks and
0.702 ns over its registers. Clock-pin slew by scripts/clock_pin_slew.tcl
on the sign-off's SPEF of each corner (16,193 clock pins of registers,
latches, clock gates and SRAMs):

=======  ========  ==========  ===================================================
Corner   Worst     Over 150    Worst pin
=======  ========  ==========  ===================================================
slow     134.0 ps  0           u_core/g_ring[1].u_table/insert_key_q[0][12] CLK
typical  96.8 ps   0           u_core/g_ring[1].u_table/read_set_q[3] CLK
fast     83.4 ps   0           u_core/g_ring[1].u_table/read_set_q[3] CLK
=======  ========  ==========  ===================================================

r14c read 287.1, 178.1 and 124.7 ps (18 pins over 150 ps at the slow
corner). The shift mode's port skew at the slow corner fails (section 4).

7. Fixes after r20, not yet run
-------------------------------

- c7e14e5: the tree step splits clock nets over 8 loads (the SPI tree's
  root); on r20's tree database it adds 2 buffers and leaves no clock net
  over 8, legal.
- 6b215a1: the analog straps nest by rail (section 5).

8. Not checked or not done
--------------------------

- The setup miss is not fixed; the global-route experiment of section 3
  was the one attempt.
- The port skew of the shift mode, the SRAM data-pin slew and the register
  output load were not traced beyond the nets named in signoff/pending.
- No hand-off set and no release run were made from r20.
- The density windows of this floorplan are those of the sign-off's drc
  above; the fill per layer that the PHY's own GDS must carry was not
  worked out again for them.
