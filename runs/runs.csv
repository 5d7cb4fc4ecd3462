run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,note
synth-s128,d0334ee,tlk_linker,synthesis,0.008,0,,,,342937.6,32795,"SECTORS 128, the package of that commit; slack by the synthesis estimate"
synth-s128,d0334ee,tlk_top,synthesis,0.10,0,,,,296949.8,25642,"SECTORS 128, the package of that commit; partition as black box"
synth-s64,640b995,tlk_linker,synthesis,0.03,0,,,,288705.6,27041,"SECTORS 64 as the package now sets it"
synth-s64,640b995,tlk_top,synthesis,0.07,0,,,,282698.6,24287,"SECTORS 64 as the package now sets it; partition as black box"
place-s64,640b995,tlk_linker,placement,0.425,0,0.412,,,370826.9,36001,"flow mode SDC; cells include 6,621 taps and 2,103 repair buffers"
place-s64,640b995,tlk_top,placement,-3.665,-460.74,0.471,,,504543.9,60050,"flow mode SDC; worst paths from the partitions' trk_ pins through the merge; 19,337 repair buffers and inverters"
place-fp2,6887260,tlk_linker,placement,0.475,0,0.414,,,,,"func SDC at ss with estimated wires; 73.8% placed utilization; 7 chains of 945 to 946 flops"
place-fp2,6887260,tlk_top,placement,0.404,0,0.470,26298,,,,"func SDC at ss with estimated wires and the partition's placed abstract; overflow from a first global route"
route-b1,c0ddfad,tlk_linker,clock tree,0.128,0,0.069,,,382389.2,36965,"flow SDC, setup at ss and hold at ff on estimated wires; 722 clock buffers, no hold buffer; cells include taps"
route-b1,c0ddfad,tlk_linker,global route,0.015,0,0.097,586,,383596.7,37489,"after repair on the global routes; 240 hold buffers (0.24% of cell area); overflow with adjustments 0.4/0.25/0.15/0.1"
route-b1,c0ddfad,tlk_linker,detailed route,0.003,0,0.098,,0,383596.7,37489,"flow's own extraction; 0 antenna violations; 76.2% utilization"
route-b1,c0ddfad,tlk_linker,sign-off,0.086,0,0.071,,0,375312.5,30868,"func mode, sign-off's extraction; cells without taps and fill; drc, lvs, timing pass; structure, gatesim, mutants, record failed"
signoff-pass,c99fdb8,tlk_linker,signoff,0.086,0,0.071,,0,375312,,"whole sign-off run: SIGNOFF PASS; setup at ss_100C_1v60, hold at ff_n40C_1v95, extracted"
top-cong,ff9852c,tlk_top,placement,0.736,0,0.474,184,,443884,37995,"func SDC at ss with estimated wires; placement seed 3; func WNS -1.96 ns on global-route wires; 1,711 tracks of overflow with tracks kept; seeds 1 to 5 give 184 to 3,132"
top-cong,ff9852c,tlk_top,clock,-0.799,-5.302,0.007,343,,464533,40379,"func SDC, first spine and H tree; registers 7.15 to 7.87 ns; failing ends are scan_in shift paths into u_linker3, register to register +0.03 ns; overflow with the clock nets routed"
synth-h27,not kept,tlk_top,synthesis,0.05,0,,,,383225.0,33412,"HIST 27, SCAN_TOP 11, merge in four kept slices; partition as black box; slack by the synthesis estimate"
top-b1,c378340,tlk_top,placement,1.070,0,0.471,6537,,506064,39144,"flow SDC on estimated wires, seed 3; north band 240 um, south band 150 um, channels 43 um; overflow with the calibrated layer settings; 5,348 repair buffers; cells and area without taps"
top-b1,c378340,tlk_top,clock,1.007,0,-0.038,,,533265,40475,"flow SDC on estimated wires; registers 6.73 to 7.36 ns, partition clock pins 4.36 to 4.37 ns; block clock pins on the free tree only"
top-b1,c378340,tlk_top,global route,0.123,0,-0.070,20945,,,,"after setup and hold repair on the global route's wires (before: -1.969 ns, hold -0.488 ns); 1,769 hold buffers; overflow with the calibrated layer settings"
top-b1,c378340,tlk_top,detailed route,,,,,51,,,"22 rounds in 32 minutes at 8 threads; the router stopped as its count no longer fell"
top-b1,c378340,tlk_top,eco,-2.808,-2.881,-0.009,,39,,,"flow's extraction; finish_route alone; 1,902 nets over the antenna ratio; the worst end is the quadrant 2 window collar's compare"
top-b1,c378340,tlk_top,final,-2.820,-2.896,-0.008,,39,558035,,"flow's extraction after fill; hold cells 2.38% of standard-cell area (1,890 cells)"
synth-freeze,c7ecd43,tlk_top,synthesis,0.58,0,,,,381228.1,33383,"the frozen RTL: HIST 27, merge in four kept slices, unread input-stage bits removed; partition as black box; slack by the synthesis estimate"
top-b2,39eb221,tlk_top,global route,0.200,0,-0.040,15790,,,,"south band 190 um, edge straps, static pins buffered, tree built to 0.18 ns: 2,037 clock cells against 1,057"
top-b2,39eb221,tlk_top,detailed route,,,,,14630,,,"the router gave up after 4 rounds; dropped"
top-b3,39eb221,tlk_top,global route,0.069,0,0.011,15959,,,,"as b2 with the tree built to 0.5 ns; after setup and hold repair (before: -2.201 ns, hold -0.378 ns)"
top-b3,39eb221,tlk_top,detailed route,,,,,17,,,"21 rounds in 37 minutes at 8 threads; finish_route clears none"
top-b3,39eb221,tlk_top,final,-0.021,-0.021,-0.082,,17,556060,,"flow's extraction after fill; hold cells 2.04% by the flow's count (1,624 cells); 2,202 nets over the antenna ratio"
top-b3,39eb221,tlk_top,sign-off,-0.221,-0.417,-0.032,,17,,,"whole sign-off run, SIGNOFF FAIL; parasitics and drc pass; that run had no partition run beside it, so power (194.9 mW) and IR (0.86%) left out the partitions; with them, 413.9 mW and 2.11% on VDD"
top-b4,39eb221,tlk_top,global route,-0.480,-6.116,-0.096,13391,,,,"b3 with placement density 0.45; 1,936 slew violations against 795; dropped"
top-b5,39eb221,tlk_top,global route,-2.631,-133.342,-0.067,25400,,,,"b3 with repair_design on the global route's wires; dropped"
top-b6,39eb221,tlk_top,global route,-4.619,-5.564,-0.376,11024,,,,"b3 with the regular met5 straps moved 20 um; hold -1.004 ns at slow in merge slice 2's history; dropped"
top-b7,8c5a366,tlk_top,global route,0.363,0,0.005,15721,,,,"b3 with repair margins of 0.3 ns (setup) and 0.1 ns (hold) on the global route's wires"
top-b7,8c5a366,tlk_top,detailed route,,,,,0,,,"closed in 33 minutes at 8 threads; the router's own antenna cure left 55 nets"
top-b7,8c5a366,tlk_top,final,0.421,0,-0.034,,0,561056,,"flow's extraction after fill; hold cells 1.98% by the flow's count (1,670 cells)"
top-b7,8c5a366,tlk_top,sign-off,0.055,0,-0.008,,0,561056,,"whole sign-off run, SIGNOFF OPEN; routing, drc, parasitics pass; antenna 24 nets, IR 2.11% VDD, 1.60% VSS, power 413.7 mW"
top-b8,8c5a366,tlk_top,global route,-2.594,-2.649,-0.375,12244,,,,"b7 with all four edge straps drawn; hold -0.900 ns at slow in the merge as in b6; dropped"
top-o1,eaa49dc,tlk_top,placement,,,,,,525505,,"outline 5,480.90 x 1,112.48 um (6,097,350 um2) at the area goal; 19,004 sites short in legalisation; dropped (run record Top outline against the area goal)"
top-o1b,eaa49dc,tlk_top,placement,,,,,,,,"o1 with the queues unfenced; 18,050 sites short; dropped"
top-o2,eaa49dc,tlk_top,global route,-0.726,-18.077,-0.160,45472,,,,"outline 5,500.68 x 1,229.44 um (6,762,756 um2), south band 115, station rows 65; figures after repair; dropped"
top-o3,eaa49dc,tlk_top,global route,-1.427,-6.132,-0.018,18343,,,,"outline 5,535.18 x 1,278.40 um (7,076,173 um2), south band 150, north band 230; figures after repair; dropped"
top-e,eaa49dc,tlk_top,detailed route,0.520,0,0.023,24271,13026,,,"o3 with the tile clock tree and met5 straps at 55 um; router gave up after 4 rounds (run record Top clock tree)"
top-d4,f6da2aa,tlk_top,detailed route,0.488,0,-0.056,25898,4374,,,"190 um band, tile clock tree without non-default rules, met5 straps at 55 um; 1,070 clock pins over 150 ps at typical (b7 6,368); router gave up after 5 rounds"
top-h,f6da2aa,tlk_top,sign-off,0.030,0,-0.083,,0,564830,,"quarter-tap tree with trunk diodes, met5 straps at 55 um, ECO stage; IR and lvs pass, antenna 12 nets; hold -0.083 ns at ss in merge slice 2's history (a gate 1.3 ns late); dropped"
top-j,58c831f,tlk_top,sign-off,0.058,0,0.003,10812,0,562281,,"quarter-tap tree with trunk diodes and its buffers in their loads' fences, ECO stage (4 hold cells); slack and lvs pass, antenna 6 nets, IR 2.10%, one m4.7 hole; the layout that stood then"
top-l1,56846eb,tlk_top,detailed route,-2.684,-79.307,-0.030,37298,51948,,,"met5 straps at 55 um, hole rule, hold margin 0.05 ns, repair_design at 40% slew margin on the global route (5,191 buffers); router gave up; stopped (run record Top closure)"
top-l2,56846eb,tlk_top,sign-off,-0.420,,0.021,14500,0,,,"l1 without that repair, tree to a sink slew of 0.25 ns (0.2 behind gates); IR passes, 327 clock pins over 150 ps, antenna 39 nets, setup -0.420 func and -0.356 bist in sign-off (+0.039 on the flow's deck)"
top-n,56846eb,tlk_top,detailed route,-0.194,-0.237,0.063,10492,0,,,"l2 with layout J's tree; its ECO with repair_design (620 buffers) left 13,899 markers; stopped"
top-m,56846eb,tlk_top,detailed route,,,,14500,124,,,"l2 without the hole rule; 124 markers after 25 rounds where l2 had 60 to 90; stopped"
top-p,56846eb,tlk_top,global route,-3.620,-116.656,-0.004,30332,,,,"l2 with repair_design at no margin on the global route (2,251 buffers); stopped"
top-q,56846eb,tlk_top,detailed route,0.107,0,-0.096,19340,12204,,,"l2 with repeaters every 1,000 um at placement (1,085 more buffers) and 0.5 ns setup margin; 12,204 markers after 6 rounds; stopped"
top-r,9532a5c,tlk_top,sign-off,0.142,0,0.052,14500,0,588479,,"l2 with the ECO stage on the kit's extraction decks and sizing alone (34 cells) and test_mode's sampled copy held at 0 in func and bist; SIGNOFF OPEN (antenna 49 nets, clocks 327 pins, electrical 893/146, area goal); stood until layout T"
eco-rrt,4cc5517,tlk_top,eco trial,-0.55,-5.77,,,0,,,"on R's routed database: the router's own routed repair loop, three rounds, 539 buffers in 421 nets; slew/cap misses 956/163 to 1,089/143 (kit's max deck), 38 antenna nets; not kept"
eco-bridges,4cc5517,tlk_top,eco trial,-0.71,-7.89,,,0,,,"on R's ECO output: metal bridges for antennas and the full route; flow's antenna count 74 to 24; not kept"
eco-diodes,4cc5517,tlk_top,eco trial,-0.74,-8.42,,,0,,,"bridges, then diodes with every cell locked; antenna count 14; not kept"
eco-antenna-r,4cc5517,tlk_top,eco trial,-0.022,,0.041,,0,,,"antenna rounds inside the ECO stage on R's route, sizing and hold after; antenna count 63 to 38; not kept"
top-s,4cc5517,tlk_top,sign-off groups,-0.232,,0.003,13610,0,,,"held buf_12 partition outputs, leaf buffers at their loads, ECO with antenna rounds and 14 clock buffers grown; antenna 8 nets, clocks 25 pins (154.1 ps), electrical 1,434/209, hold share 3.98%; bist setup miss; not kept"
top-s3,4cc5517,tlk_top,sign-off groups,-0.190,,0.0005,13610,0,,,"S with no grown buffer that clocks an SRAM (5 grown); antenna 9, clocks 57 pins (251.3 ps), func port skew 0.520 ns, electrical 1,423/210; bist setup miss; not kept"
top-s0,4cc5517,tlk_top,detailed route,0.788,0,-0.450,17048,0,,,"S without the leaf move; 1,611 hold cells after route (R 2,234); detailed route 1,725 s; ECO stopped unfinished"
top-u,4cc5517,tlk_top,eco,,,,13610,12,,,"T with two passes of clock-buffer growth at 0.21 ns in the ECO stage; 12 router markers left after the full passes; stopped"
top-v,4cc5517,tlk_top,sign-off groups,,,-0.081,13069,0,,,"T with drivers over 0.18 ns at ss on placement wires grown in the clock stage (14); hold miss at ss from seg_data, 1,667 slew misses; not kept"
top-t,1e56829,tlk_top,sign-off,0.215,0,0.005,13610,0,587929,,"S with a bist sizing pass in each ECO round; SIGNOFF OPEN (antenna 8 nets, clocks 25 pins at 153.75 ps, electrical 1,333/204, area goal); hold share 3.98%; the layout that stood then"
linker-held,de682b1,tlk_linker,sign-off,0.229,0,0.095,,0,376805,,"output port buffers held at buf_12 (80); SIGNOFF PASS; 55.24 mW; IR 0.012% and 0.0096%"
top-w,1c12c7c,tlk_top,sign-off groups,-0.221,,-0.047,13184,0,,,"T's placement; every SRAM clock pin behind a clkbuf_8 of its own at its tap; antenna buffers in the ECO stage; clock-pin slew met; port skew 0.618 ns (169 of 538 over); 4 antenna nets; 1,192 hold cells on the segment inputs; not kept"
top-x,1c12c7c,tlk_top,sign-off groups,0.227,,-0.085,13184,0,,,"W with the SDC read again on each stage's wires; route 2,302 hold cells (W 2,764); port skew 0.581 ns; 1 antenna net; hold misses at ss on seg_data and at ff; not kept"
top-z,1c12c7c,tlk_top,clock,,,,,,,,"X with leaves of late port registers hung on an earlier tree net; the latest port leaf was 0.193 ns after the mean at the clock stage and one leaf moved; not routed"
top-y0,1c12c7c,tlk_top,sign-off groups,0.234,0,0.053,11333,0,,,"T's clock stage, the SDC read again, antenna buffers, ECO hold guards by corner; 2 antenna nets, 17 clock pins at 151.56 ps, 1,664/202 electrical misses; flat timing's SRAM read path +0.236 ns against 0.5"
top-y2,1c12c7c,tlk_top,sign-off groups,-0.091,,,11869,0,,,"Y0 with SRAM pins on leaves driven by a clkbuf_8 beside the leaf; 5 clock pins at 152.14 ps, 663/95 electrical misses, hold share 2.89%; setup miss on one reset path into a history gate, shift port skew 1.388 ns; not kept"
top-y3,1c12c7c,tlk_top,eco,,,,11869,1,,,"Y2 with an ECO setup margin of 0.2 ns; one router marker left; stopped"
top-y4,1c12c7c,tlk_top,sign-off groups,-0.064,,,11869,0,,,"Y2 with an ECO setup margin of 0.1 ns; the reset path still misses; not kept"
top-y,7287044,tlk_top,sign-off,0.330,0,0.053,11333,0,587463,,"Y0's route with buffers grown on SRAM read paths in the ECO stage; SIGNOFF OPEN (antenna 2 nets, clocks 17 pins at 150.84 ps, electrical 1,749/207, area goal); flat timing setup +0.221, SRAM +0.848, hold +0.053; hold share 3.95%; stood until Y11"
top-c,47ae517,tlk_top,route,,,,12154,390207,,,"Y's clock stage; the 1,553 nets whose pins span over 1,000 um held to met4-met5 by the router's per-net layer range; the router's first pass left 390,207 markers (268,014 met5 shorts) and the router gave up"
top-a,47ae517,tlk_top,route,,,,13468,284030,,,"C on met3-met5; 284,030 markers after the first pass (175,648 met5 shorts); the router gave up"
top-b,47ae517,tlk_top,groute,,,,14901,,,,"A with nets over 500 um (3,074); not routed"
top-d,47ae517,tlk_top,groute,,,,15144,,,,"A with nets over 300 um (4,151); not routed"
top-e,47ae517,tlk_top,groute,,,,12195,,,,"C with nets over 700 um; not routed"
top-f,47ae517,tlk_top,groute,,,,12179,,,,"C with nets over 1,500 um; not routed"
top-g,47ae517,tlk_top,groute,,,,21401,,,,"C on met3-met4; not routed"
top-h,47ae517,tlk_top,groute,,,,14557,,,,"C on met2-met5; not routed"
top-k,47ae517,tlk_top,groute,,,,47764,,,,"met1's global-route adjustment 0.6 in place of 0.4; not routed"
top-p1,47ae517,tlk_top,eco,,,,,44994,,,"ECO stage on Y's route: 490 nets over a slew or capacitance limit (span 300 um or more) held to met3-met5 and rerouted; 49,983 markers after the first pass, 44,994 after a full pass; the router gave up; stopped"
top-p2,47ae517,tlk_top,eco,,,,,38415,,,"P1 on met3-met4; 38,415 markers after a full pass; stopped"
top-p3,47ae517,tlk_top,sign-off groups,0.376,0,0.046,,0,,,"Y's route; SRAM clock pins of slow leaves on buffers of their own (139.25 ps); the flow's 16 partition-pin antenna nets rerouted below met5 by the layer range; 10 antenna nets (two partition inputs still on met5, eight cell pins); 1,634/194 electrical misses; not kept"
top-e3,47ae517,tlk_top,groute,-0.369,,,11422,,,,"Y's placement; the taps' trees bounded to 0.15 ns of skew; 2,626 hold cells after the groute stage (Y 2,690)"
top-e4,47ae517,tlk_top,groute,0.459,,,13911,,,,"Y's placement; the gated trees bounded to 0.1 ns of skew; 2,955 hold cells"
top-e5,47ae517,tlk_top,groute,-0.749,,,11966,,,,"E3 and E4; 2,889 hold cells"
top-y5,9dcdbfa,tlk_top,sign-off,0.376,0,0.046,11333,0,587161,,"Y's route; the ECO stage hands slow leaves' SRAM clock pins to buffers of their own and repeats antenna buffer rounds; SIGNOFF OPEN (antenna 1 net, electrical 1,629/193, area goal); clock-pin slew 139.25 ps; flat timing setup +0.238, SRAM +0.896, hold +0.046; hold share 3.95%; stood until Y11"
top-y6,5d477ee,tlk_top,sign-off groups,0.214,0,0.010,11333,0,576798,,"Y5's scripts with the groute stage's hold repair on missed ends only; hold share 2.16% (Y5 3.95%); 1,354/197 electrical misses; 1 antenna net; port skew 0.530 ns at ss (24 of 538 over); not kept"
top-y7,5d477ee,tlk_top,sign-off groups,0.084,0,0.009,11333,0,576594,,"Y6 with the ECO stage growing five leaves of port registers over 0.45 ns after the mean; port skew 0.534 ns (83 over); hold share 2.12%; not kept"
top-y6c,5d477ee,tlk_top,groute,,,,13120,,,,"Y6 with the clock stage's hold repair on missed ends too; 940 cells named for hold after the groute stage (Y6 834); not routed"
top-y8,5d477ee,tlk_top,groute,-2.342,,-0.128,11425,,,,"Y6 with the clock leaves of the input stage fed one level up their trees (22 leaves); 1,107 cells named for hold after the groute stage (Y6 834); setup miss on a table collar path; stopped"
top-y9,5d477ee,tlk_top,sign-off groups,0.037,0,0.009,11333,0,,,"Y6 with the ECO stage feeding six leaves of late port registers from the net one level up; port skew 0.831 ns (115 of 538 over); hold share 2.22%; 2 antenna nets; not kept"
top-es1,c0a47de,tlk_top,eco,,,,11333,3986,,,"Y's route; the ECO stage sizes the drivers of nets over their slew or capacitance limits on routed parasitics (453 grown, up to 1,712 um of legalising moves, 983 nets rerouted); 3,986 router markers after three full passes; stopped"
top-s1,c0a47de,tlk_top,groute,-0.547,,0.014,11333,,,,"limits repair on the global routes (1,861 drivers grown, 332 repeaters, all halfway); a collar nand4_2 drove half its net at 4.94 ns; stopped in the detailed route"
top-s2,c0a47de,tlk_top,route,0.459,0,-0.429,11333,0,,,"S1 with repeaters beside drivers that are not the largest buffer (1,915 grown, 280 repeaters); 75 slew and capacitance rows at the groute stage's end (Y 1,511); 3,015 hold cells; its ECO stage stopped on the placement check"
top-s2b,c0a47de,tlk_top,sign-off groups,0.242,0,0.068,11333,0,606946,,"S2's route, ECO mended; electrical 214/42 at ss (Y5 1,629/193); antenna 1 net; clocks fail: port skew 0.512 ns func, 1.370 ns shift, clock-pin slew 162.81 ps; hold share 4.31%; not kept"
top-s3c,c0a47de,tlk_top,sign-off groups,0.259,0,0.031,11333,0,605750,,"S2 with an incremental second global route and the SRAM address pins at 1.5 ns; antenna passes; electrical 353/45; clocks fail: port skew 0.650 ns func (91 of 538), clock-pin slew 169.49 ps; hold share 4.32%; not kept"
top-s3h,c0a47de,tlk_top,sign-off groups,0.006,0,-0.002,11333,0,592145,,"S3 with the groute stage's hold repair on missed ends only; hold share 2.04%; electrical 383/49; antenna 1 net; clocks fail: port skew 0.547 ns, clock-pin slew 160.27 ps; not kept"
top-y10,c0a47de,tlk_top,eco,,,,11333,0,,,"Y's route; the ECO stage buffers every partition pin the flow's antenna check flags (16, of which sign-off fails one); five buffer rounds added 24, 11, 16, 18 and 16 buffers and left 32 nets over by the flow's check; not signed off"
top-y11,66a3e38,tlk_top,sign-off,0.374,0,0.047,11333,0,587216,,"Y's route; the ECO stage buffers the one partition pin that sign-off fails (met1 and met2 rows of partition pins left out of the flow's check); SIGNOFF OPEN (electrical 1,629/193, area goal); antenna passes; clock-pin slew 139.25 ps, port skew 0.485 ns; flat timing setup +0.236, SRAM +0.896, hold +0.048; hold share 3.95%; the layout that stands"
top-s4,3d76f2f,tlk_top,sign-off groups,0.275,0,0.046,14316,0,593408,,"the limits repair at the end of the place stage (1,204 grown, 225 repeaters), then the standing flow with a new tree; antenna passes; electrical 558/81; clocks fail: port skew 0.710 ns func (69 of 538), clock-pin slew 150.86 ps; hold share 2.96%; not kept"
top-l1,be4cff6,tlk_top,eco,,,,11333,1513,,,"Y's route; the ECO stage grows 256 drivers of nets over their limits where the free row space beside them allows, all at once, wires of the touched nets taken out; 15,583 violations after the first pass, 1,513 markers after three full passes; stopped"
top-l2,be4cff6,tlk_top,eco,,,,11333,1441,,,"L1 with the touched nets' wires kept; 4,317 violations after the first pass, 136 after two full passes, 1,441 after the third; stopped"
top-l3,be4cff6,tlk_top,sign-off groups,0.374,0,0.043,11333,0,,,"L2 in batches of 40, each a trial taken back unless the route closes; 256 grown, none taken back; electrical 1,300/161 at ss; clocks pass; antenna fails on one merge buffer input left at 1.368 ns of setup slack"
top-l5,be4cff6,tlk_top,eco,,,,11333,8,,,"L3, and drivers without room grow into a stretch of up to 12 um whose neighbours (registers too) legalising shifts; 255 grown; the repair round left 8 markers; stopped"
top-l6,be4cff6,tlk_top,eco,,,,11333,106,,,"L5, then repeaters on the nets still over in free row spots within 60 um (184); the repair round left 106 markers; stopped"
top-l8,be4cff6,tlk_top,eco,,,,11333,,,,"the sizing after the antenna rounds, batches judged by the flow's antenna count and by setup and hold too; every batch taken back"
top-l10,be4cff6,tlk_top,eco,-0.587,,,11333,,,,"L8 judged by slack only, then repeaters; 248 grown; six repeater batches taken back, setup -0.587 ns on the sixth; stopped"
top-l11,be4cff6,tlk_top,eco,,,,11333,31,,,"L3 with L5's stretches (registers held), batches judged by setup and hold too; 160 grown, 126 taken back; the repair round left 31 markers; stopped"
top-l12,be4cff6,tlk_top,eco,,,,11333,0,,,"L11 without the stretches; 120 grown, 136 taken back; not signed off"
top-l13,626cc7c,tlk_top,sign-off groups,0.374,0,0.043,11333,0,,,"L3 with the antenna step's slack floor at 1.2 ns; slack, antenna and clocks pass (port skew 0.495 ns); electrical 1,300/161 at ss, 158/55 at tt; hold share 3.94%"
top-l14,be4cff6,tlk_top,eco,,,,11333,,,,"L13, and unfenced drivers without room take the size they need and move to a free spot within 10 um (583 planned); two moved cells took one spot and the placement check stopped the stage"
top-l15,be4cff6,tlk_top,sign-off groups,0.269,0,0.052,11333,0,,,"L14 with in-place cells set first and batches taken back when legalising fails; 336 grown; slack, antenna and clocks pass; electrical 1,282/149 at ss but 214/58 at tt; not kept"
top-l13,131cd7f,tlk_top,sign-off,0.374,0,0.043,11333,0,588630,,"Y's route; the ECO stage of 626cc7c grows 256 drivers in place; SIGNOFF OPEN (electrical 1,300/161 at ss, area goal); antenna, clocks (port skew 0.495 ns, clock-pin slew 138.99 ps), IR, DRC, lvs pass; flat timing setup +0.237, SRAM +0.940, hold +0.043; hold share 3.94%; the layout that stands"
top-n2a,0ce0e2d,tlk_top,sign-off groups,,,,8236,0,,,"new RTL (table writes by their own cycle's BIST mode, scan_out on test_mode), segments from 0.15 ns; slack passes; port skew 0.528 ns (merge slice 1 track registers 0.553 ns ahead of the mean), antenna 2 nets into the ECO's own antenna buffers; electrical 1,038/151 at ss; run stopped before drc"
top-n2,151d298,tlk_top,sign-off,0.074,0,0.033,8236,0,588964,45282,"N2a's route; the ECO puts a clkbuf_2 ahead of early port-register leaves and a diode beside an antenna buffer still over the rule; all pass but electrical (1,036/150 at ss) and the area goal, SIGNOFF OPEN; port skew 0.491 ns; flat setup +0.054, hold +0.174 at ss and +0.033 at ff, SRAM paths 0.253 (miss); hold share 2.83%"
top-n3,3afc2ce,tlk_top,detailed route,-2.097,-3.302,0.058,19579,125,,,"a write enable flop for each table; global route 5.7% of the die over capacity, setup after the groute repair; detailed route stopped after 64 min and 16 iterations at 51 to 171 markers; reverted"
top-n4a,f9fe2ad,tlk_top,sign-off groups,0.164,0,0.048,12917,0,,,"new RTL: the collars select their ports by bist_en delayed three registers; whole flow; global route 4.1% of the die over capacity; detailed route 0 markers after 27 passes (36 min); antenna 1 net (an ECO antenna buffer in the capture fence, 1.04 times the met4 rule), clock-pin slew 8 pins at 180.85 ps tt; electrical 1,080/135 at ss; flat SRAM paths +1.160, flat setup +0.023"
top-n4t,f9fe2ad,tlk_top,global route,-0.214,-0.369,0.014,18402,,,,"met5 kept back by 0.1 in the global route, a copy of the scripts; 4.4% of the die over capacity; stopped when N4a's route reached 0 markers"
top-n4c,f9fe2ad,tlk_top,eco,-0.047,-0.047,0.069,12917,0,,,"N4a's route; slow clock buffers grown again in the repair round and buf_8 leaves to buf_16, a diode at the driver's end; antenna buffer rounds ran away (152 nets in the flow's check); not kept"
top-n4d,f9fe2ad,tlk_top,eco,0.077,0,0.073,12917,0,,,"N4a's route; a diode at the driver's end only; the pin stayed 1.02 times over the rule in the flow's check; not kept"
top-n4,bdde34a,tlk_top,sign-off,0.164,0,0.048,12917,0,599140,46237,"N4a's route; the ECO stage's last touches grow three slow clock leaves in place and put diodes beside two pins left over the antenna rule; all pass but electrical (1,083/135 at ss) and the area goal, SIGNOFF OPEN; port skew 0.419/0.813 ns, clock-pin slew 138.18 ps; flat setup +0.023, hold +0.285 at ss and +0.048 at ff, SRAM paths +1.159; hold share 3.82%; its GDS had one partition input over the antenna rule once the partition's own metal is counted; replaced by N6"
top-n5a,111265f,tlk_top,eco,0.090,0,0.074,12917,0,,,"the partition's abstract as it is in the top's LEF copy; the ECO stage takes partition pins on every layer; 12 nets over the antenna rule before the ECO's rounds, 6 cell pins after four passes of last touches; not kept"
top-n5,7032c14,tlk_top,final,0.350,0,0.063,12917,0,598039,,"N5a's route; the router's antenna cure ends the ECO stage (8 jumpers on 6 nets); make check-antennas 0 with that copy; sign-off failed antenna on 5 partition pins whose gates join on met4 (651.64 against 400 on met2, worst listed first); stopped after 20 groups; not kept"
top-n6,f2608b9,tlk_top,sign-off,0.135,0,0.043,12917,0,597657,45781,"the LEF copy counts a partition pin's gates on every layer and its own metal from the layer they join; antenna passes in sign-off and make check-antennas; all pass but electrical (1,189/141 at ss) and the area goal, SIGNOFF OPEN; port skew 0.459/0.803 ns, clock-pin slew 141.64 ps; flat setup -0.006 (one end, open), hold +0.292 at ss and +0.043 at ff, SRAM paths +0.932; hold share 3.83%; replaced by N7"
top-n7,27293f6,tlk_top,sign-off,0.216,0,0.048,12917,0,597761,45823,"N6's route; the ECO stage's setup repair derates the partitions' arcs late by 8.5% in place of 5% (40 ends, 24 cells resized); antenna passes in sign-off and make check-antennas; all pass but electrical (1,177/141 at ss) and the area goal, SIGNOFF OPEN; port skew 0.452/0.808 ns, clock-pin slew 144.95 ps; flat setup +0.074, hold +0.292 at ss and +0.048 at ff, SRAM paths +0.929; hold share 3.83%; the layout that stands"
