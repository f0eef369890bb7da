run,date,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
2026-12-25-lane-trial-placement,2026-12-25,scu_lane,place,21.2,0.0,3.3,0.0992,n/a,22818,"LANE_MULTIPLIERS 3, 52,951 cells; 8 scan chains of 1,452 flops; ideal clocks"
2026-12-25-lane-trial-placement,2026-12-25,scu_top,place,-416.2,-929048.5,21.2,0.0965,n/a,350548,"area with the lanes; 7 core chains of 1,990 flops; reducer and finisher paths"
2026-12-25-lane-trial-placement,2026-12-25,scu_lane,place,-67.7,-13251.7,3.2,0.0994,n/a,21769,"LANE_MULTIPLIERS 2, 46,632 cells; every port at 650 ps; lane_id unregistered"
2026-12-25-top-placement-timing,2026-12-25,scu_top,place,-3549.5,-49150.8,27.8,0.0961,n/a,334729,"before; test_mode and scan_en free at 1 ns; func constraints on the same placement -819.9 / -43607.2"
2026-12-25-top-placement-timing,2026-12-25,scu_top,place,-30.5,-41.4,34.1,0.0967,n/a,334880,"test_mode held at 0, scan_en on a 10 ns virtual clock; chain pins spread, ends by the pins; every port buffered; closed_q at the east edge; func -30.5 / -41.4"
2026-12-25-top-placement-timing,2026-12-25,scu_lane,place,24.2,0.0,-2.9,0.0988,n/a,21956,"chain ends by the pins; hold miss on scan_in[9] to its first flop, left to hold repair"
2026-12-26-first-full-pass,2026-12-26,scu_top,grt,-495.4,-282945.0,-53.8,2015 edges,n/a,335009,"45 um spine, density 0.6; overflow in the middle of the spine on M2, M4, M6"
2026-12-26-first-full-pass,2026-12-26,scu_top,grt,-597.0,-613597.8,-33.3,17772 edges,n/a,n/a,"45 um spine, density 0.4, routability-driven placement: worse"
2026-12-26-first-full-pass,2026-12-26,scu_top,route,-36.7,-1557.7,-7.6,224 edges (free tracks),649,n/a,"90 um spine; V6 cut spacing on the supply and shorts at lane pins; did not converge"
2026-12-26-first-full-pass,2026-12-26,scu_lane,fix,50.3,0.0,13.1,1 edge (free tracks),0,22666,"final: SRAM leaf buffers, port buffers, 6,955 hold buffers; SIGNOFF PASS"
2026-12-26-first-full-pass,2026-12-26,scu_top,fix,9.2,0.0,11.6,386 edges (free tracks),0,336529,"final: 90 um spine, ring pins over the west end column, denser M7-M9 straps; area with the lanes"
2026-12-26-top-signoff,2026-12-26,scu_top,fix,6.4,0.0,11.9,n/a,0,n/a,"L1: test_mode free in the flow; reset pins' test-mode hold repaired; 14,772 hold buffers; sign-off electrical failed on 3 scan_in buffers (0.40 ns)"
2026-12-26-top-signoff,2026-12-26,scu_top,fix,12.5,0.0,12.1,296 edges (free tracks),0,336536,"L2: scan port nets at twice the M7 width and spacing; electrical and slack pass; flat setup -2.8 ps on scan_out[54]"
2026-12-26-top-signoff,2026-12-26,scu_top,fix,15.3,0.0,10.5,352 edges (free tracks),0,336519,"L3: 15 ps of setup in hand; whole run 6 failed drc (M7.W.2, 0.864 um straps) and levels"
2026-12-26-top-signoff,2026-12-26,scu_top,fix,15.6,0.0,10.9,298 edges (free tracks),0,336534,"L4: M7 straps 0.576 um every 3.6 um; runs of their own pass slack, electrical, grid, power, ir, lvs, levels and drc; no whole run"
2026-12-26-challenge-edge,2026-12-26,scu_top,fix,4.6,0.0,10.6,529 edges (free tracks),0,336338,"L5: reducer challenge edge (RTL change); whole run 9 SIGNOFF OPEN (size); top core_clk skew 72.8 ps and lane balance -41.0 ps at SS miss their targets"
2026-12-26-clock-hold-closure,2026-12-26,scu_lane,fix,19.9,0.0,10.2,2 edges (free tracks),0,22215,"L6: estimates from the extraction rules, SRAM clocks on the tree, chains reordered by leaf; 1,067 hold buffers; skew 24.1 / 19.6 ps; whole run 4 SIGNOFF PASS"
2026-12-26-clock-hold-closure,2026-12-26,scu_top,fix,19.5,0.0,11.7,741 edges (free tracks),0,335585,"L6: tree on the lanes' mean insertion, chains reordered by leaf; 2,653 hold buffers; skew 27.7 / 20.6 ps, balance +6.7 / +9.5 ps"
2026-12-27-eco-l6-closure,2026-12-27,scu_top_eco,eco,7.4,0.0,2.9,n/a (incremental),0,335657,"ECO on L6 at 03a48d7: clock nets held as special nets, 1,734 cells changed, final budgets met by check-eco; netlist not equivalent to the patched RTL; whole run 1 SIGNOFF FAIL (equiv, rtl, gatesim, power, ir, electrical)"
2026-12-27-eco-proved-patch,2026-12-27,scu_top_eco,eco,7.9,0.0,4.0,n/a (incremental),0,335645,"ECO on L6 at f8744fe: signature matches proved, port taps on buffers, repeaters in order, clock trunk spacing held; 1,792 cells changed; check-eco passes with logic proved; whole run 2 SIGNOFF PASS (30 checks); flat timing +7.5 / +4.1 ps"
2026-12-27-release-1.0,2026-12-27,scu_lane,fix,27.3,0.0,10.1,n/a,0,22215,"release 1.0 at 0feecc9: L6 rebuilt from an empty folder, the same layout; sign-off figures of the release run, SIGNOFF PASS (29 checks) under --release"
2026-12-27-release-1.0,2026-12-27,scu_top,fix,14.6,0.0,11.6,n/a,0,335585,"release 1.0 at 0feecc9: L6 rebuilt from an empty folder, the same layout; sign-off figures of the release run, SIGNOFF PASS (30 checks) under --release"
2026-12-27-release-1.0,2026-12-27,scu_top_eco,eco,7.9,0.0,4.0,n/a (incremental),0,335645,"release 1.0 at 0feecc9: the same ECO layout; sign-off figures of the release run, SIGNOFF PASS (31 checks) under --release; DRC on 1,998 of 4,608 windows over three draws"
2026-12-28-top-faults-l7,2026-12-28,scu_lane,fix,27.3,0.0,10.1,n/a,0,22215,"top RTL faults repaired at c91b66e: lane netlist and layout as L6; whole run SIGNOFF PASS (28 checks, figures written to the record)"
2026-12-28-top-faults-l7,2026-12-28,scu_top,fix,5.5,0.0,12.0,n/a,0,335853,"layout L7 of the repaired top at c91b66e; sign-off figures of its whole run, SIGNOFF PASS (29 checks, figures written to the record); flat timing +5.1 / +10.1 ps"
2026-12-28-top-faults-l7,2026-12-28,scu_top_eco,eco,4.1,0.0,2.1,n/a (incremental),0,336004,"ECO on L7 at 8f4aad4, the stage's own timing: registers put back, register taps, repair at high effort; final budgets met by check-eco, 2,100 cells changed against 2,000 (FAIL)"
2026-12-28-eco-shared-selects-l7,2026-12-28,scu_top_eco,eco,11.5,0.0,1.3,n/a (incremental),0,335948,"ECO on L7 at 054a634, the stage's own timing: head_q banks mended at their shared select lines, 350 gates copied; check-eco passes every item, 1,804 cells changed against 2,000"
2026-12-28-eco-signoff-l7,2026-12-28,scu_top_eco,eco,0.9,0.0,1.5,n/a (incremental),0,335948,"the ECO layout of 054a634 on L7, rebuilt unchanged at 11692f9; whole sign-off run SIGNOFF PASS (30 checks, figures written to the record); DRC on the default draw of 922 windows; drc draws with seed 1 on both revisions and seed 2 on the ECO passed, 1,986 (ECO) and 1,508 (base) distinct windows of 4,608"
