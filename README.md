# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r20](runs/r20_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the figure of
run r20, the one clean run: `make signoff FLOW_CORES=12` on a clean clone of 0cf8ce1 with an empty build folder,
from synthesis to the sealed GDS, the whole sign-off with `--record` (runs/signoff.csv), `make signoff-pads-open`
and the own checks, with no hand step (runs/r20_run.rst). Figures from the project's own scripts say so. Release
1.0 is the older r14c database (doc/release.rst), which r20 does not replace, since r20 is not signed off either.
The chip is one flat level, so its flat timing is the sign-off's own timing of that level.

| Target | Limit | Measured (r20, 0cf8ce1, unless named) | r14c (release 1.0) |
|---|---|---|---|
| Setup, slow corner, clk_core and the PHY clocks, 5% OCV, 250 ps uncertainty | WNS >= 0 | -0.2915 ns in the func mode at the slow corner, 5 endpoints (TNS -0.59 ns); not met; shift mode +0.7745 ns; typical and fast corners met | +0.079 ns |
| Setup at placement | within about 5% of 8.333 ns | -0.07 ns (TNS -1.75 ns) | -0.04 ns (r10) |
| Hold, slow, typical and fast corners, func | >= 0 | +0.1882, +0.1416 and +0.0683 ns; met | -0.0018 ns at fast |
| Hold, shift mode | >= 0 | +0.0741, +0.1261 and +0.0675 ns; met | -0.0018 ns at fast |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.971 ns (own check, OpenRCX, slow); register skew 0.702 ns | 1.971 ns |
| Clock-pin slew, every clock pin with the SRAMs' (own script on the sign-off's SPEF) | <= 150 ps | 134.0 ps slow, 96.8 ps typical, 83.4 ps fast; met | 287.1 ps slow |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | 11 |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | 100 |
| Starting utilization | 53% | 53.0% after placement (r08); 57.4% final (own check) | 57.0% final |
| Static IR drop, core rails | <= 3% | 0.83% on VDD, 0.69% on VSS, at 378.1 mW (the sign-off's power and ir on the copy with the analog supply pad pins open, `make signoff-pads-open`) | 0.79%, 370.0 mW |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 7.06 mV avss, 6.81 mV avdd, current density 0.44 of the limit (own check); but two TopMetal2 shorts between the avdd and avss straps of each PHY (own check, see Open) | 9.56 mV, 0.33 |
| Die area (locked goal at the RTL freeze outline) | <= 10,497,600 um2 | 10,497,600 um2 (3240 x 3240 um) | the same |
| Size, logic cells (the locked ceiling is 162,000, twice the corrected planned size) | the specification's estimate of about 31,000 cells, corrected to about 81,000 at the first synthesis | 80,707 logic cells without ABC buffers (sign-off), 16,157 flops, at DESC_DEPTH 4, the smallest accepted depth | 80,707 |

## Status

The design is **not signed off**. No run has given SIGNOFF PASS. r20's whole sign-off ended with SIGNOFF FAIL
(19 passed; failed: routing, lvs and electrical; open on their rows: gatesim, power, ir, drc, parasitics, slack and clocks; the tool's lines are in runs/r20_signoff_excerpt.txt). The failed items are listed below, each with its row in signoff/pending; where the row did not exist
when r20 started, the check failed rather than stood open. The RTL was frozen at ccf5119; the one change since
(0d5daed) removes the analog supply pads' logic ports. The die outline is 3240 x 3240 um with a 2520 um core
(Lockyer-QBOX specification, section 11.1). Commits after 0cf8ce1 change documents and run records, except two fixes
that no flow run has carried yet: c7e14e5 (the tree step splits clock nets over 8 loads) and 6b215a1 (the analog
straps nest by rail). Of the own checks on r20, check-analog failed (the two TopMetal2 shorts) and the other five
passed.

Closed:

- `make signoff` from a clean checkout reaches the sealed GDS, the whole sign-off with `--record`, the pads-open run
  and the own checks with no hand step (r20, 0cf8ce1, 4 h 22 min to the sealed GDS at 12 threads; runs/r20_run.rst).
- Hold in both modes at every corner on the clean run (r20: worst +0.0675 ns; r14b -0.152 ns; r14c -0.0018 ns), by
  the egress SRAMs on the gate copy of their feeding registers and the hold ECO in the chain (shift step 89 cells,
  func step 20 hold buffers, each routed to 0 violations).
- Clock-pin slew at every corner, SRAM clock pins included (r20: 134.0 ps slow; r14c 287.1 ps), since the
  clock-slew buffers serve clusters of nearby sinks; the sign-off's clock-pin slew passes.
- PHY output load: the receive capture cells stand beside the PHY pins, and no PHY pin is over its Liberty's 200 fF
  (r14c: u_phy1/rx0_d_o[3] 216.6 fF).
- Antenna: no net over the ratio (r20 sign-off).
- Specification, interface and integration documents in doc/, with the design review table; the release note of
  release 1.0 (doc/release.rst), built from r14c, whose release run ended with SIGNOFF FAIL (not signed off).
- Murphi models of the forwarding messages and the table pipeline (`make model`, 16 runs, runs/model.rst).
- RTL of all units; self-checking chip testbench with twelve runs. Coverage 98.8% of lines and 98.4% of branches,
  mutants 27 of 30 and 17 of 20, both in CI (runs/bench_coverage.rst, runs/bench_mutants.rst).
- Clock trees: trunk and H-tree to quadrant taps, cloned egress clock gates with their own trees, the tree builder
  below the taps; insertion 1.971 ns against 3.0 ns.
- Routing on Metal2 to Metal5 with the router ending at no violation (r20: 7 iterations, one antenna round, and each
  ECO step at 0), the 16 serial lanes drawn and routed, the kit's seal ring and the own fill (runs/gds_finish.rst).
- The 16 lanes in the sealed GDS, each continuous from its PHY pin to one bond pad (`make check-lanes`), and no
  signal wiring on TopMetal1 or TopMetal2 (`make check-routing-layers`), both in `make own-checks` and passing on
  r20, each shown failing on a broken copy (runs/closure_checks.rst).
- The scan chain heads: in the func mode scan_in is bounded by set_max_delay with scan_en holding SCE at 0, which
  the placement check asks for, with its reason (runs/closure_checks.rst).
- The final netlist's bench (24 items), power (378.1 mW) and core IR drop (0.83%), by the sign-off on a copy with
  the analog supply pad pins open (`make signoff-pads-open`, r20); see the 'tool:' rows below.
- Hand-off views (`make handoff`), built from r14c (runs/handoff_checks.rst); not rebuilt from r20.

Open (each stands in signoff/pending with its figure and cause, or in the own checks):

- Setup, func mode, slow corner: -0.2915 ns on 5 endpoints (u_core/g_port[3].u_egress/u_order/older[0][1] to
  released_q[0]). The global-route repair left -0.43 ns (r18, the same flow before the clock-slew change, -0.23 ns),
  and the ECO repairs hold only. At global route the worst path ran from a register north of u_phy1 to logic south of
  it through 26 co-located rebuffer cells; removing the chains there did not help (experiment, runs/r20_run.rst
  section 3). The next causes to take on are the egress logic of ports 1 and 3 spread north and south of their PHY and
  the clock-slew buffer ahead of an egress clock-gate copy.
- Analog straps: the own TopMetal2 check finds two shorts, PHY1_AVSS against PHY1_AVDD at x 301 to 370 um, y 1176.8
  to 1206.8 um, and the same on PHY2. The PHY keep-out band below the centre (48e542b) puts u_phy1 at y 1171.8 um,
  so the pad u_pad_phy1_avdd0 (y 1330 to 1410 um) now lies beside the PHY, between its avdd and avss ports, and its
  strap comes down to the lower avdd port (y 1176.8 um) across the avss strap that comes up from u_pad_phy1_avss0 to
  the avss port above it (flow/analog.tcl nests straps only for pads that lie beyond both ports). r14c's centred PHY
  had no such crossing. The sign-off's routing and lvs checks report the same two shorts. 6b215a1 assigns the
  columns by rail (avss outer, to its lower port; avdd inner, to its upper port); the grid step with it on r20's
  tap-cell database gives no TopMetal2 short and 8.85 mV of avss drop; no flow run has carried it yet.
- Clocks: the shift mode's port skew at the slow corner is 1.3929 ns against 1.2 ns (u_core/g_port[3].u_rx
  registers; r14c passed at 1.1057 ns); cause not traced.
- Electrical: the SPI clock tree's root drives 16 leaf buffers (fanout limit 8; the fix c7e14e5 has not run); four
  data pins of one ring-0 key SRAM at up to 0.737 ns against its 0.595 ns limit, and one register output at 328.1 fF
  against 300 fF, both on nets that run round a PHY corner, which the ECO does not repair.
- Analog straps shorted (the sign-off's routing and lvs checks fail on them, 2 shorts each: PHY1_AVDD with PHY1_AVSS
  at 314.5, 1181.8 um on TopMetal2, and the same on PHY2; the own TopMetal2 check finds the same two): see the
  analog-strap item above. Fixed at the cause in 6b215a1, checked on the grid step's database, not yet in a flow run.
- drc: 2 density items, M3Fil.h at 23.73% and 23.94% against 25% in the windows (400,800)-(1200,1600) and
  (2000,800)-(2800,1600) um, each holding part of a PHY whose abstract GDS has no fill (r14c, PHYs centred: 4 items
  at 21.0 to 21.8%, M2Fil.h among them); the main deck found nothing else; lvs passed 24 of 25 items, the shorts the
  one miss.
- 'tool:' rows: the sign-off builds its gate-level model of sg13g2_IOPadAnalog from the kit's Liberty function
  "(pad)", which reads 'assign n = n' on each analog rail, so the final netlist's gatesim, power and ir do not
  build (`make signoff-pads-open` stands in, passing on r20); routing's top_layer counts the signal ports on the
  bond pads' TopMetal2 (`make check-routing-layers` stands in, passing on r20); the 16 lane nets are extracted only
  in part because their bond-pad pin is joined inside the kit's cells, so the lane pins read 200 ns of slew
  (`make check-lanes` stands in, passing on r20).
- Release 1.0 (r14c): its release run ended with SIGNOFF FAIL on its rows (runs/r14c_release_excerpt.txt); no
  release is built from r20.
- Known weaknesses, found by review or by the models and not changed: an INSERTED way is never replaced before it
  expires, so a table holds about 512 crossings per expiry window; the 5-tick entry lifetime covers a partner copy's
  lap only for round trips up to 2.5 ticks (design review M3); two crossings that reach an egress in reset in the
  same cycle count one drop; the chip bench tests the built DESC_DEPTH (4) only; six mutants survive
  (runs/bench_mutants.rst); between a test-mode shift and the following reset the bench does not judge the
  transmit outputs, which carry scan state (doc/interface.rst, section 2.3); two root buffers of the transmit trees
  (clkbuf_0 of g_port[0] and g_port[2]) drive no load once tx_clk_i moves to a leaf. In the current floorplan (PHYs
  at y 1171.8 um) the longest lane is 646.1 um (426.9 um on r14), and after placement 12 nets with no buffer still
  join cells on both sides of a PHY (1 after the tree), which global routing takes round the PHY.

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
6.5, placement 17.4, early run 3.8, scan shift 2.7) beside that run; and on a clean clone of 6b215a1 (the two later flow fixes) in 32.5 minutes (function group 6.3, placement 19.3,
early run 3.6, scan shift 2.8) beside the sign-off of r20; later commits change only documents and run records.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off groups lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into build/flow; `make cts` ends with the shift-mode repair (flow/shift_repair.tcl) |
| `make eco` | hold ECO on the routed database (flow/eco.tcl), shift then func mode, against OpenRCX parasitics at three corners; in the chain of `make finish` |
| `make gds` | final GDS with the kit's seal ring and the fill (build/flow/.../6_final_sealed.gds) |
| `make handoff` | hand-off set in build/handoff: sealed GDS, DEF, LEF abstract, Liberty models of both modes at three corners, netlists, SPEF per corner, one SDC per mode, PHY views, pad-to-lead list with its check, SHA-256 manifest, read-back (`make handoff-files FLOW_RESULTS=...` on an existing result) |
| `make signoff-pads-open` | the sign-off's gatesim, power and ir on a copy of the final database with the analog supply pad pins open (scripts/open_analog_pads.tcl) |
| `make own-checks` | clock tree, analog drop and density, TopMetal2 spacing, lanes in the sealed GDS (`check-lanes`), no signal wiring on TopMetal1 or TopMetal2 (`check-routing-layers`), scan shift, four-state check |
| `make signoff` | everything from a clean checkout to the sealed GDS, the hold ECO included, then the whole sign-off with `--record`, `signoff-pads-open` and the own checks side by side, each with its log in the build folder (hours) |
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
