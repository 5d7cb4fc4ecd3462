include = "signoff/tlk_linker.limits.toml"
design = "designs/tlk_linker.json"

[files]
synth = "build/tlk_linker/synth/tlk_linker.v"
def = "build/tlk_linker/final/tlk_linker.def"
gds = "build/tlk_linker/final/tlk_linker.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlk_linker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlk_linker_shift.sdc"]

# The bench runs at the top, so the SRAMs around the partition need their model.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# The top's bench carries four copies of the partition, so a fault confined to
# the partition's key outputs maps every key alike and stays hidden there. This
# bench drives one partition at its own pins from the reference model's vectors.
[[extra_bench]]
top = "tlk_linker_tb"
files = ["tb/tlk_linker_tb.sv"]
plusargs = ["+test=traffic", "+test=params", "+test=wrap"]

# port budgets, derived from the top's floorplan in the partition's SDC
[[timing.port]]
name = ["rst_n", "cand_*", "seed_*", "cfg_*", "scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.15, 6.73]

[[timing.port]]
name = ["rst_n", "cand_*", "seed_*", "cfg_*", "scan_en", "test_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.15, 28.0]

[[timing.port]]
name = ["trk_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 6.73]

[[timing.port]]
name = ["trk_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 28.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Hand-off views, committed with their generator (make handoff-update) and held
# equal to the ones that make handoff builds from the final layout
[[rebuilt]]
committed = "handoff/tlk_linker/*.lef"
built = "build/handoff/tlk_linker/*.lef"

[[rebuilt]]
committed = "handoff/tlk_linker/*.lib"
built = "build/handoff/tlk_linker/*.lib"

[[rebuilt]]
committed = "handoff/tlk_linker/*.sdc"
built = "build/handoff/tlk_linker/*.sdc"

[[rebuilt]]
committed = "handoff/tlk_linker/*.csv"
built = "build/handoff/tlk_linker/*.csv"
