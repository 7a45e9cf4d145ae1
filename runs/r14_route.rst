r14: fourth full pass, with corner-scaled repairs
=================================================

This pass started from the r10 placement, which r11 also used, and ran the
flow of 6c569f1 up to the clock tree and its repairs. Its global routing
with ORFS's combined repair was stopped in the hold step and run again as
r14b with the project's own repair hook (flow/grt_repair.tcl of 55a6d3d) on
the same tree database. Both ran on a git worktree of their commit, so that
files being edited in the checkout did not reach them.

1. What changed from r11
------------------------

The changes below were made for the r11 sign-off's misses.

=====================================  ===========================================================
Change                                 Cause (r11 figure)
=====================================  ===========================================================
Slow corner at 1.20 times the          The placement estimate read -0.03 ns on r11's routed chip,
platform's wire capacitance, fast      the sign-off -0.861 ns; one 640 um net read 117 fF
at 0.88 (flow/parasitics.tcl)          estimated, 127 fF extracted and 142 fF at the slow corner
Flow-only limits of 1.2 ns, 200 fF     83 pins over 300 fF and 188 over 2.5 ns after routing,
and fanout 8                           all inside Liberty's limits at global route
tx_clk_i of each PHY on a leaf net     u_phy2/tx_clk_i clocked at 0.46 ns, its launching
of its launching registers             registers at 2.1 ns (slow corner), setup -0.861 ns
(flow/post_cts.tcl)
A buffer for clock pins over 150 ps    Nine transmit-tree pins at 315 ps (typical)
at the slow corner (flow/clock_slew)
Three delay cells on the receive       Shift-mode port skew 1.574 ns at the receive capture
and SPI scan legs                      registers
Design repair in the shift mode        scan_en_delay7/X at 663 fF, 4.2 ns of slew after it
0.1 ns setup and hold margins          Hold -0.043 ns at the egress SRAM data pins with 0.05
Repair at global route in a hook of    ORFS's combined round stalled in its hold step on r14
its own, hold against placement        (ten buffers in an hour, the router rerouting congested
parasitics (r14b)                      nets around every hold buffer)
=====================================  ===========================================================

2. Clock tree and its repair
----------------------------

The tree builder's result matches r11's. The post-tree hook then moved each
tx_clk_i::

  post_cts: u_phy1/tx_clk_i on clknet_leaf_20_u_core\/g_port\[0\].u_tx\/clk_tx_regs, driver 292 um away
  post_cts: u_phy2/tx_clk_i on clknet_leaf_42_u_core\/g_port\[2\].u_tx\/clk_tx_regs, driver 205 um away
  post_cts: 19 clock buffers for clock-pin slew

