include = "signoff/tlk_top.limits.toml"
design = "designs/tlk_top.json"

[files]
synth = "build/tlk_top/synth/tlk_top.v"
def = "build/tlk_top/final/tlk_top.def"
gds = "build/tlk_top/final/tlk_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlk_top_func.sdc", "constraints/tlk_top_static.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlk_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tlk_top_bist.sdc", "constraints/tlk_top_static.sdc"]

# The kit's LEF gives the SRAM's inputs no gate area, so its antenna rule
# would go unchecked. The flow's run-time copy adds 0.06 um2 to each input.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]
lef = "build/tlk_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "tlk_linker"
lef = "build/tlk_linker/abstract_final/tlk_linker.lef"
gds = "build/tlk_linker/final/tlk_linker.gds"
lib = { slow = "build/tlk_linker/abstract_final/tlk_linker_slow.lib", typical = "build/tlk_linker/abstract_final/tlk_linker_typical.lib", fast = "build/tlk_linker/abstract_final/tlk_linker_fast.lib" }

# The kit marks these pins at 0.04 ns, which no cell meets. The SDC's design limit holds them instead.
[[timing.macro_pin]]
name = ["g_quadrant*.u_table.u_*_sram.u_macro/addr0*", "g_quadrant*.u_table.u_*_sram.u_macro/addr1*", "g_quadrant*.u_table.u_*_sram.u_macro/wmask0*"]
reason = "the SRAM's Liberty gives a 0.04 ns slew limit on its address and mask pins that no kit cell can drive"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# scan_in is false in func and bist, so those modes take it as asynchronous.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_linker*.scan_in"]
modes = ["func", "bist"]
reason = "scan_in carries data only in shift; in func and bist scan_en is 0, so no flop or partition chain takes it"

