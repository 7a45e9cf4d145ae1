# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r14c](runs/qbox_chip_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the latest
measured figure, the run that made it and the commit of its inputs. Release 1.0 is built from run r14c: r14b's
routed database (the r10 placement of the RTL of 0d5daed, the tree of 6c569f1 and the global-route repair of
55a6d3d) after the hold ECO of flow/eco.tcl (1aeb1d4, shift then func mode), finished with the flow of ed2eac9 and
sealed and filled with the keep-out ring fill of eeba3d9 (runs/r14c_eco.rst). The r14c figures are those of its
release run (`signoff run --release`, run alone, 78 minutes, runs/r14c_release_excerpt.txt) and of the project's
own scripts where the table says so. r14c is not a clean run. The newer flow runs have no routed database yet:
r17 (48e542b, resumed at global route with b30295d) stalled in the design repair at global route, and r18 (a
clean clone of bec41da) passed that repair and was in the antenna rounds of detailed routing at this landing
(runs/r17_run.rst). Figures not measured on r14c name their run. The chip is one flat level, so its flat timing
is the sign-off's own timing of that level.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, clk_core and the PHY clocks, 5% OCV, 250 ps uncertainty | WNS >= 0 | +0.079 ns, met in both modes at every corner (func slow; r14b +0.068) | r14c, 1aeb1d4 |
| Setup at placement | within about 5% of 8.333 ns | -0.04 ns (TNS -0.54 ns); r17's floorplan -0.07 ns (TNS -1.75 ns); r15's -0.11 ns (TNS -3.14 ns) | r10 placement, 0d5daed; r17, 48e542b; r15, eeba3d9 |
| Hold, slow, typical and fast corners, func | >= 0 | +0.068 and +0.017 ns at the slow and typical corners; -0.0018 ns at the fast corner (1 endpoint); not met (r14b -0.152, -0.127, -0.099) | r14c, 1aeb1d4 |
| Hold, shift mode | >= 0 | +0.068 and +0.017 ns; -0.0018 ns at the fast corner (1 endpoint); not met; recovery met | r14c, 1aeb1d4 |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.971 ns (own check, OpenRCX, slow) | r14c, 6c569f1 |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | r14c release run (r14b sign-off: 11) |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | r14c release run (r14b sign-off: 100) |
| Starting utilization | 53% | 53.0% after placement; 57.0% final | r08, r14c |
| Static IR drop, core rails | <= 3% | 0.79% on VDD, 0.75% on VSS, at 370.0 mW (the sign-off's power and ir on the copy with the analog supply pad pins open, `make signoff-pads-open`) | r14c, ed2eac9 |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 9.56 mV (0.80%) avss, 4.45 mV avdd; current density 0.33 of the limit (own check) | r14c, 6c569f1 |
| Die area (locked goal at the RTL freeze outline) | <= 10,497,600 um2 | 10,497,600 um2 (3240 x 3240 um) | r14c |
| Size, logic cells (the locked ceiling is 162,000, twice the corrected planned size) | the specification's estimate of about 31,000 cells, corrected to about 81,000 at the first synthesis | 80,858 logic cells without ABC buffers, 16,157 flops, at DESC_DEPTH 4, the smallest accepted depth | r08, ccf5119 |

## Status

The design is **not signed off**. No run has given SIGNOFF PASS. The release run on r14c, the release 1.0
database, ended with SIGNOFF FAIL: 21 checks passed (lock, design, placement, size, bench, structure, antenna,
coverage, grid, crossings, macros, corners, mutants, exceptions, sdc, constrained, equiv, rtl, lvs with 25 of 25
items, goals and record); slack, clocks, electrical, parasitics, routing and drc failed, and gatesim, power and ir
could not build their bench, each on a row of signoff/pending, which the release bars count as failures. A whole
sign-off without the release bars has not completed on r14c (the one run was killed by the OOM killer beside the
first release run), so no `--record` was written from it and runs/signoff.csv still holds r14b's figures. No
`make signoff` from a clean checkout has reached the routed chip: r15 and r17 both stalled in the design repair
at global route, and r18 (bec41da), which passed it, was in its antenna rounds after detailed routing at this
landing. The RTL was
frozen at ccf5119; the one change since (0d5daed) removes the analog supply pads' logic ports. The die outline is 3240 x 3240 um with a 2520 um core (Lockyer-QBOX specification, section 11.1).

Closed:

- Specification, interface and integration documents in doc/, with the design review table; the release note of
  release 1.0 (doc/release.rst), built from r14c, whose release run ended with SIGNOFF FAIL (not signed off).
- Murphi models of the forwarding messages and the table pipeline (`make model`, 16 runs, runs/model.rst).
- RTL of all units; self-checking chip testbench with twelve runs. Coverage 98.8% of lines and 98.4% of branches,
  mutants 27 of 30 and 17 of 20, both in CI (runs/bench_coverage.rst, runs/bench_mutants.rst).
- Setup after routing in both modes at every corner (r14c +0.079 ns at the slow corner, func; r11 -0.861 ns).
- Hold after routing at the slow and typical corners in both modes (r14c), by the hold ECO on the routed database
  (flow/eco.tcl, now in the chain of `make`): the shift step repaired the egress SRAM data paths of both modes
  from -0.152 ns with 115 cells and routed clean, the func step added 6 clock-slew and 26 hold buffers.
- Antenna: no net over the ratio on r14c (r14b: fanout_phy_hold_5_net at 227.6 on Metal3).
- Density: the ring between each PHY and its keep-out edge carries Activ, GatPoly, Metal5, TopMetal1 and
  TopMetal2 fill, which the keep-out does not bar; on r14b's GDS the 5 AFil.g2 items went and 4 of 9 density items
  were left (runs/gds_finish.rst, section 9).
- Clock trees: trunk and H-tree to quadrant taps, cloned egress clock gates with their own trees, the tree builder
  below the taps; insertion 1.971 ns against 3.0 ns; shift-mode port skew within 1.2 ns.
- Routing on Metal2 to Metal5 with the router ending at no violation, the 16 serial lanes drawn and routed, the
  kit's seal ring and the own fill (runs/gds_finish.rst); on r14c the kit's main DRC deck found nothing beyond the
  density items below and lvs passed all 25 items (release run).
- The 16 lanes in the sealed GDS, each continuous from its PHY pin to one bond pad (`make check-lanes`), and no
  signal wiring on TopMetal1 or TopMetal2 (`make check-routing-layers`), both in `make own-checks`, each shown
  failing on a broken copy (runs/closure_checks.rst).
- The scan chain heads: in the func mode scan_in is bounded by set_max_delay with scan_en holding SCE at 0, which
  the placement check now asks for, with its reason (runs/closure_checks.rst).
- The final netlist's bench (24 items), power (370.0 mW) and core IR drop (0.79%), by the sign-off on a copy with
  the analog supply pad pins open (`make signoff-pads-open`, r14c); see the 'tool:' rows below.
- PHY analog straps on TopMetal2 from their own pads, with the project's drop, current-density and TopMetal2
  spacing checks (runs/analog_supply.rst); the own checks pass on r14c.
- Hand-off views (`make handoff`), built from r14c: sealed GDS, DEF, LEF abstract, Liberty models of both modes at
  three corners, netlists, SPEF, SDC, PHY views, pad-to-lead list held to the lead table, manifest, read-back
  (runs/handoff_checks.rst).

Open (each stands in signoff/pending with its figure):

- `make signoff` from a clean checkout. r17 is `make signoff` on a clean clone of 48e542b, whose floorplan puts the
  PHY keep-outs in the density band below the centre, since r15's band above it crowded the north SRAM column
  (port 2's egress nets routed round way 0: -5.51 ns at global route on r16). r17 placed at -0.07 ns and ended its
  tree step at +0.06 ns (hold +0.10 ns), against r15's -3.64 ns, and then stopped in global route with 6 gcells
  over capacity after 30 rounds. Resumed at global route with b30295d (100 rounds, overflow left to the detailed
  router), it routed with no overflow and read -2.48 ns before its repair, but the design repair made no progress
  for 45 minutes, as on r15 and r16. A stack of the process showed the global router rerouting the changed nets
  under each repeater that the repair puts on a long net; 112 nets of this floorplan have pins on both sides of a
  PHY, straight across it, where no wire may pass, and route to about 2 mm. r17 was stopped there. r18, a clean
  clone of bec41da, moves the buffers of such nets beyond the PHY's core-facing edge (flow/phy_shadow.tcl) and
  gives the design repair 5 congestion rounds: its global route read -1.91 ns before the repair and -0.23 ns
  (TNS -2.49 ns, hold -0.15 ns) after it, in 54 minutes (r14b at the same point: -0.17 ns); its first detailed
  route ended at 0 violations after 22 iterations, and its antenna rounds (30 nets over the ratio) were running when
  this commit landed. No clean run has yet reached the finished chip or its sign-off (runs/r17_run.rst).
- Hold at the fast corner: one endpoint, u_core/g_ring[0].u_table/age_now[2] to u_core/g_port[1].u_egress/age_q[2],
  misses by 0.0018 ns in both modes on r14c; the ECO's own extraction read it 0.02 ns better.
- Clock-pin slew at typical: 167.7 ps on 2 pins of u_core/g_port[1].u_egress (limit 150 ps; r14b 192.5 ps on 3);
  at the slow corner the worst clock pins read 287.1 ps, an SRAM clock pin the worst (scripts/clock_pin_slew.tcl).
- Electrical: u_phy1/rx0_d_o[3] drives 216.6 fF against 200 fF on r14c's (r10's) placement; the flow now places
  the receive capture cells beside the PHY pins, which no routed database has yet.
- drc: 4 density items on r14c (M2Fil.h and M3Fil.h in the two windows that hold most of a PHY, as on r14b's GDS
  with the same ring fill); the PHY's own GDS must carry about 9.4% Metal2 and 10.2% Metal3 (doc/integration.rst,
  section 8.1). The floorplans that split each keep-out between two windows (r15, r17) have no routed database.