With the scaled capacitance the tree database read -1.35 ns setup and
-0.73 ns hold before repair (r11's repair had read -0.16 ns at its end with
the platform's values). After the two setup and two hold rounds it read
+0.08 ns setup (TNS 0) and +0.10 ns hold, in 13 minutes. The shift-mode step
found -1.41 ns setup and -3.48 ns hold and ended at +0.19 ns and +0.10 ns.

3. Global routing
-----------------

In r14, global routing ended with no overflow, and ORFS's repair with
global-route parasitics took setup from -1.046 ns (2,876 endpoints) to
-0.057 ns (TNS -0.3 ns, 69 endpoints) in about 35 minutes. Its hold step
then found 159 endpoints (worst -0.250 ns, u_core/g_ring[0].u_table/
g_way[1].u_key/u_ram/A_ADDR[5]) and inserted ten buffers in an hour. A
stack trace of the running process showed each buffer waiting on the global
router::

  grt::FastRouteCore::findNetsNearPosition
  grt::GlobalRouter::updateDirtyRoutes
  est::EstimateParasitics::updateParasitics
  rsz::RepairHold::makeHoldDelay

The run was stopped, and r14b repeated global routing on the same tree
database with the repair in flow/grt_repair.tcl. Global routing again ended
with no overflow (Metal2 39.2%, Metal3 33.6%, Metal4 19.0%, Metal5 7.9% of
the offered capacity). The hook read -1.48 ns setup (TNS -1,221 ns) and
-0.21 ns hold with the scaled global-route parasitics, and its design repair
inserted 304 buffers and resized 97 cells for 154 slew and 249 capacitance
violations against the flow-only limits. The setup repair ended at
-0.057 ns, as in r14 (270 buffers, 650 cells sized up, 11 buffers removed),
and read -0.17 ns (TNS -1.73 ns) once the moved cells were legalized and
rerouted. The hold repair against placement parasitics found 4 endpoints and
inserted 5 buffers in under a minute. With global-route parasitics, hold
still read -0.25 ns after it and -0.31 ns after the antenna rounds (282, 6
and 1 diodes, then no violation). The hook took 31 minutes.

==========================  ==========  ==========  ==========
Global route (r14b)         Setup (ns)  TNS (ns)    Hold (ns)
==========================  ==========  ==========  ==========
Before the repair           -1.48       -1,221      -0.21
After setup and rerouting   -0.17       -1.73       -0.25
After the antenna rounds    -0.17       not read    -0.31
==========================  ==========  ==========  ==========

4. Detailed routing and sign-off
--------------------------------

Detailed routing ran on 14 threads (the run was restarted for that after
global routing) and took 54 minutes, with two antenna rounds::

  [INFO DRT-0199]   Number of violations = 28691.    (first pass, iteration 0)
  [INFO DRT-0199]   Number of violations = 0.        (first pass, end)
  [INFO GRT-0015] Inserted 44 diodes.
  [INFO DRT-0199]   Number of violations = 0.        (after the first diodes)
  [INFO ANT-0002] Found 1 net violations.
  [INFO GRT-0015] Inserted 1 diodes.
  [INFO DRT-0199]   Number of violations = 0.        (after the second)
  [INFO ANT-0002] Found 1 net violations.

The final stage joined the analog supply pads' pins to their rails (flow/
lanes.tcl of 1b3bb5a, copied into the run's worktree before that stage), and
the GDS was finished with the gap fill of 4956a97 (258 s). It first stopped
at the finish stage, whose PHY abstract GDS was looked up under the
checkout's build/ folder (fixed in 9003bb2).

The sign-off's timing groups on the final database
(`signoff run ... --only corners,parasitics,slack,clocks,electrical,antenna
-D results=...`, build/signoff_r14b_timing) read setup as met everywhere.
The figures below are the sign-off's, against r11's.

==========================================  ================  ==============
Figure                                      r11               r14b
==========================================  ================  ==============
Setup, func, slow corner                    -0.861 ns         +0.068 ns
Setup, func, typical and fast               met               +2.130, +2.869
Setup, shift, slow corner                   met               +1.184 ns
Setup endpoints missing                     644               0
Hold, func (slow, typical, fast)            -0.043, -0.028,   -0.152, -0.127,
                                            -0.028 ns         -0.099 ns
Hold, shift (slow, typical, fast)           -0.043, -0.028,   -0.152, -0.127,
                                            -0.047 ns         -0.099 ns
Clock-pin slew, typical                     315 ps (9)        192.5 ps (3)
Shift-mode port skew                        1.574 ns          1.090 ns
Pins over Liberty capacitance               83                1
Pins over Liberty slew (lane pins aside)    188               0
Antenna nets                                1 (200.43)        1 (227.60)
==========================================  ================  ==============

The worst setup path is now u_core/g_port[0].u_egress/port_source[0] to
mem_wdata[19], and the transmit paths into the PHYs have 2.1 ns or more at
the typical corner. The hold misses sit at the egress SRAM data pins
(u_core/g_port[1].u_egress/mem_wdata[0] to u_ram/A_DIN[0], -0.152 ns at the
slow corner, where the SRAM asks 0.86 ns of hold and its register is
clocked 0.27 ns before it by another copy of the egress clock gate). That
pin had no hold buffer after the tree repair either: the estimates before
routing saw no miss there. A hold step of the timing ECO on the routed
database is the fix that follows. The one capacitance miss is
u_phy1/rx0_d_o[3], a PHY output at 216.6 fF against its Liberty's 200 fF.

The whole sign-off (`signoff run signoff/qbox_chip.toml -D results=... --out
build/signoff_r14b --record`, 75 minutes beside the other runs) ended::

  PASS  lvs          25 of 25 items passed, 4512 s
  SIGNOFF OPEN qbox_chip (not signed off): 19 passed; open: gatesim, routing, antenna,
  power, ir, drc, parasitics, slack, clocks, electrical; not applicable: frozen,
  rebuilt, levels, faults, record

It wrote runs/signoff.csv (14 figures). Against r11, lvs and routing's
shorts now pass, since the final netlist keeps the analog supply pads' pins
on their rails as the straps draw them. gatesim, power and ir stop in the
sign-off's own model of sg13g2_IOPadAnalog ('assign n = n' on each rail, a
'tool:' row), and `make signoff-pads-open` ran those three checks on a copy
with the 16 pins open: gatesim 24 of 24 items, power 369.9 mW, ir 0.79% on
VDD and 0.74% on VSS. drc found the 9 density items of the gap fill in the
windows that hold a PHY keep-out, and its main deck nothing. The project's
own checks all passed (clock insertion 1.971 ns, analog drop 9.56 mV,
TopMetal2 spacing, scan shift through the four chains, four-state reset),
with utilization 56.9%.

Not done in this pass: the hold step of the timing ECO on the routed
database, which the hold misses call for, and the stricter antenna deck.
