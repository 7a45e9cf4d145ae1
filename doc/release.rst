==============================
Lockyer-QBOX release 1.0 note
==============================

1. Release
==========

Release 1.0 of the Lockyer-QBOX is the flat chip ``qbox_chip`` in IHP
SG13G2, handed to chip integration as the sealed GDS, its abstract, timing
models, netlists, parasitics, constraints, the PHY views and the
pad-to-lead list (Lockyer-QBOX integration notes, section 9). The release
fields are given below. The fields marked "to be filled" are taken from the
release run when it has ended.

=========================  ==================================================
Field                      Value
=========================  ==================================================
Release                    1.0
Commit                     <to be filled from the release run>
Release run                r15, <to be filled: stage reached and date>
Sign-off of the release    <to be filled: verdict of the release run>
Hand-off set               ``make handoff`` on the r15 results, MANIFEST.sha256
                           <to be filled: SHA-256 of MANIFEST.sha256>
Figures in this note       Run r14b, until r15 replaces them
=========================  ==================================================

The release run rebuilds the chip from the release commit, signs it off and
builds the hand-off set from its own results. Until it has ended, every
figure below is that of r14b, the fourth full pass and the best routed and
signed-off database so far.

2. Sign-off verdict
===================

The chip is **not signed off**. The whole sign-off of r14b ended with
SIGNOFF OPEN after 75 minutes: 19 checks passed, and every miss stands in
signoff/pending with its figure. The checks below passed on r14b.

=================================  ============================================
Group                              Checks
=================================  ============================================
Function                           lock, design, bench, coverage, mutants,
                                   equiv, rtl, goals
Logic and constraints              size, structure, crossings, corners,
                                   exceptions, sdc, constrained
Layout                             placement, macros, grid, lvs
=================================  ============================================

Open on r14b are slack (hold), antenna, parasitics, electrical, clocks, drc
and the 'tool:' rows of gatesim, power, ir and routing. The release bars
allow no open item, so the release run cannot give SIGNOFF PASS while any
row of section 4 stays open. The hand-off and the release go on from the
best routed database, with these rows listed and the chip marked as not
signed off.

3. Targets
==========

The targets of the Lockyer-QBOX implementation specification are given
below with their r14b figures.

=========================================  ==================  ================================
Target                                     Limit               r14b
=========================================  ==================  ================================
Setup, slow corner, 5% OCV, 250 ps         WNS >= 0            +0.068 ns (func), +1.184 ns
uncertainty                                                    (shift), met
Hold, slow, typical and fast corners       >= 0                -0.152, -0.127, -0.099 ns, not
                                                               met
Core clock insertion from the PHY pin      <= 3.0 ns           1.971 ns
Cross-ring latency                         <= 12 core cycles   11
Line rate, minimum frames, all four ports  100%                100
Starting utilization                       53%                 53.0% after placement (r08),
                                                               56.9% final
Static IR drop, core rails                 <= 3%               0.79% VDD, 0.74% VSS at
                                                               369.9 mW (pads-open copy)
Static IR drop, PHY analog rails           <= 2% (24 mV),      9.56 mV avss, 4.45 mV avdd,
                                           within DC EM        EM ratio 0.330
=========================================  ==================  ================================

4. Open rows
============

Every row of signoff/pending is listed below with its r14b figure and
cause.

================================  =====================================  ================================================
Row                               r14b figure                            Cause
================================  =====================================  ================================================
qbox_chip:slack                   Hold -0.152, -0.127 and -0.099 ns at   u_core/g_port[1].u_egress/mem_wdata[0] to
                                  slow, typical and fast in both modes   its SRAM's A_DIN[0]: the SRAM asks 0.86 ns of
                                  (func 2, 6 and 14 endpoints, shift 9,  hold at the slow corner and the register is
                                  10 and 27). Setup met at every corner  clocked 0.27 ns before it by another copy of the
                                                                         egress clock gate. The repairs before routing,
                                                                         with estimates and 0.1 ns margin, saw no miss
qbox_chip:antenna                 1 net, fanout_phy_hold_5_net, ratio    Left after three rounds at global and two at
                                  227.60 against 200 on Metal3           detailed routing (200.43 on r11)
qbox_chip:parasitics              16 serial lane nets extracted in part  No wire reaches the bond pad's pin, which the
                                                                         kit's cells join to the pad pin inside the cells
qbox_chip:electrical              16 lane pins at 200 ns slew,           The slew is the timer's value on the partly
                                  u_phy1/rx0_d_o[3] at 216.6 fF          extracted lane nets. The repairs' estimate put
                                  against 200 fF                         the PHY output's load lower
qbox_chip:clocks                  Clock-pin slew 192.5 ps on 3 pins at   u_core/g_port[3].u_egress/start_q[1], beyond
                                  typical against 150 ps (shift-mode     the 19 clock-slew buffers placed at a 150 ps
                                  port skew 1.09 ns, met)                limit with placement estimates
qbox_chip:drc                     9 density windows: AFil.g2 5,          The PHY outline and its keep-out, half of each
                                  M2Fil.h 2, M3Fil.h 2. Main deck clean  such window, hold no fill. The analog team's
                                                                         GDS must carry it (integration notes, 8.1)
qbox_chip:gatesim:final/build     tool: the final netlist's bench does   The sign-off models sg13g2_IOPadAnalog as
                                  not build                              'assign pad = pad', which reads 'assign n = n'
                                                                         on an analog rail. On the pads-open copy the
                                                                         bench passed (24 items)
qbox_chip:power                   tool: as gatesim. Pads-open copy       The workload simulation does not build
                                  369.9 mW
qbox_chip:ir                      tool: as power. Pads-open copy 0.79%   The drop needs the power check's currents
                                  VDD, 0.74% VSS
qbox_chip:routing:top_layer       tool: 23 signal nets counted above     The check counts the bond pads' TopMetal2 pin
                                  Metal5                                 shapes. No signal wire is drawn above Metal5
check_place/scan_chain_heads      4 chain-head SCD pins unconstrained    scan_in has no clock in the func mode and is
                                  in the func mode                       bounded by set_max_delay alone
================================  =====================================  ================================================

A hold step of the timing ECO on the routed database is the fix that
follows for the hold row. The ECO worked for shift-mode hold on a copy of
r11 (r12) and is not yet used.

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
* The locked planned size (62,000 cells) differs from the specification's
  estimate of about 31,000 cells. The frozen synthesis has 80,858 logic
  cells at DESC_DEPTH 4.
* The PHY views (abstract, Liberty, simulation model and abstract GDS) are
  the chip team's own, written from the specification's figures. The chip
  must be checked again with the analog team's views (integration notes,
  section 8.2).
* The chip's timing models carry no OCV derate and no clock uncertainty, and
  their supply pins are plain input pins (integration notes, section 9).
* On r14b the two sg13g2_buf_16 at the roots of the transmit clocks of ports
  0 and 2 drive no load (run record "Hand-off views of r14b").

6. Not run
==========

The kit's extra DRC rules were not run, because their general partition ran
flat for over 2 h 20 min on r10 without ending. The release bars of the
sign-off were not run on r14b. ``make handoff`` was run on r14b's existing
results only (``make handoff-files``), not from a clean checkout.