- 'tool:' rows: the sign-off builds its gate-level model of sg13g2_IOPadAnalog from the kit's Liberty function
  "(pad)", which reads 'assign n = n' on each analog rail, so the final netlist's gatesim, power and ir do not
  build (`make signoff-pads-open` stands in); routing's top_layer counts the 23 signal ports on the bond pads'
  TopMetal2 (`make check-routing-layers` stands in); the 16 lane nets are extracted only in part because their
  bond-pad pin is joined inside the kit's cells, so the lane pins read 200 ns of slew (`make check-lanes` stands in).
- Release 1.0: its release run ended with SIGNOFF FAIL on the rows above (runs/r14c_release_excerpt.txt).
- Known weaknesses, found by review or by the models and not changed: an INSERTED way is never replaced before it
  expires, so a table holds about 512 crossings per expiry window; the 5-tick entry lifetime covers a partner copy's
  lap only for round trips up to 2.5 ticks (design review M3); two crossings that reach an egress in reset in the
  same cycle count one drop; the chip bench tests the built DESC_DEPTH (4) only; six mutants survive
  (runs/bench_mutants.rst); between a test-mode shift and the following reset the bench does not judge the
  transmit outputs, which carry scan state (doc/interface.rst, section 2.3); two root buffers of the transmit trees
  (clkbuf_0 of g_port[0] and g_port[2]) drive no load once tx_clk_i moves to a leaf. In the current flow's
  floorplan (PHYs at y 1171.8 um) the longest lane is 646.1 um (426.9 um on r14), and after placement 12 nets with
  no buffer still join cells on both sides of a PHY (1 after the tree), which global routing takes round the PHY.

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
17.5, early run 3.3, scan shift 2.6) beside a flow run; later commits change only documents and run records.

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
