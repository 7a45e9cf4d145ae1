r23-fill4: the fourth fill on r23's routed database, whole sign-off
===================================================================

This trial judges the fill of 6190f9b (scripts/finish_gds.py, Metal3 gap
fill on a 5.43 um pitch by 0.43 um cuts, 0.43 um from other Metal3) on the
routed database of the clean run r23 (cc92ac7; runs/r23_run.rst). It is not
a clean run: the GDS stage was run by hand on r23's merged GDS, and the
sign-off read r23's stage results through ``-D results``. Everything the
flow makes before the GDS stage is that of r23; 6190f9b changes no flow
script before it.

1. Cause
--------

r23's sign-off left two density items, M3Fil.h in the windows
(400,800)-(1200,1600) and (2000,800)-(2800,1600) um at 24.805% and 24.575%
against 25%. Each window holds 35 to 38% of a PHY outline, whose abstract
GDS draws no Metal3, and about 6% of empty keep-out ring. A KLayout
measurement of r23's sealed GDS (drawing, pin and filler Metal3, the
layers the deck reads) found 13,218 and 14,878 um2 in the two windows'
routed core still free of Metal3 once 0.42 um is kept from every Metal3
shape and pieces under 1 um wide are dropped, against 1,245 and 2,719 um2
short. Much of it lies in gaps between wires that the gap fill of
attempt 3 left empty because it kept 0.46 um from each wire: such a gap
needed 1.92 um to take a piece of the 1 um minimum width.

2. Fix
------

The Metal3 gap fill rule became GapRule(5.43, 0.43, 1.0, 0.43, 0.43):
cut lines of 0.43 um on a 5.43 um pitch (pieces still reach the 5 um
maximum of MFil.a2, which the deck reads from a piece's box) and 0.43 um
from other Metal3 and from other pieces (MFil.c and M3Fil.b ask 0.42 um).
A trial of the rule on the two windows alone (a copy of gap_fill on r23's
6_final.gds, before the whole chip was run) gave 26.0% and 26.2%, with no
piece closer than 0.42 um to another or to other Metal3, none narrower
than 1 um and none with a box over 5 um; the same copy with the old rule
gave 24.6% and 24.7%. The old rule with two more passes, on grids moved
by a half and a quarter pitch, gave 25.07% and 25.20%, less margin, and
was not taken.

3. Runs
-------

``scripts/finish_gds.py`` of 6190f9b on r23's 6_final.gds with
``--density`` and three threads (beside run r24): 392 s to the sealed GDS.
Metal3 gap fill 157,844 shapes, 1,658,814 um2 (r23: 135,214 shapes,
1,522,152 um2); every other layer's fill is r23's. The kit's density deck
found 0 markers (1365 s).

The sign-off's drc alone on that GDS (``signoff run
signoff/qbox_chip.toml --only drc -D results=...``, before the row was
removed) failed on nothing but the pending density row, which it asked to
remove (runs/r23_fill4_drc_excerpt.txt).

The whole sign-off (``signoff run signoff/qbox_chip.toml -D results=...
--out build/signoff_full``) from a clean clone of 6190f9b, with r23's
1_2_yosys.v and 6_final.odb beside the new sealed GDS, ran from 21:38 to
22:54 (76 minutes, at the lowest priority beside run r24) and ended:

    SIGNOFF OPEN qbox_chip (not signed off): 24 passed; open: gatesim,
    routing, power, ir, parasitics, electrical; not applicable: frozen,
    rebuilt, levels, faults

Every open check is open on its 'tool:' row only (the sign-off's lines are
in runs/r23_fill4_signoff_excerpt.txt). drc passed 3 of 3 items and lvs 25
of 25 on the new GDS. The timing figures are r23's, from the same
database: setup +0.13187 ns, hold +0.056183 ns. ``make signoff-pads-open``
was not run on this GDS; its gatesim, power and ir read the database,
which is r23's. ``scripts/check_lanes_gds.py`` on the new sealed GDS: 16
of 16 lanes continuous, LANES GDS PASS.

4. Figures
----------

=========================  ==========  ==========
Metal3, deck's layers      r23 (%)     fill 4 (%)
=========================  ==========  ==========
(400,800)-(1200,1600)      24.805      26.113
(2000,800)-(2800,1600)     24.575      26.272
Chip (kit's density deck)  (not read)  51.11
=========================  ==========  ==========

The window figures of the fourth fill are the KLayout measurement named in
section 1; r23's are the sign-off's. Global densities from the kit's deck
on the new GDS: Activ 39.63%, GatPoly 20.36%, Metal1 47.02%, Metal2
44.70%, Metal3 51.11%, Metal4 52.93%, Metal5 57.61%, TopMetal1 46.46%,
TopMetal2 40.39%, all within the kit's range.

5. What is left
---------------

No clean run has this fill. The clean run r24 (52f34ed, old fill) ran
beside this trial and reproduced r23's placement, tree database and route
guides byte for byte, and its global-route log line for line, so a clean
run of 6190f9b is expected to give this trial's verdict; that is an
expectation, not a run.
