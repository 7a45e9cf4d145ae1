r30: make signoff from a clean clone of 2f661cf, fast-forwarded to 198e614
==========================================================================

Run r30 is `make signoff FLOW_CORES=12` on a clean clone of 2f661cf with an
empty build folder (/var/cache/qbox/r30), started at 20:15 and run with no
hand step and nothing else on the machine but short checks. While synthesis
and the floorplan ran, the clone was fast-forwarded three times, to
097535b, 2f20ede and 198e614; those commits change flow/macro_diodes.tcl,
which the flow first reads at global route (21:07 log), and scripts, tests,
the CI script and the Makefile (the own checks' list with
check-antenna-gds), none of which the stages before it read. So every stage ran the files of
198e614. Its flow is r29's (852d3b9: the ECO's held-net repair) with the
diode step of flow/macro_diodes.tcl at global route and in each ECO repair
step. Log times: placement 20:27, tree and shift repair 20:36, global route
21:07, detailed route 21:33, ECO to 23:12 (one setup pass), sealed GDS
23:21 (3 h 06 min), own checks 00:04, whole sign-off 00:19.

1. Stages
---------

Global route: the diode step found 2488 SRAM and PHY input pins and 595
core cell inputs driven by an SRAM or PHY output; 1813 had their core driver
within reach (80 um of a block pin, the tie cells of the tied SRAM pins
among them) and 1270 diodes were added. After legalization 139 pins had no
diode or driver within reach, 36 of the first 50 listed at the ring-0
status SRAM, whose pins face the 20 um of rows between its halo and way
0's; the legalizer moved cells up to 154.6 um there. The antenna rounds
and detailed routing ended at 0 violations and 0 antenna nets (check_antennas).

ECO: each repair step re-ran the step (e.g. the last func step: 1128 pins
beside a diode, 1807 beside their driver, 148 diodes added and 149 unused
ones removed, 150 pins without a diode within reach after legalization).
Func setup by the ECO's own extraction: -0.5528 ns before the first func
step, -0.1630 ns after it, -0.1437 ns after the hold pass; eco-setup ran
one pass with the 0.2 ns margin, which read +0.0905 ns and hold +0.1000 ns.
The held-net repair found 16,661 held nets and none over its limits after
routing. Why the setup read before the first func step was lower than r29's
at the same point was not traced.

2. Sign-off
-----------

The whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`) ended with:

    SIGNOFF OPEN qbox_chip (not signed off): 23 passed; open: gatesim,
    routing, power, ir, parasitics, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

slack passed 39 of 39: setup +0.0905 ns (func slow, egress 3 slot_queued[3]
to cross_reserve[9]), +2.3667 ns typical, +3.0689 ns fast, shift +3.5735 ns
slow; hold +0.2514 / +0.1554 / +0.0982 ns (func slow, typical, fast) and
+0.1408 / +0.1553 / +0.0939 ns (shift). drc 3 of 3, lvs 25 of 25, clocks 10
of 10, antenna 1 of 1 (check_antennas: 0 nets), size 80,844 cells, and
grid, crossings, equiv, mutants and the bench all passed. gatesim, routing,
power, ir and parasitics are open only on their 'tool:' rows.

electrical is open only on its slew rows, and at every corner in both modes
16 pins are over: the 16 lane pins of the rows' 'tool:' reason. The test
mode pad's u_pad_test_mode/p2c, over its limit on r27 and r28, is no longer
among them. The lines are in runs/r30_signoff_excerpt.txt (pending reasons
cut), the figures in runs/signoff.csv (this run's --record).

3. Own checks and the pads-open run
-----------------------------------

`make own-checks`: seven of eight pass (clock tree with clk_core insertion
1.049 to 1.963 ns and register skew 0.701 ns, analog drop and TopMetal2
spacing, the 16 lanes in the sealed GDS, no signal wiring on TopMetal1 or
TopMetal2 among 117,138 nets, scan shift, the four-state check with 5659
output samples, the late port clear). `make check-antenna-gds`, new here,
FAILS: the strict deck ran 2107 s on the sealed GDS and reported 6 gates
(30 items, Ant.b on Metal3 up to TopMetal2), runs/r30_antenna_gds_excerpt.txt:

- four gate shapes at x 2208.8 to 2210.4 um, y 2005.4 to 2007.3 um, inside
  u_core/g_ring[1].u_table/u_status/u_ram (the ring-1 status SRAM), at
  cumulative ratios 260.1 and 220.1 against 200 from Metal3 up. The SRAM's
  A_ADDR and A_BIST_ADDR pins lie at x 2207.4 to 2215.0 um there. In the
  final database A_ADDR[5] (net net29606, driver wire29607 about 210 um
  away) has no diode on its net, and the diodes of A_ADDR[2] to [4] stand
  134 to 146 um to the side of their pins and 53 to 57 um below them, in
  the rows below that SRAM. Which
  of these nets each gate shape belongs to was not traced.
- two gate shapes at x 1005.1 and 1005.9 um, y 1910.1 and 1911.7 um, inside
  the flop u_core/g_port[0].u_tx/shift[61] (sg13g2_sdfrbpq_2), at 200.2
  against 200 from Metal3 up; its inputs are core nets with no SRAM or PHY
  on them (D from wire25918, SCD from shift[63], SCE from a scan enable
  buffer), which the diode step does not cover and check_antennas passed.
  Which input it is was not traced.

`make signoff-pads-open`: gatesim 24 of 24, power 5 of 5 (378.68 mW), ir 6
of 6.

4. Not checked or not done
--------------------------

- The layout keeps the GDS antenna misses of section 3; no ECO for them
  was written in this run.
- Clock-pin slew by scripts/clock_pin_slew.tcl was not run on r30. The
  sign-off's clocks check passed.
- No hand-off set and no release run were made from r30.
