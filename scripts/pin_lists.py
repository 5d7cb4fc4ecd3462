#!/usr/bin/env python3
"""Test pin lists of one level for the hand-off: scan and BIST pins, scan chains and, at the top, the BIST flags.

    pin_lists.py --level NAME --netlist FILE --pins FILE --mode MODE=FILE... --out DIR
                 [--partition MODULE=NETLIST] [--figures runs/signoff.csv]

The pin table (pins.tsv of flow/handoff/layout.tcl) gives each port's layer
and box, and each mode's port table (ports_MODE.tsv of
flow/handoff/constraints.tcl) the value that the mode holds on the port. The
chains are traced in the netlist as scripts/scan_lengths.py traces them. Writes
LEVEL_test_pins.csv, LEVEL_scan_chains.csv and LEVEL_scan_order.csv, and with
--figures LEVEL_bist_flags.csv.
"""
import argparse
import csv
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_lengths  # noqa: E402

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TABLE = re.compile(r"^g_quadrant\[(\d+)\]\.u_table\.u_(window|offset)_sram\.u_macro$")
TEST_PORTS = re.compile(r"^(clk|rst_n|scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\]|bist_en|bist_start|bist_done"
                        r"|bist_fail\[\d+\])$")
FUNCTIONS = {
    "clk": "clock; scan shifts on it",
    "rst_n": "synchronous reset, active low",
    "scan_en": "scan shift enable",
    "test_mode": "scan test mode",
    "bist_en": "memory BIST mode; changes only while rst_n is 0",
    "bist_start": "starts the BIST run",
    "bist_done": "BIST run finished",
}


class PinError(Exception):
    pass


def need(path):
    if not Path(path).is_file():
        raise PinError(f"missing input {path}")
    return path


def read_pins(path):
    """Die size and {port: (direction, layer, box)}, the first box of each port."""
    die = None
    pins = {}
    with open(need(path)) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                die = (float(fields[1]), float(fields[2]))
            elif fields[0] == "pin" and fields[1] not in pins:
                pins[fields[1]] = (fields[2], fields[3], tuple(float(value) for value in fields[4:8]))
    if die is None or not pins:
        raise PinError(f"{path}: no die or no pins")
    return die, pins


def edge(die, box):
    width, height = die
    x0, y0, x1, y1 = box
    sides = [name for name, touches in (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0),
                                        ("north", y1 >= height)) if touches]
    if len(sides) != 1:
        raise PinError(f"a pin box {box} touches {len(sides)} die edges")
    return sides[0]


def read_modes(items):
    modes = {}
    for item in items:
        mode, path = item.split("=", 1)
        values = {}
        with open(need(path)) as handle:
            for line in handle:
                port, value = line.rstrip("\n").split("\t")
                values[port] = value
        modes[mode] = values
    return modes


def walk(netlist, partitions):
    """Each chain's steps from scan_in on: ("flop", name) or ("partition", instance, module, in bit, out bit, flops)."""
    high, low = netlist.module.widths.get("scan_in", (0, 0))
    walks = {}
    for index in range(min(high, low), max(high, low) + 1):
        net = f"scan_in[{index}]"
        steps = []
        while True:
            found = netlist.reached(net)
            if not found:
                break
            kind, target, inverted = found[0]
            if kind == "flop":
                steps.append(("flop", target.lstrip("\\")))
                net = netlist.pin_net(target, "Q")
            else:
                cell, name, in_bit = target
                out_bit, flops, inversions = partitions[cell].chain_map[in_bit]
                steps.append(("partition", name.lstrip("\\"), cell, in_bit, out_bit, flops))
                net = netlist.pin_net(name, "scan_out", out_bit)
        walks[index] = steps
    return walks


