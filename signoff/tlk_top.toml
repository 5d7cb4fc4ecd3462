include = "signoff/tlk_top.limits.toml"
design = "designs/tlk_top.json"

[files]
synth = "build/tlk_top/synth/tlk_top.v"
def = "build/tlk_top/final/tlk_top.def"
gds = "build/tlk_top/final/tlk_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlk_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlk_top_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tlk_top_bist.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "tlk_linker"
lef = "build/tlk_linker/abstract/tlk_linker.lef"
gds = "build/tlk_linker/final/tlk_linker.gds"
lib = { slow = "build/tlk_linker/abstract/tlk_linker_slow.lib", typical = "build/tlk_linker/abstract/tlk_linker_typical.lib", fast = "build/tlk_linker/abstract/tlk_linker_fast.lib" }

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
