# Lockyer-QBOX

The Lockyer-QBOX is an HSR QuadBox: it couples two 1 Gb/s HSR rings of a substation network. Each ring enters through a
dual-lane 1000BASE-X PHY hard macro (`phy_1000bx`, ring 1 on the west edge, ring 2 on the east edge). Frames pass
unchanged along their own ring, and the first copy of each frame pair is also sent into both ports of the other ring,
decided by a two-way duplicate table of 256 sets for each ring. An SPI slave holds the configuration and the counters.
The chip is `qbox_chip`, one flat level in IHP SG13G2 at 120 MHz, with ten SRAMs, two PHY macros and 71 pads in an
80-lead QFP, on a 3240 x 3240 um die.

![Sealed GDS of qbox_chip, run r32](runs/r32_route.png)

## Targets and measured results

The table gives each target of the Lockyer-QBOX implementation specification (section Targets) with the figure of
run r32, the newest clean run: `make signoff FLOW_CORES=14` on a clean clone of a27f057 with an empty build folder,
synthesis to the sealed GDS, the whole sign-off with `--record` (runs/signoff.csv), `make signoff-pads-open` and the
own checks, with no hand step (runs/r32_run.rst). r30 (198e614, runs/r30_run.rst) is the clean run before the fixed
diodes beside the block pins. Release 1.0 is the older r14c database (release 1.0 note), which neither replaces,
since none is signed off. Figures from the project's own scripts say so. The chip is one flat level, so its flat
timing is the sign-off's own timing of that level. The flow of HEAD differs from a27f057 in three changes made after
r32 and not yet laid out in a full run (Status).

