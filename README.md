# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r23](runs/r23_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the figure of
run r23, the newest clean run: `make signoff FLOW_CORES=12` on a clean clone of cc92ac7 (whose flow is that of
cc92ac7) with an empty build folder, from synthesis to the sealed GDS, the whole sign-off with `--record`
(runs/signoff.csv), `make signoff-pads-open` and the own checks, with no hand step (runs/r23_run.rst). r22 (1371a06)
is the clean run before it (runs/r22_run.rst). r24 (52f34ed, the same flow) repeated every stage result of r23 up to
the final netlist, DEF and SPEF, and ended with SIGNOFF OPEN (runs/r24_run.rst). Figures from the project's own scripts say so. Release 1.0 is the older
r14c database (doc/release.rst), which neither replaces, since neither is signed off. The chip is one flat level, so
its flat timing is the sign-off's own timing of that level.

| Target | Limit | Measured (r23, cc92ac7, unless named) | r22 (1371a06) | r14c (release 1.0) |
|---|---|---|---|---|
| Setup, slow corner, clk_core and the PHY clocks, 5% OCV, 250 ps uncertainty | WNS >= 0 | +0.1319 ns in the func mode at the slow corner (ring-0 table dq_key_q[0][96] to key_addr_q[7]); met; shift mode +0.7965 ns; typical (+2.1799 ns) and fast (+2.9813 ns) corners met | +0.0676 ns | +0.079 ns |
| Setup at placement | within about 5% of 8.333 ns | -0.07 ns (TNS -1.75 ns) | -0.07 ns | -0.04 ns (r10) |
| Hold, slow, typical and fast corners, func | >= 0 | +0.1873, +0.1503 and +0.0562 ns; met | +0.0314 ns at fast | -0.0018 ns at fast |
| Hold, shift mode | >= 0 | +0.1172, +0.1369 and +0.0562 ns; met | +0.0314 ns at fast | -0.0018 ns at fast |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.971 ns (own check, OpenRCX, slow); register skew 0.702 ns | 1.971 ns | 1.971 ns |
| Clock-pin slew, every clock pin with the SRAMs' (own script on the sign-off's SPEF) | <= 150 ps | 139.4 ps slow, 105.5 ps typical, 86.6 ps fast; met | 139.1 ps slow | 287.1 ps slow |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | 11 | 11 |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | 100 | 100 |
| Starting utilization | 53% | 53.0% after placement (r08); 57.4% final (own check) | 57.4% | 57.0% final |
| Static IR drop, core rails | <= 3% | 0.825% on VDD, 0.713% on VSS, at 378.1 mW (the sign-off's power and ir on the copy with the analog supply pad pins open, `make signoff-pads-open`) | 0.825% | 0.79%, 370.0 mW |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 8.85 mV avss, 6.16 mV avdd, current density 0.469 of the limit, and no TopMetal2 short (own check) | the same | 9.56 mV, 0.33 |
| Die area (locked goal at the RTL freeze outline) | <= 10,497,600 um2 | 10,497,600 um2 (3240 x 3240 um) | the same | the same |
| Size, logic cells (the locked ceiling is 162,000, twice the corrected planned size) | the specification's estimate of about 31,000 cells, corrected to about 81,000 at the first synthesis | 80,707 logic cells without ABC buffers (sign-off), 16,157 flops, at DESC_DEPTH 4, the smallest accepted depth | 80,707 | 80,707 |

## Status

The design is **not signed off**. No run has given SIGNOFF PASS. r24, `make signoff FLOW_CORES=12` on a clean clone
of 52f34ed with no hand step, ended with **SIGNOFF OPEN** (22 passed; open: gatesim, routing, power, ir, drc,
parasitics and electrical, each only on its pending row: the 'tool:' rows and the density row that 52f34ed still
carried), the first clean run with nothing failing off its pending list; its stage results are r23's, so the figures
below are r23's and r24's alike (runs/r24_run.rst, runs/r24_signoff_excerpt.txt). r23's whole sign-off ended with SIGNOFF FAIL (22
passed; failed: electrical; open on their rows: gatesim, routing, power, ir, drc and parasitics; the tool's lines are in runs/r23_signoff_excerpt.txt). electrical failed only on its pending row (the register
output over 300 fF of r22), under which nothing fails any more, and that row is removed; a run of the electrical
check alone on r23's build with the row removed ended with electrical open on its 'tool:' rows only. Every other check
that did not pass was open on its pending row: the 'tool:' rows and the density miss. The fourth fill (6190f9b)
removes the density miss: a whole sign-off of r23's routed database with it (trial r23-fill4, not a clean run: the
GDS stage by hand, the sign-off from a clean clone of 6190f9b with `-D results`) ended with **SIGNOFF OPEN**, 24
passed, open only on the 'tool:' rows, drc 3 of 3 and lvs 25 of 25 (runs/r23_fill4_run.rst). Setup and hold are met in both
modes at every corner (setup +0.1319 ns, hold +0.0562 ns), no pin is over its capacitance limit,
and lvs passed (25 of 25). The RTL was frozen at ccf5119; the one change since (0d5daed) removes the analog supply
pads' logic ports. The die outline is 3240 x 3240 um with a 2520 um core (Lockyer-QBOX specification, section 11.1).
All six own checks passed on r23.

