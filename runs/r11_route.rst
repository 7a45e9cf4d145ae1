r11: third full pass, with the repair at global route
=====================================================

This pass started from the r10 placement (the RTL of 0d5daed, whose netlist
and placement r11 shares with r10) and ran the flow of fa9912e with the lane
hook of 286a889, on 8 threads: clock trees and their repair 8 minutes, the
shift-mode repair 3, global routing with ORFS's design and timing repair 51,
detailed routing 92 (three passes, the second and third after antenna
diodes), the final stage 8, GDS merge, seal ring and fill 1. The whole
sign-off (`signoff run signoff/qbox_chip.toml --out build/signoff_r11`, with
the configuration of 014cf41, which leaves out the kit's extra DRC rules)
and the project's own checks (`make own-checks`) ran on the sealed, filled
GDS and the final database.

1. What changed from r10
------------------------

=================================  ===========================================================
Change                             Cause (r10 figure)
=================================  ===========================================================
No delay cells on the transmit     Transmit registers clocked 2.8 ns late in the shift mode
scan legs (flow/clock_trunk.tcl)   (port skew 2.78 ns); scan_in to the transmit chain head
                                   -3.54 ns in the func mode
ORFS's design and timing repair    Func setup -1.309 ns on long routed nets of drive-1 gates
at global route                    that the tree-stage repair saw with placement parasitics
(SKIP_INCREMENTAL_REPAIR = 0)
Analog supply pads' pins left      The final netlist's bench did not build (gatesim, power
open in the final netlist          and ir): two pad pins on one rail made the gate-level
(flow/lanes.tcl)                   model of sg13g2_IOPadAnalog loop on itself
Lane ports' pins on the lanes'     16 shorts to the bond pads' pins, lanes partial in
Metal3, bond pads kept on the      extraction, 39 ports above Metal5
lane nets (flow/lanes.tcl)
Input transition 0.1 ns on the     200 ns of slew at the PHY lane pins
inout ports (constraints)
=================================  ===========================================================

2. Stages
---------

Against the built tree, after the two setup and two hold rounds, setup read
-0.16 ns (TNS -0.74 ns) and hold +0.05 ns with placement parasitics, as on
r10. The shift-mode step found setup -1.37 ns and hold -4.05 ns and ended
at +0.76 ns and +0.05 ns.

Global routing ended with no overflow at 20.1% usage (Metal2 38.8%, Metal3
32.9%, Metal4 19.0%, Metal5 7.7%). The repair with global-route parasitics
started at -1.229 ns (2,230 endpoints) and reached +0.002 ns setup and
+0.051 ns hold (157 buffers, 347 cells resized up, 25 buffers removed, 44
hold buffers; 34 minutes). Three antenna rounds took the violations from 36
to 1. Detailed routing::

  [INFO DRT-0199]   Number of violations = 0.      (first pass, 49 minutes)
  [INFO ANT-0002] Found 1 net violations.
  [INFO DRT-0199]   Number of violations = 0.      (after the first diodes)
  [INFO ANT-0002] Found 1 net violations.
  [INFO DRT-0199]   Number of violations = 0.      (after the second)
  [INFO ANT-0002] Found 1 net violations.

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
Utilization (cells and macros over core)    56.2%               starting 53%
==========================================  ==================  ======================

The analog drop check first failed on this database with "0 analog pads on
the rail, not 2" for each rail: it found the pads through the rail's
instance pins, and the final netlist now leaves the pads' pins off the
rails. It now finds the two pads of each rail by name and their pins by
metal, which is what it measures. On a scratch copy of the final database
with u_pad_phy1_avdd1 moved 300 um away from its straps it failed with
"no strap reaches u_pad_phy1_avdd1/pad" (ANALOG IR FAIL).

4. Sign-off
-----------

The whole run took 80 minutes (drc 81 minutes of it, beside the other checks,
with the kit's extra rules left out) and ended with SIGNOFF FAIL. Passed: lock,
design, size, placement, bench, structure, coverage, grid, crossings, macros,
corners, exceptions, sdc, constrained, mutants, equiv, rtl and goals. power
(6 items) and ir (7 items) passed every item of their own and failed only on
their pending rows, written for r10, which are removed. record failed because
the run was made without --record. The rest:

=============  ============================================================================
Check          r11 figure and cause
=============  ============================================================================
slack          Func setup -0.861 ns at the slow corner (644 of 33,099 endpoints, TNS -135
               ns), see section 5; func hold -0.043, -0.028 and -0.028 ns (slow, typical,
               fast) at u_core/g_port[1].u_egress/u_buffer/u_ram/A_DIN[60] and a reset
               synchronizer; shift hold -0.043, -0.028 and -0.047 ns. r10: -1.309 ns,
               -3.540 ns on scan_in, hold -0.156 ns, shift hold -0.482 ns.
antenna        1 net, ratio 200.43 against 200 on Metal2 (fanout_phy_hold_5_net at a
               cloned clock gate's SCE pin)
parasitics     the 16 lane nets extracted in part: no wire reaches the bond pads' pins
electrical     200 ns at the PHY lane pins (partial lane parasitics; the input transition on
               the lane ports did not change it); 83 pins over 300 fF at the slow corner (to
               500 fF), 188 slews over the limit; scan_en_delay7/X at 663 fF in shift
clocks         clock-pin slew 315 ps at typical on nine transmit-tree pins (r10: 344 ps on
               ten); shift port skew 1.574 ns at the receive capture registers (r10: 2.78 ns
               at the transmit registers)
gatesim        the final netlist's bench builds; 23 of 24 items pass; test=spi fails from
               all four starts with short frames after its scan shift in test mode
routing        8 shorts between the PHY analog rails and the analog supply pads' pins,
               left open in the final netlist; 23 ports above Metal5 (tool row); no lane
               short and no open
lvs            24 of 25 items; 4 shorts, one for each analog rail with its two pads' pins
drc            68 density items (M2.j 1, AFil.g2 5, M1Fil.h 2, M2Fil.h 21, M3Fil.h 20,
               M4Fil.h 14, M5Fil.h 5); the main deck's front-end, back-end and well rules
               found nothing; 1,120 Pad.fR markers where a bond pad meets its I/O cell are
               noted by the sign-off and not counted
=============  ============================================================================

The run was repeated with --record (build/signoff_r11b, 64 minutes, with the
pending file of 6d60750, which has no power and ir rows): every fail line
was the same but for its report path, power and ir passed, record wrote
runs/signoff.csv, and the verdict was SIGNOFF OPEN (20 passed; open: gatesim,
routing, antenna, drc, lvs, parasitics, slack, clocks, electrical).

The figures of the run: bench cross latency 11 cycles, line rate 100%, power
368.77 mW in the sign-off's summary at its power workload (the ir check's own
log reads 172 mW on the core rails), setup slack -0.861 ns, hold slack -0.047
ns, 89,952 timed endpoints.

5. Worst paths
--------------

The worst func setup path, u_core/g_port[2].u_tx/launch_d[4] to
u_phy2/tx0_d_i[4] (-0.861 ns), passes an sg13g2_nor2b_1 that drives 214 fF
with 2.7 ns of slew (2.16 ns of delay), and its launching register is
clocked at 2.07 ns while the PHY's tx_clk_i is clocked at 0.46 ns, so the
transmit tree's register branch takes 1.6 ns of the budget. The next, such
as u_core/g_ring[0].u_table/dq_key_q[0][38] to
u_core/g_port[0].u_ingress/own_valid (-0.846 ns), pass flop outputs and
drive-1 gates on long routed nets (an sg13g2_sdfrbpq_1 output at 295 fF and
1.86 ns of slew, an sg13g2_o21ai_1 at 142 fF and 2.1 ns). The repair at
global route had met these paths with global-route parasitics, so the
routed wire is longer or more coupled than that estimate; each is a resize
of one driver, which the timing ECO on the routed database (section 6)
makes against extracted parasitics.

6. Timing ECO on the routed database
------------------------------------

flow/eco.tcl repairs the routed database (5_2_route) against OpenRCX
parasitics scaled as the sign-off scales them, one mode at a time, and
routes the touched nets again. Its first version was tried on a copy of the
r10 routed database: the extraction gave the sign-off's own figures
(setup -3.54 ns, hold -0.16 ns, TNS -1047 ns), and the func repair took
setup to -0.219 ns (TNS -3.0 ns) by resizing 478 cells and the hold to
+0.054 ns with 44 buffers, but detailed routing then stopped with DRT-1010
(non-orthogonal wire) on 51 nets. On the r11 routed database the shift
repair (29 hold buffers for -0.04 ns) went through, and detailed routing's
first pass counted 250,583 violations at 30% and 731,931 at 80%, where a
whole route counts 15,446 at its end; it was stopped. The same count came
with the global router's layer settings loaded (an experiment that ran to
60%), and a detailed route of the r11 routed database with no change and no
extraction counted 8 violations at 30%. The extraction is therefore the
likely cause: OpenRCX reorders the wires of the database it extracts, and
the router read those wires back. The ECO now extracts in a session of its
own whose database is not kept.

7. r12: the timing ECO on the r11 routed database
-------------------------------------------------

`make eco` then `make gds` on a copy of the r11 database (build folder
/var/cache/qbox/r12, 8 threads). Figures are the ECO's own, from OpenRCX with
the sign-off's capacitance scaling; the sign-off was not run on r12.

=====================  ===================================  ===================================
Step                   Before                               After
=====================  ===================================  ===================================
shift (37 minutes)     setup +0.82 ns, hold -0.04 ns        hold 0.00 ns; 29 hold buffers; the
                                                            router ended at 0 violations, one
                                                            antenna round (3 nets)
func (60 minutes)      setup -0.86 ns (TNS -134.28 ns),     setup -1.45 ns (TNS -323.55 ns),
                       hold 0.00 ns; 198 slew and 93        hold -0.03 ns; 62 slew and 61
                       capacitance violations               capacitance violations
=====================  ===================================  ===================================

The func step buffered 26 clock nets for clock-pin slew, repaired the design
(22 cells resized, 61 buffers in 128 nets), took setup to -0.021 ns in its
own timing (85 cells resized, 22 pin swaps) and hold to +0.004 ns (4
buffers), and routed 541 nets again; the router ended at 0 violations, and
two antenna rounds took the violations from 22 to 1. Its "before" figures
equal the sign-off's r11 figures (-0.861 ns, TNS -135.2 ns), so the
extraction is sound. The routed result is worse because the repair timed
the nets it created by wire-load models (EST-0027, "no estimated
parasitics", printed at the clock buffers and after the design repair): the
worst path after the ECO, u_core/g_port[2].u_ingress/x_valid to
u_core/g_port[0].u_egress/too_long[0] (-1.447 ns), passes a new
fanout26587 (sg13g2_buf_1) that drives 320 fF with 2.0 ns of slew. The
clock-pin step's pattern ``*/GATE*`` also matched the clock gates' enable pins,
so some of its 26 buffers went on enable nets (functionally neutral); the
pattern is now ``*/GATE_N``, the lockup latches' clock pin. What follows: the
ECO must give each net it creates or changes an estimate (global-route
parasitics for those nets) or repair by sizing alone, and r12 is not used.

8. r13: the func ECO with placement estimates for its new nets
---------------------------------------------------------------

The func step alone (no shift step) on another copy of the r11 routed
database (/var/cache/qbox/r13, 6 threads, 82 minutes), with flow/eco.tcl as
committed beside this section. Two tries before it stopped: with a
global-route estimate the resizer's legalization after insert_buffer ended
in a floating-point exception (dpl::Opendp::pointOffMacro), and once the
clock buffers went first the estimate stopped with EST-0005, since the
global router skips every routed net (0 nets routed). The step now inserts
the clock buffers, makes a placement estimate and reads the SPEF over it, so
that only the nets it creates or changes are estimated; no EST-0027 was
printed. Figures are the ECO's own (OpenRCX, the sign-off's scaling); the
sign-off was not run on r13.

=====================  ===================================  ===================================
Step                   Before                               After
=====================  ===================================  ===================================
func (82 minutes)      setup -0.86 ns (TNS -135.22 ns),     setup -0.51 ns (TNS -157.45 ns),
                       hold -0.04 ns; 198 slew and 93       hold +0.01 ns; 42 slew and 55
                       capacitance violations               capacitance violations
=====================  ===================================  ===================================

It put 12 buffers on clock nets, repaired the design (23 resized, 68
buffers in 129 nets), took setup to +0.001 ns in its own timing (80 cells
resized up, 14 buffers, 14 pin swaps) and hold to +0.055 ns (16 buffers),
and routed 589 nets again (128 unrouted by the repair, 461 with changed or
moved pins); the router ended at 0 violations, and two antenna rounds took
the antenna violations from 14 to 1. The worst slack improved by 0.35 ns and
the total grew by 22 ns: the placement estimate still puts the new and
changed nets shorter than they route, and each antenna round reroutes more
of the chip. The stage stays out of the chain of `make`; the next steps are
a sizing-only setup repair, the antenna repair before the timing repair, and
a second round on the result.