def main():
    parser = argparse.ArgumentParser(description="Write the test pin lists of one level for the hand-off.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--mode", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--figures")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()
    level = arguments.level

    try:
        die, pins = read_pins(arguments.pins)
        modes = read_modes(arguments.mode)
        if not modes:
            raise PinError("no mode given")

        # chains, traced and checked as the scan shift simulation takes them
        partitions = {}
        for item in arguments.partition:
            module, path = item.split("=", 1)
            partition = scan_lengths.load(need(path), module, {})
            partition.chain_map = partition.chains()
            partition.walks = walk(partition, {})
            partitions[module] = partition
        netlist = scan_lengths.load(need(arguments.netlist), level, partitions)
        chains = netlist.chains()
        walks = walk(netlist, partitions)
        for index, (port, length, inversions) in chains.items():
            counted = sum(1 if step[0] == "flop" else step[5] for step in walks[index])
            if counted != length:
                raise PinError(f"chain {index}: {counted} flops on the walk, {length} traced")

        # BIST flags: SRAM 2q is quadrant q's window table, 2q + 1 its offset table
        tables = {}
        if arguments.figures:
            for cell, name, _ in netlist.module.instances:
                match = TABLE.match(name.lstrip("\\"))
                if cell == SRAM and match:
                    quadrant = int(match.group(1))
                    tables[2 * quadrant + (match.group(2) == "offset")] = (name.lstrip("\\"), match.group(2), quadrant)
            if sorted(tables) != list(range(8)):
                raise PinError(f"expected SRAMs 0 to 7 by name, found {sorted(tables)}")
            cycles = None
            with open(need(arguments.figures)) as handle:
                for row in csv.DictReader(handle):
                    if row["name"] == level and row["figure"] == "bench_bist_cycles":
                        cycles = int(float(row["value"]))
            if cycles is None:
                raise PinError(f"{arguments.figures}: no bench_bist_cycles of {level}")

        rows = []
        for port in sorted(pins, key=port_key):
            if not TEST_PORTS.match(port):
                continue
            direction, layer, box = pins[port]
            bit = re.search(r"\[(\d+)\]$", port)
            if port.startswith("scan_in"):
                scan_out, length, inversions = chains[int(bit.group(1))]
                function = f"input of chain {bit.group(1)}, {length} flops, out at scan_out[{scan_out}]"
            elif port.startswith("scan_out"):
                chain = next(index for index, item in chains.items() if item[0] == int(bit.group(1)))
                function = f"output of chain {chain}; 0 while scan_en is 0"
            elif port.startswith("bist_fail"):
                if not tables:
                    raise PinError("bist_fail ports but no SRAM table, give --figures")
                name, table, quadrant = tables[int(bit.group(1))]
                function = f"sticky fail flag of SRAM {bit.group(1)}, the {table} table of quadrant {quadrant}"
            else:
                function = FUNCTIONS[port]
            settings = []
            for mode in modes:
                value = modes[mode].get(port)
                if value is None:
                    raise PinError(f"{port} is missing from the {mode} port table")
                settings.append("clock" if port == "clk" else value if value in ("0", "1") else "live")
            x0, y0, x1, y1 = box
            rows.append([level, port, direction.lower(), function, edge(die, box), layer,
                         f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}"] + settings)
        if not rows:
            raise PinError("no scan or BIST port")
    except (PinError, scan_lengths.ChainError, OSError, KeyError, ValueError, StopIteration) as error:
        sys.exit(f"pin_lists: {error}")

    arguments.out.mkdir(parents=True, exist_ok=True)
    write(arguments.out / f"{level}_test_pins.csv",
          ["level", "pin", "direction", "function", "edge", "layer", "x_um", "y_um"] + list(modes), rows)

    summary = []
    order = []
    for index, steps in walks.items():
        scan_out, length, inversions = chains[index]
        ends = []
        for end in (0, -1):
            step = steps[end]
            if step[0] == "flop":
                ends.append(step[1])
            else:
                ends.append(f"{step[1]}/{partitions[step[2]].walks[step[3]][end][1]}")
        passes = [f"{step[1]} ({step[2]} chain {step[3]})" for step in steps if step[0] == "partition"]
        summary.append([level, index, f"scan_in[{index}]", f"scan_out[{scan_out}]", length, inversions % 2,
                        ends[0], ends[1], " ".join(passes) or level])
        position = 1
        for step in steps:
            if step[0] == "flop":
                order.append([level, index, position, 1, step[1], "SCD", "Q"])
                position += 1
            else:
                order.append([level, index, position, step[5], step[1], f"scan_in[{step[3]}]",
                              f"scan_out[{step[4]}]"])
                position += step[5]
    write(arguments.out / f"{level}_scan_chains.csv",
          ["level", "chain", "scan_in", "scan_out", "flops", "inverts", "first_flop", "last_flop", "passes"], summary)
    write(arguments.out / f"{level}_scan_order.csv",
          ["level", "chain", "position", "flops", "instance", "in", "out"], order)
    if arguments.figures:
        flags = [[level, "run", cycles, "cycles", "bist_start to bist_done at the functional clock, bench run bist"]]
        for index in sorted(tables):
            name, table, quadrant = tables[index]
            flags.append([level, f"bist_fail[{index}]", name, "",
                          f"SRAM {index}, the {table} table of quadrant {quadrant}; sticky, valid once bist_done is 1"])
        write(arguments.out / f"{level}_bist_flags.csv", ["level", "item", "value", "unit", "meaning"], flags)
    print(f"pin_lists: {level}: {len(rows)} test pins, {len(walks)} chains of {min(item[1] for item in chains.values())}"
          f" to {max(item[1] for item in chains.values())} flops")


def port_key(port):
    match = re.match(r"^(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def write(path, header, rows):
    with open(path, "w", newline="") as handle:
        table = csv.writer(handle, lineterminator="\n")
        table.writerow(header)
        table.writerows(rows)


if __name__ == "__main__":
    main()
