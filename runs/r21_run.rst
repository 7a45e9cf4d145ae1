r21: make signoff from a clean clone of 1a8f57e
===============================================

Run r21 is `make signoff FLOW_CORES=12` on a clean clone of 1a8f57e with an
empty build folder (/var/cache/qbox/r21), started at 23:32 and run with no
hand step. Its flow is that of 6b215a1: against r20 (0cf8ce1) it carries
two fixes, c7e14e5 (the tree step splits clock nets over 8 loads, for the
SPI tree's root) and 6b215a1 (the analog straps nest by rail, for the two
TopMetal2 shorts of r20); 1a8f57e itself changes only documents. The fixes
written while r21 ran (section 6) are not in it.

1. Stages
---------

Setup and hold at the worst corner, func mode, from the flow's own reports
(placement and tree against placement parasitics, global route against
global-route parasitics, the ECO against OpenRCX extraction of the routed
database, capacitance scaled 1.12 at the slow corner and 0.88 at the fast
one). Times from the stage logs and file times, at 12 threads.

===================================  ===================================  ======================================
Stage                                r20 (0cf8ce1)                        r21 (1a8f57e)
===================================  ===================================  ======================================
Synthesis, grid, placement           -0.07 ns, TNS -1.75; 12 crossing     the same (-0.07 ns, TNS -1.75); 12
                                     nets left with no buffer             crossing nets left with no buffer;
                                                                          legalization and repair 12 min 31 s
Tree, end of step                    -0.07 ns, hold +0.10 (13 clock-slew  -0.07 ns, hold +0.10; 13 clock-slew
                                     buffers)                             buffers on 12 nets; the SPI root net
                                                                          clknet_0__080716_ (16 loads) split by
                                                                          2 buffers of 8; 16 min 15 s; shift
                                                                          repair +0.20 ns setup, +0.10 ns hold
Global route, before its repair      -1.79 ns, TNS -1243, hold -0.36      -1.79 ns, TNS -1245, hold -0.36
After the setup repair               -0.43 ns, TNS -3.98                  -0.48 ns, TNS -5.52 (305 design
                                                                          buffers in 358 nets, 363 setup
                                                                          buffers, 755 resized, 191 pin swaps;
                                                                          RSZ-0062)
After the hold repair and antennas   -0.42 ns, hold -0.47; 264 diodes     -0.48 ns, hold -0.46 (global-route
                                                                          parasitics); 2 hold buffers, 253
                                                                          diodes; stage 56 min 24 s
Detailed route                       0 violations after 7 iterations;     0 violations after 12 iterations
                                     one antenna round                    (30,710 after the first); 41 nets
                                                                          over the antenna ratio, 58 diodes,
                                                                          one round to 0; 59 min 6 s
ECO, shift mode                      hold -0.08 to +0.06 ns (fast); 89    hold -0.07 to +0.09 ns (fast), +0.13
                                     cells; 40 min                        slow, +0.14 typical; 13 hold buffers
                                                                          (95 cells added, the step's count);
                                                                          one antenna round, 0 violations;
                                                                          47 min
ECO, func mode, before               setup -0.32 ns (TNS -0.71); hold     setup -0.18 ns (TNS -0.93); hold
                                     -0.08 fast                           -0.08 fast (clk_tx2)
ECO, func mode, after                setup -0.29 ns (TNS -0.59); hold     3 clock-slew buffers, 21 hold
                                     +0.06 fast; 22 min                   buffers, 24 nets routed again, 0
                                                                          violations with no antenna round;
                                                                          setup -0.17 ns (TNS -0.83), hold
                                                                          +0.04 fast; 26 min
Sealed GDS                           4 h 22 min                           4 h 7 min 38 s (03:40)
===================================  ===================================  ======================================

The ECO of r21 repairs hold only (QBOX_ECO_KIND = hold), as on r20.

2. Sign-off
-----------

The chain's whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, started at 03:40 beside the pads-open run and
the own checks, 92 minutes) ended with:

    SIGNOFF FAIL qbox_chip (not signed off): 20 passed; failed: clocks,
    electrical; open: gatesim, routing, power, ir, drc, parasitics, slack;
    not applicable: frozen, rebuilt, levels, faults, record

Its lines are in runs/r21_signoff_excerpt.txt and its recorded figures in
runs/signoff.csv. By check:

=============  ======  ==================================================================
Check          Status  r21
=============  ======  ==================================================================
slack          open    38 of 39: setup -0.16673 ns, func, slow corner, 7 endpoints (0.83 ns
                       in all), start_q[1] to port_enable of g_port[1]'s egress (section
                       5); hold met everywhere, worst +0.0395 ns at the fast corner in both
                       modes
clocks         fail    10 of 11: every clock item passes (shift port skew 1.1214 ns against
                       1.2 ns; r20 1.3929 ns); the one failure is the pending row, under
                       which nothing fails any more ("remove the row")
electrical     fail    13 of 21: the pending rows of capacitance and fanout, under which
                       nothing fails any more (the SPI root is split, c7e14e5, and no cell
                       output is over 300 fF); at the slow corner in both modes the four
                       SRAM data pins of r20 (A_DIN[12] of the ring-0 way-0 key SRAM
                       0.7231 ns against 0.5952 ns) beside the 16 lane pins ('tool:' rows)
routing        open    5 of 6: no short (r20: two analog TopMetal2 shorts); top_layer, the
                       'tool:' row
lvs            pass    25 of 25 (r20: 24 of 25, the two shorts)
drc            open    3 of 4: M3Fil.h at 23.953% and 23.736% against 25% in the windows
                       (400,800)-(1200,1600) and (2000,800)-(2800,1600) um; 1120 Pad.fR
                       markers noted and not counted; extra rules not run
parasitics     open    0 of 3: the 16 lane nets ('tool:' row)
gatesim,       open    the final netlist's bench does not build ('wire x=x' at
power, ir              flat.sv:147388, the 'tool:' rows); on the pads-open copy gatesim
                       24 of 24, power 5 of 5 (378.1 mW), ir 6 of 6 (0.82% VDD, 0.71% VSS)
rest           pass    lock, design, placement, size, bench (18 of 18), structure, antenna,
                       grid, coverage, crossings, equiv, macros, mutants, corners,
                       exceptions, sdc, constrained, rtl (6 of 6), goals (3 of 3)
=============  ======  ==================================================================

Figures of the run (report.json): 80,707 logic cells, 16,157 registers,
116,700 placed cells, cell area 2,063,920 um2, wire 7.246 m, 813,807 vias,
0 router violations, 89,938 timed endpoints.

3. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r21 (build/own_checks.log of the run): all six pass.
Clock tree pass (clk_core insertion 1.041 to 1.971 ns, mean 1.666 ns,
register skew 0.702 ns); check-analog pass: the analog drop (PHY1 and PHY2
avss 8.85 mV, avdd 6.16 mV, current density 0.469 of the limit) and the
TopMetal2 check (4358 shapes, 0 shorts, 0 wide-spacing misses), where r20
had two shorts; lanes in the sealed GDS pass (16 of 16); no signal wiring
on TopMetal1 or TopMetal2 pass (116,997 nets with wiring); scan shift pass
(4 chains, 0 mismatches); four-state check pass (5659 output samples and 40
frames without X after reset).

`make signoff-pads-open` on r21: gatesim 24 of 24, power 5 of 5 (378.1 mW),
ir 6 of 6 (0.82% on VDD, 9.89 mV at u_core/u_clkrst/g_port[2].u_gate/u_gate_copy4;
0.71% on VSS).

4. Clock-tree figures
---------------------

Insertion from u_phy1/clk_core_o (own check, OpenRCX, slow corner): 1.041
ns to 1.971 ns, mean 1.666 ns; skew 0.930 ns over all clk_core sinks and
0.702 ns over its registers, the same as r20 to the picosecond (the tree
of clk_core is unchanged). Clock-pin slew by scripts/clock_pin_slew.tcl on
the sign-off's SPEF of each corner (16,193 clock pins of registers,
latches, clock gates and SRAMs):

=======  ========  ==========  ===================================================
Corner   Worst     Over 150    Worst pin
=======  ========  ==========  ===================================================
slow     137.2 ps  0           u_core/g_ring[1].u_table/insert_key_q[0][12] CLK
typical  96.2 ps   0           u_core/g_ring[1].u_table/read_set_q[3] CLK
fast     83.0 ps   0           u_core/g_ring[1].u_table/read_set_q[3] CLK
=======  ========  ==========  ===================================================

r20 read 134.0, 96.8 and 83.4 ps.

5. Worst paths
--------------

From the sign-off's reports (build/signoff_full/timing/MODE/CORNER of the
run), the worst path of each mode:

