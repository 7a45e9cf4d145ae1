r09: first full pass to the sealed GDS and the whole sign-off
=============================================================

This pass took the frozen RTL (ccf5119) through every stage once with the flow
of commit 1fdc67f, on 8 threads: placement 20 minutes, clock trees and their
repair 9, global routing 15, detailed routing 69 (two passes, the second after
the antenna diodes), the final stage 10, GDS merge 2 and the seal ring and fill
1. The whole sign-off (`signoff run signoff/qbox_chip.toml -j 12 --record`)
and the project's own checks (`make own-checks`) then ran on the sealed,
filled GDS and the final database.

1. Stages
---------

Placement repeated r08 with one addition. scan_en, the PHY hold and one
test-mode net had stayed unbuffered, because the functional case analysis
makes them constant and repair_design skips constant nets (scan_en reached
16,157 pins, and its antenna check alone held an earlier trial's global
routing for over half an hour). place.tcl now gives every signal net over
eight loads a buffer tree by location. The placed slow-corner WNS was
-0.04 ns (TNS -0.54 ns) and the placement check passed.

The clock hook cloned the four egress clock gates into 64 and built 2,304
buffers below them, then the tree builder made the quadrant, receive, transmit
and SPI trees. Against the built tree, before repair, setup read -0.43 ns and
hold -0.74 ns. After the two repair rounds setup read -0.58 ns (TNS -1.76 ns)
and hold +0.05 ns with placement parasitics.

Global routing ended with no overflow at 20.1% usage. The antenna round after
it took the violations from 342 to 209 and left 17 nets. Detailed routing
converged to no violation::

  [INFO DRT-0199]   Number of violations = 28506.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 6286.      (iteration 1)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO GRT-0012] Found 52 antenna violations.
  [INFO DRT-0199]   Number of violations = 0.         (after the diodes)
  [INFO ANT-0002] Found 5 net violations.

2. Project's own checks
-----------------------

Every own check passed on the final database. The clock figures are at the
slow corner with OpenRCX parasitics and the SDC's derates.

==========================================  ==================  ======================
Check                                       Figure              Limit
==========================================  ==================  ======================
clk_core insertion from u_phy1/clk_core_o   0.934 to 1.971 ns   3.0 ns at most
clk_core skew, all sinks / registers        1.037 / 0.612 ns    not limited
Receive trees                               0.75 to 0.96 ns     about 0.9 ns
Analog drop, avdd / avss                    4.45 / 9.56 mV      24 mV (2% of 1.2 V)
Analog current density, worst ratio         0.33                1.0
TopMetal2 wide-line spacing                 0 pairs             0
Scan shift, four chains                     pass                all bits
Four-state reset simulation                 pass                no unknown output
Utilization (cells and macros over core)    56.1%               starting 53%
==========================================  ==================  ======================

3. Sign-off
-----------

The sign-off groups that passed are lock, design, size, placement, bench,
coverage, grid, macros, corners, constrained and exceptions. Each miss is
listed in signoff/pending with its figure. The main ones and their causes:

* slack, func setup -1.753 ns at the slow corner (1,798 of 33,105 endpoints).
  The worst path, u_core/g_port[3].u_egress/g_stage[1].u_stage/count[1] to
  port_enable, runs through 35 single-fanout rebuffer cells (about 4 ns) that
  the repair after the tree strung there. place.tcl removes such chains, but
  post_cts.tcl does not yet. Func hold misses by 33 ps at the fast corner on
  14 endpoints. The shift mode misses hold by up to 2.13 ns and recovery by
  1.21 ns, because hold is repaired in the func mode only while the SPI and
  core trees differ by about 2.3 ns under clk_scan.
* antenna, 5 nets over the ratio after one round per routing stage (worst 327
  against 200).
* parasitics and electrical, the 16 serial lane nets from the analog pads to
  the PHY lane pins are not routed. The pad flow marks them special, and the
  router skips special nets.
* crossings, no [[crossing]] entry is written yet (3,211 in func, 3,828 in
  shift, drafts in the run's crossings/unlisted.toml).
* power, ir and gatesim on the final netlist, which lacks the ports
  phy1_avdd, phy1_avss, phy2_avdd and phy2_avss. The layout carries them on
  the PHY supply nets, while the RTL declares them as signal inouts.
* sdc, the SPI and scan port budgets were counted from the mean register
  clock arrival, while the limits count them from the pin edge. The SDC has
  been changed (7eb1c81) and not timed again.
* clocks, five transmit clock pins at 298 ps slew at typical (limit 150 ps),
  and shift-mode port skew of 2.33 ns at the SPI registers.
* structure, the 28 scan lockup latches were not listed as allowed latches.
  The configuration lists them now (7eb1c81), which the next run must show.

4. Logic and deck checks
------------------------

mutants passed (27 of 30 and 17 of 20). equiv found the final netlist equal
to the synthesized one except for the analog supply ports and the eight
analog pads' pad inputs. rtl found the same port difference and 4,586 of
15,943 registers whose next states differ from the RTL, with 174 RTL
registers left without a partner; that mismatch is not analyzed yet. routing
found the 16 open lane nets and counted the 39 signal ports on the bond pads'
TopMetal2 as nets above Metal5 (a tool row in signoff/pending; no signal wire
lies above Metal5). lvs passed 23 of 25 items: the 16 lane nets are open, and
the abstract PHY GDS has no TopMetal2 under the LEF pin avdd. drc on the
sealed GDS had not finished when this record was written, so its outcome is
not recorded here.

The layout picture of the sealed GDS is runs/qbox_chip_route.png.

5. Sign-off run again
---------------------

The whole sign-off was started once more on the r09 database and GDS (with
the configuration of bd0c7ed and the SDC whose port budgets count from the
pin edge), to learn the drc outcome. It was stopped after 2 hours 50
minutes to free the machine for r10, with one of the seven drc partitions of
the kit's main deck (run flat, on one thread) still running, so drc again
has no verdict for r09. What had finished:

* sdc passed 25 of 25 items with the pin-edge budgets (its pending row was
  then removed); structure passed with the lockup latches listed.
* lvs 23 of 25, rtl 3 of 6, equiv 4 of 6 and routing 4 of 6, with the
  misses of section 4.
* drc: six of seven partitions of the main deck, the front-end and well
  decks found nothing; the back-end deck found 1,120 items of the kit's
  recommended rule Pad.fR ("Min. recommended Metaln exit length is 7.00 um",
  on Metal2 to TopMetal2 at the pad cells), and the density deck 67 items
  (M2Fil.h, M3Fil.h, M4Fil.h, M5Fil.h and AFil.g2). Whether the sign-off
  counts them was not learnt, since the run did not end.
