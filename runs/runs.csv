run,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
slice-01,rde_slice,global placement and repair_design,-229.1,-108266.0,-6.2,not routed,not routed,4057.3,24943
slice-02,rde_slice,global placement and repair_design,-225.8,-66474.3,-6.4,not routed,not routed,4127.2,25603
slice-03,rde_slice,global placement and timing repair,+35.9,0.0,-6.4,not routed,not routed,4132.5,25664
slice-04,rde_slice,global placement and timing repair,+45.4,0.0,-6.2,not routed,not routed,4138.6,25501
top-01,rde_top,global placement and repair_design,-102.3,-154.1,+2.6,not routed,not routed,7234.5,34275
top-02,rde_top,global placement and repair_design,-50.1,-156.3,+2.6,not routed,not routed,7275.1,34949
top-03,rde_top,global placement and repair_design,-16.4,-121.6,-2.2,not routed,not routed,7274.0,34938
top-04,rde_top,global placement and repair_design,+9.1,0.0,+9.7,not routed,not routed,7285.6,35405
slice-05,rde_slice,global placement and timing repair,+17.7,0.0,-6.3,not routed,not routed,4131.3,25407
slice-06,rde_slice,global placement and timing repair,+51.9,0.0,-6.3,7 (trial global route),not routed,4141.3,25465
top-05,rde_top,global placement and repair_design,-1.6,-2.3,+8.3,not routed,not routed,7414.1,35665
slice-07,rde_slice,global route (detailed route refused: no macro pin reachable),met (estimates),0.0,met (estimates),15 then 0,not routed: 1691 pins without access,not recorded,not recorded
slice-08,rde_slice,detailed route,met (estimates),0.0,met (estimates),1341 then 0,391 then 0,not recorded,not recorded
slice-09,rde_slice,routed with fill and GDS; sign-off run,+44.8,0.0,+5.2,0,0,4346.9,27517
top-06a,rde_top,global placement and repair_design (placed slice's views),-96.9,-375.9,+2.5,not routed,not routed,7550.0,35819
top-06b,rde_top,global placement and timing repair,-3.4,-3.4,+2.8,13998 (trial global route),not routed,7541.0,35415
top-06c,rde_top,global placement and timing repair (new abstract),-16.3,-26.4,-9.6,0 (trial global route of an earlier placement),not routed,7591.4,36440
top-08,rde_top,H-tree and own trees with setup and hold repair,-39.9,-140.6,0.0,not routed,not routed,8002.1,38551
top-09,rde_top,detailed route and extracted ECO,-25.7,-41.7,+3.8,0,0,8566.2,45387
top-10,rde_top,final database; flat timing of both levels passes,-11.6,-14.7,+1.6,0,0,8550.0,45687
top-11,rde_top,whole sign-off of top-10 (stopped after lvs),-11.6,-14.7,-1.1 (sign-off FF),0,85 LVS shorts,8550.0,45687
top-12,rde_top,final database (slice edge closed on M1 to M3); partial sign-off,-14.2 (sign-off SS),-34.3,+1.1 (sign-off),0,0 router; 12 LVS shorts,8722.4,47827
slice-10,rde_slice,whole sign-off: SIGNOFF PASS,+44.8,0.0,+5.2,0,0,4346.9,27517
top-13,rde_top,"whole sign-off: SIGNOFF FAIL (ir, drc, levels, record; open crossings, lvs, slack, electrical)",-14.2,-34.3,+1.1,0,1608 DRC markers; 12 LVS shorts,8722.4,47827
slice-11,rde_slice,whole sign-off: SIGNOFF PASS (M4 tracks at 0.024 um; scan pins at the inner corner),+26.6,0.0,+6.1,0,0,4351.7,27731
top-15,rde_top,whole sign-off: SIGNOFF FAIL (slack and electrical; open crossings ir drc lvs record),-4.6,-12.5,-3.9,0,11 DRC markers; 2 LVS shorts,8586.3,not recorded
slice-12,rde_slice,whole sign-off: SIGNOFF PASS (supply pins cut at the top's joins),+26.6,0.0,+6.1,0,0,4351.7,27731
top-16,rde_top,whole sign-off: SIGNOFF FAIL (routing; power ir levels not run; open slack drc),-0.7,-0.7,+4.7,0,2 DRC markers; 7760 router-check markers,8697.7,not recorded
top-17,rde_top,routed; sign-off routing lvs timing electrical only: routing and lvs pass (keep-out markers gone); 1 slew over,+1.9,0.0,+0.7,0,not run,8675.6,not recorded
top-18,rde_top,whole sign-off: SIGNOFF FAIL (slack: input hold at SS; electrical: 3 slews; open drc),+22.9,0.0,-17.1,0,1 DRC marker,8628.4,29667
top-19,rde_top,whole sign-off: SIGNOFF PASS (first run failed only on the stale DRC pending row),+28.1,0.0,+8.1,0,0 DRC markers in the drawn windows,8712.8,29658
slice-12-record,rde_slice,whole sign-off with --record on the rebuilt slice-12 layout: SIGNOFF PASS,+26.6,0.0,+6.1,0,0 DRC markers in the drawn windows,4351.7,23493
top-19-record,rde_top,whole sign-off with --record on the rebuilt top-19 layout: SIGNOFF PASS,+28.1,0.0,+8.1,0,0 DRC markers in the drawn windows,8712.8,29658
slice-12-release,rde_slice,whole sign-off under --release: SIGNOFF PASS,+26.6,0.0,+6.1,0,0 DRC markers in the drawn windows,4351.7,23493
top-19-release,rde_top,whole sign-off under --release: SIGNOFF PASS,+28.1,0.0,+8.1,0,0 DRC markers in the drawn windows,8712.8,29658
slice-12-seed101,rde_slice,drc and mutants with --seed 101: drc pass; mutants 24 of 30 (fail) then 30 of 30 with the new bench,not run,not run,not run,not run,0 DRC markers in 45 windows,4351.7,23493
slice-12-seed102,rde_slice,drc and mutants with --seed 102: drc pass; mutants 25 of 30 (fail) then 28 of 30 with the new bench,not run,not run,not run,not run,0 DRC markers in 45 windows,4351.7,23493
slice-12-seed103,rde_slice,drc and mutants with --seed 103: drc pass; mutants 21 of 30 (fail) then 29 of 30 with the new bench,not run,not run,not run,not run,0 DRC markers in 45 windows,4351.7,23493
top-19-seed101,rde_top,drc and mutants with --seed 101: drc pass; mutants 25 of 30 (fail) then 30 of 30 with the new bench,not run,not run,not run,not run,0 DRC markers in 210 windows,8712.8,29658
top-19-seed102,rde_top,drc and mutants with --seed 102: drc pass; mutants 26 of 30 then 27 of 30 with the new bench,not run,not run,not run,not run,0 DRC markers in 210 windows,8712.8,29658
top-19-seed103,rde_top,drc and mutants with --seed 103: drc pass; mutants 24 of 30 (fail) then 27 of 30 with the new bench,not run,not run,not run,not run,0 DRC markers in 210 windows,8712.8,29658
release-1.0,rde_slice,make signoff from a clean checkout of 5ac7966: SIGNOFF PASS under --release,+26.6,0.0,+6.1,0,0 DRC markers in the drawn windows,4351.7,23493
release-1.0,rde_top,make signoff from a clean checkout of 5ac7966: SIGNOFF PASS under --release; flat timing and checks pass; make handoff status 0,+28.1,0.0,+8.1,0,0 DRC markers in the drawn windows,8712.8,29658
slice-13,rde_slice,routed; sign-off equiv and rtl: 3 registers differ (a chain tail re-wired through a shared inverter),+25.0,0.0,+8.0,0,0,4354.9,27764
top-20,rde_top,routed on slice-13's views; the top's own session only (hold cells 1.1%),+9.3,0.0,+8.0,0,0,8011.0,38806
slice-14,rde_slice,routed with the tail re-wiring fixed; sign-off equiv and rtl pass,not read,not read,not read,0,0,not read,not read
top-21,rde_top,routed; flat timing FAIL: setup -7.2 ps at SS on scan_out[7] and scan_out[15] (hold cells 0.9%),-7.2,not read,+2.4,0,0,7971.9,38434
slice-15,rde_slice,global route stopped: 1 gcell edge over by 1 track (nearest flop put last in each chain),not routed,not routed,not routed,1 edge,not routed,not routed,not routed
slice-16,rde_slice,whole sign-off with --record: SIGNOFF PASS (hold cells 1.3%),+34.9,0.0,+5.1,0,0,4285.6,26996
top-22,rde_top,whole sign-off with --record: SIGNOFF FAIL (drc: 3 V0.M1.AUX.3; levels; goals: die 99665 um2); flat +19.4 setup,+19.0,0.0,+7.1,0,3 DRC markers,8063.7,38299
top-23,rde_top,whole sign-off with --record: SIGNOFF PASS (hold cells 1.3%); flat setup +11.6 ps and hold +3.1 ps at FF,+20.5,0.0,+5.9,0,0 DRC markers in the drawn windows,8077.6,39160
release-1.1,rde_slice,make signoff from a clean checkout of 30d168e: SIGNOFF PASS under --release,+34.9,0.0,+5.1,0,0 DRC markers in 9 draws,4285.6,26996
release-1.1,rde_top,make signoff from a clean checkout of 30d168e: SIGNOFF PASS under --release; flat timing and checks pass; make handoff status 0,+20.5,0.0,+5.9,0,0 DRC markers in 9 draws,8077.6,39160
record-1.2,rde_slice,whole sign-off with --record on the layout of slice-16 and the bench of release 1.2: SIGNOFF PASS,+34.9,0.0,+5.1,0,0,4285.6,26996
record-1.2,rde_top,whole sign-off with --record on the layout of top-23 and the bench of release 1.2: SIGNOFF PASS,+20.5,0.0,+5.9,0,0 DRC markers in the drawn windows,8077.6,39160
release-1.2,rde_slice,make signoff from a clean checkout of 3566463: SIGNOFF PASS under --release,+34.9,0.0,+5.1,0,0 DRC markers in the drawn windows,4285.6,26996
release-1.2,rde_top,make signoff from a clean checkout of 3566463: SIGNOFF PASS under --release; flat timing and checks pass,+20.5,0.0,+5.9,0,0 DRC markers in the drawn windows,8077.6,39160
eco-01,rde_top-eco,ECO routed on release 1.2's top; cells at the middle of their placed neighbours once (timing report of the stage),-252.1,-3705.2,+3.6,0,0,8078.4,39166
eco-02,rde_top-eco,ECO routed; star placement and nearest reset copy; every touched net's wire destroyed (194 nets rerouted; SE slew 820 ps at SS),+15.0,0.0,+3.7,0,0,8078.4,39166
eco-03,rde_top-eco,ECO routed; only nets that lost a pin lose their wires (138 nets rerouted; SE slew unchanged),+15.0,0.0,+3.8,0,0,8078.4,39166
eco-04,rde_top-eco,ECO routed; SE on the chain neighbour's scan_en branch (32 nets rerouted; the ECO of release 1.3),+15.0,0.0,+3.8,0,0,8078.4,39166
record-1.3a,rde_top-eco,whole sign-off with --record on eco-04: SIGNOFF FAIL on levels (the slice GDS had been streamed again and no slice run had judged it),+20.1,0.0,+5.6,0,0 DRC markers in the drawn windows,8078.4,39166
record-1.3,rde_top-eco,whole sign-off with --record on eco-04 after the slice's whole run: SIGNOFF PASS,+20.1,0.0,+5.6,0,0 DRC markers in the drawn windows,8078.4,39166
release-1.3,rde_top-eco,make signoff from a clean checkout of 0c02d65: slice and top after the ECO SIGNOFF PASS under --release; flat timing and ECO checks pass,+20.1,0.0,+5.6,0,0 DRC markers in the drawn windows,8078.4,39166
grade-01-slice,rde_slice,release 1.3's routed slice timed at 888 ps (estimate),-1.3,-1.3,+4.6,0,0,4285.6,26996
grade-01-top,rde_top-eco,release 1.3's top after the ECO timed at 888 ps (estimate),-14.9,-19.7,+3.8,0,0,8078.4,39166
grade-01-flat,rde_top-eco,release 1.3's layouts timed flat at 888 ps (estimate),-14.3,-22.5,+3.1,0,0,,
grade-02a,rde_slice-1125,global route with the 1.0625 GHz grade's settings: 16 gcell edges over,+18.0 (placed),0.0,+21.7 (placed),16 edges,not routed,4182.8,26253
grade-02b,rde_slice-1125,routed with the channel bands and a congestion-only global route; eg_ready to the banks fails,-13.4,-277.8,+9.0,0,0,4346.5,27925
grade-02c,rde_top-1125,routed on build 2's successor slice (eg_ready at 433 ps); scan_in into the slices fails,-36.6,-424.9,+4.4,0,0,7978.1,38468
grade-02d,rde_slice-1125,routed with scan_in and scan_out at 660 ps; scan_out[7] fails,-4.8,-4.8,+5.9,0,0,4336.5,27478
grade-02d-top,rde_top-1125,routed; host_valid into the ingress clock gates' enables fails,-26.0,-52.7,+7.1,0,0,7979.4,38678
grade-02e,rde_slice-1125,routed with scan_out at 620 ps,+23.2,0.0,+4.3,0,0,4342.8,27461
grade-02e-top,rde_top-1125,routed with SLVT input port buffers; flat +13.3 ps setup at SS and +7.2 ps hold at FF,+10.1,0.0,+7.8,0,0,8085.9,38978
grade-03a,rde_slice-1125,whole sign-off with --record on build 5: SIGNOFF FAIL on goals (die 20586 um2; the grade's own synthesis sized the core),+20.3,0.0,+4.0,0,0 DRC markers in the drawn windows,4342.8,27461
grade-03b,rde_slice-1125,frozen core and routed-slice ECO (10 hold buffers); whole sign-off with --record: SIGNOFF PASS,+16.9,0.0,+8.8,0,0 DRC markers in the drawn windows,4348.1,27423
grade-03c,rde_top-1125,top on grade-03b's views; whole sign-off with --record: SIGNOFF PASS; flat +29.7 ps setup at SS and +7.4 ps hold at FF,+30.4,0.0,+7.7,0,0 DRC markers in the drawn windows,8016.6,38341
release-1.4-grade,rde_slice-1125,make signoff-1125 from a clean checkout of f4edd41: SIGNOFF PASS under --release; DEF equals the record run's,+16.9,0.0,+8.8,0,0 DRC markers in the drawn windows,4348.1,27423
release-1.4-grade,rde_top-1125,make signoff-1125 from a clean checkout of f4edd41: SIGNOFF PASS under --release; flat timing and checks pass; DEF equals the record run's,+30.4,0.0,+7.7,0,0 DRC markers in the drawn windows,8016.6,38341
release-1.4-rel13a,rde_top-eco,make signoff of release 1.3 from a clean checkout of f4edd41: DEFs equal the record; SIGNOFF PASS at both levels; ECO checks failed (slice placed netlist held but never built),+20.1,0.0,+5.6,0,0 DRC markers in the drawn windows,8078.4,39166
release-1.4-rel13b,rde_top-eco,make signoff of release 1.3 from a clean checkout of 3a22c86: DEFs equal the record after the checks; SIGNOFF PASS at both levels; flat timing and ECO checks pass,+20.1,0.0,+5.6,0,0 DRC markers in the drawn windows,8078.4,39166
repair-01a,rde_slice,global route: one gcell edge one track over the derated capacity at the egress pins after the repairs (route weighted by slack),not recorded,not recorded,not recorded,1 track on 1 edge,not routed,4462.4,not counted
repair-01b,rde_slice-1125,global route: one gcell edge one track over at the first band's south-west corner (bands at 50%),not timed,not timed,not timed,1 track on 1 edge,not routed,not counted,not counted
repair-01c,rde_slice,"final, sign-off with --record: SIGNOFF FAIL on the outline goal (die 20,780 um2 against 20,578; core sized from synthesis)",+33.7,0.0,+5.2,0,0,4472.5,27864
repair-01d,rde_slice,global route at the frozen core without bands: two gcell edges one track over beside the first band's corner,not timed,not timed,not timed,2 tracks on 2 edges,not routed,not counted,not counted
repair-01e,rde_slice-1125,"final: slew 30 ps over on one scan_en net (sign-off electrical), before the ECO stage repaired it",+10.6,0.0,+6.9,0,0,not counted,not counted
repair-01f,rde_top,"final, before the peer-table lookup change: mac_ready to the peer-table banks 13.4 ps short at SS (top alone)",-13.4,-128.6,+7.8,0,0,not counted,not counted
repair-01g,rde_top-1125,"final, before the peer-table lookup change: mac_ready to the peer-table banks 17.5 ps short (top alone), 8.1 ps flat",-17.5,-108.5,+8.0,0,0,not counted,not counted
repair-01,rde_slice,"final, sign-off with --record: SIGNOFF PASS",+18.8,0.0,+10.6,0,0 DRC markers in the drawn windows,4421.2,27864
repair-01,rde_slice-1125,"final, sign-off with --record: SIGNOFF PASS",+10.6,0.0,+6.9,0,0 DRC markers in the drawn windows,4469.3,28517
repair-01,rde_top-1125,"final, sign-off with --record: SIGNOFF PASS; flat +8.8 ps setup, +6.0 ps hold at FF",+28.8,0.0,+6.7,0,0 DRC markers in the drawn windows,8028.8,38185
repair-01,rde_top,"final, sign-off with --record: 26 checks passed, power, ir and levels failed for want of the slice report and passed on a second run; flat +4.9 ps setup, +7.7 ps hold at FF",+21.3,0.0,+8.0,0,0 DRC markers in the drawn windows,7999.7,38331
release-1.5,rde_slice,"final, whole sign-off with --record on repair-01's layout: SIGNOFF PASS",+18.8,0.0,+10.6,0,0 DRC markers in the drawn windows,4421.2,27864
release-1.5,rde_top,"final, whole sign-off with --record on repair-01's layout: SIGNOFF PASS; flat +4.9 ps setup, +7.7 ps hold at FF",+21.3,0.0,+8.0,0,0 DRC markers in the drawn windows,7999.7,38331
release-1.5-clean,rde_slice,"final, make signoff from a clean checkout: SIGNOFF PASS under the release bars",+18.8,0.0,+10.6,0,0 DRC markers in the drawn windows,4421.2,27864
release-1.5-clean,rde_top,"final, make signoff from a clean checkout: SIGNOFF PASS under the release bars; flat +4.9 ps setup, +7.7 ps hold at FF",+21.3,0.0,+8.0,0,0 DRC markers in the drawn windows,7999.7,38331
release-1.5-clean,rde_slice-1125,"final, make signoff-1125 from a clean checkout: SIGNOFF PASS under the release bars",+10.6,0.0,+6.9,0,0 DRC markers in the drawn windows,4469.3,28517
release-1.5-clean,rde_top-1125,"final, make signoff-1125 from a clean checkout: SIGNOFF PASS under the release bars; flat +8.8 ps setup, +6.0 ps hold at FF",+28.8,0.0,+6.7,0,0 DRC markers in the drawn windows,8028.8,38185
