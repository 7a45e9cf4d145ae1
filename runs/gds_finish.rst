GDS finishing: seal ring, fill and density on the placed chip
==============================================================

The chip is not routed yet, so the finishing steps were run on a GDS streamed
from the placed database of the clean-clone build (3_place.odb). OpenROAD
wrote it as DEF, and ORFS's own merge step (``do-gds-merged``, KLayout's
def2stream) streamed it with the kit's SRAM, pad and bond-pad GDS and the
abstract PHY GDS. The merge took 10.6 s, found a layout for every LEF cell
but the SRAMs' empty bit-cell views that the platform allows, and left no
orphan cell. The streamed top cell carries its pins on datatype 2 and their
labels on 25, which are the kit's pin and text purposes, so no pin shape had
to be copied to another datatype.

1. PHY abstract
---------------

``scripts/gen_phy_gds.py`` reads the PHY's LEF (Lockyer-QBOX implementation
specification, Floorplan and supply) and writes one cell, ``phy_1000bx``, with
the shapes below. No Activ or GatPoly is drawn, so the decks take the macro as
a black box whose pins are compared.

=====================  ====================  ======
Content                Layer/datatype        Shapes
=====================  ====================  ======
Outline, 600 x 450 um  189/4                 1
Metal5 signal pins     67/0, 67/2, 67/25     57
TopMetal1 vdd, vss     126/0, 126/2, 126/25  8
TopMetal2 avdd, avss   134/0, 134/2, 134/25  4
=====================  ====================  ======

The LEF obstructions are not drawn. As metal they would count toward the
chip's density and join any wire that reaches them, while the router and the
routing check already read them from the LEF.

2. Seal ring and fill
---------------------

``scripts/finish_gds.py`` makes the ring with the kit's ``sealring.py`` at the
die size (3240 x 3240 um, 4.7 s) and flattens it into ``qbox_chip``. Its
EdgeSeal ring opens at 36.4 um from the die edge, and fill starts 6 um inside
that opening, with the chamfered corners left out. Every fill shape lies on a
fixed grid for its layer, and a site is dropped when its footprint comes
within the margin of a shape of that layer. Cells below the top are read once
and moved to each of their places, and a macro, pad or bond pad blocks its
whole outline on each layer that it uses. The PHY outlines widened by their
40 um keep-out block every layer, bond-pad openings block metal within 3 um
and Activ within 12 um (Pad.d1R), and Activ and GatPoly fill stays 2 um
outside every cell.

The first picture shows the west PHY with Metal2, Metal3, Activ and GatPoly
fill around its keep-out, and the second the keep-out's north-east corner,
where Metal1 and Metal2 fill meet the standard-cell rows.

.. image:: gds_phy1_fill.png

.. image:: gds_keepout_corner.png

The patterns that were used are listed below. The first run used the kit's
own squares (3.5 um at 5.0 um on Metal1 and Metal2, 4.0 um at 6.0 um above,
and 3.4 um Activ squares under 1.4 um GatPoly bars at 6.0 x 5.0 um).

==========================  ==================  ==============  ==========
Layer                       Shape (um)          Step (um)       Margin (um)
==========================  ==================  ==============  ==========
Metal1, Metal2              4.2 x 4.2, then 1   5.0, then 1.8   0.5
Metal3 to Metal5            4.0 x 4.0, then 1   5.5, then 2.0   0.5
TopMetal1, TopMetal2        5 x 10              8.05 x 13.05    3.05
Activ with a GatPoly bar    3.6 x 3.6, 4.2 x 3  5.1 x 4.2       2.0
==========================  ==================  ==============  ==========

The whole step takes 34 to 47 s on one thread, and the output is 180 MB.
The figures of the last run are listed below.

==========  ========  ==========  ========
Layer       Shapes    Area (mm2)  Time (s)
==========  ========  ==========  ========
Metal1      298,558   1.396       8.1
Metal2      377,224   4.283       6.5
Metal3      280,023   2.751       4.8
Metal4      281,077   2.755       4.7
Metal5      336,834   2.968       5.6
TopMetal1   40,744    2.037       0.6
TopMetal2   34,899    1.745       0.5
Activ       95,896    1.243       2.3
GatPoly     95,896    1.208       3.0
==========  ========  ==========  ========

3. Density
----------

