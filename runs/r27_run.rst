r27: make signoff from a clean clone of cc9a777
===============================================

Run r27 is `make signoff FLOW_CORES=12` on a clean clone of cc9a777 with an
empty build folder (/var/cache/qbox/r27), started at 02:24 and run with no
hand step. It is the first layout of the RTL with the fourth mend (a lookup
that waits for its table slot is dropped when its port enters reset) and the
first clean run with the second ECO pass of the hold kind (a0434d4). CI on a
clean clone of 2510d5f ran beside it at 4 threads for about 21 minutes. It
reached the sealed GDS at 05:55, in 3 h 31 min, and the whole sign-off
ended at 06:54.

1. Stages
---------

The figures of each stage, from the flow's own reports (func mode, worst
corner of the stage's timing), against r26, the layout of the RTL before
cc9a777.

==================================  ==========================  ==========================
Stage                               r26 (8b91ae0)               r27 (cc9a777)
==================================  ==========================  ==========================
Detailed placement                  -0.05 ns (TNS -1.26)        -0.07 ns (TNS -0.81)
Global route, before its repair     -2.64 ns (TNS -1447.5)      -1.82 ns (TNS -1038.85)
After repair, chain cells out       +0.01 ns, 102 and 43 cells  +0.03 ns, 65 and 18 cells
After hold repair and antennas      -0.09 ns, hold -0.16 ns     -0.31 ns, hold -0.16 ns
Detailed route                      0 violations                0 violations
ECO, shift step                     23 hold buffers             7 hold buffers (123 cells
                                                                added), hold +0.09 ns
ECO, func step                      +0.07 ns, hold -0.02 ns     -0.07 ns, hold +0.01 ns
ECO, second pass (hold kind)        (trial r26h only)           shift 7 hold buffers, hold
                                                                +0.10 ns; func 2 clock-slew
                                                                and 1 hold buffer; setup
                                                                -0.05 ns, hold +0.10 ns
Sealed GDS from the start           2 h 50 min                  3 h 31 min
==================================  ==========================  ==========================

The ECO's func step read -0.43 ns (TNS -1.93 ns) before its repairs. It
added 7 clock-slew buffers and 17 design buffers in 22 nets, sized up 4
drivers above Liberty's limit less 10% (three sg13g2_sdfrbpq_1 to _2 and
one sg13g2_buf_1 to _2; hold27467, a sg13g2_dlygate4sd3_1 at 273.0 fF, has
no larger size), and its setup repair added 2 buffers, sized up 6 cells and
swapped pins on 4, reaching +0.034 ns by its own estimate; its hold repair
added 4 hold buffers. Once the 41 new cells and 121 nets were routed (one
antenna round, 0 violations), its own extraction read -0.07 ns.

The logic cells are 80,844 against r26's 80,876 (the sign-off's size item,
buffers and ties aside), and the utilization 57.3% (own check).

2. Sign-off
-----------

The whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, 05:56 to 06:54) ended with:

    SIGNOFF FAIL qbox_chip (not signed off): 22 passed; failed: slack;
    open: gatesim, routing, power, ir, parasitics, electrical; not
    applicable: frozen, rebuilt, levels, faults, record

slack failed 3 of 41 items: setup in the func mode at the slow corner, and
the two pending hold rows, under which nothing failed any longer (the
sign-off asks for such a row to be removed). Hold is met in both modes at
every corner:

======================  ===========  =============================================================
Item                    Slack        Path
======================  ===========  =============================================================
setup, func, slow       -0.0527 ns   u_core/g_port[3].u_egress/slot_queued[3] to cross_reserve[9];
                                     1 of 33,099 endpoints, -0.0527 ns in all
setup, func, typical    +2.3951 ns
setup, shift, slow      +0.6878 ns
hold, func, fast        +0.1012 ns   u_core/g_port[2].u_egress/request_last[1] to access_last[1]
hold, shift, fast       +0.0510 ns   u_core/g_port[3].u_tx/u_fifo/storage[1][32] to the port 3
                                     egress mem_address[6]
hold, func, typical     +0.1507 ns
hold, shift, typical    +0.1272 ns
======================  ===========  =============================================================

The failing path is 7.43 ns of logic from the clock pin (slot_queued[3]/Q
at 3.32 ns to the D pin at 10.33 ns), through 35 cells, among them weak
buffers on long nets: rebuffer24148 (sg13g2_buf_2) at 187.8 fF, 0.526 ns;
fanout29508 (sg13g2_buf_2) at 127.0 fF, 0.389 ns; _148291_ (sg13g2_nor4_2)
at 49.5 fF with 0.705 ns of slew, 0.604 ns.

