#!/usr/bin/env python3
"""Print the bench runs of a design description whose test name starts with PREFIX, as shell words NAME=PLUSARGS."""
import json
import re
import shlex
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bench_runs.py DESIGN.json PREFIX")
with open(sys.argv[1]) as handle:
    plusargs = json.load(handle)["bench"]["plusargs"]
words = []
for entry in plusargs:
    match = re.match(r"\+test=(\S+)", entry)
    if match and match.group(1).startswith(sys.argv[2]):
        words.append(shlex.quote(f"{match.group(1)}={entry}"))
if not words:
    sys.exit(f"{sys.argv[1]}: no bench run starts with {sys.argv[2]}")
print(" ".join(words))
