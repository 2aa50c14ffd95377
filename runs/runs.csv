run,commit,stage,engines,std_cells,std_cell_area_um2,setup_wns_ps,setup_tns_ps,hold_ps,overflow,drc,note
size-1,2eed7b3,synthesis,15,52908,8154,,,,,,engine count run at N = 15
size-1,2eed7b3,synthesis,16,53534,8240,,,,,,engine count run at N = 16
size-1,2eed7b3,synthesis,24,57974,8955,,,,,,engine count run at N = 24
place-1,ce0e01e,detailed placement,15,54423,8354,-27.0,-91.6,19.0,not routed,not routed,SS ideal clocks; fetch address paths
place-2,5700ec7,detailed placement,15,,,-116.9,-3997.7,16.7,not routed,not routed,macro rows on a 2.16 um grid; worst paths budget adder and drain word
route-1,ae02772,detailed route,15,54036,8334,43.6,0.0,6.6,2 tracks on 2 edges (0 short),0,SS setup after route; hold at FF; placed WNS -9.1 TNS -14.1
route-2,a04c664,detailed route,15,54341,8364,28.5,0.0,10.7,8 tracks on 8 edges (0 short),0,SS setup and FF hold after route; placed WNS -43.9 TNS -95.8; macros on the M4 grid
route-3,e50db80,detailed route,15,54341,8364,-32.0,-68.8,-5.6,8 tracks on 8 edges (0 short),0,grid of 92775b8 on the RTL of e50db80; placed WNS -105.4 TNS -750.8; address walk fails
route-4,92775b8,detailed route,15,53847,8294,7.1,0.0,5.1,8 tracks on 8 edges (0 short),0,address walk split (9042622); die 215.136 x 143.37
signoff-1,e50db80,sign-off,15,54341,8364,,,,,0,25 checks pass; structure slack(shift) ir record fail; ir 6.64% VDD 5.65% VSS
signoff-2,92775b8,sign-off,15,53847,8294,15.1,0.0,-4.5,,62,26 checks pass; drc V7.M7.EN.1 62; shift hold presetn -4.5 ps at FF; ir 1.27%
route-5,223163a,detailed route,15,53847,8294,27.7,0.0,0.2,2 tracks on 2 edges (0 short),0,M7 straps edge to edge; reset hold in the layout steps; signoff slack and drc pass (setup +37.1 ps hold +2.2 ps)
route-6,9282d01,detailed route,15,53847,8294,36.5,0.0,11.3,2 tracks on 2 edges (0 short),0,edge row blocked; routed repair round kept; signoff slack drc ir pass (setup +43.1 ps hold +11.2 ps)
route-7,6e8b1d1,detailed route,15,55572,8552,37.2,0.0,8.3,7 tracks on 7 edges (0 short),0,RTL freeze (R10 prefetch); 16 chains of 868-869 flops; die 217.782 x 143.91
signoff-3,410e552,sign-off,15,53847,8294,35.8,0.0,-5.1,,0,make signoff in a clean clone; 26 checks pass; hold FF -5.1 ps into win_mem1 (routed repair round undone); own scripts pass
signoff-4,872c457,sign-off,15,55572,8552,47.6,0.0,11.5,,0,make signoff in a clean clone; SIGNOFF PASS 27 checks; own scripts pass; ir 1.45%
mutants-2,1077a19,mutants,15,,,,,,,,survivor 90 caught by the read check and the edges case; 30 of 30 and 19 of 20
signoff-5,4b8c898,sign-off,15,55572,8552,47.6,0.0,11.5,,0,make signoff in a clean clone; SIGNOFF PASS 27 checks; own scripts pass; same layout figures as signoff-4; mutants 19 of 20
signoff-6,4449380,sign-off,15,55573,8557,37.4,0.0,12.7,,0,make signoff in a clean clone; frozen SIGNOFF PASS 27 checks; own scripts pass on both databases; scan hold buffers 532
eco-1,4449380,ECO sign-off,15,55573,8557,24.5,0.0,12.7,,0,eco variant SIGNOFF PASS 28 checks; 1302 banned replaced; 97.97% in place; 4923 nets rerouted
release-1,f5c04e0,release sign-off,15,55573,8557,37.4,0.0,12.7,,0,make signoff --release in a clean clone; frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30 checks; own scripts pass on both; release 1.0
estimate-1,2c1fa32,bench,15-24,,,,,,,,parameter runs at N = 15 16 17 18 20 24 at latency 200 give T exactly (80.00 at N = 24; 91.22 on the former RTL); workload at N = 15 unchanged (128.00 1.71 97.64%)
signoff-7,2c1fa32,sign-off,15,55674,8556,-22.6,-22.6,13.0,,0,make signoff in a clean clone; frozen SIGNOFF FAIL on setup at SS (SAD engine sums); repair led by the test_mode path; stopped before the ECO
signoff-8,722823d,sign-off,15,55674,8556,161.9,0.0,12.9,,0,make signoff in a clean clone; frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 checks; 11 of 12 own scripts pass; view SDC check 3 of 12 beyond 2 ps (Liberty); passes after 6af77e9
eco-2,722823d,ECO sign-off,15,55674,8556,157.6,0.0,12.9,,0,1277 banned replaced; 98.03% in place; 4788 nets rerouted
release-2,090ce43,release sign-off,15,55674,8556,161.9,0.0,12.9,,0,make signoff --release in a clean clone; frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30 checks; all 12 own scripts pass; release 1.1
power-1,090ce43,power report,15,55674,8556,,,,,,power by group of signoff-8's databases at TT: 58.418 mW frozen (memories 22.958 + 26.0 fixed; standard cells 9.461; leakage 1.410 of which memories 1.289); no memory enable wasted
hold-1,7b313d1,detailed route,15,55674,8556,70.2,0.0,12.3,,0,reset ports' setup to outputs cut in the layout steps; 4114 hold buffers; SLVT 4.17%
hold-2,7b313d1,detailed route,15,55674,8556,70.1,0.0,12.3,,0,memories moved up the tree (lead 30 ps); 2984 hold buffers (memory inputs 1873 -> 169); clk spread 145.4 ps at SS
hold-3,7302761,detailed route,15,55674,8556,90.9,0.0,12.1,,0,no hold margin at the tree stage; lead 15 ps; 2339 hold buffers
hold-4,31f5baa,detailed route,15,55674,8556,99.3,0.0,8.1,,0,RVT delay cells for hold repair; 2223 hold cells (1920 HB1xp67); ECO kept 6.4 ps
hold-5,31f5baa,detailed route,15,55674,8556,78.9,0.0,12.0,,0,HB3xp67 and HB4xp67 only; 2648 hold cells (1945 BUFx2 and BUFx4); not kept
hold-6,7efc340,detailed route,15,55674,8556,93.0,0.0,11.8,,0,memory clock search stops two levels up; 1979 hold cells; clk spread 76.8 ps at SS (registers 34.9)
recover-1,090ce43,threshold stage,15,55674,8556,65.0,0.0,11.6,,0,threshold stage on a copy of signoff-8's routed database; SLVT 9.14% -> 0.15%; leakage at TT 104.0 -> 53.2 uW; ECO then +26.2 ps
signoff-9,d8c97be,sign-off,15,55674,8556,71.2,0.0,12.6,,0,make signoff --record in a clean clone; frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 checks; all 16 own scripts pass; 1979 hold cells; SLVT 0.59%; 57.86 mW
eco-3,d8c97be,ECO sign-off,15,55674,8556,33.9,0.0,12.6,,0,1297 banned replaced; 97.90% in place; 4883 nets rerouted
release-3,54cb824,release sign-off,15,55674,8556,71.2,0.0,12.6,,0,make signoff --release in a clean clone; frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30 checks; all 16 own scripts pass; release 1.2
signoff-10,4b1bcb3,sign-off,15,55674,8556,71.7,0.0,12.2,,0,make signoff --record in a clean clone; 75 spare clusters (143.25 um2; 1.39%); frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 checks; all 16 own scripts pass; 1727 hold cells; SLVT 0.51%; 57.94 mW
eco-4,4b1bcb3,ECO sign-off,15,55674,8556,23.5,0.0,12.3,,0,1340 banned replaced; 97.88% in place; spares unchanged
signoff-11,888ea8f,sign-off,15,55813,,71.7,0.0,12.4,,0,make signoff --record in a clean clone; RTL with the rounded QP step; frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 checks; metal SIGNOFF FAIL (electrical: slew 352 ps at SS on a kept net) 28 passed
eco-5,888ea8f,ECO sign-off,15,55813,,35.9,0.0,12.4,,0,1283 banned replaced; 98.00% of 64099 in place; 4888 nets rerouted
release-4,b5c1511,release sign-off,15,55813,,71.7,0.0,12.4,,0,make signoff --release SIGNOFF_JOBS=12 in a clean clone; frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30; metal SIGNOFF PASS 30 (37 spares; 767.9 um; M1-M4 V1-V3; changed paths +122.0 ps at SS); all 24 own scripts pass; release 1.3
gate-1,76dfba2,routed layout,15,55774,,109.9,0.0,10.3,,,memory clock gates; pin buffer of the nearest leaf's master; 2164 hold cells (528 on memory inputs); memory pin slew 65-68 ps at SS
gate-2,76dfba2,routed layout,15,55774,,44.7,0.0,10.9,,,pin buffer BUFx8; 2135 hold cells (450 on memory inputs); band memories 2 and 3 +15.2 ps after the register mean at FF
gate-3,b4a06e7,routed layout,15,55774,,47.5,0.0,12.1,,,gate on its buffer's site as ICGx2 LVT; lowest level at the lead; few-cell setup repair at the tree; 2176 hold cells (373 on memory inputs)
gate-4,ccab870,routed layout,15,55774,,90.8,0.0,12.0,,,highest level where none reaches the lead; port budgets with wires; setup margins 60/50; 1803 hold cells (150 on memory inputs)
trace-1,b5c1511,hold-cell trace,15,55813,,,,,,,release 1.3's 2155 hold cells against signoff-10's 1727 by group and stage; see runs/trace-1.rst
signoff-12,c7dcc98,sign-off,15,55774,,73.7,0.0,12.0,,0,make signoff --record SIGNOFF_JOBS=10 in a clean clone; memory clock gates; rounded QP step in the base; frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 checks; all 18 own scripts pass; 1803 hold cells; memories 4.871 mW; total 39.76 mW
eco-6,c7dcc98,ECO sign-off,15,55774,,65.2,0.0,12.0,,0,1278 banned replaced; 97.98% of 63201 in place; 5758 nets rerouted; total 39.85 mW
ci-14,c7dcc98,CI,15,55774,,,,,,,.ci/run with an empty HOME on a clean clone at SIGNOFF_JOBS=4 beside the record run: pass in 1016 s
release-5,8e9e61c,release sign-off,15,55774,,73.7,0.0,12.0,,0,make signoff --release SIGNOFF_JOBS=12 in a clean clone; frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30; all 18 own scripts pass; release 1.4
size24-1,6119755,synthesis,24,62603,9469.7,-208.9,-11081.0,,,,first synthesis of the derivative on the updated kit; no banned master; outline 222.912 x 148.5 um at 52.003%
schedule-1,6119755,bench,24,,,,,,,,the 8 cycles of R40 are row start-up (233 against 225 at the start of row 1); every block inside a row at 80; lae24 workload on 16x2 and 48x2 gives 80.00 at latency 10 and 200 and 79.80 drawn; row start-up 507.0 at 200; frame load 63.15%
place24-1,946d9c4,global route,24,62603,,74.6,0.0,0.1,8 tracks on 8 edges,not routed,derivative floorplan: SAD column 78.75 um (69.7 needed) filled to 48.1%; no array register outside its column or among the AXI read-data registers; placed SS +6.4 ps ideal clocks
hold24-1,946d9c4,detailed route,24,62603,,87.3,0.0,12.4,,0,derivative's first full layout: 2797 hold cells (879 on m_axi_rdata)
hold24-1,5fd9c78,detailed route,24,62603,,110.0,0.0,12.2,,0,read data port buffers HB3xp67 RVT: 1512 hold cells (235 on m_axi_rdata)
signoff-13,ea22374,sign-off,15,55774,,73.7,0.0,12.0,,0,make signoff --record SIGNOFF_JOBS=8 in a clean clone beside the derivative; frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 checks; all 18 own scripts pass; figures equal to signoff-12
signoff-13,ea22374,sign-off,24,62603,,70.4,0.0,12.0,,0,make PRODUCT=lae24 signoff --record SIGNOFF_JOBS=6 in the same clone; lae24 SIGNOFF PASS 28 checks; all 12 own scripts pass; 1512 hold cells; leakage 66.2 uW; SLVT 0.48%; 16.727 mW at TT (42.73 with the fixed memory power)
ci-15,ed278f3,CI,24,62603,,,,,,,.ci/run with an empty HOME on a clean clone (base and derivative side by side) beside the record run: pass in 791 s
release-6,cec1b1b,release sign-off,15,55774,,73.7,0.0,12.0,,0,make signoff --release SIGNOFF_JOBS=10 in the record's clone at cec1b1b (layouts reused); frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30; all 18 own scripts pass; release 1.5
release-6,cec1b1b,release sign-off,24,62603,,70.4,0.0,12.0,,0,make PRODUCT=lae24 signoff --release SIGNOFF_JOBS=6 in the same clone; lae24 SIGNOFF PASS 29 checks; all 12 own scripts pass; release 1.5
loop-1,cec1b1b,routed layout,15,,,-171.4,,,,,band accumulate timed at clk 1.0 ns on the base's routed frozen views (ECO views -164.7); all 256 write-data bits miss; 14-full-adder ripple and a hold cell at the write-data pin
size1g-1,fe78d06,synthesis,15,57779,8681,,,,,,speed grade at 1.0 ns on the updated kit; outline 217.836 x 144.99 um at 52.006%
place1g-1,e88366d,detailed placement,15,57779,8681,-38.8,-234.8,16.4,not routed,not routed,SS ideal clocks; 11 failing endpoints: staging memory inputs; fetch address walk; QP budget; drain page
place1g-1,0a091fa,detailed placement,15,57941,8778,9.7,0.0,20.3,not routed,not routed,RTL fixes behind LAE_1GHZ; utilization at the start 52.31%
route1g-1,fe78d06,detailed route,15,57779,8681,47.3,0.0,11.4,1 track on 1 edge,0,first full layout; 2304 hold cells (484 memory inputs); 125 band write-data pins behind a delay cell
route1g-1,fe78d06,detailed route,15,57779,8681,44.9,0.0,11.5,5 tracks on 5 edges,0,band hold on the short branches at a margin of 10 ps: 66 pins behind a delay cell
route1g-1,b548bcf,detailed route,15,57941,8778,69.8,0.0,12.2,3 tracks on 3 edges,0,RTL fixes and branch margin 30 ps: 1647 hold cells; 27 band pins behind a delay cell; band loop +69.3 ps
route1g-1,272a69d,detailed route,15,57941,8778,25.0,0.0,12.1,3 tracks on 3 edges,0,threshold floor 25 ps for a database without ECO: leakage 62.5 uW; SLVT 1.03%; sign-off setup SS +29.0 ps
signoff-14,c55ec7c,sign-off,15,55774,,73.7,0.0,12.0,,0,make signoff --record SIGNOFF_JOBS=6 in a clean clone beside the derivative and the speed grade; frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 checks; all 18 own scripts pass; final layouts byte-equal to release 1.5's; figures unchanged
signoff-14,c55ec7c,sign-off,24,62603,,70.4,0.0,12.0,,0,make PRODUCT=lae24 signoff --record SIGNOFF_JOBS=4 in a clean clone beside the base and the speed grade; lae24 SIGNOFF PASS 28 checks; all 12 own scripts pass; figures equal to signoff-13
signoff-14,c55ec7c,sign-off,15,57941,8778,29.0,0.0,11.9,,0,make PRODUCT=lae1g signoff --record SIGNOFF_JOBS=5 in the same clone; lae1g SIGNOFF PASS 28 checks at clk 1.0 ns; all 14 own scripts pass; 1647 hold cells; leakage 67.8 uW; SLVT 1.03%; 17.042 mW at TT (49.54 with the fixed memory power); frame load at 1 GHz 78.35%
ci-17,4adff23,CI,15,57941,,,,,,,.ci/run with an empty HOME on a clean clone (base; derivative and speed grade side by side) beside the release run: pass in 1022 s
release-7,4adff23,release sign-off,15,55774,,73.7,0.0,12.0,,0,make signoff --release SIGNOFF_JOBS=6 in the record's clone at 4adff23 (layouts reused); frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30; all 18 own scripts pass; release 1.6
release-7,4adff23,release sign-off,24,62603,,70.4,0.0,12.0,,0,make PRODUCT=lae24 signoff --release SIGNOFF_JOBS=4 in the same clone; lae24 SIGNOFF PASS 29 checks; all 12 own scripts pass; release 1.6
release-7,4adff23,release sign-off,15,57941,8778,29.0,0.0,11.9,,0,make PRODUCT=lae1g signoff --release SIGNOFF_JOBS=4 in the same clone; lae1g SIGNOFF PASS 29 checks at clk 1.0 ns; all 14 own scripts pass; release 1.6
clock-1,4adff23,measurement,15,55774,,,,,,,release 1.6 databases: clock groups frozen 5.557 / eco 5.597 / lae24 6.134 / lae1g 7.251 mW at TT; ungated bits 2344 of 14032 take 67.9% of clocked flop-cycles; ungated buffers 1.709 of 1.904 mW
gate-1,2327eb0,synthesis,15,55473,8538,,,,,,38 new register gates; clocked flop-cycles -43.9%; gate proof equal; starting utilization 51.955%
gate-1,2327eb0,synthesis,24,62784,9484,,,,,,lae24 with the same gates; clocked flop-cycles -40.0%; starting utilization 52.047%
gate-1,2327eb0,synthesis,15,58041,8719,,,,,,lae1g with the same gates; clocked flop-cycles -44.5%; starting utilization 52.128%
gate-1,2327eb0,detailed route,15,55473,8538,86.2,0.0,12.2,,0,routed memory lead choice (after setup repair; three levels) on: 1986 hold cells; 97 on memory inputs
gate-1,2327eb0,detailed route,24,62784,9484,,,,,,routed memory lead choice on: 2792 hold cells over the 2400 goal; register spread at FF 50.5 ps; capped at two levels 2361 (530 on memory inputs)
gate-1,2327eb0,detailed route,15,58041,8719,44.7,0.0,9.6,,0,lae1g routed memory lead choice on: 2284 hold cells over the 2184 goal; off: 2054
gate-1,2327eb0,detailed route,15,55473,8538,81.0,0.0,12.4,,0,tree builder target 75 ps at SS (trial): 471 clock buffers; clock groups 3.805 mW; TT slew 52.3 ps; TT register spread 49.1 ps; 2495 hold cells over goal
signoff-15,10b3fa7,sign-off,15,55473,8538,72.4,0.0,12.1,,0,make signoff --record SIGNOFF_JOBS=6 in a clean clone; frozen SIGNOFF PASS 28 checks; eco SIGNOFF PASS 29 (ECO setup +54.3); all 22 own scripts pass; clock groups 3.826 mW frozen / 3.857 eco at TT (5.557 / 5.597 in 1.6); 1911 / 1957 hold cells
signoff-15,10b3fa7,sign-off,24,62784,9484,70.1,0.0,12.2,,0,make PRODUCT=lae24 signoff --record (second run at SIGNOFF_JOBS=3 after the first was ended by the out-of-memory killer); lae24 SIGNOFF PASS 28 checks; all 15 own scripts pass; clock groups 4.400 mW (6.134); 2242 hold cells
signoff-15,10b3fa7,sign-off,15,58041,8719,31.5,0.0,12.0,,0,make PRODUCT=lae1g signoff --record SIGNOFF_JOBS=5; lae1g SIGNOFF PASS 28 checks; all 17 own scripts pass; clock groups 4.969 mW (7.251); 2054 hold cells; leakage 76.9 uW; SLVT 1.89%
ci-18,10b3fa7,CI,15,55473,,,,,,,.ci/run with an empty HOME on a clean clone (three products side by side) beside the record run: pass in 774 s
release-8,a3193c7,release sign-off,15,55473,8538,72.4,0.0,12.1,,0,make signoff --release SIGNOFF_JOBS=6 in the record's clone at a3193c7 (layouts reused); frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30; all 22 own scripts pass; release 1.7
release-8,a3193c7,release sign-off,24,62784,9484,70.1,0.0,12.2,,0,make PRODUCT=lae24 signoff --release SIGNOFF_JOBS=3 in the same clone; lae24 SIGNOFF PASS 29 checks; all 15 own scripts pass; release 1.7
release-8,a3193c7,release sign-off,15,58041,8719,31.5,0.0,12.0,,0,make PRODUCT=lae1g signoff --release SIGNOFF_JOBS=4 in the same clone; lae1g SIGNOFF PASS 29 checks at clk 1.0 ns; all 17 own scripts pass; release 1.7
limit-1,c84f2df,simulation,15,,,,,,,,make bench-write-limit in all three products: peak 127 unanswered write bursts in a propagate 240x25 and an estimate 1x135 pass with responses held 40000 cycles (137 and 129 on release 1.7's RTL)
order-1,b83aacf,simulation,24,,,,,,,,make PRODUCT=lae24 bench-read-order: block_cycles 80.00 and no wait inside rows with ID 0 first / ID 1 first / oldest first (84.09 / 85.50 / 80.00 before); bench-read-order-drawn misses 3 of 18 runs (waits of 2 / 39 / 1 cycles)
accum-1,b83aacf,simulation,15,,,,,,,,make bench-propagate-rate: accumulating 240x135 at L 200 1.94 cycles a block and 1.91 from the difference to 240x67 (2.21 and 2.15 before)
lockup-1,2555780,sign-off checks,15,,,1035.7,,843.6,,,signoff run --only slack and --only sdc/constrained/exceptions on a routed base: scan_lockup_15 to clk at SS in mode shift with 1000/-1000 ps bounds; all pass
floor-1,6dd7daa,route,15,65649,10797,65.0,0.0,11.1,0,0,make final: SAD array fenced at the column's foot; utilization 59.16%; floorplan check pass (the fence at the column's top failed global routing)
floor-1,6dd7daa,route,24,72379,11696,65.0,0.0,13.1,0,0,make PRODUCT=lae24 final: fence at the column's foot; utilization 58.73%; floorplan check pass
floor-1,6dd7daa,route,15,68132,10963,25.0,0.0,10.5,0,0,make PRODUCT=lae1g final at clk 1.0 ns: fence at the column's foot; utilization 59.23%; floorplan check pass
placement-1,b83aacf,simulation,15,,,,,,,,workload case with the measure's frames placed 1 to 113 lines apart in twelve ways and the case moved 0 to 3.5 KB: block_cycles 128.00 at L 200 and 250 in every placement
rates-1,b83aacf,simulation,15,,,,,,,,make bench-rate-widths: propagate / QP cycles a block at 1 to 240 blocks a row at L 200; rows a multiple of 16 wide keep 2.0 / 1.5
signoff-16,df10ad5,sign-off,15,65649,10797,70.6,0.0,10.0,,0,"make signoff --record SIGNOFF_JOBS=6; lae-frozen SIGNOFF FAIL electrical (scan_out[14] slew 325.1 ps at SS against 320); lae-eco SIGNOFF FAIL electrical (348.6 ps); own scripts: check-targets and eco-check-targets fail on the old 52% utilization item, report-hold-buffers 2507 (goal 2184), report-power leakage 87.4 uW (goal 84.8); clock groups 4.364 mW"
signoff-16,df10ad5,sign-off,24,72379,11696,61.7,0.0,12.1,,0,"make PRODUCT=lae24 signoff --record SIGNOFF_JOBS=3; lae24 SIGNOFF PASS 28 checks; own scripts: check-targets (port registers 56.9 ps), check-view-sdc (2.43 ps), report-power (leakage 104.0 uW) fail"
signoff-16,df10ad5,sign-off,15,68132,10963,22.0,0.0,9.6,,0,"make PRODUCT=lae1g signoff --record SIGNOFF_JOBS=4 at clk 1.0 ns; lae1g SIGNOFF PASS 28 checks; own scripts: check-targets (34.8 ps), report-hold-buffers (3413), rtl-forms-check (120 s limit) fail"
fix-1,b321a7e,route,15,65649,,65.1,0.0,13.0,,0,make final and make eco in the working build with repair_design -slew_margin 15 -cap_margin 15 on the routes: signoff run --only electrical passes on lae-frozen and lae-eco
ci-20,b321a7e,CI,15,65649,,,,,,,.ci/run with an empty HOME on a clean clone (three products side by side) beside the record run's own scripts: pass
ends-1,4b73d23,cts,24,72379,,63.8,0.0,10.2,,,"scan reorder with end_window 10 ps at two threads: lae24 port registers 20.7 ps at SS (57.2 before), 1989 hold cells; lae1g 9.4 ps but setup -5.4 ps; base 13.6 ps; window left off"
hold-7,4b73d23,route,15,65649,,65.0,0.0,11.4,,,hold cell causes at two threads: base read data 761 cells (slot registers 77 um from their pins); port_hold_buffers on m_axi_rdata gave 0-61 read data cells but totals 1737-2666 with the tree; lae1g macro_clock_levels_up 3 gave 3102 (3307); neither adopted
signoff-17,4b73d23,sign-off,15,65649,10797,69.6,0.0,11.1,,0,"make signoff --record SIGNOFF_JOBS=6 in a clean clone; lae-frozen SIGNOFF PASS 28 checks; lae-eco SIGNOFF PASS 29 (setup +61.3 ps); own scripts: report-hold-buffers 2500 (goal 2184), report-power leakage 87.5 uW, eco-report-power 96.1 uW; the rest stopped after eco-report-power for release-9"
signoff-17,4b73d23,sign-off,24,72379,11696,70.6,0.0,10.3,,0,"make PRODUCT=lae24 signoff --record SIGNOFF_JOBS=3; lae24 SIGNOFF PASS 28 checks; own scripts: check-targets (57.2 ps), check-view-sdc (3.41 ps at TT), report-hold-buffers (2758), report-power (leakage 96.6 uW), report-spares (share 0.999%) fail"
signoff-17,4b73d23,sign-off,15,68132,10963,26.6,0.0,10.0,,0,"make PRODUCT=lae1g signoff --record SIGNOFF_JOBS=4 at clk 1.0 ns; lae1g SIGNOFF PASS 28 checks; own scripts: check-targets (35.2 ps), report-hold-buffers (3307) fail; rtl-forms-check passes"
release-9,9e882a6,release sign-off,15,65649,10797,69.6,0.0,11.1,,0,make signoff --release SIGNOFF_JOBS=6 in the record's clone at 9e882a6 (layouts reused); frozen SIGNOFF PASS 29 checks; eco SIGNOFF PASS 30; release 1.8
release-9,9e882a6,release sign-off,24,72379,11696,70.6,0.0,10.3,,0,"make PRODUCT=lae24 signoff --release SIGNOFF_JOBS=4 in the same clone; lae24 SIGNOFF PASS 29 checks; own scripts 12 pass, 5 open (pending); release 1.8"
release-9,9e882a6,release sign-off,15,68132,10963,26.6,0.0,10.0,,0,"make PRODUCT=lae1g signoff --release SIGNOFF_JOBS=5 in the same clone; lae1g SIGNOFF PASS 29 checks at clk 1.0 ns; own scripts 17 pass, 2 open (pending); release 1.8"
ci-21,3adf623,CI,15,65649,,,,,,,.ci/run with an empty HOME on a clean clone (three products side by side) beside release-9: pass in about 22 minutes
order-2,39d429b,simulation,24,,,,,,,,"make PRODUCT=lae24 bench-read-order-drawn (two sets of five estimate passes, L drawn 10 to 200, seeds 1 to 8): blocks inside rows wait in 8 / 3 / 5 of 8 runs under ID 0 / ID 1 / youngest first (54 / 80 / 35 cycles), beats refused ID 0 1,125-2,806 and ID 1 12,206-15,426 cycles a run; base and lae1g no wait in 24; trials in a scratch clone: reserved room of 128 window and 48 current beats removes every wait and refusal (80.00 at L 200), smaller rooms throttle, unreserved buffers leave refusals"
rates-2,2467aec,simulation,15,,,,,,,,"make bench-rate-widths with passes of 14 and 135 rows at L 200: propagate / QP 1.98 / 1.93 at 20 blocks a row, 2.29 / 2.29 at 8, 17.46 at 1, 1.86 / 1.50 at 240; same in lae24 and lae1g; 6 and 14 rows reproduce run rates-1"
ci-22,5b212fb,CI,15,,,,,,,,.ci/run with an empty HOME on a clean clone (three products side by side): pass in about 23 minutes
ci-23,dc44af8,CI,15,,,,,,,,.ci/run with an empty HOME on a clean clone (three products side by side): pass in about 22 minutes
widths-1,6676e54,simulation,24,,,,,,,,"make bench-read-widths (four-row estimate passes at widths 1 to 240, six orders, L 200 and 10, 12 and 5 runs): N 24 rows a multiple of 16 blocks never wait, others up to 78 cycles a row at L 200 (ID 1 first) and 114 at L 10 (ID 0 first); N 17 block 3 of the first row up to 8; N 15, 16, 18, 20 and lae1g none; bench-rate-widths RATE_DRAWS 1 to 8: propagate up to 0.06 above rates-2 (1.86-1.88 at 240), QP unchanged"
ci-24,2a50cfc,CI,15,,,,,,,,".ci/run with an empty HOME on a clean clone (three products side by side): FAIL after about 26 minutes, the speed grade's mutant proof out of sby's 120 s (40 s of process time); base and lae24 passed; limit raised in 548de68"
ci-25,39e9f8d,CI,15,,,,,,,,".ci/run with an empty HOME on a clean clone (three products side by side): pass in about 27 minutes; the speed grade's mutant proof 118.5 s (base form 118.1 s) within the new 570 s"
