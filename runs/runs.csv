run,flow,stage,core_um,setup_wns_ns,setup_tns_ns,hold_wns_ns,route_overflow,drc,placer_congestion,cell_area_um2,utilization_pct,logic_cells,note
r01,floorplan,2_floorplan,2000,,,,,,,2107000,92.1,85326,planned core; cells and macros overflow it; scratch SDC
r02,place,3_place,2640,-10.086,-18312.1,,,,1.077,1784000,48.2,83662,cells gather in the core centre at density 0.65
r03,place,3_place,2520,-11.578,-17657.7,,,,1.100,1690000,51.5,78881,core for 53% on the landed RTL; density 0.55
r04,place_repair_timing,3_6_place_repair_timing,2520,-1.558,-793.4,,,,,1702000,51.7,78881,ORFS repair_timing on r03 as an experiment; not part of make place
r05,place,3_place,2520,-11.018,-21871.9,,,,,1777000,52.8,80992,CI run on a clean clone of d7f2cc7: table and egress buffer port pipelined; chains stitched; no setup repair before the tree
r06,place_repair,3_5_place_dp,2520,-0.090,-1.37,,,,,,53,80992,r05 netlist with the placement repair of place.tcl (chained rebuffer cells removed; scan data pins bounded in func); scratch work area; 37 min on 4 threads
r07,cts_trials,4_1_cts,2520,,,,,,,,54.8,80992,clock tree trials on the r04-method placement of r05; clk_core insertion 5.535 to 2.927 ns (slow; placement parasitics); v8 committed in a4df35f
r08,place,3_place,2520,-0.070,-1.20,,,,,1790000,53.0,80858,frozen RTL ccf5119 with flow a7abe04: placement repair; analog straps; grid check passes; 31 min on 8 threads
r09,full,6_final,2520,-1.753,-912.3,-0.033,0,0,,,56.1,80858,first full pass of ccf5119 with flow 1fdc67f: placed WNS -0.04; router 0 violations; sealed GDS; whole sign-off FAIL (setup from rebuffer chains after the tree; 5 antenna nets; lane nets unrouted; analog supply ports missing from the final netlist); insertion 1.971 ns; own checks pass
r10,full,6_final,2520,-3.540,-1047,-0.157,0,0,,,56.5,80858,"second full pass of the RTL of 0d5daed (analog supply pads without logic ports) with lanes drawn and routed; placed WNS -0.04; post-tree -0.16 (estimate); router 0 violations; 1 antenna net; setup misses at sign-off from long routed nets of drive-1 gates (2,166 D pins to -1.31 ns) and from shift hold delay on scan_in (-3.54 ns); whole sign-off see runs/r10_route.rst"
r11,full,6_final,2520,-0.861,-135.2,-0.043,0,0,,,56.2,80858,third full pass from the r10 placement with the flow of fa9912e and the lane hook of 286a889: no transmit scan-leg delay cells; repair at global route (+0.002 ns with global-route parasitics); router 0 violations; 1 antenna net (ratio 200.43); sign-off setup -0.861 ns from a drive-1 gate into the PHY and long nets of drive-1 gates; see runs/r11_route.rst
r12,eco,5_2_route+eco,2520,-1.447,-323.55,-0.03,0,0,,,,80858,timing ECO (flow/eco.tcl) on the r11 routed database: shift hold repaired (29 buffers); func repair timed its new nets by wire-load models and routed worse than r11 (ECO figures from OpenRCX; no sign-off); see runs/r11_route.rst section 7
r13,eco,5_2_route+eco,2520,-0.51,-157.45,0.01,0,0,,,,80858,func step of the timing ECO on the r11 routed database with placement estimates for its new nets: worst slack better by 0.35 ns and TNS worse by 22 ns (ECO figures from OpenRCX; no sign-off); see runs/r11_route.rst section 8
r14,global_route,5_1_grt (stopped),2520,-0.057,-0.3,-0.25,0,,,,,80858,from the r10 placement with the flow of 6c569f1: corner-scaled wire capacitance (slow 1.20; fast 0.88) and flow-only limits in the repairs; tx_clk_i on the launching registers' leaf; tree repair +0.08 ns setup and +0.10 ns hold (estimate); ORFS's repair at global route stopped in its hold step (ten buffers in an hour); see runs/r14_route.rst
r14b,full,6_final,2520,0.068,0,-0.152,0,0,,,56.9,80858,r14's tree database with the global-route repair of flow/grt_repair.tcl (55a6d3d) and the final-stage hook of 1b3bb5a (analog supply pad pins joined); router 0 violations; 1 antenna net (ratio 227.60); sign-off setup met in both modes at every corner; hold -0.152 ns at the egress SRAM data pins; see runs/r14_route.rst
r15,full (stopped),5_1_grt (stopped),2520,-5.30,-3116,-0.01,,,,,,80858,make signoff on a clean clone of eeba3d9 (closure fixes; PHY keep-outs across two density windows; capture cells beside the PHYs; SRAM and feeders on one gate copy; enable trees; 100 um gated leaves; hold ECO in the chain): placed WNS -0.11; tree -0.84 after its setup rounds and -3.64 after its hold rounds (45-cell rebuffer chains); stopped at the global-route repair at -5.30 (global-route estimate); see runs/r15_clean_run.rst
r16,global_route,5_1_grt (stopped),2520,-5.09,-1714,-0.05,,,,,,80858,tree and global route on r15's placement with gated leaves split by count alone and rebuffer chains removed after the hold rounds: tree -0.75 after setup round 1 and -0.73 at its end (r15 -3.64); global route -5.09 before its repair; see runs/r15_clean_run.rst
r14c,eco,6_final (sealed),2520,0.079,0,-0.0018,0,,,,57.0,80858,"r14b's routed database after the hold ECO (flow/eco.tcl of 1aeb1d4: shift 115 cells at 0.05 ns margin; func 6 clock-slew and 26 hold buffers at 0.1 ns) and the keep-out ring fill of eeba3d9; router 0 violations; 0 antenna nets; hold met at slow and typical, -0.0018 ns at fast (1 endpoint); clock-pin slew 167.7 ps on 2 pins; whole sign-off killed by OOM in drc and lvs; see runs/r14c_eco.rst"
r17,full (stopped),5_1_grt (stopped),2520,-2.48,-1511,-0.41,0,,,,,80858,"make signoff on a clean clone of 48e542b (PHY keep-out band below the centre): placed WNS -0.07 (TNS -1.75); tree +0.06 setup and +0.10 hold after its rounds; global route stopped by the flow with 6 gcells over capacity (GRT-0116) after 30 rounds; resumed in the same build folder with b30295d (100 rounds, no overflow after 39); -2.48 before the global-route repair, whose design step stalled at 72,000 of 116,218 nets; stopped; see runs/r17_run.rst"
r18,full (running),5_1_grt,2520,-0.23,-2.49,-0.15,0,,,,,80858,"make signoff on a clean clone of bec41da (buffers of nets across a PHY moved beyond its core-facing edge; 5 congestion rounds in the design repair at global route): placed -0.07 (TNS -1.75); tree -0.07 (hold +0.10); global route -1.91 before its repair (15 rounds to no overflow), design repair 27 min, -0.23 (TNS -2.49) and hold -0.15 after the repair; first detailed route 0 violations after 22 iterations, antenna rounds (30 nets) running at this landing; see runs/r17_run.rst section 5"
r20,full,6_final (sealed),2520,-0.291,-0.59,0.068,0,2,,2063882,57.4,80707,"make signoff on a clean clone of 0cf8ce1 (clock-slew buffers by sink cluster), no hand step: placed -0.07 (TNS -1.75); tree -0.07 (hold +0.10); global route -1.79 before and -0.43 (TNS -3.98) after its repair; router 0 violations after 7 iterations and one antenna round; ECO shift 89 cells, func 3 clock-slew and 20 hold buffers; sign-off SIGNOFF FAIL (19 passed): setup -0.2915 ns func slow (5 endpoints), hold met in both modes at every corner (+0.0675 worst), clock-pin slew 134.0 ps slow (own script), shift port skew 1.393 ns, analog TopMetal2 shorts (routing, lvs), SPI tree root fanout 16, 2 density items (M3Fil.h 23.7 and 23.9%); see runs/r20_run.rst"
r21,full,6_final (sealed),2520,-0.167,-0.83,0.040,0,2,,2063920,57.4,80707,"make signoff on a clean clone of 1a8f57e (flow of 6b215a1: clock nets over 8 loads split, analog straps nested by rail), no hand step: placed -0.07 (TNS -1.75); tree -0.07 (hold +0.10); global route -1.79 before and -0.48 (TNS -5.52) after its repair; router 0 violations after 12 iterations and one antenna round; ECO shift 13 hold buffers, func 3 clock-slew and 21 hold buffers; sealed GDS in 4 h 8 min; sign-off SIGNOFF FAIL (20 passed; failed clocks and electrical on stale pending rows): setup -0.1667 ns func slow (7 endpoints; 27-cell rebuffer chain on the worst path), hold met everywhere (+0.0395 worst), lvs 25 of 25, no short, shift port skew 1.121 ns, clock-pin slew 137.2 ps slow (own script), 4 SRAM A_DIN pins at up to 0.723 ns, 2 density items (M3Fil.h 23.95 and 23.74%); all six own checks pass; see runs/r21_run.rst"
r22,full,6_final (sealed),2520,0.068,0.00,0.031,0,2,,2065580,57.4,80707,"make signoff on a clean clone of 1371a06 (flow of ccd9702: scan clock legs balanced after the tree, Metal3 gap fill in 5 um pieces, design and setup repair in the ECO's func step), no hand step: placed -0.07 (TNS -1.75); tree -0.07 (hold +0.10), 3 scan-leg delay cells removed; global route -2.45 before and -0.29 (TNS -3.62) after its repair; router 0 violations after 15 iterations and two antenna rounds; ECO shift 13 hold buffers, func 2 clock-slew buffers, 19 design buffers, 3 resized, 13 hold buffers, +0.07 ns by its own extraction; sealed GDS in 5 h 32 min beside scratch runs; sign-off SIGNOFF FAIL (21 passed; failed slack on its stale pending row and electrical on one register output): setup met (+0.0676 ns func slow), hold met everywhere (+0.0314 worst), SRAM A_DIN pins within their limit, one register output at 301.6 fF (key_addr_q[3]), 2 density items (M3Fil.h 24.80 and 24.58%), clock-pin slew 139.1 ps slow (own script); all six own checks pass; see runs/r22_run.rst"
r23,full,6_final (sealed),2520,0.132,0.00,0.056,0,2,,2065680,57.4,80707,"make signoff on a clean clone of cc92ac7 (flow of cc92ac7: rebuffer chain links removed at global route and in the ECO, drivers sized up in the ECO where the extracted load is above Liberty's limit less 10%), no hand step: placed -0.07 (TNS -1.75); tree -0.07 (hold +0.10); global route -2.45 before, -0.29 after its repair, 67 links out, second repair -0.06, 64 links out +0.07, -0.04 after antennas; router 0 violations after 12 iterations and two antenna rounds; ECO chains step no link left, shift 4 hold buffers, func 2 clock-slew buffers, 18 design buffers, 5 registers sized up, 1 resized, 15 hold buffers, +0.13 ns by its own extraction; sealed GDS in 4 h 55 min; sign-off SIGNOFF FAIL, 22 passed: setup met (+0.1319 ns func slow), hold met everywhere (+0.0562 worst), no output over its capacitance limit, electrical failed only on its stale pending row (removed), 2 density items (M3Fil.h 24.805 and 24.575%), clock-pin slew 139.4 ps slow (own script); all six own checks pass; see runs/r23_run.rst"
r23f4,sign-off,6_final (sealed),2520,0.132,0.00,0.056,0,0,,2065680,57.4,80707,"not a clean run: the fill of 6190f9b (Metal3 gap fill 0.43 um from other Metal3) by hand on r23's routed GDS, whole sign-off from a clean clone of 6190f9b with -D results: SIGNOFF OPEN, 24 passed, open only on the 'tool:' rows (gatesim, routing, power, ir, parasitics, electrical); drc 3 of 3 (M3Fil.h windows 26.113 and 26.272%, r23 24.805 and 24.575%), lvs 25 of 25; timing is r23's; see runs/r23_fill4_run.rst"
r24,full,6_final (sealed),2520,0.132,0.00,0.056,0,2,,2065680,57.4,80707,"make signoff on a clean clone of 52f34ed (flow of cc92ac7, the flow of r23), no hand step: every stage result up to the final netlist, DEF and SPEF that of r23 (byte for byte, the SPEF but for its date), each stage log line for line; sealed GDS in 5 h 34 min beside the fill trial and CI; sign-off SIGNOFF OPEN, 22 passed, open only on pending rows: the 'tool:' rows and the density row (M3Fil.h 24.805 and 24.575%, the fill of r23); setup +0.1319 ns, hold +0.0562 ns, lvs 25 of 25; all six own checks pass; see runs/r24_run.rst"
r25,tree,4_cts,2520,-0.02,,0.10,,,,,,,"make signoff on a clean clone of e4792dd (the first RTL mends: tagged runts, held stale flag, port reset mask with the keys), stopped after 36 min at the start of global route because 8b91ae0 took the keys out of the mask: placed -0.03 ns (TNS -0.34; r23 -0.07, TNS -1.75), tree -0.02 ns setup and +0.10 ns hold in the func mode (r23 -0.07, +0.10); a measure of the masks' cost, not of the current RTL"
r26,full,6_final (sealed),2520,0.067,0.00,-0.035,0,0,,2065402,57.4,80876,"make signoff on a clean clone of 8b91ae0 (the RTL mends: tagged runts, stale flag held, port reset mask without the keys; flow of cc92ac7 with the fourth fill), no hand step, on a new 15-core machine: placed -0.05 (TNS -1.26); tree -0.00 (hold +0.10); global route -2.64 before, +0.01 after its repairs and 102 and 43 chain cells out, -0.09 after antennas (hold -0.16), no overflow; router 0 violations; ECO shift 23 hold buffers, func 5 clock-slew, 15 design, 3 setup and 10 hold buffers, 3 drivers sized up, +0.07 ns and hold -0.02 ns by its own extraction; sealed GDS in 2 h 50 min; sign-off SIGNOFF FAIL, 22 passed: slack failed on hold at the fast corner (func -0.0068 ns, 3 endpoints, write_key_q into a ring-1 key SRAM; shift -0.0352 ns, 4 endpoints, u_tx shift chain), setup met (+0.0674 ns func slow); drc 3 of 3 with the fourth fill, lvs 25 of 25; open only on the 'tool:' rows otherwise; all seven own checks pass; pads-open 24/5/6 at 377.4 mW, ir 0.844%; see runs/r26_run.rst"
r26h,eco (trial),6_final,2520,0.067,0.00,0.065,0,,,,,,"not a clean run: a second ECO pass of the hold kind (make eco-steps ECO_KIND=hold) on a copy of r26's routed database, then the fill cells and finish by ORFS do- targets (the copy's make gds had restarted from detailed placement and was stopped); shift 3 hold buffers, func 2 clock-slew and 6 hold buffers; the sign-off's slack alone: 39 of 39, setup +0.0674 ns, hold +0.0646 ns (r26 -0.0352); GDS not sealed, no other check; the pass is in the chain since a0434d4; see runs/r26_run.rst"
r27,full,6_final (sealed),2520,-0.053,-0.05,0.051,0,0,,2062980,57.3,80844,"make signoff on a clean clone of cc9a777 (the fourth RTL mend: a waiting lookup is dropped when its port enters reset; flow of a0434d4 with the second ECO pass of the hold kind), no hand step: placed -0.07 (TNS -0.81); global route -1.82 before, +0.03 after its repairs and 65 and 18 chain cells out, -0.31 after antennas (hold -0.16), no overflow; router 0 violations; ECO first pass shift 7 hold buffers, func 7 clock-slew, 17 design, 2 setup and 4 hold buffers, 4 drivers and 6 cells sized up, -0.07 ns by its own extraction; hold pass setup -0.05 ns, hold +0.10 ns; sealed GDS in 3 h 31 min; sign-off SIGNOFF FAIL, 22 passed: slack failed on setup (func slow -0.0527 ns, 1 endpoint, port 3 egress slot_queued[3] to cross_reserve[9]) and on the two pending hold rows, under which nothing failed; hold met (+0.0510 ns shift fast, +0.1012 ns func fast); drc 3 of 3, lvs 25 of 25; electrical 17 pins at the slow corner, the 17th a design miss (u_pad_test_mode/p2c 1.279 ns against 1.2 ns); all seven own checks pass; pads-open 24/5/6 at 378.6 mW; see runs/r27_run.rst"
r27s,eco (trial),5_2_route,2520,-0.03,-0.05,0.10,0,0,,,,,"not a clean run: a third ECO pass of the full kind with the 0.05 ns setup margin (make eco-steps ECO_KIND=full, 8 threads) on a copy of r27's routed database after its hold pass; setup repair +0.052 ns by its estimate, -0.03 ns once routed by the ECO's own extraction, hold +0.10 ns; not finished or signed off; see runs/r27_run.rst"
r27v,eco (trial),5_2_route,2520,0.1695,0.00,0.1012,0,0,,,,,"not a clean run: make eco-setup of ff93058 (12 threads) on a copy of r27's routed database after its hold pass: one pass of the full kind with the 0.2 ns setup margin, 15 cells sized up, 2 setup, 1 design and 1 hold buffer; +0.178 ns by the repair's estimate, +0.1695 ns once routed by the ECO's own extraction, func hold +0.1012 ns, shift hold +0.0958 ns; eco-setup stopped after one pass; not finished or signed off; see runs/r27_run.rst"
r28,full,6_final (sealed),2520,0.1695,0.00,0.0738,0,0,,2063240,57.3,80844,"make signoff on a clean clone of ff93058 (the RTL of cc9a777; r27's flow with the setup passes of eco-setup and without the two pending hold rows), no hand step: every stage up to the ECO's hold pass with r27's figures; eco-setup read -0.0527 ns and ran one pass with the 0.2 ns margin (15 cells sized up, 2 setup, 1 design and 1 hold buffer), +0.1695 ns and hold +0.1012 ns by the ECO's own extraction; sealed GDS in 3 h 50 min; sign-off SIGNOFF OPEN, 23 passed, open only on the 'tool:' rows: slack 39 of 39, setup +0.1695 ns (func slow), hold +0.0738 ns (shift fast); drc 3 of 3, lvs 25 of 25; electrical 17 pins at the slow corner, the 17th a design miss (u_pad_test_mode/p2c 1.279 ns against 1.2 ns) under the slew rows; all seven own checks pass; pads-open 24/5/6 at 378.6 mW; see runs/r28_run.rst"
r29,full (stopped),5_4_eco_func,2520,-0.0463,-0.05,0.0103,0,0,,,,,"make signoff on a clean clone of 852d3b9 (r28's flow with the ECO's held-net repair, flow/held_nets.tcl), no hand step, stopped at 07:35 in the shift step of the ECO's hold pass when the working session ended: no sealed GDS, no sign-off; figures are the ECO's own extraction after its first func step; that step found phy_hold over its limits (u_pad_test_mode/p2c 1.2830 ns against 1.2 ns less 10%), repaired it with the case analysis lifted (6 buffers in 10 nets, 1 resized), and read 0 held nets over Liberty's limits after routing; see runs/r29_run.rst"
r30,full,6_final (sealed),2520,0.0905,0.00,0.0939,0,0,,2070130,,80844,"make signoff on a clean clone of 2f661cf fast-forwarded to 198e614 before global route (the files read by every stage are 198e614's: r29's flow with the diode step of flow/macro_diodes.tcl), no hand step; sealed GDS in 3 h 06 min; sign-off SIGNOFF OPEN, 23 passed, open only on the 'tool:' rows: slack 39 of 39, setup +0.0905 ns (func slow), hold +0.0939 ns (shift fast); drc 3 of 3, lvs 25 of 25; electrical 16 lane pins only; pads-open 24/5/6 at 378.68 mW; own checks 7 of 8: make check-antenna-gds fails with 6 gates (ring-1 status SRAM address pins at 260.1 and 220.1, one flop input at 200.2, against 200); see runs/r30_run.rst"
r31,full (hand step),6_final (sealed),2520,-0.13903,,,,0,,,,,"not a clean run: make signoff (12 threads) on a clean clone of ec69468, fast-forwarded to d0b5e3d during placement and to 41d6bc2 during detailed routing; the first layout with the fixed diodes beside the block input pins (flow/diode_sites.tcl); the ECO's second setup pass stopped with RSZ-0074 and, by hand, the ECO's stamp was touched and the make started again on the database of that pass's shift step; the strict antenna deck on 6_final.gds listed no gate; sign-off read in part before the session ended (final verdict, drc and lvs not seen; the run folder was lost with the machine): slack 38 of 39 (setup -0.13903 ns, func slow, port-3 egress), electrical 9 of 19 (u_phy2/tx_clk_o 240 fF against 200 fF, the fixed diodes on the SRAM clock pins counted as tree sinks; an SRAM A_DOUT at 65.46 fF and an A_DIN at 0.612 ns), clocks 10 of 10, antenna 1 of 1; check-antenna-gds on the sealed GDS not seen; see runs/r31_run.rst"
r32,full,6_final (sealed),2520,0.031492,0.00,0.075997,0,0,,2081160,57.6,80844,"make signoff (14 threads) on a clean clone of a27f057, no hand step: fixed diodes beside the block input pins but the clock pins, antenna rounds to the LEF's ratio less 10%, the repairs' RSZ-0074 retry (not triggered) and the antenna step after the finish stage (the strict deck on 6_final.gds listed no gate); no setup pass; sealed GDS in 2 h 58 min; sign-off SIGNOFF FAIL, 21 passed: slack 39 of 39, setup +0.031492 ns (func slow), hold +0.075997 ns (shift fast); drc 3 of 3, lvs 25 of 25, clocks 10 of 10, antenna 1 of 1; failed crossings (13 of 14: the meta flop of g_port[1] tx FIFO's wr_gray synchronizer feeds the scan lockup latch scan_lockup_0_0) and electrical (an SRAM A_DOUT at 65.63 fF against 64 fF besides the 16 lane pins); lock not applicable in the run, 2 of 2 on its own; own checks 8 of 8, make check-antenna-gds 0 items on the sealed GDS; pads-open 24/5/6 at 378.04 mW; see runs/r32_run.rst"
