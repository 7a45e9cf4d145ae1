r05: placement with stitched chains and the pipelined table
===========================================================

This is the placement of the CI run on a clean clone of commit d7f2cc7. Since
r03 the table's SRAM pins come straight from registers (0e87483), the egress
buffer port grants in one cycle and selects in the next (d7f2cc7), the
standby binding and the source-reset abort were added to the egress, and the
four scan chains are stitched after global placement with 26 lockup latches
(scan_chains.txt). Synthesis gave 80,992 logic cells without the 83,133 ABC
buffers, 16,105 of them flops. `make place` took 22 minutes on 8 threads.

The placement check passed with one open item::

  PASS  constrained endpoints      0 unconstrained endpoints, 0 of them scan inputs, 24 analog ports left out
  OPEN  scan chain heads           4 chain-head SCD pins fed by scan_in with no clocked path
  worst setup slack, all clocks and corners: -11.018 ns
  tns max -21871.891

The scan shift simulation passed on all four chains (4026, 4026, 4026 and
4027 flops) after the reset synchronizer stages were cleared from the reset
pad in shift mode (4a507f5); before that, three chains failed with about 1,900
mismatches each, because the port reset requests that clear those stages come
from flops that are themselves shifting.

Timing
------

The table's paths no longer lead the list. The worst path now runs inside
egress 0 from the crossing start register (start_q) through the admission
decision to the free-block map (free_map), 47 cells::

  u_core/g_port[0].u_egress/start_q[0]  ->  u_core/g_port[0].u_egress/free_map[29]/D
  data arrival 18.740 ns, required 7.723 ns, slack -11.018 ns

Of the 18.7 ns, 20 sg13g2_buf_1 fanout buffers take about 11 ns and 25 gates
at the smallest size the rest. The flow does not yet repair setup before the
clock tree; on r03 ORFS's repair_timing took the slow corner from -11.6 to
-1.56 ns (r04). The next run adds that repair to the placement stage, and the
admission path of the egress (start of a crossing to the block map) needs a
register stage of its own in the RTL.

====================  ==========  ==========
Item                  r03         r05
====================  ==========  ==========
Setup WNS, clk_core   -11.578 ns  -11.018 ns
Setup TNS             -17658 ns   -21872 ns
Logic cells           78,881      80,992
Flops                 15,079      16,105
Scan chains           none        4, stitched
====================  ==========  ==========

Not run: hold (no clock tree), global routing, any sign-off group beyond the
early run.
