# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r30](runs/r30_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the figure of
run r30, the newest clean run: `make signoff FLOW_CORES=12` on a clean clone of 2f661cf, fast-forwarded to 198e614
before any stage read a changed file, so every stage ran the files of 198e614; an empty build folder, synthesis to
the sealed GDS, the whole sign-off with `--record` (runs/signoff.csv), `make signoff-pads-open` and the own checks,
with no hand step (runs/r30_run.rst). r28 (ff93058, runs/r28_run.rst) is the clean run before the held-net repair
and the antenna diodes. Release 1.0 is the older r14c database (release 1.0 note), which neither replaces, since
none is signed off. Figures from the project's own scripts say so. The chip is one flat level, so its flat timing is
the sign-off's own timing of that level.

| Target | Limit | Measured (r30, 198e614, unless named) | r28 (ff93058) |
|---|---|---|---|
| Setup, slow corner, clk_core and the PHY clocks, 5% OCV, 250 ps uncertainty | WNS >= 0 | +0.0905 ns in the func mode at the slow corner (egress 3 slot_queued[3] to cross_reserve[9]); met; shift mode +3.5735 ns; typical (+2.3667 ns) and fast (+3.0689 ns) corners met | +0.1695 ns |
| Setup at placement | within about 5% of 8.333 ns | not read on r30 | -0.07 ns (TNS -0.81 ns) |
| Hold, slow, typical and fast corners, func | >= 0 | +0.2514, +0.1554 and +0.0982 ns; met | +0.1012 ns at fast |
| Hold, shift mode | >= 0 | +0.1408, +0.1553 and +0.0939 ns; met | +0.0738 ns at fast |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.963 ns (own check, OpenRCX, slow); register skew 0.701 ns | 1.963 ns |
| Clock-pin slew, every clock pin with the SRAMs' | <= 150 ps | 82.703 ps at the typical corner (the sign-off's clocks check); the own script at every corner was not run on r30 | 85.954 ps |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | 11 |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | 100 |
| Starting utilization | 53% | 57.5% final (own check); 53.0% after placement on r08 | 57.3% final |
| Static IR drop, core rails | <= 3% | 0.833% (10 mV) on VDD, 0.709% on VSS, at 378.68 mW (the sign-off's power and ir on the copy with the analog supply pad pins open, `make signoff-pads-open`) | 0.832% |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 8.85 mV avss, 6.16 mV avdd, current density 0.469 of the limit, and no TopMetal2 short (own check) | the same |
| Die area (locked goal at the RTL freeze outline) | <= 10,497,600 um2 | 10,497,600 um2 (3240 x 3240 um) | the same |
| Size, logic cells (the locked ceiling is 162,000, twice the corrected planned size) | the specification's estimate of about 31,000 cells, corrected to about 81,000 at the first synthesis | 80,844 logic cells without buffers and ties (sign-off), 16,157 flops, at DESC_DEPTH 4, the smallest accepted depth | 80,844 |
| Antenna ratio in the sealed GDS, SRAM metal and gates included (`make check-antenna-gds`) | < 200 (the kit's Ant.b) | **missed**: 6 gates at 260.1, 220.1 and 200.2 (see Open) | not run |

## Status

The design is **not signed off**. No run has given SIGNOFF PASS. r30 ended with **SIGNOFF OPEN** (runs/r30_run.rst,
runs/r30_signoff_excerpt.txt): 23 checks passed, and gatesim, routing, power, ir, parasitics and electrical are open
only on their 'tool:' rows. slack passed 39 of 39, drc 3 of 3, lvs 25 of 25, antenna 1 of 1 (check_antennas), and
electrical's slew rows hold only the 16 lane pins of their 'tool:' reason. The pads-open run passed 24, 5 and 6
items. Seven of the eight own checks passed; `make check-antenna-gds` failed (see Open). The RTL was frozen at
ccf5119 and later mended at 0d5daed, e4792dd, 8b91ae0 and cc9a777 (below). The die outline is 3240 x 3240 um with a
2520 um core (Lockyer-QBOX specification, section 11.1).

Closed:

- `make signoff` from a clean checkout reaches the sealed GDS, the whole sign-off with `--record`, the pads-open run
  and the own checks with no hand step (r30: 3 h 06 min to the sealed GDS at 12 threads; r28 3 h 50 min).
- Setup and hold in both modes at every corner on r30 (setup +0.0905 ns func slow, hold +0.0939 ns shift fast), by
  the rebuffer chain removal at global route, the ECO's design and setup repair in its func step, a second ECO pass
  of the hold kind and up to two setup passes with a 0.2 ns margin at the end of the ECO chain (flow/flow.mk).
- Pin slew and capacitance: on r30 no pin is over its Liberty limit but the 16 lane pins of the 'tool:' rows. The
  test-mode pad's u_pad_test_mode/p2c (1.279 ns against 1.2 ns on r28), on a net that the case analysis holds
  constant, is repaired by the ECO's held-net repair (flow/held_nets.tcl, `make check-held-nets`).
- Density: drc passes 3 of 3 on r30 and r28, with the fourth fill (Metal3 gap fill kept 0.43 um from other Metal3,
  integration notes, section 8.1).
- Output load: the ECO sizes up each driver still above Liberty's capacitance limit less 10% at the slow corner
  (flow/cap_drivers.tcl).
- Clock-pin slew at every clock pin, SRAM clock pins included (sign-off clocks check, 82.703 ps at the typical
  corner on r30); shift-mode port skew 0.5918 ns against 1.2 ns on r30, with the scan legs balanced after the tree.
- Analog straps: no TopMetal2 short (the own check and the sign-off's routing check), and lvs passes 25 of 25.
- Clock fanout: the SPI tree's root is split into two buffers of 8; the sign-off's fanout passes.
- PHY output load: no PHY pin over its Liberty's 200 fF.
- Antenna diodes beside every SRAM and PHY pin and every cell input they drive (flow/macro_diodes.tcl, `make
  check-macro-diodes`); on r30 the sign-off's antenna item (check_antennas) finds no net over the ratio. The GDS
  check that also reads the SRAMs' own metal and gates does not pass yet (Open).
- Specification, interface and integration documents in doc/, with the design review table; the release note of
  release 1.0 (the release 1.0 note), built from r14c, whose release run ended with SIGNOFF FAIL (not signed off).
- Murphi models of the forwarding messages and the table pipeline (`make model`, 16 runs, runs/model.rst).
- Four RTL faults mended at e4792dd, 8b91ae0 and cc9a777, each with a test that fails on the RTL before it and
  passes on it: a tagged frame of 17 to 19 bytes is passed and not crossed (bench run cases, "tagged runts"); a
  crossing held 8 or 9 ticks behind own frames is dropped as stale (cases, "crossing held 8 ticks"); every input
  that the tables and the counters take from a port is masked by port_in_reset (`make late-clear`: 163 resets
  held, 38,737 edges checked, 53 of them with the port active); a lookup that waits inside a table for its slot
  when its port enters reset is dropped and never granted (bench run resets, "reset while a lookup waits").
- RTL of all units; self-checking chip testbench with twelve runs. Coverage 98.8% of lines and 98.4% of branches,
  mutants 26 of 30 and 17 of 20 (on 6aefd3b: 1660 of 1680 lines, 685 of 696 branches, seven survivors), both in CI
  (runs/bench_coverage.rst, runs/bench_mutants.rst).
- Clock trees: trunk and H-tree to quadrant taps, cloned egress clock gates with their own trees, the tree builder
  below the taps; insertion 1.963 ns against 3.0 ns on r30.
- Routing on Metal2 to Metal5 with the router and each ECO step ending at no violation, the 16 serial lanes drawn
  and routed, the kit's seal ring and the own fill (runs/gds_finish.rst).
- The 16 lanes in the sealed GDS, each continuous from its PHY pin to one bond pad (`make check-lanes`), and no
  signal wiring on TopMetal1 or TopMetal2 (`make check-routing-layers`), both passing on r30, each shown failing on
  a broken copy (runs/closure_checks.rst).
- The scan chain heads: in the func mode scan_in is bounded by set_max_delay with scan_en holding SCE at 0, which
  the placement check asks for, with its reason (runs/closure_checks.rst).
- The final netlist's bench (24 items), power (378.68 mW) and core IR drop (0.833%), by the sign-off on a copy with
  the analog supply pad pins open (`make signoff-pads-open`, r30); see the 'tool:' rows below.
- Hand-off views (`make handoff`), built from r14c (runs/handoff_checks.rst); not rebuilt from r20 to r30.

Open (the 'tool:' rows stand in signoff/pending with their figures and causes):

- Antenna ratios in the sealed GDS, a miss. The sign-off's antenna item reads check_antennas, which sees neither
  the metal nor the gates inside an SRAM and counts a driver on layers below the one that joins it, so it passes.
  `make check-antenna-gds` runs the kit's antenna deck on the sealed GDS with each diffusion counted only from the
  layer that joins it (scripts/check_antenna_gds.py); it fails on a small layout without a diode and passes with
  one (`make check-antenna-gds-test`, in CI). On r30 it fails with 6 gates, Ant.b from Metal3 up
  (runs/r30_antenna_gds_excerpt.txt): four in the ring-1 status SRAM under its A_ADDR / A_BIST_ADDR pins, at 260.1
  and 220.1 against 200, where A_ADDR[5] has no diode on its net and the diodes of A_ADDR[2] to [4] were legalized
  134 to 146 um away, in the crowded rows between that SRAM's halo and way 0's; and two in the flop
  u_core/g_port[0].u_tx/shift[61] at 200.2, on a core net with no SRAM or PHY, which the diode step does not
  cover. No ECO for these was written; the next step is to give the diodes beside the SRAM pins their sites before
  the cells are placed, and to add diodes beside the gates that the GDS check lists, as a scripted ECO on the
  routed database. The layouts before r30 (r28 and earlier) were not checked with it.
- 'tool:' rows, open in the same way on r30, r28, r27, r26, r24 and r23 with signoff 1.6d: the sign-off builds its
  gate-level model of sg13g2_IOPadAnalog from the kit's Liberty function "(pad)", which reads 'assign n = n' on each
  analog rail, so the final netlist's gatesim, power and ir do not build (`make signoff-pads-open` stands in,
  passing on r30); routing's top_layer counts the signal ports on the bond pads' TopMetal2 (`make
  check-routing-layers` stands in, passing on r30); the 16 lane nets are extracted only in part because their
  bond-pad pin is joined inside the kit's cells, so the lane pins read 200 ns of slew (`make check-lanes` stands
  in, passing on r30).
- Release 1.0 (r14c): its release run ended with SIGNOFF FAIL on its rows (runs/r14c_release_excerpt.txt); no
  release is built from r20 to r30. A release run allows nothing open, so it would not pass on r30 either.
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
- Weaknesses of the diode step: a pin whose core driver lies within 80 um counts as protected without a diode of
  its own (1813 pins on r30, mostly tie cells beside tied SRAM pins); the legalizer may move a diode beyond reach
  (150 pins after the last ECO step on r30), and each ECO step then removes it and adds another, whose nets are
  routed again.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off groups lock, design, bench, mutants and coverage, the PHY arc check, the held-net check (`make
check-held-nets`), the diode step on a small netlist (`make check-macro-diodes`), the GDS antenna check on a layout
that must fail and one that must pass (`make check-antenna-gds-test`), the four-state reset simulation (`make
xcheck`), the late port clear simulation (`make late-clear`), the flow through placement without the setup repair
(`make place PLACE_REPAIR=0`) with its checks, `signoff run --early` on the placed database, the floorplan check
(`make check-floorplan`) and the scan shift simulation. The last full run measured here was on a clean clone of
852d3b9, 9 of 9 steps in 33.5 minutes (function group 7.6, late clear 2.3, placement 17.6, early run 3.2, scan shift
2.3) at 3 flow threads beside a flow run. The two steps added since were run alone on 198e614 and 2f20ede (a few
seconds each); CI of the landed commit is the check of the whole set.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off groups lock, design and bench on the RTL |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | flow stages into build/flow; `make cts` ends with the shift-mode repair (flow/shift_repair.tcl) |
| `make eco` | timing ECO on the routed database (flow/eco.tcl): first the removal of rebuffer chain links with a reroute of the merged nets, then shift then func mode, against OpenRCX parasitics at three corners: hold in both, and in the func mode clock-pin slew, design and setup repair before the hold repair (`ECO_KIND=hold` leaves out the chain removal, the design and the setup repair); in the chain of `make finish`, followed by a second pass of the hold kind and then, while the func step's own extraction reads setup below zero, up to two passes of the full kind with a 0.2 ns setup margin (`make eco-setup`); the func step's design repair is run a second time with the case analysis lifted, for the nets that it holds constant (flow/held_nets.tcl) |
| `make gds` | final GDS with the kit's seal ring and the fill (build/flow/.../6_final_sealed.gds) |
| `make handoff` | hand-off set in build/handoff: sealed GDS, DEF, LEF abstract, Liberty models of both modes at three corners, netlists, SPEF per corner, one SDC per mode, PHY views, pad-to-lead list with its check, SHA-256 manifest, read-back (`make handoff-files FLOW_RESULTS=...` on an existing result) |
| `make signoff-pads-open` | the sign-off's gatesim, power and ir on a copy of the final database with the analog supply pad pins open (scripts/open_analog_pads.tcl) |
| `make own-checks` | clock tree, analog drop and density, TopMetal2 spacing, lanes in the sealed GDS (`check-lanes`), no signal wiring on TopMetal1 or TopMetal2 (`check-routing-layers`), antenna ratios in the sealed GDS (`check-antenna-gds`, about 35 minutes), scan shift, four-state check, late port clear |
| `make check-macro-diodes`, `make check-antenna-gds-test` | the diode step on a small netlist; the GDS antenna check on two small layouts from the kit's cells |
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
| flow/ | ORFS configuration and the project's hooks: pad ring, floorplan, macros, power grid and analog straps, placement repair, clock trunk and trees, antenna diodes beside the SRAM and PHY pins, routing, timing ECO; flow/unused/ holds the ECO's pad buffer of e8ed268, which runs at that commit and is outside the build and CI |
| signoff/ | sign-off configuration, locked limits, open items |
| model/ | Murphi models |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table (runs.csv), run records and the layout pictures |
| scripts/ | CI script, own checks, PHY view and GDS generators, GDS finishing |
| tests/ | test inputs written by the project (cases/), the late port clear checker and its cell models (late_clear/), the small placed netlists of the held-net check (held_nets/) and of the diode step (macro_diodes/) |
