r31: make signoff from a clean clone of ec69468, with one hand step after the ECO
=================================================================================

Run r31 is `make signoff FLOW_CORES=12` on a clean clone of ec69468 with an
empty build folder (/var/cache/qbox/r31), started at 02:38 on 2026-12-31.
It is the first
layout with the fixed diodes beside the SRAM and PHY input pins
(flow/diode_sites.tcl) and with the antenna rounds to the LEF's cumulative
ratio less 10% (flow/antenna_margin.tcl). It is not a clean run to the end:

- The clone was fast-forwarded twice while the flow ran: to d0b5e3d at
  02:51, during placement and before global route (03:02), and to 41d6bc2
  at 03:54, during detailed routing and before the ECO (04:12). The files
  that changed are read first at global route (flow/grt_repair.tcl,
  flow/antenna_margin.tcl, QBOX_ANTENNA_MARGIN in flow/config.mk) and at the
  ECO (flow/eco.tcl, flow/antenna_gates.tcl), so the stages from synthesis
  to detailed routing ran the files of ec69468 and d0b5e3d, and the ECO
  those of 41d6bc2, whose antenna step it does not call.
- The ECO's second setup pass (eco-setup, pass 2) stopped in its func
  step's setup repair at 06:25 with RSZ-0074 ("Failed to build tree from
  global routes for pin '_147381_/Y' and net '_081196_' ... found route to
  1 pins, expected 3"), and the make stopped. By hand, at 06:45, the ECO's
  stamp (5_4_eco.done) was touched and `make signoff FLOW_CORES=12` was
  started again in the same clone (41d6bc2). Its 5_2_route.odb is the
  database that the shift step of that pass wrote at 06:19; the func step
  that stopped wrote nothing. The second make read 41d6bc2's Makefile, so
  its chain held the antenna step after the finish stage (make
  eco-antenna).

Log times: placement 02:51, tree 02:59, shift repair 03:01, global route
03:39, detailed route about 04:10, ECO 04:12 to 06:25, finish stage and
6_final.gds 06:51, the antenna check of 6_final.gds 06:51 to 07:24,
sealed GDS 07:26, sign-off, pads-open run and own checks from 07:26.

1. Stages
---------

Floorplan: 2486 fixed diodes beside the block input pins, 20 pins left out
(special, lane or pad nets), mean 45.2 um and farthest 52.9 um from their
pins (2_3_floorplan_tapcell.log).

Tree: the clock tree builder took the fixed diodes on the SRAM clock pins
as macro sinks (4_1_cts.log: "for macros has 2 sinks" on the transmit
clock nets of ports 0 and 2, 1 on r30; 21, 19, 23 and 17 on the quadrant
nets against 19, 17, 20 and 18).

