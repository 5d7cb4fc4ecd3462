#!/usr/bin/env python3
"""Generate the mutated RTL copies that the mutant proofs compare with the original RTL."""
import argparse
import re
import sys
from pathlib import Path

# Each edit names the line of the original file and the exact text on it, so a
# change of the RTL stops the script instead of mutating the wrong place.
COPIES = {
    # survivor 92: reset_n stuck at 1 in the ~reset_n term of slice 2, entry 3
    "m92": {
        "rtl/tlk_merge_slice.sv": [
            (118, "| ~reset_n)", "| ~(reset_n | (QUADRANT == 2 && e == 3)))"),
        ],
        "rtl/tlk_merge.sv": [
            (35, "tlk_merge_slice #(", "tlk_merge_slice_mutant #("),
        ],
    },
    # history valid bit of slice 2, entry 3 without its reset
    "m92_fail": {
        "rtl/tlk_merge_slice.sv": [
            (219, "if (!reset_n) begin", "if (!reset_n && !(QUADRANT == 2 && e == 3)) begin"),
        ],
        "rtl/tlk_merge.sv": [
            (35, "tlk_merge_slice #(", "tlk_merge_slice_mutant #("),
        ],
    },
    # survivor 93: reset of seed_valid lost
    "m93": {
        "rtl/tlk_table_access.sv": [
            (276, "if (!reset_n) begin", "if (!1'b1) begin"),
        ],
    },
    # reset of seed_valid inverted
    "m93_fail": {
        "rtl/tlk_table_access.sv": [
            (276, "if (!reset_n) begin", "if (reset_n) begin"),
        ],
    },
}


def module_name(path):
    return Path(path).stem


def make_copy(root, out, name, edits):
    for path, changes in edits.items():
        lines = (root / path).read_text().splitlines(keepends=True)
        for number, old, new in changes:
            line = lines[number - 1]
            if line.count(old) != 1:
                sys.exit(f"{path}:{number}: expected '{old}' once, found: {line.rstrip()}")
            lines[number - 1] = line.replace(old, new)

        # the copy's module takes its own name, so that both can be read into one design
        module = module_name(path)
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", "".join(lines), flags=re.M)
        if count != 1:
            sys.exit(f"{path}: expected one line 'module {module}'")

        target = out / name / Path(path).name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        print(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=Path, help="folder for the copies, one subfolder per copy")
    parser.add_argument("--root", type=Path, default=Path(__file__).resolve().parents[2])
    parser.add_argument("names", nargs="*", default=sorted(COPIES))
    arguments = parser.parse_args()
    for name in arguments.names:
        if name not in COPIES:
            sys.exit(f"unknown copy {name}, expected one of {', '.join(sorted(COPIES))}")
        make_copy(arguments.root, arguments.out, name, COPIES[name])


if __name__ == "__main__":
    main()
