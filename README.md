# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r28](runs/r28_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the figure of
run r28, the newest clean run of the current RTL: `make signoff FLOW_CORES=12` on a clean clone of ff93058 (the RTL
of cc9a777) with an empty build folder, from synthesis to the sealed GDS, the whole sign-off with `--record`
(runs/signoff.csv), `make signoff-pads-open` and the own checks, with no hand step (runs/r28_run.rst). r23
(cc92ac7, runs/r23_run.rst) is the last clean run of the RTL before the mends of e4792dd, 8b91ae0 and cc9a777 (see
Status), and r24 (52f34ed) repeated it stage for stage. Figures from the project's own scripts say so. Release 1.0
is the older r14c database (release 1.0 note), which neither replaces, since none is signed off. The chip is one
flat level, so its flat timing is the sign-off's own timing of that level.

| Target | Limit | Measured (r28, ff93058, unless named) | r23 (cc92ac7) | r14c (release 1.0) |
|---|---|---|---|---|
| Setup, slow corner, clk_core and the PHY clocks, 5% OCV, 250 ps uncertainty | WNS >= 0 | +0.1695 ns in the func mode at the slow corner (egress 3 slot_queued[3] to cross_reserve[9]); met; shift mode +0.6877 ns; typical (+2.3951 ns) and fast (+3.1315 ns) corners met. r27, the same layout before the setup pass, read -0.0527 ns on that path | +0.1319 ns | +0.079 ns |
| Setup at placement | within about 5% of 8.333 ns | -0.07 ns (TNS -0.81 ns) | -0.07 ns | -0.04 ns (r10) |
| Hold, slow, typical and fast corners, func | >= 0 | +0.2189, +0.1507 and +0.1012 ns; met | +0.0562 ns at fast | -0.0018 ns at fast |
| Hold, shift mode | >= 0 | +0.1942, +0.1507 and +0.0738 ns; met (r27: +0.0510 ns at fast) | +0.0562 ns at fast | -0.0018 ns at fast |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.963 ns (own check, OpenRCX, slow); register skew 0.702 ns | 1.971 ns | 1.971 ns |
| Clock-pin slew, every clock pin with the SRAMs' (own script on the sign-off's SPEF) | <= 150 ps | not run on r28 (the sign-off's clocks check passed, clock slew 85.954 ps at the typical corner) | 139.4 ps slow | 287.1 ps slow |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | 11 | 11 |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | 100 | 100 |
| Starting utilization | 53% | 53.0% after placement (r08); 57.3% final (own check) | 57.4% | 57.0% final |
| Static IR drop, core rails | <= 3% | 0.832% (9.99 mV) on VDD, the worse rail, at 378.6 mW (the sign-off's power and ir on the copy with the analog supply pad pins open, `make signoff-pads-open`) | 0.825% | 0.79%, 370.0 mW |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 8.85 mV avss, 6.16 mV avdd, current density 0.469 of the limit, and no TopMetal2 short (own check) | the same | 9.56 mV, 0.33 |
| Die area (locked goal at the RTL freeze outline) | <= 10,497,600 um2 | 10,497,600 um2 (3240 x 3240 um) | the same | the same |
| Size, logic cells (the locked ceiling is 162,000, twice the corrected planned size) | the specification's estimate of about 31,000 cells, corrected to about 81,000 at the first synthesis | 80,844 logic cells without ABC buffers (sign-off), 16,157 flops, at DESC_DEPTH 4, the smallest accepted depth | 80,707 | 80,707 |

## Status

The design is **not signed off**. No run has given SIGNOFF PASS. r28, `make signoff FLOW_CORES=12` on a clean clone
of ff93058 with no hand step, the newest layout of the current RTL (that of cc9a777), ended with **SIGNOFF OPEN**
(runs/r28_run.rst, runs/r28_signoff_excerpt.txt). slack passed 39 of 39: setup +0.1695 ns (func, slow) and hold
+0.0738 ns (shift, fast), met in both modes at every corner. drc passed 3 of 3 and lvs 25 of 25. gatesim, routing,
power, ir and parasitics are open only on their 'tool:' rows; electrical is open on its slew rows, which at the
slow corner hold, beside the 16 lane pins of the 'tool:' reason, one design miss (u_pad_test_mode/p2c, see Open).
All seven own checks and the pads-open run passed.
r29, a clean `make signoff` of 852d3b9 begun to show the ECO's held-net repair in a finished layout, was stopped
after its ECO, before the sealed GDS and the sign-off (see Open).

r27 (cc9a777), the clean run before it, repeated by r28 up to the end of the ECO's hold pass, ended with SIGNOFF FAIL
on setup (-0.0527 ns, func slow, one endpoint) and on the two pending hold rows under which nothing failed any more
(runs/r27_run.rst). ff93058 added the setup passes at the end of the ECO chain (flow/flow.mk, target eco-setup) and
took those rows out; in r28 one pass with a 0.2 ns margin took that endpoint from -0.0527 to +0.1695 ns.

r24 (52f34ed), the last clean run of the RTL before the mends, ended with SIGNOFF OPEN, open only on its pending rows
(the 'tool:' rows and the density row that it still carried), with setup +0.1319 ns and hold +0.0562 ns
(runs/r24_run.rst; its stage results are r23's). Every check that r24's whole sign-off and its pads-open run passed
passes on r28 (hold at the fast corner in both modes included), and r28 passes drc as well. The RTL was frozen at
ccf5119. Two changes followed: 0d5daed removes
the analog supply pads' logic ports, and e4792dd, 8b91ae0 and cc9a777 mend four faults (below). The die outline is
3240 x 3240 um with a 2520 um core (Lockyer-QBOX specification, section 11.1).

Closed:

- `make signoff` from a clean checkout reaches the sealed GDS, the whole sign-off with `--record`, the pads-open run
  and the own checks with no hand step (r28, ff93058, 3 h 50 min to the sealed GDS at 12 threads with the setup
  pass; r27 3 h 31 min; r26, r23, r22, r21 and r20 likewise).
- Setup in both modes at every corner on r28 (+0.1695 ns func slow), the layout of the current RTL, r26 (+0.0674 ns),
  r23 (+0.1319 ns) and r22 (+0.0676 ns; r21 -0.1667 ns), after the rebuffer chain links are taken out at global
  route (3e3b777: the stage ends at -0.04 ns against r22's -0.29 ns), the design and setup repair in the ECO's func
  step (ccd9702) and, since ff93058, the setup passes with a 0.2 ns margin at the end of the ECO chain, whose
  repaired nets read 0.08 to 0.10 ns worse once routed than the repair's estimate. r27, without those passes,
  missed it by 0.0527 ns.
- Hold in both modes at every corner on r28 (worst +0.0738 ns, shift fast; +0.1012 ns func fast) and r27
  (+0.0510 ns), the clean runs with the second ECO pass of the hold kind (a0434d4), and on r21 to r24, the clean runs of the RTL before the
  mends (r23: worst +0.0562 ns; r22 +0.0314 ns; r21 +0.0395 ns; r14b, before the fix, -0.152 ns), by the egress
  SRAMs on the gate copy of their feeding registers and the hold ECO in the chain. r26, without the second pass,
  missed it at the fast corner (-0.0068 ns func, -0.0352 ns shift).
- Density: drc passes 3 of 3 on r28, r27 and on r26, the first clean run with the fourth fill (6190f9b, Metal3 gap fill kept
  0.43 um from other Metal3, integration notes, section 8.1); r23 had missed M3Fil.h at 24.805% and 24.575% in
  the two windows that hold part of a PHY.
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
  release 1.0 (the release 1.0 note), built from r14c, whose release run ended with SIGNOFF FAIL (not signed off).
- Murphi models of the forwarding messages and the table pipeline (`make model`, 16 runs, runs/model.rst).
- Four RTL faults mended at e4792dd, 8b91ae0 and cc9a777, each with a test that fails on the RTL before it and passes on it: a tagged
  frame of 17 to 19 bytes (it ends before byte 19) is passed and not crossed (bench run cases, "tagged runts", all
  four ports, with and without an FCS); a crossing held 8 or 9 ticks behind own frames is dropped as stale, since
  the stale flag is held once set (cases, "crossing held 8 ticks", with its ring closed); every input that the
  tables and the counters take from a port is masked by port_in_reset, so a port's asynchronous clear no longer
  reaches them on an untimed path (`make late-clear`, an own simulation of the bench's resets run with
  every port's clear held past the next core edge: 163 resets held, 38,737 edges checked, 53 of them with the port
  active; it fails on the RTL before e4792dd on lk_req, ec_req and rx_frame). The keys are not masked, because
  they come from registers without reset (8b91ae0). A lookup that waits inside a table for its slot when its port
  enters reset is dropped and never granted (cc9a777; before it, it was granted with the masked set 0 and left a
  PENDING way in set 0): bench run resets, "reset while a lookup waits", four groups of 12 trials on both tables
  and both sides, by soft_reset, port_en at 0 and lane sync loss, fails on the RTL before cc9a777 (2, 9, 6 and 5
  trials with errors) and passes on it.
- RTL of all units; self-checking chip testbench with twelve runs. Coverage 98.8% of lines and 98.4% of branches,
  mutants 26 of 30 and 17 of 20 (on 6aefd3b: 1660 of 1680 lines, 685 of 696 branches, seven survivors), both in CI (runs/bench_coverage.rst, runs/bench_mutants.rst).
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
- The final netlist's bench (24 items), power (378.6 mW) and core IR drop (0.832%), by the sign-off on a copy with
  the analog supply pad pins open (`make signoff-pads-open`, r28 and r27; r26 377.4 mW and 0.844%); see the 'tool:' rows
  below.
- Hand-off views (`make handoff`), built from r14c (runs/handoff_checks.rst); not rebuilt from r20 to r28.

Open (the 'tool:' rows stand in signoff/pending with their figures and causes):

- The test-mode pad's core-side pin: on r28 and r27, u_pad_test_mode/p2c reads 1.279 ns of slew at the slow corner in
  both modes, against the sg13g2_io Liberty's default_max_transition of 1.2 ns, a design miss. It drives phy_hold,
  which the case analysis holds constant in both modes, so the ECO's design repair left the net alone. The
  sign-off's electrical slew rows at the slow corner count it among 17 pins, and their 'tool:' pending row, written
  for the 16 lane pins, covers the whole item, so the check shows it only as open. Since 852d3b9 the ECO's func
  step repairs every net that the case analysis holds constant (flow/held_nets.tcl, `make check-held-nets`). The
  last finished layout is r28, of commit ff93058, which came before it. r29, a clean `make signoff` of 852d3b9,
  was stopped at the end of the working session after its ECO, before the sealed GDS and the sign-off
  (runs/r29_run.rst): its func step found one held net over its limits, repaired it, and its own extraction then
  read no held net over at the slow corner. That is not the sign-off's reading, so the miss stays open.
- 'tool:' rows, open in the same way on r28, r27, r26, r24 and r23 with signoff 1.6d: the sign-off builds its gate-level model of
  sg13g2_IOPadAnalog from the kit's Liberty function "(pad)", which reads 'assign n = n' on each analog rail, so the
  final netlist's gatesim, power and ir do not build (`make signoff-pads-open` stands in, passing on r28); routing's
  top_layer counts the signal ports on the bond pads' TopMetal2 (`make check-routing-layers` stands in, passing on
  r28); the 16 lane nets are extracted only in part because their bond-pad pin is joined inside the kit's cells, so
  the lane pins read 200 ns of slew (`make check-lanes` stands in, passing on r28).
- Release 1.0 (r14c): its release run ended with SIGNOFF FAIL on its rows (runs/r14c_release_excerpt.txt); no
  release is built from r20 to r28. With the capacitance row removed, every check of r23 that did not pass stands
  on a pending row, so a release run, which allows nothing open, would not pass either.
- Known weaknesses, found by review, by the models or by probes, and not changed: an INSERTED way is never replaced
  before it expires, so a table holds about 512 crossings per expiry window; the 5-tick entry lifetime covers a
  partner copy's lap only for round trips up to 2.5 ticks (design review M3); two crossings that reach an egress in
  reset in the same cycle count one drop; the chip bench tests the built DESC_DEPTH (4) only; seven mutants survive
  (runs/bench_mutants.rst); between a test-mode shift and the following reset the bench does not judge the
  transmit outputs, which carry scan state (interface specification, section 2.3); two root buffers of the transmit trees
  (clkbuf_0 of g_port[0] and g_port[2]) drive no load once tx_clk_i moves to a leaf. In the current floorplan (PHYs
  at y 1171.8 um) the longest lane is 646.1 um, and after placement 12 nets with no buffer still join cells on both
  sides of a PHY. The egress gate copy u_gate_copy8 of port 3 serves registers 250 um apart (slot_stamp and
  u_order registers just below u_phy2 and the rest at y 690 to 880 um), and its tree's clock arrivals spread over
  0.434 ns (r20, slow), against 0.1 ns or less on most copies.
- Weaknesses of the port reset mask and its check: the late-clear simulation delays a port's whole clear by one
  core cycle, the extreme, and never in part, and leaves the receive and transmit resets on time; it covers only
  the port resets of the bench's resets run (12 of them with port_en at 0, the gated-clock case, all on port 3), and on those only
  lk_req, ec_req and rx_frame were active on the edge after a late clear, so the masks of the crossing starts,
  admissions and the other events were checked only as held at 0 in reset.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off groups lock, design, bench, mutants and coverage, the PHY arc check, the held-net check (`make check-held-nets`), the four-state reset
simulation (`make xcheck`), the late port clear simulation (`make late-clear`), the flow through placement without the setup repair (`make place PLACE_REPAIR=0`) with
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
beside run r24; and on a clean clone of 8b91ae0 (the RTL mends and the late-clear check), 8 of 8 steps in 20.4
minutes (function group 5.1, late clear 1.2, placement 9.9, early run 2.2, scan shift 1.8), at 3
flow threads beside run r26 on a new 15-core machine; and on a clean clone of 59ec594 (the r26 records and the
second hold pass in the flow) in 19 minutes (function group 3.7, late clear 0.9, placement 9.7, early run 1.9, scan
shift 1.5) at 8 flow threads with the machine to itself; and on a clean clone of 2510d5f (the fourth RTL mend and
its bench case), 8 of 8 steps in about 21 minutes (function group 5.6, placement 10.5) at 4 flow threads beside
run r27; and on a clean clone of a5871de (the ECO's setup passes and pad buffer), at 3 flow threads beside run r28,
where six steps passed (function group 5.2, late clear 1.5, placement 12.6, early run 2.6) and the PHY arc check and
the scan shift stopped at once because that launch had left the machine's PDK_ROOT out of the environment; both
passed when run again in the same clone with it. On a clean clone of 852d3b9 (the held-net repair and its check), 9 of 9 steps
passed in 33.5 minutes (function group 7.6, held nets 0.02, late clear 2.3, placement 17.6, early run 3.2, scan shift
2.3) at 3 flow threads beside run r29.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off groups lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into build/flow; `make cts` ends with the shift-mode repair (flow/shift_repair.tcl) |
| `make eco` | timing ECO on the routed database (flow/eco.tcl): first the removal of rebuffer chain links with a reroute of the merged nets, then shift then func mode, against OpenRCX parasitics at three corners: hold in both, and in the func mode clock-pin slew, design and setup repair before the hold repair (`ECO_KIND=hold` leaves out the chain removal, the design and the setup repair); in the chain of `make finish`, followed by a second pass of the hold kind and then, while the func step's own extraction reads setup below zero, up to two passes of the full kind with a 0.2 ns setup margin (`make eco-setup`); the func step's design repair is run a second time with the case analysis lifted, for the nets that it holds constant (flow/held_nets.tcl) |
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
| flow/ | ORFS configuration and the project's hooks: pad ring, floorplan, macros, power grid and analog straps, placement repair, clock trunk and trees, routing, timing ECO; flow/unused/ holds the ECO's pad buffer of e8ed268, which runs at that commit and is outside the build and CI |
| signoff/ | sign-off configuration, locked limits, open items |
| model/ | Murphi models |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table (runs.csv), run records and the layout pictures |
| scripts/ | CI script, own checks, PHY view and GDS generators, GDS finishing |
| tests/ | test inputs written by the project (cases/), the late port clear checker and its cell models (late_clear/), the small placed netlist of the held-net check (held_nets/) |
