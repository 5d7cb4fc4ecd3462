#!/usr/bin/env python3
"""Print the RTL files (or the bench files) that a design description names."""
import json
import sys

if len(sys.argv) not in (2, 3) or (len(sys.argv) == 3 and sys.argv[2] != "--bench"):
    sys.exit("usage: design_files.py DESIGN.json [--bench]")
with open(sys.argv[1]) as handle:
    design = json.load(handle)
files = design["bench"]["files"] if len(sys.argv) == 3 else design["files"]
if not files:
    sys.exit(f"{sys.argv[1]}: no files")
print(" ".join(files))