The kit's density rules were run with ``run_drc.py --density_only``, which
``finish_gds.py --density`` calls and which makes it exit with 1 on any
marker. The run takes 11 minutes on three threads and up to 19 on fewer,
since each local window rule walks the 800 um windows one by one. The global densities of both runs are compared
below (the second run's patterns are those of section 2).

=========  ==========  =============  ============
Layer      Limits      Kit patterns   Own patterns
=========  ==========  =============  ============
Activ      35 to 55    31.17 (fails)  35.35
GatPoly    15 or more  9.57 (fails)   16.45
Metal1     35 to 60    34.05 (fails)  38.47
Metal2     35 to 60    38.20          50.62
Metal3     35 to 60    44.89          49.68
Metal4     35 to 60    45.49          50.33
Metal5     35 to 60    45.74          50.44
TopMetal1  25 to 70    46.14          46.13
TopMetal2  25 to 70    39.80          39.79
=========  ==========  =============  ============

With the own patterns every global rule passes, but 14 local-window markers
remain, all in the 800 um windows of the band from y 1200 to 2000 um that
holds both PHYs::

  AFil.g2 (400,1200)-(1200,2000)   17.393%   AFil.g2 (2000,1200)-(2800,2000)  18.017%
  M1Fil.h (400,1200)-(1200,2000)   19.887%   M1Fil.h (2000,1200)-(2800,2000)  20.768%
  M3Fil.h (400,1200)-(1200,2000)   22.941%   M5Fil.h (400,1200)-(1200,2000)   23.828%

The worst window has half of its area in the west PHY and its keep-out,
where the abstract draws nothing and fill may not go. The rest of the window
would have to reach 50% on every layer, against the 35% of Activ and 40% of
Metal1 that it holds with fill. These markers therefore stand until the PHY's own
layout is merged. For the worst windows to reach the 25% minimum, the PHY's
layout must hold at least 20% Activ, 13% Metal1 and 6% on Metal2 to Metal5
inside its outline, with the keep-out ring left empty. A layout filled to
the usual 25% on every layer meets this.

4. Fill rules
-------------

The kit's main deck was run on the filled layout with the filler and
seal-ring tables alone (metalnfiller, activfiller, gatpolyfiller,
topmetal1filler, topmetal2filler, sealring), which took 30 minutes in flat
mode. On the first run it found 56 markers (AFil.c, AFil.c1, GFil.d, M1Fil.c,
M2Fil.c, TM1Fil.c, TM2Fil.c), all in the four die corners, where the ring's
chamfer comes closer than the box around its opening. With the corners left
out of the fill area, the same tables (35 rules) found no marker in 29
minutes.

5. Not checked
--------------

- The input has no routing and no filler cells in its rows. Fill landed in
  empty rows, which the final layout fills with cells, so its Activ and
  GatPoly figures will be lower there.
- signoff's drc and lvs were not run, because they need a routed database.
  That the decks take the PHY cell as a black box rests on signoff's
  documentation (a macro with no transistors drawn).
- The extra rules (filler widths and spaces of sg13g2_maximal) were not run.
  The patterns keep at least 0.8 um between metal fill shapes, 0.6 um between
  Activ squares and 0.9 um between GatPoly bars.
- Magic's extraction with fill was not run. Fill keeps at least 0.5 um from
  every wire, so none of it joins a net.

6. Fill on the routed chip
--------------------------

The kit's density rules found 68 markers on the sealed GDS of the routed
chip (r11). Metal2 stayed under its 35% global minimum (M2.j), and 67
windows of 800 um fell under 25%: Activ 5, Metal1 2, Metal2 21, Metal3 20,
Metal4 14 and Metal5 5. Some lines of that report are given below::

  M2.j     (0,0)-(3240,3240)           34.314%   limit 35.000 (min)
  M2Fil.h  (400,1200)-(1200,2000)      11.850%   limit 25.000 (min)
  M2Fil.h  (1200,1200)-(2000,2000)     17.176%   limit 25.000 (min)
  M3Fil.h  (800,1200)-(1600,2000)      16.712%   limit 25.000 (min)
  M4Fil.h  (1600,1600)-(2400,2400)     23.510%   limit 25.000 (min)
  AFil.g2  (400,1200)-(1200,2000)      20.328%   limit 25.000 (min)

The grids placed almost no metal fill in the routed core. A grid site needs
a clear square that lines up with its grid (5.2 um for the large squares
and 2 um for the 1 um squares, margins included), and the routing leaves
few of them. In 100 um bins of the core, Metal2 carried 10 to 20% of wiring
and 0 to 10% of fill, while the area at 0.42 um from the wiring and at
least 1 um wide was about 40%.

The 1 um grid was replaced by gap fill. Once the grid squares of a layer
are placed, its free area is cut by 0.5 um lines on a 5.4 um pitch and
opened to 1 um. The free area keeps 0.5 um from every shape of the layer
(wires, pins and the cells' own metal) and from the squares, and stays
outside the keep-outs, the macros that use the layer and the bond pads. A
piece closer than 0.5 um to another, or under 1 um wide corner to corner,
is dropped. Every piece is therefore 1 to 4.9 um wide (MFil.a1, MFil.a2,
MFil.b, MFil.c). Within 400 um of each PHY keep-out, Metal1 to Metal4 get
no grid squares and gap fill covers the open area as well, at up to 82%.
Elsewhere the squares stay, so that Metal4 and Metal5 keep clear of the 60%
global maximum. Activ gets the same gap fill outside every cell outline,
2 um from macros and at the AFil distances from the cells' front-end
layers, because fill on a device layer may not lie over a cell.

The first Activ gap fill kept only 0.5 um from macro outlines. A KLayout
check of the window (400,1200)-(1200,2000) then found 3970 places under the
1.1 um of AFil.c and 1048 under the 1.0 um of AFil.d. With 2 um from
macros, as for the grid squares, a check of every Activ and GatPoly fill
shape of the chip found none under AFil.c, AFil.c1, AFil.d, GFil.d or
GFil.e, and none under the widths and spaces of AFil.a, AFil.a1 and
AFil.b. The same check of the metal fill in three windows ((400,1200),
(1200,1200) and (2000,400)) found no piece under 0.42 um from the layer's
shapes or from another piece, under 1 um wide or over 5 um.

The script takes 258 s on four threads and 764 s on one (62 s before). The
fill it places on the r11 GDS is listed below.

==========  ==========  =========  ===========  ============
Layer       Grid (mm2)  Gap (mm2)  Total (mm2)  Before (mm2)
==========  ==========  =========  ===========  ============
Metal1      0.843       1.386      2.230        1.374
Metal2      1.538       1.781      3.319        2.201
Metal3      0.736       1.515      2.251        1.165
Metal4      0.918       1.787      2.706        1.478
Metal5      1.855       1.606      3.461        2.152
Activ       0.802       0.141      0.943        0.802
==========  ==========  =========  ===========  ============

The sign-off's drc was run on the result (``signoff run signoff/qbox_chip.toml
--only drc`` on a folder that holds the r11 database and the new sealed
GDS). It took 45 minutes. The main deck found no marker of its own beyond
the 1120 Pad.fR markers where a bond pad meets its I/O cell, the same as on
r11, and the density deck found 9 markers against 68. The global densities
from both runs are compared below.

=========  ==========  =============  ========
Layer      Limits      r11            New fill
=========  ==========  =============  ========
Activ      35 to 55    37.15          38.50
GatPoly    15 or more  19.62          19.62
Metal1     35 to 60    38.95          47.10
Metal2     35 to 60    34.31 (fails)  44.96
Metal3     35 to 60    39.21          49.56
Metal4     35 to 60    41.75          53.45
Metal5     35 to 60    44.49          56.96
TopMetal1  25 to 70    46.14          46.14
TopMetal2  25 to 70    40.04          40.04
=========  ==========  =============  ========

The window markers of both runs are counted below.

========  ===  ========
Rule      r11  New fill
========  ===  ========
AFil.g2   5    5
M1Fil.h   2    0
M2.j      1    0
M2Fil.h   21   2
M3Fil.h   20   2
M4Fil.h   14   0
M5Fil.h   5    0
========  ===  ========

7. Windows that still miss
--------------------------

Every remaining marker is a window that holds a PHY keep-out, which takes
46 to 50% of it. The deck's figures are listed below with two bounds from
a KLayout measurement of the same layout. The ideal bound adds the wiring
to all area that lies 0.42 um from the layer's shapes, outside the
keep-outs, macros and bond pads, and at least 1 um wide, with no limit on
the size of a piece. The bound at the kit's limits cuts that area into
pieces of at most 5 um by 0.42 um lines, which is the densest fill that
MFil.a2 and MFil.b allow on a fixed cut grid. For Activ the free area
also lies outside every cell outline, 1.1 um from GatPoly and contacts and
1.0 um from NWell.

=========================  =====  ========  =====  =============
Window (um)                Layer  Deck (%)  Ideal  At kit limits
=========================  =====  ========  =====  =============
(400,1200)-(1200,2000)     M2     21.67     27.34  23.25
(400,1200)-(1200,2000)     M3     21.68     27.49  23.53
(2000,1200)-(2800,2000)    M2     22.42     28.74  24.23
(2000,1200)-(2800,2000)    M3     22.07     28.54  24.46
(0,1200)-(800,2000)        Activ  23.15     31.72  not measured
(400,1200)-(1200,2000)     Activ  21.47     25.52  not measured
(2000,1200)-(2800,2000)    Activ  22.63     26.47  not measured
(2400,1200)-(3200,2000)    Activ  23.54     27.68  not measured
(2440,1200)-(3240,2000)    Activ  23.31     31.74  not measured
=========================  =====  ========  =====  =============

On a fixed cut grid at the kit's own limits, Metal2 and Metal3 stay under
25% in these windows with fill outside the keep-out. The Activ windows are
not shown to be out of reach. The ideal bound blocks macro outlines with no
margin and has no maximum piece size, while the fill keeps 2 um from every
macro outline, and no smaller margin was tried. These markers stand until the PHY's own layout,
with its fill, replaces the abstract. For the worst windows to pass, it must
carry about 9% of Activ, Metal2 and Metal3 inside its outline, which is the
shortfall of the window at (400,1200) over the 252,000 um2 of the outline
that the window holds.

8. Not checked
--------------

- The extra rules were not run. The own checks of section 6 cover the
  widths and spaces of the fill.
- lvs, the parasitic extraction and timing were not run with the new fill,
  which adds coupling to the wiring that the r11 SPEF does not hold.

9. Fill in the PHY keep-out ring
--------------------------------

The keep-out of the Lockyer-QBOX specification bars cells and Metal1 to
Metal4 from the 40 um ring around each PHY, so the ring now takes fill on
the other layers. Activ and GatPoly keep 2 um from the PHY outline, because
the PHY's own layout can place devices at its edge, and Metal5, TopMetal1
and TopMetal2 keep their usual margin from it. Nothing is drawn inside the
outline. The fill of 4956a97 with this change was run on r14b's
6_final.gds (389 s on three threads), and the kit's density deck was run on
the result with the sign-off's options (1458 s).

The fill that each ring received is listed below, in um2 of a 90,400 um2
ring.

=========  =========  =========
Layer      West ring  East ring
=========  =========  =========
Activ      52,077     52,161
GatPoly    44,376     44,376
Metal5     48,366     49,991
TopMetal1  16,295     14,958
TopMetal2  16,909     16,962
=========  =========  =========

The deck then left 4 items against 9. The windows that hold a PHY read as
follows (percent, before and after; a KLayout measurement with the deck's
layer definitions gave all nine of the deck's earlier figures exactly).

=========================  ==============  ======  ======
Window (um)                Activ           M2      M3
=========================  ==============  ======  ======
(0,1200)-(800,2000)        23.21 -> 28.29  26.70   39.75
(400,1200)-(1200,2000)     21.67 -> 27.61  21.32   20.99
(2000,1200)-(2800,2000)    22.92 -> 28.64  21.83   21.44
(2400,1200)-(3200,2000)    23.60 -> 28.92  26.69   40.02
(2440,1200)-(3240,2000)    23.37 -> 28.40  26.46   39.75
=========================  ==============  ======  ======

Global densities moved from 38.60 to 39.59% on Activ, 19.56 to 20.40% on
GatPoly and 56.87 to 57.81% on Metal5 (maximum 60%). Metal2 and Metal3
cannot change in the ring, so the r15 floorplan places each PHY keep-out
across two windows instead (flow/macros.tcl). The kit's main deck was run
on clips of each keep-out with 20 um around it (flat, one thread), before
and after: the same markers in both, every one within 2 um of the clip
edge where shapes are cut. The main deck on the whole chip, lvs and the
extraction were not run on this GDS.
