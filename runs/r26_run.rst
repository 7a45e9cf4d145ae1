r26: make signoff from a clean clone of 8b91ae0
===============================================

Run r26 is `make signoff FLOW_CORES=12` on a clean clone of 8b91ae0 with an
empty build folder (/var/cache/qbox/r26), started at 17:41 and run with no
hand step. It is the first layout of the RTL with the three mends of
e4792dd and 8b91ae0 (tagged runts, stale flag held, port reset mask) and the
first clean run with the fourth fill (6190f9b). Its flow is that of cc92ac7
with that fill. It ran on a new 15-core machine, with CI on a clean clone of
8b91ae0 beside it for its first 23 minutes, and reached the sealed GDS in
2 h 50 min, against 4 h 55 min for r23 on the previous machine.

Run r25, a clean run of e4792dd, was stopped after its tree because 8b91ae0
took the keys out of the port reset mask (runs.csv).

1. Stages
---------

The figures of each stage, from the flow's own reports (func mode, worst
corner of the stage's timing), are given below against r23, the last
layout of the RTL before the mends.

==================================  ==========================  ==========================
Stage                               r23 (cc92ac7)               r26 (8b91ae0)
==================================  ==========================  ==========================
Detailed placement                  -0.07 ns (TNS -1.75)        -0.05 ns (TNS -1.26)
Tree and shift repair               -0.07 ns, hold +0.10 ns     -0.00 ns, hold +0.10 ns
Global route, before its repair     -2.45 ns                    -2.64 ns (TNS -1447.5)
After repair, chain cells out       +0.07 ns, 67 and 64 cells   +0.01 ns, 102 and 43 cells
After hold repair and antennas      -0.04 ns, hold -0.16 ns     -0.09 ns, hold -0.16 ns
Global route overflow               0                           0
Detailed route                      0 violations                0 violations
ECO, shift step                     4 hold buffers              23 hold buffers
ECO, func step                      +0.13 ns, hold +0.05 ns     +0.07 ns, hold -0.02 ns
Sealed GDS from the start           4 h 55 min                  2 h 50 min
==================================  ==========================  ==========================

The ECO's func step added 5 clock-slew buffers, 15 design buffers, sized up
3 drivers above Liberty's limit less 10%, 3 setup buffers with 2 cells
sized and 10 hold buffers. Its hold repair ended at +0.101 ns by its own
estimate, and after the reroute of 69 nets its own extraction read -0.02 ns
in clk_core at the fast corner. The logic cells rise from 80,707 to 80,876,
the masks of 8b91ae0 (169 cells), and the utilization stays at 57.4%.

2. Sign-off
-----------

The whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, 20:31 to 21:29) ended with:

    SIGNOFF FAIL qbox_chip (not signed off): 22 passed; failed: slack;
    open: gatesim, routing, power, ir, parasitics, electrical; not
    applicable: frozen, rebuilt, levels, faults, record

drc passed 3 of 3, the first clean run with no density item: the fourth
fill is in the chain. lvs passed 25 of 25, clocks 10 of 10, antenna, grid,
crossings, equiv and the bench on the RTL all passed. gatesim, routing,
power, ir, parasitics and electrical are open only on their 'tool:' rows,
as on r24.

slack failed 2 of 39 items, on hold at the fast corner. Setup is met in both
modes at every corner:

======================  ===========  =============================================================
Item                    Slack        Path
======================  ===========  =============================================================
setup, func, slow       +0.0674 ns   u_core/g_port[1].u_egress/pending_taken[0] to free_map[22]
hold, func, fast        -0.0068 ns   u_core/g_ring[1].u_table/write_key_q[17] to the ring-1 way-1
                                     key SRAM's A_DIN[17]; 3 of 16,857 endpoints, -0.0136 ns in all
hold, shift, fast       -0.0352 ns   u_core/g_port[3].u_tx/shift[18] to shift[26]/SCD; 4 of 49,164
                                     endpoints, -0.0489 ns in all
hold, func, typical     +0.0540 ns   write_key_q[51] to the same SRAM's A_DIN[51]
hold, shift, typical    +0.0366 ns   the same scan path as at the fast corner
======================  ===========  =============================================================

The func miss is the same kind of path as r23's worst hold (+0.0562 ns,
write_key_q into a ring-1 key SRAM). The ECO's own extraction read +0.09 ns
on the shift mode and -0.02 ns on the func mode at the fast corner, where
the sign-off reads -0.035 and -0.007 ns, so the ECO's 0.1 ns hold margin
does not cover the difference between its extraction and the sign-off's on
the shift path. The sign-off notes that its min RC is the nominal
capacitance times 0.88. Neither figure was traced further.

The sign-off's lines are in runs/r26_signoff_excerpt.txt, and its figures
in runs/signoff.csv (this run's --record).

3. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r26: all seven pass (clock tree with clk_core insertion
1.138 to 1.970 ns and register skew 0.700 ns, analog drop 8.85 mV avss and
6.16 mV avdd with current density 0.469 of the limit and no TopMetal2 short,
lanes in the sealed GDS, no signal wiring on TopMetal1 or TopMetal2, scan
shift, four-state check, late port clear). `make signoff-pads-open`: gatesim
24 of 24, power 5 of 5 (377.41 mW), ir 6 of 6 (0.844%, 10.13 mV, on the
worse rail).

4. Hold trial
-------------

A second ECO pass of the hold kind (`make eco-steps ECO_KIND=hold`) was run
on a copy of r26's routed database (/var/cache/qbox/r26h, 20:50 to 21:28).
Its shift step added 3 hold buffers and read hold +0.09 ns by its own
extraction. Its func step added 2 clock-slew and 6 hold buffers and read
+0.07 ns setup and +0.10 ns hold. The copy's `make gds` then started the
flow again from detailed placement, because the fresh checkout's files are
newer than the copied results, and was stopped. The fill cells and the
finish stage were run with ORFS's do- targets instead (do-5_3_fillcell,
do-5_route, do-finish), and the sign-off's slack alone on that result
(`signoff run ... --only slack -D results=...`) passed:

    PASS  slack        39 of 39 items passed, 132 s
    figures: period_ns=39.996 setup_slack_ns=0.067351 hold_slack_ns=0.06457

The worst hold is then +0.0646 ns (shift, fast, u_spi command_addr[1] to
bus_addr[1]) and +0.0896 ns in the func mode at the fast corner. The chain
runs this second pass after the first since a0434d4 (flow/flow.mk, target
eco). The
trial's GDS was not sealed, and no other check ran on it.

5. Not checked or not done
--------------------------

- Hold is not met at the fast corner in r26 itself (section 2). The second
  hold pass that closed it on the trial copy is in the chain from
  a0434d4, and no clean run has it yet.
- Clock-pin slew by scripts/clock_pin_slew.tcl was not run on r26. The
  sign-off's clocks check passed with a clock slew of 100.8 ps.
- No hand-off set and no release run were made from r26.
