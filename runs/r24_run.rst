r24: make signoff from a clean clone of 52f34ed
===============================================

Run r24 is `make signoff FLOW_CORES=12` on a clean clone of 52f34ed with an
empty build folder (/var/cache/qbox/r24), started at 20:06 and run with no
hand step. Its flow is that of cc92ac7, the flow of r23; 52f34ed differs
from r23's commit only in documents, run records and signoff/pending, from
which the capacitance row under which nothing failed on r23 was removed.
The run shows the verdict with that pending list, and whether the flow
repeats itself at a fixed thread count. Beside it ran the fill trial of
6190f9b (finish_gds.py and the kit's density deck, the sign-off's drc
alone, then a whole sign-off at the lowest priority, 20:14 to 22:54;
runs/r23_fill4_run.rst) and CI on a clean clone of 8fa6c0d (23:02 to
23:36), so its stages took longer than r23's.

1. Repeatability
----------------

Every stage result of r24 up to the final database is that of r23:

- byte for byte: the synthesized netlist, every floorplan, placement and
  tree database (1_synth.odb to 4_cts.odb), the global-route guides, the
  final netlist (6_final.v) and DEF (6_final.def);
- the same but for the date in the header: the ECO's extracted SPEF of
  the routed database and the final SPEF (6_final.spef);
- line for line but for run times and memory: the logs of global route,
  detailed route and each ECO step (chains, shift, func).

5_1_grt.odb differs from r23's in size by 36 bytes, whose content was not
traced; the next stage's results are the same. The sealed GDS differs from
r23's byte for byte, while the fill log gives the same shape count and
area on every layer; the two were not compared shape by shape.

The figures of each stage are therefore r23's (runs/r23_run.rst, section
1). Times at 12 threads:

==================================  ==============  ==============
Stage                               r23             r24
==================================  ==============  ==============
Synthesis to detailed placement     26 min          28 min
Tree and shift repair               20 min          22 min
Global route with its repairs       1 h 52 min      1 h 50 min
Detailed route                      1 h 6 min       1 h 24 min
ECO (chains, shift, func)           59 min          1 h 11 min
Finish and sealed GDS               12 min          19 min
Sealed GDS from the start           4 h 55 min      5 h 34 min
==================================  ==============  ==============

2. Sign-off
-----------

The chain's whole sign-off (`signoff run signoff/qbox_chip.toml --out
build/signoff_full --record`, started at 01:40 beside the pads-open run and
the own checks, 76 minutes, to 02:56) ended with:

    SIGNOFF OPEN qbox_chip (not signed off): 22 passed; open: gatesim,
    routing, power, ir, drc, parasitics, electrical; not applicable:
    frozen, rebuilt, levels, faults, record

It is the first clean run whose verdict is OPEN: nothing failed off its
pending row. Every open check is open on its pending row: gatesim, power,
ir, routing's top_layer, parasitics and the lane slew of electrical on
their 'tool:' rows, tried again with signoff 1.6d and unchanged, and drc on
the density row (M3Fil.h at (800,1200) and (2400,1200), the window centres,
as on r23), which 52f34ed still carried. lvs passed 25 of 25, slack 39 of
39 (setup +0.13187 ns, hold +0.056183 ns, r23's figures), clocks 10 of 10.
The recorded figures are r23's to the last digit (runs/signoff.csv, from
this run's --record). The sign-off's lines are in
runs/r24_signoff_excerpt.txt.

3. Own checks and the pads-open run
-----------------------------------

`make own-checks` on r24: all six pass (clock tree with clk_core insertion
1.041 to 1.971 ns and register skew 0.702 ns, analog drop and TopMetal2
spacing, lanes in the sealed GDS, no signal wiring on TopMetal1 or
TopMetal2, scan shift, four-state check). `make signoff-pads-open`:
gatesim 24 of 24, power 5 of 5 (378.13 mW), ir 6 of 6 (0.825% on VDD, 9.9
mV; 0.713% on VSS), as on r23.

4. Not checked or not done
--------------------------

- The fourth fill (6190f9b) is not in r24, which carries the fill of
  r23: its density items are those of r23. The fill was judged on r23's
  routed database instead (runs/r23_fill4_run.rst), which r24 repeats.
- The 'tool:' rows were tried again on r24 with signoff 1.6d (section 2).
- Clock-pin slew by scripts/clock_pin_slew.tcl was not run on r24: its
  SPEF and database are r23's.
- No hand-off set and no release run were made from r24.
