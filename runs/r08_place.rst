r08: placement of the frozen RTL
================================

This is the placement of the frozen RTL (ccf5119) with the flow of commit
a7abe04: the analog straps, the placement repair and the scan data bounds of
the functional SDC. `make place` took 31 minutes on 8 threads, 19 of them in
detailed placement and repair. Synthesis gave 80,858 logic cells without the
83,137 ABC buffers, 16,157 of them flops.

An earlier run of the same RTL (r07 in the scratch work area, flow 6c02700)
placed with a WNS of -0.07 ns too, but its placement check failed on the core
grid::

  [WARNING PSM-0038] Unconnected shape on net VDD at (330.640um, 1046.750um) - (340.360um, 1047.370um), layer: Metal5.
  FAIL  grid VDD                   PSM-0069
  FAIL  grid VSS                   PSM-0069

The analog straps' clearance step had removed the via stacks under each
TopMetal2 ring stub that it cut, which left ten Metal5 pieces of the ring
floating. It now removes only the cut up to TopMetal2 (a7abe04), and this
run's grid check passes.

Repair rounds on the slow corner, placement parasitics, ideal clocks:

=======================================  ===========  ===========
Step                                     WNS (ns)     TNS (ns)
=======================================  ===========  ===========
Legal placement, before repair           -9.18        -19,971
Round 1, 131 chained rebuffers removed   -0.64
Round 2, 29 chained rebuffers removed    -0.02
Final repair and legalization            -0.07        -1.20
=======================================  ===========  ===========

The -0.07 ns is 0.8% of the 8.333 ns period, with the scan flops, clock gates,
5% derates and 250 ps of setup uncertainty in. The worst endpoints are in the
egress admission logic::

  u_core/g_port[2].u_egress/free_map[20]/D      7.73  7.80  -0.07
  u_core/g_port[2].u_egress/slot_bound[2]/D     7.71  7.77  -0.06
  u_core/g_port[2].u_egress/own_pending_q/D     7.69  7.74  -0.06

The placement and floorplan checks passed, with the one open item that
signoff/pending lists (the chain-head SCD pins)::

  PASS  utilization            53.0% (cells 1.790 mm2, macros 1.569 mm2, core 6.335 mm2), limits 48-58%
  PASS  scan chains            lengths {4039 4039 4039 4040}, 16157 of 16157 scan flops chained, 28 lockup latches, 0 faults
  PASS  scan enables           16157 SCE pins, 0 not driven from scan_en through buffers
  PASS  TopMetal2 wide spacing 370 supply lines, 0 pairs closer than 5 um
  check_place: all passed, 1 open: {scan chain heads}

The layout picture (runs/qbox_chip_place.png) shows the cells gathered in the
central band between the keep-outs, with rows beside the west and east SRAM
strips left mostly empty.
