r28: make signoff from a clean clone of ff93058
===============================================

Run r28 is `make signoff FLOW_CORES=12` on a clean clone of ff93058 with an
empty build folder (/var/cache/qbox/r28), started at 14:58 and run with no
hand step. Its RTL is that of cc9a777 (r27), and its flow is r27's with the
setup passes at the end of the ECO chain (flow/flow.mk, target eco-setup)
and without the two pending hold rows. CI on a clean clone of a5871de ran
beside it at 3 threads for about 22 minutes. It reached the sealed GDS at
18:48, in 3 h 50 min, and the whole sign-off ended at 19:51.

1. Stages
---------

Up to the ECO's hold pass, r28 repeats r27: detailed placement, the tree
and its shift repair, and global route print the same figures line for line
(r27's tree database and r28's are the same file), and each ECO step adds
the same cells, finds the same violations and ends detailed routing at 0
violations as r27's did. The databases of global route and after the ECO
are not byte for byte the same files. The ECO's own extraction read
-0.0673 ns after its first func step and -0.0527 ns after the hold pass
(r27: -0.07 and -0.05 ns, printed to two digits).

eco-setup then read -0.0527 ns and ran one pass of the full kind with the
0.2 ns margin. Its shift step added 7 cells (10 hold endpoints found) and
read hold +0.0958 ns; its func step's design repair added 1 buffer, its
setup repair sized up 15 cells, added 2 buffers and swapped pins on 3,
reaching +0.178 ns by its estimate (8 endpoints left below the margin), and
its hold repair added 1 hold buffer. After the reroute of 48 nets (0
violations) its own extraction read setup +0.1695 ns and hold +0.1012 ns,
and eco-setup stopped: these are the figures of the trial r27v on a copy of
r27's database (runs/r27_run.rst, section 4).

2. Sign-off
-----------

The whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, 18:49 to 19:51) ended with:

    SIGNOFF OPEN qbox_chip (not signed off): 23 passed; open: gatesim,
    routing, power, ir, parasitics, electrical; not applicable: frozen,
    rebuilt, levels, faults, record

slack passed 39 of 39. Setup and hold are met in both modes at every
corner:

======================  ===========  =============================================================
Item                    Slack        Path
======================  ===========  =============================================================
setup, func, slow       +0.1695 ns   u_core/g_port[3].u_egress/slot_queued[3] to cross_reserve[9],
                                     r27's failing path (-0.0527 ns there)
setup, func, typical    +2.3951 ns
setup, shift, slow      +0.6877 ns
hold, func, fast        +0.1012 ns   u_core/g_port[2].u_egress/request_last[1] to access_last[1]
hold, shift, fast       +0.0738 ns   u_core/u_spi/write_data[13] to bus_wdata[13]
hold, func, typical     +0.1507 ns
hold, shift, typical    +0.1507 ns
======================  ===========  =============================================================

Nothing failed outside the pending rows. drc passed 3 of 3, lvs 25 of 25,
clocks 10 of 10 (clock-pin slew 85.954 ps at the typical corner), and
antenna, grid, crossings, equiv, mutants (2 of 2) and the bench on the RTL
all passed; the logic cells are 80,844, as on r27. gatesim, routing, power,
ir and parasitics are open only on their 'tool:' rows, as on r27 and r26.

electrical is open on its slew rows at every corner in both modes; at the
slow corner of both modes 17 pins are over, as on r27: the 16 lane pins of
the rows' 'tool:' reason and u_pad_test_mode/p2c at 1.279 ns against
1.2 ns, a design miss that those rows cover only because the check judges
each item whole. The ECO's pad buffer (flow/pad_drive.tcl, e8ed268), which
removed it on the trial copy r27v, came after ff93058 and is not in r28.

The sign-off's lines are in runs/r28_signoff_excerpt.txt, and its figures
in runs/signoff.csv (this run's --record).

3. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r28: all seven pass (clock tree with clk_core insertion
1.047 to 1.963 ns and register skew 0.702 ns, analog drop 8.85 mV avss and
6.16 mV avdd with current density 0.469 of the limit, lanes in the sealed
GDS, no signal wiring on TopMetal1 or TopMetal2 among 117,127 nets with
wiring, scan shift on four chains of 4039 to 4040 flops, the four-state
check with 5659 output samples, the late port clear with 163 resets held
and 38,737 edges checked). `make signoff-pads-open`: gatesim 24 of 24,
power 5 of 5 (378.6 mW), ir 6 of 6 (0.83% and 9.99 mV on VDD, 0.71% on
VSS).

4. Not checked or not done
--------------------------

- The pad buffer of e8ed268 is not in r28 (section 2).
- Clock-pin slew by scripts/clock_pin_slew.tcl was not run on r28. The
  sign-off's clocks check passed.
- No hand-off set and no release run were made from r28.
