# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r11](runs/qbox_chip_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the latest
measured figure, the run that made it and the commit of its inputs. Run r11 is the third full pass: from the r10
placement (the RTL of 0d5daed, the frozen RTL with the analog supply pads' logic ports removed) through the flow of
fa9912e with the lane hook of 286a889 to the sealed, filled GDS, then the whole sign-off with the configuration of
014cf41 (build/signoff_r11, every check ran to its end, drc included) and the project's own checks
(runs/r11_route.rst, with an excerpt of the sign-off log in runs/r11_signoff_excerpt.txt). The chip is one flat level, so its flat timing is the sign-off's own timing of that level.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, clk_core and the PHY clocks, 5% OCV, 250 ps uncertainty | WNS >= 0 | -0.861 ns (644 endpoints, TNS -135 ns); not met | r11, fa9912e |
| Setup at placement | within about 5% of 8.333 ns | -0.04 ns (TNS -0.54 ns) | r10 placement, 0d5daed |
| Hold, slow, typical and fast corners, func | >= 0 | -0.043, -0.028 and -0.028 ns (2, 4 and 11 endpoints); not met | r11, fa9912e |
| Hold, shift mode | >= 0 | -0.043, -0.028 and -0.047 ns (3, 5 and 16 endpoints); not met; recovery met | r11, fa9912e |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.971 ns (own check, OpenRCX, slow) | r11, fa9912e |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | r11 sign-off bench |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | r11 sign-off bench |
| Starting utilization | 53% | 53.0% after placement; 56.2% final | r08, r11 |
| Static IR drop, core rails | <= 3% | 0.78% on VDD and on VSS (sign-off ir, whose log reads 172 mW on VDD; the power figure is 368.8 mW) | r11, fa9912e |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 9.56 mV (0.80%) avss, 4.45 mV avdd; current density 0.33 of the limit (own check) | r11, fa9912e |
| Planned size | about 31,000 cells | 80,858 logic cells without ABC buffers, 16,157 flops, DESC_DEPTH 4 | r08, ccf5119 |

## Status

The design is **not signed off**. The whole sign-off of r11 ended with SIGNOFF FAIL: 18 checks passed; power and ir
passed their items but failed on their pending rows, which described r10 and have been removed since; record failed,
since that run was made without `--record` and runs/signoff.csv holds no figures yet; the rest stand in
signoff/pending with their r11 figures. Passed: lock, design, size, placement, bench, structure, coverage, grid,
crossings, macros, corners, exceptions, sdc, constrained, mutants, equiv, rtl and goals, and the items of power and
ir. Open: slack, antenna, parasitics, electrical, clocks, gatesim, routing, lvs and drc (see below). The RTL was
frozen at ccf5119; the one change since (0d5daed) removes the analog supply pads' logic ports, as the r09 sign-off
called for. The die outline that the frozen synthesis gives is 3240 x 3240 um with a 2520 um core (Lockyer-QBOX
specification, section 11.1).

Closed:

- Specification, interface and integration documents in doc/, with the design review table.
- Murphi models of the forwarding messages and the table pipeline (`make model`, 16 runs, runs/model.rst).
- RTL of all units; self-checking chip testbench with twelve runs. Coverage 98.8% of lines and 98.4% of branches,
  mutants 27 of 30 and 17 of 20, both in CI (runs/bench_coverage.rst, runs/bench_mutants.rst).
- Placement within 1% of the period with scan, clock gates and OCV in (r08 to r10).
- Clock trees: trunk and H-tree to quadrant taps, cloned egress clock gates with their own trees, the tree builder
  below the taps; insertion 1.971 ns against 3.0 ns (runs/r07_clock_tree.rst, runs/r11_route.rst).
- Routing on Metal2 to Metal5 with the router ending at no violation, the 16 serial lanes drawn from the PHY pins
  to their pads and routed, fill cells without decaps, the kit's seal ring, metal and front-end fill outside the
  PHY keep-outs, and the sealed GDS. The kit's main DRC deck (front end, back end, wells) found nothing on r11.
- Every clock-domain crossing of both modes listed under [[crossing]] (crossings passes); the final netlist is
  equal to the synthesized one (equiv) and to the RTL (rtl).
- Core IR drop 0.78% and power from the final netlist's workload (sign-off power and ir items, r11).
- PHY analog straps on TopMetal2 from their own pads, with the project's drop, current-density and TopMetal2
  spacing checks (runs/analog_supply.rst).
- The project's own checks, all passing on r11: clock tree, analog drop and density, TopMetal2 spacing and shorts,
  scan shift through all four chains (28 lockup latches) and the four-state reset simulation. `make own-checks`
  runs them.
- A hand-off set (`make handoff`): sealed GDS, final netlist, DEF and SPEF, both modes' constraints and the PHY
  views, with a SHA-256 manifest.

Open (each stands in signoff/pending with its figure):

- Setup after routing, -0.861 ns: the worst path, from a transmit launch register into u_phy2/tx0_d_i, passes an
  sg13g2_nor2b_1 at 214 fF and 2.7 ns of slew, and its register is clocked 1.6 ns after the PHY's tx_clk_i; the
  rest are flop outputs and drive-1 gates on long routed nets, which the repair at global route had met with
  global-route parasitics. Hold misses by up to 0.047 ns at the egress SRAM data pins and a few registers.
- The timing ECO on the routed database (flow/eco.tcl, `make eco`, not in the chain of `make`) is not working yet.
  Its extraction gives the sign-off's own figures (r10, r11). After it learnt to extract in a session of its own
  (the router had read back wires that the extraction reordered: DRT-1010 on r10, 250,583 violations on r11), its
  run on the r11 database (r12, no sign-off) repaired shift hold (29 buffers) and routed clean, but its func repair
  timed the nets that it created by wire-load models (EST-0027), and routed setup came out at -1.45 ns against
  r11's -0.86 ns (runs/r11_route.rst, section 7). r12 is not used.
- One antenna net (ratio 200.43 against 200 on Metal2).
- The 16 lanes are extracted in part: no wire reaches the bond pad's pin on each lane net, which the kit's cells
  join to the pad pin inside the cells; the lane pins then read 200 ns of slew (electrical).
- Electrical: 83 pins over 300 fF and slews over the limit on long nets of drive-1 gates (slow corner).
- Clocks: clock-pin slew 315 ps at typical on nine transmit-tree pins at the end of a 1.4 mm leaf wire, and a
  shift-mode port skew of 1.574 ns at the receive capture registers, whose scan legs keep four delay cells.
- gatesim: the final netlist's bench now builds and passes 23 of 24 items; test=spi fails from every start, with
  short frames on three ports just after its scan shift in test mode and before the chip reset that follows. The
  synthesized netlist has no scan chains and passes. The cause is not yet found (the bench's clearing of the
  transmit log against that reset, or state that the shift leaves).
- routing and lvs: the final netlist leaves the analog supply pads' pins open, so that the sign-off's gate-level
  model of sg13g2_IOPadAnalog builds (two pad pins on one rail made it loop on itself, and gatesim, power and ir
  did not build on r10); routing counts 8 shorts and lvs 4 where the straps join those pins by metal.
- drc: 68 items of the kit's density rules: Metal2 to Metal4 under 25% in 800 um windows across the core and
  Metal2 under its 35% global density, where the project's metal fill (scripts/finish_gds.py) is too sparse, and
  Activ, Metal1 and Metal5 in the windows that hold a PHY area (no fill there, and the abstract PHY GDS holds only
  pins; the analog team's GDS must carry its own fill, doc/integration.rst, section 4). The kit's extra rules are
  left out (decks.extra_rules = false, as the release bar does for over 10,000 cells): their general partition ran
  flat on one thread for over 2 h 20 min on r10 without ending, and again for 1 h 29 min before it was stopped; their
  latch-up and metal partitions found nothing on r10.
- routing counts the 23 signal ports on the bond pads' TopMetal2 as nets above Metal5. This stands in a 'tool:'
  row; the project's floorplan check found no signal wire on TopMetal1 or TopMetal2 on the r09 and r10 final
  databases.
- The chain-head SCD pins fed by scan_in have no clocked path in the func mode (check_place/scan_chain_heads).
- Known weaknesses, found by review or by the models and not changed: an INSERTED way is never replaced before it
  expires, so a table holds about 512 crossings per expiry window; the 5-tick entry lifetime covers a partner copy's
  lap only for round trips up to 2.5 ticks (design review M3); two crossings that reach an egress in reset in the
  same cycle count one drop; the chip bench tests the built DESC_DEPTH (4) only; six mutants survive
  (runs/bench_mutants.rst).
- The locked planned size (62,000 cells) differs from the specification's estimate of about 31,000 cells.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off groups lock, design, bench, mutants and coverage, the PHY arc check, the four-state reset
simulation (`make xcheck`), the flow through placement without the setup repair (`make place PLACE_REPAIR=0`) with
its checks, `signoff run --early` on the placed database, the floorplan check (`make check-floorplan`) and the scan
shift simulation. It passed on a clean clone of c5e226d in 27 minutes (function group 6.9, placement 14.7, early
run 2.8, scan shift 2.0), run with 4 flow threads at low priority beside a flow run on the 15-core machine; with the
machine to itself and 8 threads it took 28 minutes (7eb1c81). Later commits change only documents, run records and
signoff/pending.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off groups lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into build/flow; `make cts` ends with the shift-mode repair (flow/shift_repair.tcl) |
| `make eco BUILD=...` | timing ECO on a routed database (flow/eco.tcl), shift then func; by hand, not in the chain |
| `make gds` | final GDS with the kit's seal ring and the fill (build/flow/.../6_final_sealed.gds) |
| `make handoff` | hand-off set in build/handoff: sealed GDS, final netlist, DEF, SPEF, SDC, PHY views, SHA-256 manifest |
| `make own-checks` | clock tree, analog drop and density, TopMetal2 spacing, scan shift, four-state check |
| `make signoff` | everything from a clean checkout to the sealed GDS, then the whole sign-off and the own checks (hours) |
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
