# Bidarka-TLK linker partition: limits from the statement of work
kind = "block"
kit = "sky130hd"
cells = 42000                      # ceiling: twice the estimate of 21,000 cells per partition

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail; the top holds the other 2%

[routing]
top_layer = "met4"
top_supply_layer = "met4"

# clock: 104 MHz functional, 25 MHz scan shift; the partition holds no memory, so it has no BIST mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# outline at RTL freeze: 288,706 um2 of synthesised cells at 58% of the core, with core margins
[[goal]]
figure = "die_area_um2"
max = 512000
