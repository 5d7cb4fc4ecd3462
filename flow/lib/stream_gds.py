# GDS of a block from its DEF and the cells' GDS, run as
#   klayout -zz -r flow/lib/stream_gds.py -rd def=D -rd out=G -rd lyt=T \
#     -rd lefs="TECH CELLS ..." -rd cells="CELLS.gds ..."

import sys

import pya


def fail(message):
    print("stream_gds: " + message, file=sys.stderr)
    sys.exit(1)


names = globals()
for key in ("def", "out", "lyt", "lefs", "cells"):
    if key not in names or not names[key]:
        fail("missing -rd " + key)

tech = pya.Technology()
tech.load(names["lyt"])
options = tech.load_layout_options
config = options.lefdef_config

# The technology names its LEFs relative to the DEF's folder, so the full
# paths are given here. Streamed without them the vias would be lost.
config.lef_files = names["lefs"].split()
config.read_lef_with_def = False

# cell layouts come from the kit's GDS, not from the LEF abstracts
cell_layouts = []
for path in names["cells"].split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts

# The kit's SRAM LEF has no FOREIGN statement, and in the default mode such a
# macro is streamed as its LEF abstract. Every macro is taken from the GDS
# instead, and one missing there is left a ghost cell, which fails below.
config.macro_resolution_mode = 2

design = pya.Layout()
design.read(names["def"], options)
top = design.top_cell()

# Every instance must have a layout. An abstract without one would stream
# as an empty box and only fail later in the decks.
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.is_ghost_cell():
        empty.add(cell.name)
if empty:
    fail("cells without a layout: " + " ".join(sorted(empty)[:20]))

# Pins are read onto the pin purpose (datatype 16) only. The top's wires end
# on the pin shape, so each one is drawn on the metal itself too.
copied = 0
for layer in (68, 69, 70, 71, 72):
    pin = design.find_layer(layer, 16)
    if pin is None:
        continue
    drawing = design.layer(layer, 20)
    for shape in top.shapes(pin).each():
        if shape.is_text():
            continue
        top.shapes(drawing).insert(shape)
        copied += 1

# no timestamps, so that the same DEF always gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
design.write(names["out"], save)
print("stream_gds: %s, %d instances, %d pin shapes drawn" % (names["out"], top.child_instances(), copied))
