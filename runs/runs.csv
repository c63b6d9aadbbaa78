run,level,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,cell area um2,utilization,commit
00,filter_lane,synthesis,-1,,,,,16384,,da063bb
01,rebin,placement,-156.9,-691063.8,9.5,464,,6490.2,0.62,uncommitted
02,rebin,placement,22.1,0.0,6.3,207,,6461.5,0.62,e826785
03,filter_lane,placement,13.1,0.0,4.7,,,7049.7,0.64,e826785
04,filter_lane,placement,16.7,0.0,1.5,17,,7412.3,0.64,e826785
05,rebin,placement,15.9,0.0,6.7,326,,6442.3,0.61,e826785
06,filter_lane,clock tree (trial),-3.9,-10.7,15.0,,,,0.64,30f400b
07,row_filter,placement (stand-in views),-1522.8,-4092636.5,1.3,,,1770.5,,uncommitted
08,row_filter,placement (stand-in views),-366.5,-366.5,0.6,,,1591.5,,uncommitted
09,row_filter,placement,-374.0,-513.9,0.4,,,1648.6,0.68,uncommitted
10,row_filter,placement,-124.1,-209.0,1.3,7,,1652.9,0.68,cf14b54
11,row_filter,floorplan check,,,,,,,,dc30c5a
12,row_filter,placement,40.5,0.0,1.1,3,,1676.5,0.68,52eb936
13,row_filter,placement,-4.2,-4.2,0.9,8,,1720.7,0.68,uncommitted
14,row_filter,placement,45.0,0.0,0.6,3,,1732.8,0.68,uncommitted
15,row_filter,placement,44.4,0.0,0.1,10,,1665.0,0.68,uncommitted
16,row_filter,placement,45.0,0.0,0.6,3,,1732.8,0.68,87a57f3
17,row_filter,early sign-off,,,,,,,,97151d1
18,row_filter,clock tree (placed views),,,,,,,,9b93bca
19,row_filter,detailed route (rebin placed view),-332.5,-31761.2,2.7,18,0,2256.0,0.68,9b93bca
20,row_filter,placement (lead counted twice),-198.1,-20790.7,0.1,,,1815.5,0.68,uncommitted
21,row_filter,placement,-76.9,-122.8,0.8,,,1702.1,0.68,9b93bca
22,row_filter,detailed route,-258.3,-24282.0,4.4,294,0,,0.68,c6a29ad
23,row_filter,detailed route,-12.0,-54.8,12.9,192,0,2064.9,0.68,57a8a9e
24,filter_lane,equivalence,,,,,,,,c48c22d
24,rebin,equivalence,,,,,,,,c48c22d
24,row_filter,equivalence,,,,,,,,c48c22d
25,filter_lane,clock tree,10.9,0.0,15.0,,,7756.6,0.66,996ff93
26,filter_lane,routed repair,8.5,0.0,10.6,0,0,7868.8,0.66,996ff93
27,rebin,routed repair,-0.4,-0.4,8.8,56,0,7547.6,0.64,996ff93
28,filter_lane,sign-off,4.7,0.0,9.9,0,0,7880.5,0.66,996ff93
29,row_filter,clock tree (gates direct),-37.2,-185.7,9.7,,,1802.8,0.68,uncommitted
30,row_filter,clock tree (gates on one tap),-44.3,-220.7,8.3,,,1806.9,0.68,uncommitted
31,row_filter,clock tree (one BUFx4 delay),-48.4,-235.1,13.2,,,1802.1,0.68,07c3b7b
31,row_filter,detailed route (one BUFx4 delay),6.6,0.0,11.9,215,0,1981.0,0.68,07c3b7b
32,row_filter,clock tree,-35.9,-167.1,8.0,,,1863.6,0.68,69a2e22
32,row_filter,detailed route,9.0,0.0,6.0,229,0,2051.8,0.68,69a2e22
33,row_filter,clock tree,-37.0,-171.2,8.0,,,1873.7,0.68,b02bbe9
33,row_filter,detailed route,10.8,0.0,7.6,291,0,2074.1,0.68,b02bbe9
34,rebin,sign-off,-2.2,-2.2,6.4,56,0,7561.8,0.64,996ff93
35,row_filter,detailed route (current views),3.5,0.0,-18.7,,0,2010.3,0.68,76d166b
36,row_filter,detailed route (repair at 55% from the tree),-26.5,-954.6,-8.4,,0,,0.68,uncommitted
37,all levels,clean build (CI),-46.2,,-18.7,,0,,,1f4e037
38,filter_lane,routed repair (rebuild),8.5,0.0,10.6,,0,7868.8,0.66,eb00801
38,rebin,routed repair (rebuild),-0.4,-0.4,8.8,57,0,7547.6,0.64,eb00801
38,row_filter,detailed route (rebuild; setup at 65%),-46.2,-5207.3,-18.7,,0,2010.3,0.68,eb00801
39,rebin,routed repair (port registers by region),6.6,0.0,3.8,57,0,7598.9,0.64,b48e68a
40,row_filter,routed repair at 55%,8.1,0.0,5.0,,0,2059.2,0.68,e76777a
40,row_filter,sign-off slack,13.2,,4.7,,,,,e76777a
41,all levels,flat timing (func; slow setup; fast hold),4.6,0.0,2.0,,,,,e76777a
42,filter_lane,sign-off (SIGNOFF PASS),4.7,,9.9,,0,7880.5,0.66,b043efa
42,rebin,sign-off (SIGNOFF PASS),7.4,,2.0,,0,7613.0,0.73,b043efa
42,row_filter,sign-off (drc fails: 8 markers inside the lanes),13.2,,4.7,,8,2059.2,,b043efa
43,filter_lane+rebin,routed repair (M5 strap offset trial; not kept),-2.9,-2.9,2.0,77,0,,,uncommitted
44,all levels,own checks (scan shift; reset; SLVT),,,,,,,,2077b75
45,filter_lane,routed repair (straps clear of memory pins),13.9,0.0,10.8,0,0,,0.62,d9d8f3e
45,rebin,routed repair (60% start; straps clear of memory pins),6.2,0.0,4.8,71,0,,0.60,d9d8f3e
45,rebin,global route (pin edge strips at 50%; not kept),,,,113,,,0.60,uncommitted
45,rebin,global route (weak sizes allowed; not kept),-42.2,-5107.6,-6.3,99,,,0.60,uncommitted
46,row_filter,output gate branch timed at 65% (branch cells swapped),-49.6,,2.7,,,,,ffcdeb3
47,row_filter,four-state reset check (register port),,,,,,,,031248c
48,filter_lane,sign-off (SIGNOFF PASS),17.4,,9.6,,0,8158.5,0.67,c9da806
48,rebin,sign-off (SIGNOFF PASS),6.7,,3.7,71,0,7812.4,0.75,c9da806
48,row_filter,sign-off (SIGNOFF PASS),2.9,,5.3,,0,2018.4,0.68,c9da806
48,all levels,flat timing (both modes; both corners),7.5,0.0,8.5,,,,,c9da806
49,row_filter_eco,ECO first build (2 ps hold margin; sign-off hold -4.3 ps; not kept),-17.6,,-4.3,,,,,uncommitted
49,row_filter_eco,sign-off (SIGNOFF OPEN: out_ready setup at 65%),-34.7,,3.9,,0,2021.4,0.68,c9da806
50,row_filter_eco,ready window read again; enables without logic timed (not kept),-34.7,,3.9,,,,,c9da806
51,filter_lane,make signoff from a clean checkout with --release (SIGNOFF PASS),17.4,,9.6,,0,8158.5,0.67,ca1abec
51,rebin,make signoff from a clean checkout with --release (SIGNOFF PASS),6.7,,3.7,71,0,7812.4,0.75,ca1abec
51,row_filter,make signoff from a clean checkout with --release (SIGNOFF PASS),2.9,,5.3,,0,2018.4,0.68,ca1abec
51,row_filter_eco,make signoff from a clean checkout with --release (SIGNOFF FAIL: out_ready setup at 65%),-34.7,,3.9,,0,2021.4,0.68,ca1abec
51,all levels,flat timing (both modes; both corners),7.5,0.0,8.5,,,,,ca1abec
52,rebin,global route (placement aimed at 70% routing demand; not kept),,,,88,,,0.60,uncommitted
52,rebin,global route (placement density 10 points lower; not kept),,,,77,,,0.60,uncommitted
52,rebin,global route (reserve by layer; incremental routes after repair; not kept),,,,73,,,0.60,uncommitted
52,rebin,sign-off before the clock retap (FAIL: clock slew 67.0 ps at TT; cell area record),4.9,,5.3,0,0,8037.2,0.60,uncommitted
52,rebin,routed repair (reserve by layer; whole route after repair; clock retap) with sign-off slack and clocks,5.2,,5.5,0,,8023.1,0.60,uncommitted
52,row_filter,first rebuild on the new rebin views (sign-off port skew 46.3 ps; not kept),2.7,,7.6,,,,,uncommitted
52,row_filter,rebuild with register clock balancing and 20 ps routed setup margin with sign-off slack and clocks,18.9,,3.2,,,,,uncommitted
53,filter_lane,bench coverage and mutants on the present bench (28 of 30; 15 of 20 control),,,,,,,,0f3a97f
53,rebin,bench coverage and mutants on the present bench (29 of 30; 20 of 20 control),,,,,,,,0f3a97f
53,row_filter,bench coverage and mutants on the present bench (26 of 30; 18 of 20 control),,,,,,,,0f3a97f
54,filter_lane,make signoff from a clean checkout with --release (SIGNOFF PASS),17.4,,9.6,,0,8158.5,0.67,808e5d5
54,rebin,make signoff from a clean checkout with --release (SIGNOFF PASS),5.2,,5.5,0,0,8037.3,0.66,808e5d5
54,row_filter,make signoff from a clean checkout with --release (SIGNOFF PASS),18.9,,3.2,101,0,1979.0,0.68,808e5d5
54,row_filter_eco,make signoff from a clean checkout with --release (SIGNOFF FAIL: out_ready setup at 65%; eco_cells_changed record 81 against 14),-33.0,,10.4,,0,1978.2,0.68,808e5d5
54,all levels,flat timing (both modes; both corners),6.1,0.0,4.4,,,,,808e5d5
55,row_filter,top global route trials on stage regions (kept: stage fan-in and read multiplexer in the FIFO band; GR setup at 55%),-6.2,,,1,,,,uncommitted
55,filter_lane,make signoff from a clean checkout with --release (SIGNOFF PASS),17.4,,9.6,,0,8158.5,0.67,a9ebc60
55,rebin,make signoff from a clean checkout with --release (SIGNOFF PASS),5.2,,5.5,0,0,8037.3,0.66,a9ebc60
55,row_filter,make signoff from a clean checkout with --release (SIGNOFF PASS),20.3,,4.5,1,0,2018.9,0.68,a9ebc60
56,all levels,CI from a clean checkout and flat timing (both modes; both corners),6.1,0.0,5.1,,,,,a9ebc60
56,row_filter_eco,signoff run --release on a clean build of a9ebc60 (SIGNOFF FAIL: out_ready setup at 65%; listed),-24.2,,7.1,1,0,2030.1,0.68,a9ebc60
57,row_filter,clock tree trials on the placed top (16 settings of the tree builder; kept SLVT clock cells and a 50 ps skew bound; out_ready at 65% +3.2 ps setup and -1.9 ps hold before the routed repair),-9.0,,-1.9,,,,,uncommitted
57,row_filter_eco,three trial trees through the ECO stage; sign-off timing checks of the ECO revision on the kept one (pass),6.5,,7.6,,,,,e459671
57,filter_lane,make signoff from a clean checkout with --release (SIGNOFF PASS),17.4,,9.6,,0,8158.5,0.67,4e40c5c
57,rebin,make signoff from a clean checkout with --release (SIGNOFF PASS),5.2,,5.5,0,0,8037.3,0.66,4e40c5c
57,row_filter,make signoff from a clean checkout with --release (SIGNOFF PASS),23.5,,10.8,3,0,2018.6,0.68,4e40c5c
57,row_filter_eco,make signoff from a clean checkout with --release (SIGNOFF PASS),6.5,,7.6,3,0,2008.6,0.68,4e40c5c
57,all levels,CI from a clean checkout and flat timing (both modes; both corners),6.1,0.0,10.8,,,,,4e40c5c
58,row_filter,trial A: output chains join regions from global placement on (ECO stage ready -6.9 ps; not kept),25.4,,13.0,1,,,,uncommitted
58,row_filter,trial B: chains from the tree's repair on into the region beside their pins (ECO outputs -4.6 ps; not kept),26.0,,6.3,1,,,,uncommitted
58,row_filter,trial C: every output chain in the corner from the tree's repair on (kept),28.9,,10.0,1,,,,9a18bd0
58,row_filter,trial D: C with the partition clock nets at the default rule (7 edges over reserve in the corner; not kept),26.8,,5.6,7,,,,uncommitted
58,row_filter,trial E: C without out_ready's chain (ECO ready -2.7 ps at sign-off; not kept),24.9,,6.6,1,,,,uncommitted
58,filter_lane,make signoff from a clean checkout with --release (SIGNOFF PASS),17.4,,9.6,,0,8158.5,0.67,3e5cbc8
58,rebin,make signoff from a clean checkout with --release (SIGNOFF PASS),5.2,,5.5,0,0,8037.3,0.66,3e5cbc8
58,row_filter,make signoff from a clean checkout with --release (SIGNOFF PASS),34.1,,11.4,1,0,1998.7,0.68,3e5cbc8
58,row_filter_eco,make signoff from a clean checkout with --release (its sign-off run again by its own target after the disk filled; SIGNOFF PASS),3.3,,7.3,1,0,1998.3,0.68,3e5cbc8
58,all levels,CI from a clean checkout and flat timing (both modes; both corners),6.1,0.0,10.0,,,,,3e5cbc8
59,row_filter,scan_en hold to the register-port flops under the narrowed exceptions (FF; unchecked before; timing session on the rebuilt run 58 layout),,,502.3,1,,,,2c161e8
59,row_filter_eco,scan_en hold to the register-port flops under the narrowed exceptions (FF; unchecked before),,,501.8,1,,,,2c161e8
59,filter_lane,make signoff with --release on a build filled from empty (SIGNOFF PASS),17.4,,9.6,,0,8158.5,0.67,065f33d
59,rebin,make signoff with --release on a build filled from empty (SIGNOFF PASS),5.2,,5.5,0,0,8037.3,0.66,065f33d
59,row_filter,make signoff with --release on a build filled from empty (SIGNOFF PASS),34.1,,11.4,1,0,1998.7,0.68,065f33d
59,row_filter_eco,make signoff with --release on a build filled from empty (SIGNOFF PASS),3.3,,7.3,1,0,1998.3,0.68,065f33d
59,all levels,CI from a clean checkout and flat timing (both modes; both corners),6.1,0.0,10.0,,,,,1cad75f