drc passed 3 of 3, lvs 25 of 25, clocks 10 of 10, and antenna, grid,
crossings, equiv, mutants (2 of 2) and the bench on the RTL all passed.
gatesim, routing, power, ir and parasitics are open only on their 'tool:'
rows, as on r26. electrical is open on its slew rows at every corner in
both modes, whose 'tool:' reason is the 16 PHY lane pins at 200 ns; at the
slow corner of both modes a 17th pin is over its limit, and that one is a
design miss, not the tool's: u_pad_test_mode/p2c reads 1.279 ns against
the sg13g2_io Liberty's default_max_transition of 1.2 ns (section 5). r26
and r24 read 16 pins there.

The sign-off's lines are in runs/r27_signoff_excerpt.txt.

3. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r27: all seven pass (clock tree with clk_core insertion
1.047 to 1.963 ns and register skew 0.702 ns, analog drop 8.85 mV avss and
6.16 mV avdd with current density 0.469 of the limit, lanes in the sealed
GDS, no signal wiring on TopMetal1 or TopMetal2 among 117,116 nets with
wiring, scan shift on four chains of 4039 to 4040 flops, the four-state
check with 5659 output samples, the late port clear with 163 resets held).
`make signoff-pads-open`: gatesim 24 of 24, power 5 of 5 (378.6 mW), ir 6
of 6 (0.83% on VDD).

4. Setup trials
---------------

Two trials ran a third ECO pass of the full kind (`make eco-steps
ECO_KIND=full`) on copies of r27's routed database after its hold pass:

- r27s (/var/cache/qbox/r27s, 8 threads), with the chain's 0.05 ns setup
  margin: the func step's setup repair found 2 endpoints, added 2 buffers,
  sized 1 cell and swapped pins on 3, and reached +0.052 ns by its own
  estimate; routed, its own extraction read -0.03 ns (TNS -0.05 ns), hold
  +0.10 ns.
- r27v (/var/cache/qbox/r27v, 12 threads, the thread count of the clean
  runs), `make eco-setup` of ff93058, whose pass uses a 0.2 ns margin: the
  setup repair reached +0.178 ns by its estimate (8 endpoints left below
  the margin), sized up 15 cells, added 2 buffers and swapped pins on 3; its
  design repair added 1 buffer and its hold repair 1 hold buffer; after the reroute of 48 nets (0 violations), its own
  extraction read setup **+0.1695 ns** and hold +0.1012 ns in the func mode;
  the shift step of that pass read hold +0.0958 ns. eco-setup then stopped
  after one pass.

On both trials the repaired nets read 0.08 to 0.10 ns worse once routed
than the repair's estimate, as on r27's own first pass (+0.034 to -0.07 ns).
The chain runs eco-setup after the hold pass since ff93058 (flow/flow.mk,
target eco).

5. The test-mode pad's slew
---------------------------

The test-mode pad (sg13g2_IOPadIn) drives phy_hold, constant under the case
analysis of both modes, so repair_design leaves it alone; flow/place.tcl
gives it a tree by location, whose two upper buffers (fanout_phy_hold_u_0
and _u_1, sg13g2_buf_16) lie at the centres of their loads, 1.5 and 1.9 mm
from the pad. The ECO's own extraction of r27 reads 1.2795 ns at its p2c
pin, as the sign-off does. flow/pad_drive.tcl, called in the ECO's func
step, puts a sg13g2_buf_16 at the p2c pin of each input pad over 1.2 ns
less the design margin; on r27's database it found this pad alone, and
with the placement estimate the p2c pin read 0.195 ns after the insertion.
On the trial copy r27v after its setup pass, a func step of the hold kind
with pad_drive.tcl (15:27 to 15:40, 12 threads) added that one buffer,
routed its two nets again (0 violations), and its own extraction then read
0.1989 ns at the p2c pin, setup +0.1695 ns and hold +0.0973 ns in the func
mode; the only pins over their slew limit left in that session's report
are the 16 lane pins and the 10 board-facing pad pins that the sign-off
does not judge.

6. Not checked or not done
--------------------------

- Setup is not met on r27 itself (section 2). The setup pass of r27v is in
  the chain from ff93058; a clean run with it is r28.
- The pad buffer of section 5 has not been through a clean run or the
  sign-off; r28 does not have it.
- Clock-pin slew by scripts/clock_pin_slew.tcl was not run on r27. The
  sign-off's clocks check passed.
- No hand-off set and no release run were made from r27.
