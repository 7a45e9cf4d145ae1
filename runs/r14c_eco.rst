r14c: hold ECO on the r14b routed database
==========================================

r14c is r14b's routed database (5_2_route.odb) after the hold ECO of
flow/eco.tcl, then finished again with the flow of ed2eac9 (fill cells,
lane wiring, the final report) and sealed and filled by
scripts/finish_gds.py with the keep-out ring fill of eeba3d9. It is the
best routed database of this session and the one that the sign-off, the
pads-open run, the own checks and the hand-off views were run on. It is
not a clean run: the placement is r10's and the tree r14's (runs/r14_route.rst),
and the two ECO steps were started by hand on a copy of the database
(build folder /var/cache/qbox/ecotest2) while `make eco` was being written
into the chain; the steps ran with the eco.tcl of 1aeb1d4, the shift step
with a 0.05 ns margin and the func step with the 0.1 ns of 24ccad2.

1. The ECO steps
----------------

Each step extracts the routed database with OpenRCX in a session of its
own (the platform's rules, capacitance scaled 1.12 slow and 0.88 fast),
reads the slow, typical and fast SPEF in the repair session, repairs, and
routes again only the nets whose pins changed. The table gives the ECO's
own figures (worst slack over every path group).

=======================  =================================  =================================
Step                     Before                             After
=======================  =================================  =================================
shift, 4 threads         hold -0.15 slow, -0.13 typical,    hold -0.01 slow, +0.05 typical,
(2 h 20 min)             -0.12 fast; setup +1.18 slow       +0.05 fast; setup +1.18; 122
                                                            endpoints repaired to +0.050 in its
                                                            own timing, 115 cells added; the
                                                            router ended at 0 violations, two
                                                            antenna rounds (7 and 2 diodes),
                                                            0 antenna nets
func, 12 threads         hold +0.12 slow, +0.07 typical,    hold +0.07 slow, +0.02 typical,
(35 min)                 +0.02 fast; setup +0.07 slow       +0.02 fast; setup +0.08 slow; 6
                                                            clock-slew buffers (24 sinks over
                                                            150 ps at the slow corner), 85
                                                            endpoints repaired to +0.100 with
                                                            26 hold buffers; 182 nets routed
                                                            again, router at 0 violations after
                                                            one antenna round
=======================  =================================  =================================

The shift step repaired the egress SRAM data paths in both modes, since
they are the same paths, and the func step found them already met. The
shift step's -0.01 ns at the slow corner after routing is why the margin
in the chain is now 0.1 ns.

2. Sign-off
-----------

The whole sign-off (`signoff run ... --record`, build/signoff_r14c) was
killed by the kernel's OOM killer after about 57 minutes, in its drc and
lvs, while a release run on the same database held its own layout checks
in memory (kernel: "Out of memory: Killed process 8149 (python3)", 13.4 GB
resident). It wrote no report.json and no record. Every other check except
rtl had printed its line by then, as listed below (the tool's own lines are
in runs/r14c_signoff_excerpt.txt); drc and lvs were started again on their
own (build/signoff_r14c_layout) and had not ended when this record landed, so
r14c has no drc or lvs result.

The checks of the killed run, with the rows that keep them open, are
listed below.

=============  ======  =================================================================
Check          Status  r14c
=============  ======  =================================================================
lock, design,  pass    as on r14b; bench 18 of 18, coverage 8 of 8, mutants 2 of 2,
size, bench,           crossings 14 of 14, grid 19 of 19, macros 19 of 19, equiv 6 of 6,
structure,             sdc 25 of 25, constrained 19 of 19
coverage, ...
antenna        fail    1 of 2: no net over the ratio, and the pending row then fails as
                       stale ("nothing fails under the pending row"); the row is removed
slack          open    37 of 39: hold -0.001832 (func) and -0.001846 ns (shift) at the
                       fast corner, 1 endpoint each
clocks         open    8 of 10: clock-pin slew 167.73 ps at typical on 2 pins
electrical     open    11 of 19: the 16 lane pins (tool row) and u_phy1/rx0_d_o[3] at
                       216.6 fF
parasitics     open    0 of 3: the 16 lane nets (tool row)
routing        open    5 of 6: top_layer (tool row)
gatesim,       open    the analog pads' 'wire x=x' (tool rows); on the pads-open copy
power, ir              gatesim 24 of 24, power 5 of 5 (370.0 mW), ir 6 of 6 (0.79% VDD,
                       0.75% VSS)
drc, lvs       not     killed; run again on their own
               run
rtl            not     passed 6 of 6 in the release run on the same database
               run
goals          not     a run of goals and antenna alone passed antenna (1 of 1, the row
               judged  removed) and stopped on goals, which need the bench and layout
                       figures of the same run ("this run measured no figure
                       die_area_um2")
=============  ======  =================================================================

The own checks all passed on r14c: clock tree (insertion 1.971 ns), analog
drop and density (9.56 and 4.45 mV, current density 0.33 of the limit),
TopMetal2 spacing, the 16 lanes in the sealed GDS, no signal wiring on
TopMetal1 or TopMetal2, scan shift and the four-state check.

3. Figures before and after
---------------------------

The table compares r14b with r14c, both from the sign-off unless noted.

==================================  ===============================  ===============================
Figure                              r14b                             r14c
==================================  ===============================  ===============================
Setup, func, slow corner            +0.068 ns                        +0.079 ns
Hold, func, slow/typical/fast       -0.152 / -0.127 / -0.099 ns      +0.068 / +0.017 / -0.0018 ns
Hold, shift, slow/typical/fast      -0.152 / -0.127 / -0.099 ns      +0.068 / +0.017 / -0.0018 ns
Hold endpoints missing              2 to 27 a corner                 1 at the fast corner
Antenna nets over the ratio         1 (227.60 on Metal3)             0
Clock-pin slew at typical           192.5 ps, 3 pins                 167.73 ps, 2 pins
Worst clock pin, slow (own script)  245.0 ps, 24 pins over           287.1 ps, 18 pins over
Worst clock pin, fast (own script)  152.7 ps, 1 pin over             124.7 ps, 0 over
PHY output load                     216.6 fF                         216.6 fF
Density items (GDS fill)            9                                4 on r14b's GDS with the ring
                                                                     fill; r14c's drc not complete
Power, IR (pads-open)               369.9 mW, 0.786%                 370.0 mW, 0.7865%
Utilization                         56.9%                            57.0%
==================================  ===============================  ===============================

The worst clock pins by scripts/clock_pin_slew.tcl count the SRAM clock
pins, which the sign-off's clock-pin slew leaves out: on r14c the worst at
the slow and typical corners is u_core/g_ring[0].u_table/g_way[0].u_key/u_ram/A_CLK
(287.1 and 178.1 ps), which the ECO's single-sink clock buffer did not
help. The hold endpoint left at the fast corner, age_now[2] to age_q[2],
sits behind another of the ECO's clock-slew buffers.

4. Release run
--------------

`signoff run signoff/qbox_chip.toml --release` was started on the r14c
results beside the whole run, from a clean clone of ed2eac9 with the locked
limits beside it. It was stopped after 66 minutes, in its drc and lvs, when
the machine's free memory fell to 8 GB with both runs' layout checks
loaded, so that the whole run could finish. Up to then it had passed
lock, design, size, placement, bench, structure, coverage, crossings,
grid, corners, macros, equiv, exceptions, sdc, constrained, mutants and rtl,
and failed antenna (the stale pending row), parasitics, electrical, slack,
clocks and routing, where the release bars count each pending row as a
failure; its gatesim and activity builds stopped on the same 'wire x=x' as
the whole run. Its lines are in runs/r14c_release_excerpt.txt. The release
run is therefore not complete.

5. Not checked
--------------

- r14c carries none of the placement and tree fixes of 1aeb1d4 (receive
  capture cells, SRAM gate copies, enable trees, PHY keep-outs across two
  windows); those were run only as far as global route (r15, r16).
- The ECO's extraction uses the same rules file as the sign-off but not its
  via resistances, and read the remaining hold endpoint 0.02 ns better than
  the sign-off.
