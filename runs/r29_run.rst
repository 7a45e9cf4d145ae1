r29: make signoff from a clean clone of 852d3b9, stopped after the ECO's func step
=====================================================================================

Run r29 is `make signoff FLOW_CORES=12` on a clean clone of 852d3b9 with an
empty build folder (/var/cache/qbox/r29), started at 02:40 and run with no
hand step. Its RTL is that of cc9a777 (r27, r28), and its flow is r28's
(ff93058) with the held-net repair in the ECO's func step
(flow/held_nets.tcl). CI on a clean clone of 852d3b9 ran beside it at
3 threads for 33.5 minutes (9 of 9 steps passed).

The run did not finish. It was stopped at 07:35 during the shift step of the
ECO's hold pass, because the working session ended before the rest of the
ECO chain, the sealed GDS and the sign-off could run (about 3.5 hours more
at its pace). It has no sealed GDS, no sign-off, no pads-open run and no own
checks, and no figure below is a sign-off figure. The last finished layout
is r28, of ff93058 (runs/r28_run.rst).

A first launch of 7e07a45 (held nets buffered at their drivers, without a
repair) was stopped during placement, when 852d3b9 replaced that step; it
left no result.

1. Stages
---------

Times are those of the stage logs; the last line is the time of the stop.

=====================  ======  ==================================================
Stage                  Ended   Reading
=====================  ======  ==================================================
placement              03:04
tree and shift repair  03:22
global route           04:30
detailed route         05:49
ECO chains             05:49   no chained rebuffer cell over 100 um
ECO shift              06:32   setup +0.6875 ns, hold +0.0888 ns (own extraction)
ECO func               07:16   setup -0.0463 ns, hold +0.0103 ns (own extraction)
ECO shift, hold pass   07:35   stopped after 4 hold buffers, before routing
=====================  ======  ==================================================

The flow before the ECO is r28's, unchanged; the stage figures were not
compared with r28's line for line.

2. The held-net repair in the ECO's func step
---------------------------------------------

From build/flow/logs/.../5_4_eco_func.log, with the ECO's own extraction at
the slow corner and Liberty's limits less the design margin of 10%:

- After the design repair (17 buffers in 22 nets), the step read 16,661 held
  nets (16,650 drivers held constant by the func mode's case analysis and 13
  input pads) and found one over its limits:
  "net phy_hold (driver u_pad_test_mode/p2c): u_pad_test_mode/p2c slew
  1.2830 against 1.2000 less 10%".
- It lifted "set_case_analysis 0 [get_ports {scan_en}]" and
  "set_case_analysis 0 [get_ports {test_mode}]", ran repair_design again
  (2 slew, 3 fanout and 6 capacitance violations found; 6 buffers in 10
  nets, 1 cell resized), and put the case analysis back. It then read
  0 held nets over their limits less 10%.
- After the step's routing (0 violations) and a new extraction, the listing
  against Liberty's limits with no margin read "0 held nets over their
  limits less 0% at slow".

So the ECO's own extraction puts u_pad_test_mode/p2c within 1.2 ns after
the repair. The sign-off did not read this layout, so the slow-corner
electrical item of both modes was not judged, and the pending row keeps its
sentence on the 17th pin.

The repair's second repair_design changed 10 nets, more than the one held
net it was run for; which nets the lifted case analysis exposed was not
traced.

3. Setup and hold where the run stopped
---------------------------------------

After the ECO's first func step, setup read -0.0463 ns (r28: -0.0673 ns at
the same point) and hold +0.0103 ns by the ECO's own extraction. The chain
would next run the func step of the hold pass and then eco-setup, whose
passes brought r28 from -0.0527 to +0.1695 ns. None of that ran.

4. Not checked or not done
--------------------------

- The ECO's hold pass (func step), eco-setup, finish, the sealed GDS, the
  whole sign-off, `make signoff-pads-open` and `make own-checks`.
- Whether every check that r28 passes passes on this flow: not known.
- The slew of u_pad_test_mode/p2c as the sign-off reads it.