| Target | Limit | Measured (r32, a27f057, unless named) | r30 (198e614) |
|---|---|---|---|
| Setup, slow corner, clk_core and the PHY clocks, 5% OCV, 250 ps uncertainty | WNS >= 0 | +0.0315 ns in the func mode at the slow corner (ring-0 table dq_key_q[0][99] to key_addr_q[13]); met; shift mode +1.1224 ns; typical (+2.0155 ns) and fast (+2.9260 ns) corners met | +0.0905 ns |
| Setup at placement | within about 5% of 8.333 ns | not read on r32 | not read |
| Hold, slow, typical and fast corners, func | >= 0 | +0.1631, +0.1512 and +0.0949 ns; met | +0.0982 ns at fast |
| Hold, shift mode | >= 0 | +0.2460, +0.1511 and +0.0760 ns; met | +0.0939 ns at fast |
| Core clock insertion from u_phy1/clk_core_o | <= 3.0 ns | 1.966 ns (own check, OpenRCX, slow); register skew 0.700 ns | 1.963 ns |
| Clock-pin slew, every clock pin with the SRAMs' | <= 150 ps | 94.006 ps at the typical corner (the sign-off's clocks check); the own script at every corner was not run on r32 | 82.703 ps |
| Cross-ring latency (bench figure cross_latency_cycles) | <= 12 core cycles | 11 | 11 |
| Line rate, minimum frames on all four ports (bench figure line_rate_pct) | 100% | 100 | 100 |
| Starting utilization | 53% | 57.6% final (own check); 53.0% after placement on r08 | 57.5% final |
| Static IR drop, core rails | <= 3% | 0.825% (9.90 mV) at 378.04 mW (the sign-off's power and ir on the copy with the analog supply pad pins open, `make signoff-pads-open`) | 0.833% |
| Static IR drop, PHY analog rails, pad to macro pin | <= 2%, straps within DC EM limits | 8.85 mV avss, 6.16 mV avdd, current density 0.469 of the limit, and no TopMetal2 short (own check) | the same |
| Die area (locked goal at the RTL freeze outline) | <= 10,497,600 um2 | 10,497,600 um2 (3240 x 3240 um) | the same |
| Size, logic cells (the locked ceiling is 162,000, twice the corrected planned size) | the specification's estimate of about 31,000 cells, corrected to about 81,000 at the first synthesis | 80,844 logic cells without buffers and ties (sign-off), 16,157 flops, at DESC_DEPTH 4, the smallest accepted depth | 80,844 |
| Antenna ratio in the sealed GDS, SRAM metal and gates included (`make check-antenna-gds`) | <= 200 (the kit's Ant.b) | no item: met | **missed**: 6 gates at 260.1, 220.1 and 200.2 |

## Status

The design is **not signed off**. No run has given SIGNOFF PASS. r32 ended with **SIGNOFF FAIL** (runs/r32_run.rst,
runs/r32_signoff_excerpt.txt): 21 checks passed; crossings and electrical failed (see Open); gatesim, routing,
power, ir and parasitics are open only on their 'tool:' rows; lock was not applicable in that run (no copy of the
locked limits stood beside the clone) and passed 2 of 2 when run on its own there. slack passed 39 of 39, drc 3 of 3,
lvs 25 of 25, clocks 10 of 10 and antenna 1 of 1 (check_antennas). The pads-open run passed 24, 5 and 6 items. All
eight own checks passed, `make check-antenna-gds` with no item on the sealed GDS. r30 (198e614) ended with SIGNOFF
OPEN and 23 passed, with `make check-antenna-gds` failing. The RTL was frozen at ccf5119 and later mended at
0d5daed, e4792dd, 8b91ae0 and cc9a777 (below). The die outline is 3240 x 3240 um with a 2520 um core (Lockyer-QBOX
specification, section 11.1).

The flow of HEAD holds three changes made after r32, none laid out in a full run: no clock run of a scan chain
ends on a synchronizer's first stage (8b77950, for the crossings failure); the ECO buffers each SRAM output whose
extracted load is over 64 fF less 10% (eee4c6a, for the electrical failure); and the antenna step after the finish
stage is out of the build (cd7b4ed; flow/unused/antenna_gates.tcl, which runs at a27f057), since r32 did not need it.

Closed:

- `make signoff` from a clean checkout reaches the sealed GDS, the whole sign-off with `--record`, the pads-open run
  and the own checks with no hand step (r32: 2 h 58 min to the sealed GDS at 14 threads; r30 3 h 06 min at 12).
- Setup and hold in both modes at every corner on r32 (setup +0.0315 ns func slow, hold +0.0760 ns shift fast), by
  the rebuffer chain removal at global route, the ECO's design and setup repair in its func step, a second ECO pass
  of the hold kind and up to two setup passes with a 0.2 ns margin at the end of the ECO chain (flow/flow.mk).
- Pin slew: on r32 no pin is over its Liberty slew limit but the 16 lane pins of the 'tool:' rows. The test-mode
  pad's u_pad_test_mode/p2c (1.279 ns against 1.2 ns on r28), on a net that the case analysis holds constant, is
  repaired by the ECO's held-net repair (flow/held_nets.tcl, `make check-held-nets`).
- Density: drc passes 3 of 3 on r32, r30 and r28, with the fourth fill (Metal3 gap fill kept 0.43 um from other Metal3,
  integration notes, section 8.1).
- Output load: the ECO sizes up each driver still above Liberty's capacitance limit less 10% at the slow corner
  (flow/cap_drivers.tcl).
- Clock-pin slew at every clock pin, SRAM clock pins included (sign-off clocks check, 94.006 ps at the typical
  corner on r32); shift-mode port skew 0.557 ns against 1.2 ns on r32, with the scan legs balanced after the tree.
- Analog straps: no TopMetal2 short (the own check and the sign-off's routing check), and lvs passes 25 of 25.
- Clock fanout: the SPI tree's root is split into two buffers of 8; the sign-off's fanout passes.
- PHY output load: no PHY pin over its Liberty's 200 fF on r32, the clock outputs included.
- Antenna ratios in the sealed GDS, SRAM metal and gates included: `make check-antenna-gds` runs the kit's antenna
  deck on the sealed GDS with each diffusion counted only from the layer that joins it
  (scripts/check_antenna_gds.py); it fails on a small layout without a diode and passes with one (`make
  check-antenna-gds-test`, in CI). On r32 it reports no item (runs/r32_antenna_gds_excerpt.txt); on r30 it failed
  with 6 gates (runs/r30_antenna_gds_excerpt.txt). The flow fixes a diode on the free row site nearest to each SRAM
  and PHY input pin but the clock pins before any cell is placed (flow/diode_sites.tcl, `make check-diode-sites`),
  puts diodes beside the clock pins and beside every cell input that a block drives after each repair
  (flow/macro_diodes.tcl, `make check-macro-diodes`), and repairs antennas to the LEF's ratio less 10%
  (flow/antenna_margin.tcl). The sign-off's antenna item (check_antennas, which sees neither the metal nor the
  gates inside an SRAM) passes on r32 and r30.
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
  below the taps; insertion 1.966 ns against 3.0 ns on r32.
- Routing on Metal2 to Metal5 with the router and each ECO step ending at no violation, the 16 serial lanes drawn
  and routed, the kit's seal ring and the own fill (runs/gds_finish.rst).
- The 16 lanes in the sealed GDS, each continuous from its PHY pin to one bond pad (`make check-lanes`), and no
  signal wiring on TopMetal1 or TopMetal2 (`make check-routing-layers`), both passing on r32, each shown failing on
  a broken copy (runs/closure_checks.rst).
- The scan chain heads: in the func mode scan_in is bounded by set_max_delay with scan_en holding SCE at 0, which
  the placement check asks for, with its reason (runs/closure_checks.rst).
- The final netlist's bench (24 items), power (378.04 mW) and core IR drop (0.825%), by the sign-off on a copy with
  the analog supply pad pins open (`make signoff-pads-open`, r32); see the 'tool:' rows below.
- Hand-off views (`make handoff`), built from r14c (runs/handoff_checks.rst); not rebuilt from r20 to r32.

Open (the 'tool:' rows stand in signoff/pending with their figures and causes):

- Crossings, a miss on r32: the sign-off's crossings check fails 13 of 14 on synchroniser
  u_core.g_port[*].u_rx.u_fifo.wr_gray, whose first stage u_core.g_port[1].u_tx.u_fifo.g_ptr_sync[0].u_wr_gray.meta
  feeds the scan lockup latch scan_lockup_0_0 as well as its second stage: the scan stitch kept such a flop from the
  end of a chain but not from the end of a clock run, where a lockup latch follows (r30 passed). 8b77950 keeps it
  from the end of every run; on a placement of 8b77950 the same check passed 14 of 14 and failed on r32's placed
  database (runs/r32_run.rst, section 4), but no full run of it has been made.
- Output capacitance of an SRAM, a miss on r32: u_core/g_ring[0].u_table/g_way[1].u_key/u_ram/A_DOUT[59] reads
  65.63 fF against 64 fF at the slow corner in both modes (the sign-off's electrical item, under no pending row); the
  SRAM views that the flow reads give the outputs' limit as "6.4e-14" in a pF library, so the flow's repairs have no
  usable limit there. The ECO's func step now buffers each SRAM output whose extracted load is over 64 fF less 10%
  (flow/cap_drivers.tcl); on a scratch copy of r32's routed database it buffered four pins of that SRAM, A_DOUT[59]
  among them, but no full run of it has been made.
- 'tool:' rows, open in the same way on r32, r30, r28, r27, r26, r24 and r23 with signoff 1.6d: the sign-off builds its
  gate-level model of sg13g2_IOPadAnalog from the kit's Liberty function "(pad)", which reads 'assign n = n' on each
  analog rail, so the final netlist's gatesim, power and ir do not build (`make signoff-pads-open` stands in,
  passing on r32); routing's top_layer counts the signal ports on the bond pads' TopMetal2 (`make
  check-routing-layers` stands in, passing on r32); the 16 lane nets are extracted only in part because their
  bond-pad pin is joined inside the kit's cells, so the lane pins read 200 ns of slew (`make check-lanes` stands
  in, passing on r32).
- Release 1.0 (r14c): its release run ended with SIGNOFF FAIL on its rows (runs/r14c_release_excerpt.txt); no
  release is built from r20 to r32. A release run allows nothing open, so it would not pass on r32 either.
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
- Weaknesses of the diode steps: a block clock pin has no fixed diode, and its diode and those beside the core
  cells that a block drives are placed by the legalizer, which may move one beyond reach; each ECO step then
  removes it and adds another. A pin whose core driver lies within 80 um counts as protected without a diode of its
  own. The buffer that the ECO puts at an SRAM output is a core cell that the block drives, so its diode is placed
  the same way: in the trial on r32's database one of the four had no diode within reach after legalization.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off groups lock, design, bench, mutants and coverage, the PHY arc check, the held-net check (`make
check-held-nets`), the diode step on a small netlist (`make check-macro-diodes`), the fixed diodes beside the block
input pins on the same netlist (`make check-diode-sites`), the GDS antenna check on a layout
that must fail and one that must pass (`make check-antenna-gds-test`), the four-state reset simulation (`make
xcheck`), the late port clear simulation (`make late-clear`), the flow through placement without the setup repair
(`make place PLACE_REPAIR=0`) with its checks, `signoff run --early` on the placed database, the floorplan check
(`make check-floorplan`) and the scan shift simulation. The last full run measured here was `.ci/run` with an empty
HOME on a clean clone of 5669eb8: 12 of 12 steps in 21.6 minutes (function group 5.1, late clear 1.8, placement
10.2, early run 2.2, scan shift 1.9), with the machine otherwise idle; CI of the landed commit is the check of
the whole set.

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
| `make check-macro-diodes`, `make check-diode-sites`, `make check-antenna-gds-test` | the diode step and the fixed diodes beside the block input pins on a small netlist; the GDS antenna check on two small layouts from the kit's cells |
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
| flow/ | ORFS configuration and the project's hooks: pad ring, floorplan, macros, power grid and analog straps, placement repair, clock trunk and trees, antenna diodes beside the SRAM and PHY pins (fixed before placement, flow/diode_sites.tcl, and after each repair, flow/macro_diodes.tcl), antenna repair with a margin, routing, timing ECO (its repairs go on past a net whose global route they cannot read, flow/rsz_retry.tcl); flow/unused/ holds scripts outside the build and CI: the ECO's pad buffer (pad_drive.tcl), which runs at e8ed268, and the antenna step after the finish stage (antenna_gates.tcl), which runs at a27f057 |
| signoff/ | sign-off configuration, locked limits, open items |
| model/ | Murphi models |
| doc/ | specification and notes (reStructuredText) |
| runs/ | run table (runs.csv), run records and the layout pictures |
| scripts/ | CI script, own checks, PHY view and GDS generators, GDS finishing |
| tests/ | test inputs written by the project (cases/), the late port clear checker and its cell models (late_clear/), the small placed netlists of the held-net check (held_nets/) and of the diode step (macro_diodes/) |