Global route: the diode step moved 298 fixed diodes onto their pins' nets
(the placement's repairs had put a buffer in front of those pins), added
597 diodes beside core cell inputs that the blocks drive, and after
legalization listed 11 pins with no diode or driver within reach (r30:
139), all core cell inputs (hold buffers on PHY receive outputs and the
ring-1 status SRAM's read data registers). The antenna rounds at 180
(the LEF's 200 less 10%) found 331 nets, inserted 308 and then 4 diodes,
and ended at 0.

ECO: each step moved 0 to 7 fixed diodes back onto their pins' nets and
added and removed 5 to 13 of its own diodes (r30: about 150). The round
at 180 after routing inserted 38 diodes in the first shift step, 4 in the
first func step and none later; every step ended at 0 routing violations
and 0 antenna nets. Func setup by the ECO's own extraction: -0.5943 ns
before the first func step, -0.3659 ns after it and after the hold pass,
-0.6566 ns after the first setup pass (its repair reached +0.142 ns by its
estimate), and the second pass stopped as above. At the hand step the
database read -0.1390 ns (an OpenSTA session on it with the ECO's slow
SPEF of 06:21), on u_core/g_port[3].u_egress/out_side to cross_state[0]:
clock arrival 3.165 ns at the launch and 2.358 ns at the capture flop and
a 7.21 ns data path with an sg13g2_o21ai_1 at 1.272 ns of slew on 84 fF.
On r30's final database the same path reads +0.751 ns, with 2.949 and
2.394 ns of clock arrival. Why the tree and the path came out so in this
layout was not traced further.

Antenna step: the strict deck on 6_final.gds (scripts/check_antenna_gds.py,
12 threads, 1943 s) listed no gate, so no diode was added and the step
did not run.

2. Sign-off, own checks and the pads-open run
---------------------------------------------

These ran from 07:26 on the sealed GDS of the hand step's database. The
working session ended before they finished, and the machine was replaced
before it was read again: the run folder, its logs and the record that
`signoff run --record` wrote are gone. What follows is what was read from
the logs while they ran; nothing else of them was seen.

Sign-off (build/signoff_run.log, read in part; the final verdict line and
the drc and lvs items were not seen):

- passed: lock, design, placement, size, structure, antenna (1 of 1),
  bench (18 of 18), equiv, grid, coverage, crossings, corners, exceptions,
  sdc, clocks (10 of 10), constrained, macros, mutants;
- open, on their 'tool:' rows: parasitics, power, ir, gatesim (12 of 13),
  routing (5 of 6);
- failed: slack, 38 of 39: setup at the slow corner in the func mode
  -0.13903 ns, 10 of 33,104 endpoints, the worst on the port-3 egress path
  above (out_side to cross_state[0]);
- failed: electrical, 9 of 19: u_phy2/tx_clk_o 240 fF at the slow corner
  and 214.8 fF at the typical one (limit 200 fF), the cause named under
  section 1's tree; u_core/g_ring[1].u_table/g_way[1].u_key/u_ram/A_DOUT[17]
  65.46 fF (limit 64 fF) at the slow corner; slew in both modes at the
  slow corner on 17 pins, the 16 serial-lane pins of the 'tool:' rows and
  u_core/g_ring[1].u_table/g_way[1].u_key/u_ram/A_DIN[38] at 0.612 ns
  (limit 0.595 ns). The SRAM pins stand under no pending row. The ECO's
  last design repair was that of the first setup pass; the second pass's
  func step, which would have repaired them again, is the one that
  stopped.

Pads-open run (build/signoff_pads_open.log): power 378.68 mW, and the
verdict line "SIGNOFF PARTIAL" with 3 passed, the form that every run with
--only gives.

Own checks (build/own_checks.log): check-clock-tree passed (clk_core
insertion 1.041 to 1.973 ns, register skew 0.708 ns), and so did
check-analog, check-lanes and check-routing-layers. check-antenna-gds on
the sealed GDS, scan-shift, xcheck and late-clear were still running and
their results were not seen. The database had no dangling net from the
fixed diodes (three driven nets with no load: the two known transmit
clock-buffer leaf nets and phy2_clk_core_unused), and 12 fixed diodes
stood on clock nets.

3. What the run gave the flow
-----------------------------

- The fixed diodes beside the block pins reached the sealed layout, and
  the strict deck on 6_final.gds found no gate over the ratio.
- The fixed diodes beside the SRAM clock pins joined the clock trees as
  sinks; 7ce9263 leaves clock pins out of the fixed diodes.
- RSZ-0074 in the ECO's setup repair stopped the make; a27f057 lets each
  repair go on past such a net (flow/rsz_retry.tcl).
- The run's setup and SRAM-pin misses were read on a database on which the
  second setup pass's func step had not run. Whether the flow of a27f057
  meets them is judged by the run after it.

4. The antenna step on r30's database (trial r30a)
--------------------------------------------------

On a scratch copy of r30's routed database, the antenna step of flow/eco.tcl
read r30's six listed gates (runs/r30_antenna_gds_excerpt.txt) and chose 30
input pins: 28 of the ring-1 status SRAM within 50 um of its listed gates
(none had a diode within 80 um) and shift[61]'s SCD and D; it added 30
diodes, routed to 0 violations and 0 antenna nets, and its extraction read
setup +0.0959 ns and hold +0.1027 ns. The finish stage (ORFS do- targets)
and the strict deck on its 6_final.gds (3 threads, 2062 s) then listed 2
gates of 6: the shift[61] gates and the SRAM gates at 260.1 are gone, and
the two SRAM gates at x 2210.35 um read 213.1 (220.1 before) from Metal3
up. The legalizer had put the step's diodes of A_ADDR[5], A_BIST_ADDR[5],
A_ADDR[4] and A_BM[8] 134 to 155 um to the side of their pins, as it did
the diodes of r30's diode step. r31 has a fixed diode beside each of
those pins instead.