# The chip's grid meets the strip along its north and south edges, so each
# supply is fed on its outermost met5 straps there, every 173.4 um. The lines
# below are written by scripts/power_sources.py from the floorplan's DEF.
[power]
sources.VDD = [["met5", 123.62, 152.58], ["met5", 297.02, 152.58], ["met5", 470.42, 152.58], ["met5", 643.82, 152.58], ["met5", 817.22, 152.58], ["met5", 990.62, 152.58], ["met5", 1164.02, 152.58], ["met5", 1337.42, 152.58], ["met5", 1510.82, 152.58], ["met5", 1684.22, 152.58], ["met5", 1857.62, 152.58], ["met5", 2031.02, 152.58], ["met5", 2204.42, 152.58], ["met5", 2377.82, 152.58], ["met5", 2551.22, 152.58], ["met5", 2724.62, 152.58], ["met5", 2898.02, 152.58], ["met5", 3071.42, 152.58], ["met5", 3244.82, 152.58], ["met5", 3418.22, 152.58], ["met5", 3591.62, 152.58], ["met5", 3765.02, 152.58], ["met5", 3938.42, 152.58], ["met5", 4111.82, 152.58], ["met5", 4285.22, 152.58], ["met5", 4458.62, 152.58], ["met5", 4632.02, 152.58], ["met5", 4805.42, 152.58], ["met5", 4978.82, 152.58], ["met5", 5152.22, 152.58], ["met5", 5325.62, 152.58], ["met5", 5499.02, 152.58], ["met5", 123.62, 1192.98], ["met5", 297.02, 1192.98], ["met5", 470.42, 1192.98], ["met5", 643.82, 1192.98], ["met5", 817.22, 1192.98], ["met5", 990.62, 1192.98], ["met5", 1164.02, 1192.98], ["met5", 1337.42, 1192.98], ["met5", 1510.82, 1192.98], ["met5", 1684.22, 1192.98], ["met5", 1857.62, 1192.98], ["met5", 2031.02, 1192.98], ["met5", 2204.42, 1192.98], ["met5", 2377.82, 1192.98], ["met5", 2551.22, 1192.98], ["met5", 2724.62, 1192.98], ["met5", 2898.02, 1192.98], ["met5", 3071.42, 1192.98], ["met5", 3244.82, 1192.98], ["met5", 3418.22, 1192.98], ["met5", 3591.62, 1192.98], ["met5", 3765.02, 1192.98], ["met5", 3938.42, 1192.98], ["met5", 4111.82, 1192.98], ["met5", 4285.22, 1192.98], ["met5", 4458.62, 1192.98], ["met5", 4632.02, 1192.98], ["met5", 4805.42, 1192.98], ["met5", 4978.82, 1192.98], ["met5", 5152.22, 1192.98], ["met5", 5325.62, 1192.98], ["met5", 5499.02, 1192.98]]
sources.VSS = [["met5", 109.82, 65.88], ["met5", 283.22, 65.88], ["met5", 456.62, 65.88], ["met5", 630.02, 65.88], ["met5", 803.42, 65.88], ["met5", 976.82, 65.88], ["met5", 1150.22, 65.88], ["met5", 1323.62, 65.88], ["met5", 1497.02, 65.88], ["met5", 1670.42, 65.88], ["met5", 1843.82, 65.88], ["met5", 2017.22, 65.88], ["met5", 2190.62, 65.88], ["met5", 2364.02, 65.88], ["met5", 2537.42, 65.88], ["met5", 2710.82, 65.88], ["met5", 2884.22, 65.88], ["met5", 3057.62, 65.88], ["met5", 3231.02, 65.88], ["met5", 3404.42, 65.88], ["met5", 3577.82, 65.88], ["met5", 3751.22, 65.88], ["met5", 3924.62, 65.88], ["met5", 4098.02, 65.88], ["met5", 4271.42, 65.88], ["met5", 4444.82, 65.88], ["met5", 4618.22, 65.88], ["met5", 4791.62, 65.88], ["met5", 4965.02, 65.88], ["met5", 5138.42, 65.88], ["met5", 5311.82, 65.88], ["met5", 5485.22, 65.88], ["met5", 109.82, 1279.68], ["met5", 283.22, 1279.68], ["met5", 456.62, 1279.68], ["met5", 630.02, 1279.68], ["met5", 803.42, 1279.68], ["met5", 976.82, 1279.68], ["met5", 1150.22, 1279.68], ["met5", 1323.62, 1279.68], ["met5", 1497.02, 1279.68], ["met5", 1670.42, 1279.68], ["met5", 1843.82, 1279.68], ["met5", 2017.22, 1279.68], ["met5", 2190.62, 1279.68], ["met5", 2364.02, 1279.68], ["met5", 2537.42, 1279.68], ["met5", 2710.82, 1279.68], ["met5", 2884.22, 1279.68], ["met5", 3057.62, 1279.68], ["met5", 3231.02, 1279.68], ["met5", 3404.42, 1279.68], ["met5", 3577.82, 1279.68], ["met5", 3751.22, 1279.68], ["met5", 3924.62, 1279.68], ["met5", 4098.02, 1279.68], ["met5", 4271.42, 1279.68], ["met5", 4444.82, 1279.68], ["met5", 4618.22, 1279.68], ["met5", 4791.62, 1279.68], ["met5", 4965.02, 1279.68], ["met5", 5138.42, 1279.68], ["met5", 5311.82, 1279.68], ["met5", 5485.22, 1279.68]]

# Hand-off views, committed with their generator (make handoff-update) and held
# equal to the ones that make handoff builds from the final layout
[[rebuilt]]
committed = "handoff/tlk_top/*.lef"
built = "build/handoff/tlk_top/*.lef"

[[rebuilt]]
committed = "handoff/tlk_top/*.lib"
built = "build/handoff/tlk_top/*.lib"

[[rebuilt]]
committed = "handoff/tlk_top/*.sdc"
built = "build/handoff/tlk_top/*.sdc"

[[rebuilt]]
committed = "handoff/tlk_top/*.csv"
built = "build/handoff/tlk_top/*.csv"
