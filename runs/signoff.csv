name,figure,value
tlk_linker,bench_bist_cycles,12303
tlk_linker,bench_cycles,1751
tlk_linker,bench_seed_latency_cycles,20
tlk_linker,bench_seeds_per_quadrant_clock,1
tlk_linker,cell_area_um2,375794
tlk_linker,core_area_um2,502847
tlk_linker,die_area_um2,510830
tlk_linker,excepted_endpoints,0
tlk_linker,exceptions,3
tlk_linker,hold_slack_ns,0.089438
tlk_linker,period_ns,9.615
tlk_linker,power_mw,54.9193
tlk_linker,setup_slack_ns,0.171084
tlk_linker,synth_cells,27041
tlk_linker,timed_endpoints,33513
tlk_linker,wire_length_um,1.43363e+06
tlk_top,bench_bist_cycles,12303
tlk_top,bench_cycles,1751
tlk_top,bench_seed_latency_cycles,20
tlk_top,bench_seeds_per_quadrant_clock,1
tlk_top,cell_area_um2,597761
tlk_top,core_area_um2,7.21531e+06
tlk_top,die_area_um2,7.36223e+06
tlk_top,excepted_endpoints,78
tlk_top,exceptions,12
tlk_top,hold_slack_ns,0.048014
tlk_top,period_ns,9.615
tlk_top,power_mw,420.066
tlk_top,setup_slack_ns,0.216264
tlk_top,synth_cells,33412
tlk_top,timed_endpoints,80643
tlk_top,wire_length_um,6.85687e+06
