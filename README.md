# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r10](runs/qbox_chip_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the latest
measured figure, the run that made it and the commit of its inputs. Run r10 is the second full pass: the RTL of
0d5daed (the frozen RTL with the analog supply pads' logic ports removed) through the flow of 0d5daed, with the lane hook's
bond-pad change committed beside the r10 record, to the sealed, filled GDS, then the whole sign-off and the project's own checks
(runs/r10_route.rst, with an excerpt of the sign-off log in runs/r10_signoff_excerpt.txt). The chip is one flat level, so its flat timing is the sign-off's own timing of that level.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, slow corner, clk_core, 5% OCV, 250 ps uncertainty | WNS >= 0 | -1.309 ns on D pins (2,166 endpoints), -3.540 ns on one scan_in path; not met | r10, 0d5daed |
| Setup at placement | within about 5% of 8.333 ns | -0.04 ns (TNS -0.54 ns) | r10 placement, 0d5daed |
| Hold, slow, typical and fast corners, func | >= 0 | -0.156, -0.131 and -0.102 ns (4, 8 and 22 endpoints); not met | r10, 0d5daed |
| Hold and recovery, shift mode | >= 0 | hold -0.482 ns (122 endpoints, slow), recovery met; not met | r10, 0d5daed |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.971 ns (own check, OpenRCX, slow) | r10, 0d5daed |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | r10 sign-off bench |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | r10 sign-off bench |
| Starting utilization | 53% | 53.0% after placement; 56.5% final | r08, r10 |
| Static IR drop, core rails | <= 3% | not measured by the sign-off (its ir check could not build the final netlist's bench, see Status); the flow's own estimate read 1.24% on VDD and 1.47% on VSS | r10 |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 9.56 mV (0.80%) avss, 4.45 mV avdd; current density 0.33 of the limit | r10, own check |
| Planned size | about 31,000 cells | 80,858 logic cells without ABC buffers, 16,157 flops, DESC_DEPTH 4 | r08, ccf5119 |

## Status

The design is **not signed off**. The whole sign-off of r10 (build/signoff_r10) was still running its drc when this
README was written; every other check had ended, and each miss stands in signoff/pending with its figure and cause.
Passed: lock, design, placement, size, structure, bench, grid, coverage, crossings, macros, corners, sdc, exceptions,
constrained, mutants, equiv and rtl. Open: antenna, parasitics, electrical, slack, power, ir, gatesim, clocks,
routing and lvs (see below); drc has no verdict yet, and what its finished decks found stands in a pending row. The RTL was frozen at ccf5119; the
one change since (0d5daed) removes the analog supply pads' logic ports, as the r09 sign-off called for. The die
outline that the frozen synthesis gives is 3240 x 3240 um with a 2520 um core (Lockyer-QBOX specification,
section 11.1).

Closed:

- Specification, interface and integration documents in doc/, with the design review table.
- Murphi models of the forwarding messages and the table pipeline (`make model`, 16 runs, runs/model.rst).
- RTL of all units; self-checking chip testbench with twelve runs. Coverage 98.8% of lines and 98.4% of branches,
  mutants 27 of 30 and 17 of 20, both in CI (runs/bench_coverage.rst, runs/bench_mutants.rst).
- Placement within 1% of the period with scan, clock gates and OCV in (r08 to r10).
- Clock trees: trunk and H-tree to quadrant taps, cloned egress clock gates with their own trees, the tree builder
  below the taps; insertion 1.971 ns against 3.0 ns (runs/r07_clock_tree.rst, runs/r10_route.rst).
- Routing on Metal2 to Metal5 with the router ending at no violation, the 16 serial lanes drawn from the PHY pins
  to their pads and routed (no open net at sign-off), fill cells without decaps, the kit's seal ring, metal and
  front-end fill outside the PHY keep-outs, and the sealed GDS.
- Every clock-domain crossing of both modes listed under [[crossing]] (crossings passes); the final netlist is
  equal to the synthesized one (equiv) and to the RTL (rtl).
- PHY analog straps on TopMetal2 from their own pads, with the project's drop, current-density and TopMetal2
  spacing checks (runs/analog_supply.rst).
- The project's own checks, all passing on r10: clock tree, analog drop and density, TopMetal2 spacing and shorts,
  scan shift through all four chains (28 lockup latches) and the four-state reset simulation. `make own-checks`
  runs them.
- A hand-off set (`make handoff`): sealed GDS, final netlist, DEF and SPEF, both modes' constraints and the PHY
  views, with a SHA-256 manifest.

Open (each stands in signoff/pending with its figure):

- Setup after routing: drive-1 gates on long routed nets that the repair at the tree stage saw with placement
  parasitics (a sg13g2_nor3_1 at 187 fF and 3.6 ns of slew, 2,166 D pins to -1.31 ns); and the chain head behind
  a transmit mux, whose scan clock the four delay cells of r10 made 2.8 ns late in the shift mode, so that its shift
  hold delay broke the func mode's 8 ns bound on scan_in (-3.54 ns). Func hold misses at the egress SRAM data pins
  by up to 0.16 ns, shift hold by up to 0.48 ns.
- One antenna net (ratio 335 against 200 on Metal3).
- On r10 the lanes' extraction was partial, since their port pins lay on the bond pads beyond the pad cells, and
  the flow took the bond pads' pins off the lane nets, because OpenRCX stops on a routed net whose port pin lies
  inside one of its instance pins; routing and lvs counted that as 16 shorts to unconnected pins. The lane hook
  (286a889) now puts each lane port's pin on the lane's own Metal3 at the pad edge and keeps the bond pads on the
  nets. Run on the r10 routed database, OpenRCX then joins port, PHY pin and pad pin of every lane, and the
  sign-off's routing check on that database found no lane short and 23 ports above Metal5 in place of 39; its
  parasitics check still counts the 16 lanes partial, since each lane's bond-pad pin is reached by no wire. The
  analog supply pads' pins, which r11 leaves open in the final netlist for gatesim's sake, showed there as 8
  shorts to unconnected pins, the trade-off against gatesim, power and ir. No full pass has used the hook yet.
- The final netlist joins each rail's two analog supply pad pins on one net, on which the sign-off's gate-level
  model of sg13g2_IOPadAnalog loops, so gatesim on the final netlist, power and ir did not build; the core IR drop
  is therefore not measured by the sign-off.
- Electrical: 105 pins over 300 fF and slews up to 4.4 ns on long nets; the lane pins' slew read 200 ns without
  an input transition on the lane ports.
- Clocks: clock-pin slew 344 ps at typical on ten transmit-tree pins, and the shift-mode port skew of the transmit
  registers (2.78 ns).
- lvs passes 24 of 25 items; its miss is the same 16 bond-pad pins, which it counts as shorts to unconnected pins.
- drc of r10 had not ended at this landing. Its finished decks found: the global Metal2 density under the kit's
  35% (M2.j) and 800 um windows under 25% coverage on Metal1 to Metal5 and Activ (MnFil.h, AFil.g2), where the PHY
  areas carry no fill and the abstract PHY GDS only pins (the analog team's GDS must carry its own fill,
  doc/integration.rst, section 4), and 1,120 items of the recommended rule Pad.fR at the kit's pad cells. Whether
  the sign-off counts the recommended items is not known yet.
- routing counts the 39 signal ports on the bond pads' TopMetal2 as nets above Metal5. This stands in a 'tool:'
  row, tried again with signoff 1.6d on r10 with the same result; the project's floorplan check, run on the r10
  final database, found no signal wire on TopMetal1 or TopMetal2.
- The chain-head SCD pins fed by scan_in have no clocked path in the func mode (check_place/scan_chain_heads).
- Run r11, started from the r10 placement with fixes for the first four items above (no delay cells on the
  transmit scan legs, ORFS's design and timing repair with global-route parasitics, the analog supply pad pins left
  open in the final netlist, a transition on the lane ports), was not finished when this landing was made. Its
  repair at global route reached setup +0.002 ns and hold +0.051 ns with global-route parasitics (157 buffers,
  347 resized cells, 44 hold buffers, 34 minutes); detailed routing was running. Its figures are not in the
  table above.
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
shift simulation. It passed on a clean clone of fa9912e in 33 minutes (function group 11, placement 16, early run
3.2, scan shift 2.3), run with 4 flow threads at low priority beside a sign-off run and a flow run on the 15-core
machine; with the machine to itself and 8 threads it took 28 minutes (7eb1c81). Later commits change only the lane
hook of the routing stage (which CI does not reach), documents, run records and signoff/pending.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off groups lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into build/flow; `make cts` ends with the shift-mode repair (flow/shift_repair.tcl) |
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