Closed:

- `make signoff` from a clean checkout reaches the sealed GDS, the whole sign-off with `--record`, the pads-open run
  and the own checks with no hand step (r23, cc92ac7, 4 h 55 min to the sealed GDS at 12 threads; r22, r21 and r20
  likewise).
- Setup in both modes at every corner (r23: +0.1319 ns func slow; r22 +0.0676 ns; r21 -0.1667 ns), after
  the rebuffer chain links are taken out at global route (3e3b777: the stage ends at -0.04 ns against r22's -0.29 ns)
  and the design and setup repair in the ECO's func step (ccd9702).
- Hold in both modes at every corner on the last three clean runs (r23: worst +0.0562 ns; r22 +0.0314 ns;
  r21 +0.0395 ns; r14b, before the fix, -0.152 ns), by the egress SRAMs on the gate copy of their feeding registers and the hold ECO
  in the chain.
- Output load: no cell output over its Liberty capacitance limit (r22: key_addr_q[3]/Q of the ring-0 table at
  301.6 fF against 300 fF). The ECO's design repair counted that net and left it; its placement estimate was
  144.7 fF against 301.6 fF extracted, which is consistent with the repair planning its buffers on its own estimate
  of the wire (not traced further). Since cc92ac7 the ECO sizes up each driver still above Liberty's limit less 10%
  at the slow corner (flow/cap_drivers.tcl): on r23 5 registers, sg13g2_sdfrbpq_1 to _2, that net among them.
- Clock-pin slew at every corner, SRAM clock pins included (r23: 139.4 ps slow; r14c 287.1 ps), since the
  clock-slew buffers serve clusters of nearby sinks; the sign-off's clock-pin slew passes.
- Shift-mode port skew: 0.5737 ns on r23 against 1.2 ns (r22 0.6221 ns; r20 1.3929 ns behind g_rx_mux[3]), since
  the scan clock legs are balanced after the tree (56ddfc3).
- SRAM data-pin slew: the four A_DIN pins of the ring-0 way-0 key SRAM (r21: up to 0.7231 ns against 0.5952 ns)
  pass on r22 and r23 after the ECO's design repair.
- Analog straps: no TopMetal2 short (the own check and the sign-off's routing check), and lvs passes on r23, r22 and
  r21, since the straps nest by rail (6b215a1); r20 had two shorts.
- Clock fanout: the SPI tree's root is split into two buffers of 8 (c7e14e5); the sign-off's fanout passes.
- PHY output load: no PHY pin over its Liberty's 200 fF (r14c: u_phy1/rx0_d_o[3] 216.6 fF).
- Antenna: no net over the ratio (r23 sign-off).
- Specification, interface and integration documents in doc/, with the design review table; the release note of
  release 1.0 (doc/release.rst), built from r14c, whose release run ended with SIGNOFF FAIL (not signed off).
- Murphi models of the forwarding messages and the table pipeline (`make model`, 16 runs, runs/model.rst).
- RTL of all units; self-checking chip testbench with twelve runs. Coverage 98.8% of lines and 98.4% of branches,
  mutants 27 of 30 and 17 of 20, both in CI (runs/bench_coverage.rst, runs/bench_mutants.rst).
- Clock trees: trunk and H-tree to quadrant taps, cloned egress clock gates with their own trees, the tree builder
  below the taps; insertion 1.971 ns against 3.0 ns.
- Routing on Metal2 to Metal5 with the router ending at no violation (r23: 12 iterations, two antenna rounds, and
  each ECO step at 0), the 16 serial lanes drawn and routed, the kit's seal ring and the own fill
  (runs/gds_finish.rst).
- The 16 lanes in the sealed GDS, each continuous from its PHY pin to one bond pad (`make check-lanes`), and no
  signal wiring on TopMetal1 or TopMetal2 (`make check-routing-layers`), both in `make own-checks` and passing on
  r23, each shown failing on a broken copy (runs/closure_checks.rst).
- The scan chain heads: in the func mode scan_in is bounded by set_max_delay with scan_en holding SCE at 0, which
  the placement check asks for, with its reason (runs/closure_checks.rst).
- The final netlist's bench (24 items), power (378.1 mW) and core IR drop (0.825%), by the sign-off on a copy with
  the analog supply pad pins open (`make signoff-pads-open`, r23); see the 'tool:' rows below.
- Hand-off views (`make handoff`), built from r14c (runs/handoff_checks.rst); not rebuilt from r20 to r23.

Open (the 'tool:' rows stand in signoff/pending with their figures and causes):

- Density in a clean run: r23's sign-off left 2 density items, M3Fil.h at 24.805% and 24.575% against 25% in the
  windows (400,800)-(1200,1600) and (2000,800)-(2800,1600) um, each holding part of a PHY whose abstract GDS has no
  fill. The fourth fill (Metal3 gap fill kept 0.43 um from other Metal3, doc/integration.rst, section 8.1) was run on
  r23's routed GDS only: the kit's density deck found no marker, the two windows read 26.113% and 26.272%, the
  sign-off's drc alone on that GDS failed on nothing but the density row, which it asked to remove
  (runs/r23_fill4_drc_excerpt.txt), and the whole sign-off of trial r23-fill4 passed drc (runs/r23_fill4_run.rst);
  the row is removed. No clean run has this fill yet.
- 'tool:' rows, tried again on r24 and r23 with signoff 1.6d and unchanged: the sign-off builds its gate-level model of
  sg13g2_IOPadAnalog from the kit's Liberty function "(pad)", which reads 'assign n = n' on each analog rail, so the
  final netlist's gatesim, power and ir do not build (`make signoff-pads-open` stands in, passing on r23); routing's
  top_layer counts the signal ports on the bond pads' TopMetal2 (`make check-routing-layers` stands in, passing on
  r23); the 16 lane nets are extracted only in part because their bond-pad pin is joined inside the kit's cells, so
  the lane pins read 200 ns of slew (`make check-lanes` stands in, passing on r23).
- Release 1.0 (r14c): its release run ended with SIGNOFF FAIL on its rows (runs/r14c_release_excerpt.txt); no
  release is built from r20 to r23. With the capacitance row removed, every check of r23 that did not pass stands
  on a pending row, so a release run, which allows nothing open, would not pass either.
- Known weaknesses, found by review, by the models or by probes, and not changed: an INSERTED way is never replaced
  before it expires, so a table holds about 512 crossings per expiry window; the 5-tick entry lifetime covers a
  partner copy's lap only for round trips up to 2.5 ticks (design review M3); two crossings that reach an egress in
  reset in the same cycle count one drop; the chip bench tests the built DESC_DEPTH (4) only; six mutants survive
  (runs/bench_mutants.rst); between a test-mode shift and the following reset the bench does not judge the
  transmit outputs, which carry scan state (doc/interface.rst, section 2.3); two root buffers of the transmit trees
  (clkbuf_0 of g_port[0] and g_port[2]) drive no load once tx_clk_i moves to a leaf. In the current floorplan (PHYs
  at y 1171.8 um) the longest lane is 646.1 um, and after placement 12 nets with no buffer still join cells on both
  sides of a PHY. The egress gate copy u_gate_copy8 of port 3 serves registers 250 um apart (slot_stamp and
  u_order registers just below u_phy2 and the rest at y 690 to 880 um), and its tree's clock arrivals spread over
  0.434 ns (r20, slow), against 0.1 ns or less on most copies.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off groups lock, design, bench, mutants and coverage, the PHY arc check, the four-state reset
simulation (`make xcheck`), the flow through placement without the setup repair (`make place PLACE_REPAIR=0`) with
its checks, `signoff run --early` on the placed database, the floorplan check (`make check-floorplan`) and the scan
shift simulation. It passed on a clean clone of 1b3bb5a in 30 minutes (function group 6.9, placement 16.5, early
run 3.4, scan shift 2.7), run with 4 flow threads at low priority beside a flow run and two sign-off runs on the
15-core machine; with the machine to itself and 8 threads it took 28 minutes (7eb1c81). It passed again on a clean clone of 2474db1
(which added the lane and routing-layer checks and changed the placement check's scan-chain-head item) in 31
minutes beside a flow run and a timing ECO, on a clean clone of 01e8beb in 29.5 minutes (function group 6.7,
placement 16.7, early run 3.0, scan shift 2.5) beside a sign-off run, on a clean clone of 48e542b (the PHY band
below the centre) in 27.5 minutes, and on a clean clone of 66b745d in 30.2 minutes (function group 6.2, placement
17.5, early run 3.3, scan shift 2.6) beside a flow run; on a clean clone of 0cf8ce1 (the flow of run r20) in 31 minutes (function group
6.5, placement 17.4, early run 3.8, scan shift 2.7) beside that run; on a clean clone of 6b215a1 (the flow of run r21) in 32.5 minutes (function group 6.3, placement 19.3,
early run 3.6, scan shift 2.8) beside the sign-off of r20; and on a clean clone of ccd9702 (the three fixes written
while r21 ran) in 29.5 minutes (function group 7.8, placement 15.4, early run 3.2, scan shift 2.5) beside the sign-off
of r21; and on a clean clone of 3e3b777 (rebuffer chain links) in 31 minutes (function group 7.1, placement
17.5, early run 3.5, scan shift 2.3) beside run r22; and on a clean clone of cc92ac7 (the ECO's driver sizing) in
30.5 minutes (function group 6.1, placement 17.5, early run 3.6, scan shift 2.4) beside run r23; and on a clean
clone of 8fa6c0d (the fourth fill) in 34 minutes (function group 8.9, placement 18.7, early run 3.5, scan shift 2.3)
beside run r24.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off groups lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into build/flow; `make cts` ends with the shift-mode repair (flow/shift_repair.tcl) |
| `make eco` | timing ECO on the routed database (flow/eco.tcl): first the removal of rebuffer chain links with a reroute of the merged nets, then shift then func mode, against OpenRCX parasitics at three corners: hold in both, and in the func mode clock-pin slew, design and setup repair before the hold repair (`ECO_KIND=hold` leaves out the chain removal, the design and the setup repair); in the chain of `make finish` |
| `make gds` | final GDS with the kit's seal ring and the fill (build/flow/.../6_final_sealed.gds) |
| `make handoff` | hand-off set in build/handoff: sealed GDS, DEF, LEF abstract, Liberty models of both modes at three corners, netlists, SPEF per corner, one SDC per mode, PHY views, pad-to-lead list with its check, SHA-256 manifest, read-back (`make handoff-files FLOW_RESULTS=...` on an existing result) |
| `make signoff-pads-open` | the sign-off's gatesim, power and ir on a copy of the final database with the analog supply pad pins open (scripts/open_analog_pads.tcl) |
| `make own-checks` | clock tree, analog drop and density, TopMetal2 spacing, lanes in the sealed GDS (`check-lanes`), no signal wiring on TopMetal1 or TopMetal2 (`check-routing-layers`), scan shift, four-state check |
| `make signoff` | everything from a clean checkout to the sealed GDS, the timing ECO included, then the whole sign-off with `--record`, `signoff-pads-open` and the own checks side by side, each with its log in the build folder (hours) |
| `make model` | Murphi model runs (outside CI; needs the Debian package rumur) |

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD-flow-scripts with the ihp-sg13g2 platform, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA,
KLayout with its Python module, the IHP SG13G2 PDK in `$PDK_ROOT`, and rumur for the models. build/ may be a link to
a cache folder.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates, clock muxes and synchronizers behind wrappers |
| tb/ | testbench, PHY simulation model, reference model of the forwarding rules, four-state and scan shift benches |
| constraints/ | SDC of the func and shift modes |
| views/ | PHY abstract (LEF) and Liberty, generated by scripts/gen_phy_views.py |
| flow/ | ORFS configuration and the project's hooks: pad ring, floorplan, macros, power grid and analog straps, placement repair, clock trunk and trees, routing |
| signoff/ | sign-off configuration, locked limits, open items |
| model/ | Murphi models |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table (runs.csv), run records and the layout pictures |
| scripts/ | CI script, own checks, PHY view and GDS generators, GDS finishing |
| tests/ | test inputs written by the project (cases/) |
