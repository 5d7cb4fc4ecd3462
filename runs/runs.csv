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
