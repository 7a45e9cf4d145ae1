==============================
Lockyer-QBOX release 1.0 note
==============================

1. Release
==========

Release 1.0 of the Lockyer-QBOX is the flat chip ``qbox_chip`` in IHP
SG13G2, handed to chip integration as the sealed GDS, its abstract, timing
models, netlists, parasitics, constraints, the PHY views and the
pad-to-lead list (Lockyer-QBOX integration notes, section 9). It is built
from run r14c. Its release run ended with **SIGNOFF FAIL**: the chip is
**not signed off**, and release 1.0 is a hand-off for integration work
(package, board timing, the analog team's PHY layout), not for tape-out
(section 2). The release fields are given below.

=========================  ==================================================
Field                      Value
=========================  ==================================================
Release                    1.0, not signed off
Run                        r14c
Commits of the inputs      placement r10 (0d5daed), tree 6c569f1,
                           global-route repair 55a6d3d, hold ECO 1aeb1d4
                           (margin 24ccad2), finish ed2eac9, fill eeba3d9
Release run                ``signoff run --release`` on the r14c results,
                           run alone (78 min): SIGNOFF FAIL, 21 checks
                           passed; gatesim, routing, power, ir, drc,
                           parasitics, slack, clocks and electrical failed
                           (runs/r14c_release_excerpt.txt)
Sign-off of the release    Not signed off
Hand-off set               24 files built from the r14c results, SHA-256 of
                           MANIFEST.sha256
                           111bbd8dc2068c51c3a7d1cf6f0342289d3b498822df841a88a5647dbf49e25d
Figures in this note       Run r14c, unless another run is named
=========================  ==================================================

Run r14c is the routed database of r14b after the hold ECO (flow/eco.tcl),
finished again with the flow of ed2eac9 and sealed with the keep-out ring
fill of eeba3d9 (run record "r14c: hold ECO on the r14b routed database").
It is not a clean run, because its placement is that of r10 and its tree
that of r14, and its floorplan has the PHYs centred in height. The flow has
moved on since: run r17 (b30295d, PHYs in the density band below the
centre) is newer, but has no release run (run record "r17: make signoff
from a clean clone, resumed at global route").

2. Sign-off verdict
===================

The chip is **not signed off**. The first release run on r14c was stopped
for memory in its drc and lvs, beside a whole sign-off that the kernel's
OOM killer stopped. The second release run, alone, completed in 78
minutes and ended:

    SIGNOFF FAIL qbox_chip (not signed off): 21 passed; failed: gatesim,
    routing, power, ir, drc, parasitics, slack, clocks, electrical; not
    applicable: frozen, rebuilt, levels, faults

=================  ======================================================
Result             Release run on r14c (78 min)
=================  ======================================================
Passed             lock, design, placement, size, bench, structure,
                   antenna, coverage, grid, crossings, macros, corners,
                   mutants, exceptions, sdc, constrained, equiv, rtl,
                   lvs (25 of 25 items), goals (3 of 3), record
Failed             parasitics, electrical, slack, clocks, routing, drc
                   (M2Fil.h and M3Fil.h in the windows at (800, 1600) and
                   (2400, 1600) um)
Error              gatesim, power and ir: the final netlist's bench does
                   not build ('wire x=x', section 4)
Not applicable     frozen, rebuilt, levels, faults
=================  ======================================================

The release bars count every pending row as a failure, so the release run
cannot give SIGNOFF PASS while any row of section 4 stays open. Each failed
item of the run is one of those rows; no check failed outside them.

3. Targets
==========

The targets of the Lockyer-QBOX implementation specification are given
below with their figures and the run that made each.

=========================================  ==================  ====================================
Target                                     Limit               Figure
=========================================  ==================  ====================================
Setup, slow corner, 5% OCV, 250 ps         WNS >= 0            +0.079 ns (func, slow), met in both
uncertainty                                                    modes at every corner (r14c)
Hold, slow, typical and fast corners       >= 0                +0.068 ns slow, +0.017 ns typical,
                                                               -0.0018 ns fast on 1 endpoint, in
                                                               both modes, not met (r14c)
Core clock insertion from the PHY pin      <= 3.0 ns           1.971 ns (r14c, own check)
Cross-ring latency                         <= 12 core cycles   11 (r14c release run)
Line rate, minimum frames, all four ports  100%                100 (r14c release run)
Starting utilization                       53%                 53.0% after placement (r08), 57.0%
                                                               final (r14c)
Static IR drop, core rails                 <= 3%               0.79% VDD, 0.75% VSS at 370.0 mW
                                                               (r14c, pads-open copy)
Static IR drop, PHY analog rails           <= 2% (24 mV),      9.56 mV avss, 4.45 mV avdd, current
                                           within DC EM        density 0.33 of the limit (r14c,
                                                               own check)
=========================================  ==================  ====================================

The project's own checks all pass on r14c: clock tree insertion, analog
drop and current density, TopMetal2 spacing, the 16 of 16 serial lanes in
the sealed GDS, routing layers, scan shift and the four-state simulation.

4. Open rows
============

Every row of signoff/pending is listed below with its r14c figure and
cause.

================================  =====================================  ================================================
Row                               r14c figure                            Cause
================================  =====================================  ================================================
qbox_chip:slack                   Hold -0.0018 ns at the fast corner on  The ECO's func step delayed the capture clock
                                  1 endpoint in both modes (func         with a clock-slew buffer. The ECO's own
                                  -0.001832, shift -0.001846 ns),        extraction, without the sign-off's via
                                  u_core/g_ring[0].u_table/age_now[2]    resistances, read this hold 0.02 ns better
                                  to u_core/g_port[1].u_egress/age_q[2]
qbox_chip:parasitics (tool)       16 serial lane nets extracted in part  No wire reaches the bond pad's pin, which the
                                                                         kit's cells join to the pad pin inside the cells
qbox_chip:electrical:slew/*       16 lane pins at 200 ns slew in every   The timer's value on the partly extracted lane
(tool)                            mode and corner                        nets, which the sealed GDS shows continuous
qbox_chip:electrical:             u_phy1/rx0_d_o[3] at 216.6 fF          The capture register is about 510 um from the
capacitance/*                     against 200 fF, slow corner, both      pin on r10's placement. The flow now places the
                                  modes                                  receive capture cells beside the PHY pins, which
                                                                         no routed database has yet
qbox_chip:clocks                  Clock-pin slew 167.73 ps at typical    u_core/g_port[1].u_egress/age_q[0] and age_q[2],
                                  on 2 pins against 150 ps (r14b 192.5   both behind the clock-slew buffer that the ECO's
                                  ps on 3). Shift-mode port skew met     func step placed on their leaf
qbox_chip:gatesim:final/build     The final netlist's bench does not     The sign-off models sg13g2_IOPadAnalog as
(tool)                            build. On the pads-open copy it        'assign pad = pad', which reads 'assign n = n'
                                  passed 24 of 24 items                  on an analog rail
qbox_chip:power (tool)            As gatesim. Pads-open copy 370.0 mW    The workload simulation does not build
qbox_chip:ir (tool)               As power. Pads-open copy 0.79% VDD,    The drop needs the power check's currents
                                  0.75% VSS
qbox_chip:routing:top_layer       23 signal nets counted above Metal5    The check counts the bond pads' TopMetal2 pin
(tool)                                                                   shapes. No signal wire is drawn above Metal5
qbox_chip:drc                     4 density items: M2Fil.h and M3Fil.h   The PHY outline and its keep-out, half of each
                                  in the windows at (800, 1600) and      such window, hold no fill. The analog team's
                                  (2400, 1600) um; the main deck finds   GDS must carry it (integration notes, 8.1)
                                  nothing else; lvs 25 of 25
================================  =====================================  ================================================

The antenna row was removed, because r14c leaves no net over the ratio
in the sign-off's antenna item (r14b: fanout_phy_hold_5_net at 227.60
against 200 on Metal3). That item reads check_antennas, which sees neither
the metal nor the gates inside the SRAMs; the GDS check that does
(``make check-antenna-gds``) was written after this release and was not run
on r14c. The fix that
follows for the hold row is to run the ECO's extraction with the sign-off's
rules and via resistances.

5. Known weaknesses
===================

The weaknesses below were found by the design review, the models, the
bench or the hand-off, and were not changed for this release.

* An INSERTED way is never replaced before it expires, so a table holds
  about 512 crossings per expiry window.
* The 5-tick entry lifetime covers a partner copy's lap only for round trips
  up to 2.5 ticks. A longer lap can cross once more and is removed in the
  far ring (design review, finding M3, severity low).
* Two crossings that reach an egress in reset in the same cycle count one
  cross_dropped.
* The chip bench tests the built DESC_DEPTH (4) only.
* Six mutants survive the bench: 27 of 30 over all modules and 17 of 20 in
  the control draw (run record "Bench: first mutant runs").
* Between a test-mode shift and the following reset the bench does not judge
  the transmit outputs, which carry scan state (interface specification,
  section 2.3).
* The Murphi models leave out timing between frames, corrupt returning
  copies, a second QuadBox on the same rings, buffer blocks and the
  stale-crossing drop. The pipeline model has two sets against 256, and two
  of the message runs are cut down to one copy of the second key (run record
  "Model runs of the forwarding protocol", section 3).
* The PHY views (abstract, Liberty, simulation model and abstract GDS) are
  the chip team's own, written from the specification's figures. The chip
  must be checked again with the analog team's views (integration notes,
  section 8.2).
* The chip's timing models carry no OCV derate and no clock uncertainty, and
  their supply pins are plain input pins (integration notes, section 9).
* On r14b the two sg13g2_buf_16 at the roots of the transmit clocks of ports
  0 and 2 drive no load (run record "Hand-off views of r14b"). This was not
  checked again on r14c.

6. Hand-off set
===============

The hand-off set was built from the r14c results and holds 24 files, each
listed with its SHA-256 sum in MANIFEST.sha256. Its read-back results are
given below.

=====================================  ============================================
Read-back                              r14c
=====================================  ============================================
Pad-to-lead list against the lead      LEADS PASS, 80 leads, 71 pads
table
Func-mode models, spi_mosi and         Met at every corner, worst slack 7.667 ns
spi_miso                               (slow)
Abstract                               3240 x 3240 um, 47 pins, 71 ports,
                                       120 obstructions
Netlist with the slow SPEF and the     Setup +0.079 ns, hold +0.068 ns
func constraints
=====================================  ============================================

The netlist's read-back agrees with the sign-off's slow corner. The timer
reported 58 unannotated drivers in that read-back, which were not traced.

7. Not run
==========

The following were not run or did not complete on r14c:

* A whole sign-off (without the release bars) and its record: the one run
  was killed by the OOM killer in drc and lvs, so the run table of sign-off
  figures (runs/signoff.csv) holds r14b. The release run gives every figure
  of this note.
* A clean ``make signoff``. r15 (eeba3d9) was stopped at global route at
  -5.30 ns; r17 (48e542b) was stopped by the flow at global route with 6
  gcells of overflow and resumed in the same build folder with b30295d, so
  it is not a clean run either, and stalled in the design repair there.
  r18 (a clean clone of bec41da) passed that repair at -0.23 ns and was in
  detailed routing when this note landed. r14c carries none of the placement and tree
  fixes of 1aeb1d4, and its two ECO steps were started by hand on a copy of
  the database with the eco.tcl of 1aeb1d4.
* The kit's extra DRC rules: the release run leaves them out for a design of
  over 10,000 cells, and their general partition ran flat for over 2 h 20
  min on r10 without ending.
* ``make handoff`` from a clean checkout. The set was built from r14c's
  existing results.
