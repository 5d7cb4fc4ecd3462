# Bidarka-TLK top level: limits from the statement of work
kind = "block"
kit = "sky130hd"
cells = 44000                      # ceiling: twice the estimate of 22,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail; the partition holds the other 1%

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0   # per SRAM, for static IR drop

# clock: 104 MHz in functional and at-speed BIST, 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# segments from the abutting finders, north edge
[[timing.port]]
name = ["seg_data*"]
modes = ["func", "shift", "bist"]
input_ns = [0.15, 3.8]               # minimum: the kit's fastest flop switches 0.166 ns after its clock at ff, 0.157 ns with the early derate, and the finders abut

# tracks to the decision block, south edge
[[timing.port]]
name = ["trk_data*"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 4.3]

# scan, BIST and reset pins on the west edge: half the period of the mode's clock
[[timing.port]]
name = ["scan_*", "test_mode", "bist_*", "rst_n"]
modes = ["func", "shift", "bist"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# throughput, latency and BIST length, from the bench's FIGURE lines
[[goal]]
figure = "bench_seeds_per_quadrant_clock"
min = 1.0

[[goal]]
figure = "bench_seed_latency_cycles"
max = 20

[[goal]]
figure = "bench_bist_cycles"
max = 24999

# outline at RTL freeze: hard blocks 4.32 mm2 (eight SRAMs 2.28, four partitions at
# their 58% outline 2.04), the top's 381,228 um2 of synthesised logic at 54% of its
# rows (0.71 mm2), a placement-free segment-bus band of about 170 um along the
# 5.5 mm strip (0.94 mm2) and core margins: about 6.1 mm2, or 5,535 x 1,100 um at 5:1
[[goal]]
figure = "die_area_um2"
max = 6100000
