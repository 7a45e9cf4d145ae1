r32: make signoff from a clean clone of a27f057
===============================================

Run r32 is `make signoff FLOW_CORES=14` on a clean clone of a27f057 with an
empty build folder (/var/cache/qbox/r32), started at 06:29 on 2027-01-01,
with no hand step; the clone was not moved while it ran. Its flow is the
fixed diode beside each SRAM and PHY input pin but the clock pins
(flow/diode_sites.tcl), the antenna rounds to the LEF's ratio less 10%
(flow/antenna_margin.tcl), the repairs that go on past a net whose global
route they cannot read (flow/rsz_retry.tcl), and the antenna step after the
finish stage (make eco-antenna). Log times: synthesis and floorplan 06:31,
placement 06:40, tree 06:46, shift repair 06:48, global route 07:22,
detailed route 07:43, ECO 07:43 to 08:45, finish stage 08:51, the strict
deck on 6_final.gds 08:51 to 09:23, sealed GDS 09:27 (2 h 58 min); then the
whole sign-off with --record (to 10:26), make signoff-pads-open and the own
checks side by side.

1. Stages
---------

Floorplan: 2464 fixed diodes beside block input pins, 42 pins left out
(clock pins, special, lane or pad nets), mean 45.2 um and farthest 52.0 um
from their pins (2_3_floorplan_tapcell.log).

Tree: the macro sinks of the transmit clock nets of ports 0 and 2 are 1
each, and 19, 18, 21 and 16 on the four quadrant nets (4_1_cts.log): no
fixed diode joined a clock tree.

Global route: after the repairs the worst setup slack read +0.07 ns and
hold -0.13 ns (global-route parasitics). The diode step moved 296 fixed
diodes onto their pins' nets and added 603 diodes; the antenna rounds at
180 found 320, 215, 18 and 6 nets and inserted 297 and 7 diodes, and
check_antennas then read 0 nets at the LEF's 200. After them setup read
-0.79 ns. 12 pins had no diode or driver within reach after legalization,
all core cell inputs (the ring-1 status SRAM's read data registers among
them).

Detailed route: 0 violations, 0 antenna nets, 946 s.

ECO: the chains step found no rebuffer link to remove. Func setup by the
ECO's own extraction: -0.2886 ns before the first func step, +0.0318 ns
after it, +0.0315 ns after the hold pass, so eco-setup ran no setup pass;
func hold +0.1004 ns. Each step moved 0 to 8 fixed diodes back onto their
pins' nets and added and removed 4 to 13 diodes; every step ended at 0
routing violations and 0 antenna nets. No repair stopped with RSZ-0074, so
flow/rsz_retry.tcl set no net dont_touch.

Antenna step: the strict deck on 6_final.gds (scripts/check_antenna_gds.py,
14 threads, 1885 s) listed no gate, so no diode was added and the step did
not run.

2. Sign-off
-----------

The whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`) ended with:

    SIGNOFF FAIL qbox_chip (not signed off): 21 passed; failed: crossings,
    electrical; open: gatesim, routing, power, ir, parasitics; not
    applicable: lock, frozen, rebuilt, levels, faults, record

- slack passed 39 of 39: setup +0.031492 ns (func slow, ring-0 table
  dq_key_q[0][99] to key_addr_q[13]), +2.0155 ns typical, +2.9260 ns fast,
  shift +1.1224 ns slow; hold +0.1631 / +0.1512 / +0.0949 ns (func slow,
  typical, fast) and +0.2460 / +0.1511 / +0.0760 ns (shift).
- drc 3 of 3, lvs 25 of 25, clocks 10 of 10 (clock-pin slew 94.006 ps at
  the typical corner, shift-mode port skew 0.557 ns), antenna 1 of 1
  (check_antennas), size 80,844 logic cells, and grid, equiv, mutants, the
  bench (cross-ring latency 11 cycles, line rate 100%) and the rest passed.
- crossings FAILED, 13 of 14: synchroniser u_core.g_port[*].u_rx.u_fifo.wr_gray:
  "stage 1 of 2 (u_core.g_port[1].u_tx.u_fifo.g_ptr_sync[0].u_wr_gray.meta)
  must feed one flip-flop of its own clock and nothing else, and feeds
  scan_lockup_0_0, u_core.g_port[1].u_tx.u_fifo.g_ptr_sync[0].u_wr_gray.q".
  The scan stitch (flow/scan_stitch.tcl) kept a synchronizer's first stage
  from the end of a chain but not from the end of a clock run, where a
  lockup latch follows; this layout's location order put that meta flop
  last in its run of chain 0. r30 passed the same check.
- electrical FAILED, 11 of 19: capacitance in both modes at the slow corner,
  u_core/g_ring[0].u_table/g_way[1].u_key/u_ram/A_DOUT[59] at 65.63 fF
  against 64 fF, under no pending row; the slew items fail only on the 16
  lane pins of their 'tool:' rows. The net runs from the SRAM pin at
  (1089, 1049) um to its read data register dq_key_q[0][123] at
  (1068, 1268) um, 62 fF of it wire (the sign-off's slow SPEF). The
  flow's SRAM views give the outputs' max_capacitance as "6.4e-14" in a pF
  library: in a session with those views on this database every
  A_DOUT pin of the 256x64 and 512x64 SRAMs read a limit of 0.00 pF (512
  such pins among 522 violations). A repair_design with the sign-off's
  64 fF view, the sign-off's slow SPEF and the ECO's margins, run on this
  database in a scratch session, reported 5 capacitance violations,
  inserted no buffer and resized no cell, and the net still read 66 fF.
- lock is not applicable in this run because no copy of the locked limits
  stood beside the clone, so nothing was compared. Run on its own in the
  same clone with such a copy (`signoff run --only lock`), it passed 2 of
  2. gatesim, routing, power, ir and parasitics are open only on their
  'tool:' rows.

The lines are in runs/r32_signoff_excerpt.txt, the figures in
runs/signoff.csv (this run's --record).

3. Own checks and the pads-open run
-----------------------------------

`make own-checks`: all eight pass. check-clock-tree: clk_core insertion
1.048 to 1.966 ns (mean 1.672 ns), register skew 0.700 ns; check-analog:
avss 8.85 mV, avdd 6.16 mV, current density 0.469 of the limit, no
TopMetal2 spacing violation; check-lanes: 16 of 16; check-routing-layers:
117,219 nets with wiring, none on TopMetal1 or TopMetal2;
**check-antenna-gds: the strict deck ran 1923 s (4 threads) on the sealed
GDS and reported no item** (runs/r32_antenna_gds_excerpt.txt); scan-shift,
xcheck and late-clear pass. Utilization 57.6%.

`make signoff-pads-open`: gatesim 24 of 24, power 5 of 5 at 378.04 mW, ir 6
of 6 with 0.825% (9.90 mV) of drop.

4. After the run
----------------

Two changes follow from the two failures; neither has been laid out in a
full run.

- 8b77950, flow/scan_stitch.tcl: no clock run of a chain ends on a
  synchronizer's first stage. `make place FLOW_CORES=4` of 8b77950 in a
  scratch folder gave a chain list with no meta flop before a lockup latch
  or at a chain's end (r32's list has the one above), and
  `signoff run --only crossings` on that placed database passed 14 of 14,
  where the same run on r32's placed database failed 13 of 14 with the
  message above.
- The ECO's func step buffers each SRAM output whose extracted load is
  over 64 fF less 10% (flow/cap_drivers.tcl, ::cap_buffer_sram_outputs).
  On a scratch copy of r32's routed database, with the ECO's last slow
  SPEF, it read 544 SRAM output pins and put an sg13g2_buf_2 at four, all
  of u_core/g_ring[0].u_table/g_way[1].u_key/u_ram: A_DOUT[21] 57.8 fF,
  A_DOUT[19] 63.7 fF, A_DOUT[53] 59.3 fF and A_DOUT[59] 65.6 fF. Routed to
  0 violations and extracted again, the four pins drove 10.2, 17.7, 23.3
  and 13.6 fF (the ECO's slow SPEF with the sign-off's 64 fF view: no SRAM
  pin among the capacitance violators), and the ECO's own report read
  setup +0.0828 ns and hold +0.0968 ns (+0.0315 and +0.1004 ns before).
  After legalization the new buffer qbox_sramout_029740 had no diode within
  reach of its input. The finish stage, the GDS and the sign-off were not
  run on it.