======================  ===========  ==========================================================
Mode, check, corner     Slack        Path
======================  ===========  ==========================================================
func, setup, slow       -0.1667 ns   u_core/g_port[1].u_egress/start_q[1] to port_enable
                                     (clk_core); launch clock 2.831 ns through the clock-slew
                                     buffer post_cts_clkbuf_124523 and gate copy u_gate_copy13;
                                     the data path passes 27 single-fanout rebuffer cells in
                                     series (rebuffer29501 down to rebuffer29476, then
                                     rebuffer27188), 0.11 to 0.16 ns each, about 3.3 ns
func, hold, fast        +0.0395 ns   u_core/g_ring[1].u_table/write_key_q[53] into the ring-1
                                     way-1 key SRAM (clk_core)
shift, setup, slow      +0.8167 ns   rst_n to u_core/g_port[1].u_egress/returned_q[7] (the
                                     8 ns reset bound)
shift, hold, fast       +0.0395 ns   the same SRAM input as the func mode's (clk_scan)
======================  ===========  ==========================================================

The func setup path is the one that r20's global-route analysis found
first (runs/r20_run.rst, section 3), with the same chain: the setup repair
at global route strung it, and neither the ECO (hold only) nor extraction
took it out.

6. Fixes written while r21 ran, not yet in a flow run
-----------------------------------------------------

Each was judged on r20's databases in a scratch copy of the project
(/var/cache/qbox/s9), not in a chain run.

- 56ddfc3, shift-mode port skew. On r20's final database (sign-off SPEF,
  slow corner) the registers behind g_rx_mux[3] were clocked at a mean of
  5.08 ns in the shift mode against 3.87 ns for all registers (latest
  5.34 ns): scan_clk reached that mux through its three delay cells in
  2.7 ns, the last cell 330 um from the mux and 1.29 ns on its own. The
  shift repair now balances the scan legs after the tree
  (flow/scan_legs.tcl): a leg later than the mean by more than half of what
  a cell is worth there loses its last cell, one a round. On r20's tree
  database it removed one cell from g_rx_mux[1] (+0.725 to +0.164 ns from
  the mean) and two from g_rx_mux[3] (+1.076 to -0.101 ns); every leg's
  mean ends within 0.5 ns of the overall mean, and the shift repair after
  it ends at +0.20 ns setup and +0.10 ns hold as before.
- 6c9aa74, density. Metal3's gap fill is cut to 5 um pieces and kept
  0.46 um from other Metal3. On r20's routed GDS the two windows that hold a
  PHY read 24.454% and 24.548% (23.73% and 23.94% before), short by 3,493
  and 2,894 um2; the kit's Metal filler table finds no violation on the
  result, and Metal5 stays at 57.62% (the same rule on every metal took it
  to 58.83% against 60%). doc/integration.rst, section 8.1, gives the three
  layouts tried and the Metal3 that the PHY's own GDS must add.
- ccd9702, the ECO's func step runs its design repair (to Liberty's
  limits less 10%) and a setup repair before the hold repair. On r20's
  routed database: 22 buffers in 20 nets, 7 resized, 11 hold buffers, 0
  router violations after one antenna round; setup -0.160 ns (TNS -2.43
  ns, against -0.29 and -0.59 before), hold +0.07 ns at the fast corner,
  the SRAM A_DIN pins within 0.595 ns, and the register output
  dq_key_q[0][84]/Q still at 330 fF. A first trial with the flow's tighter
  limits (1.2 ns, 200 fF, fanout 8) read -0.300 ns and TNS -7.24 ns once
  routed, through a weak fanout buffer that the repair had put on a net
  whose fanout was over 8 only by its antenna diodes.

7. Not checked or not done
--------------------------

- The setup miss is not fixed. A scratch removal of the co-located chain
  cells (70 of the 111 chained rebuffer cells have driver and load within
  30 um) on r21's routed database stopped in the incremental global
  router (GRT-0703, no routing segment at a pin) and gave no figure; the
  chain's cause in the global-route setup repair was not traced.
- The three fixes of section 6 were judged on r20's databases only; none
  has been through a chain run, and the ECO trial was timed by the ECO's
  own extraction, not by the sign-off.
- The register output that the ECO trial left at 330 fF on r20 was not
  traced (on r21 no cell output is over its limit).
- The gate copy u_gate_copy8 of port 3, whose registers lie 250 um apart
  and whose clock arrivals spread over 0.434 ns (r20, slow), was not
  changed.
- No hand-off set and no release run were made from r21.
