#!/usr/bin/env python3
"""Scan chains of a stitched gate-level netlist, traced from each scan_in bit to its scan_out bit.

    scan_lengths.py NETLIST --top MODULE [--partition MODULE=NETLIST]... [--out FILE] [--last FILE]

A chain runs from a scan_in port bit through buffers and inverters to the SCD
pin of a scan flop, on from that flop's Q, and ends in the AND with test_mode
that drives a scan_out bit. A partition instance on the way adds the length
of its own chain, traced in its netlist. The out file has one line per chain,
in scan_in order, for $readmemh: the scan_out index and the length, 16 bits
each, then a digit with bit 0 set where the chain inverts its data and bit 1
set where the path from its last flop to scan_out does. The last file names
each chain's last flop, one line per chain in scan_in order: the scan_in
index, then the instance path below the top, one name per field, as the
netlist spells it.
"""
import argparse
import re
import sys
from collections import defaultdict, deque

LIMIT = 1000
BALANCE = 0.10

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|bufinv|clkinv|clkinvlp)_\d+$")
SCAN_FLOP = re.compile(r"__s[e]?df\w*_\d+$")
EXIT_DEPTH = 2

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(strip_comments(handle.read()))
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        header = statement()
        module.ports = [word for word in header[2:] if word not in "(),"]
        while tokens[position] != "endmodule":
            words = statement()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names:
                    if name == ",":
                        continue
                    if width:
                        module.widths[name] = width
                    if words[0] != "wire":
                        module.directions[name] = words[0]
            elif words[0] == "assign":
                equal = words.index("=")
                module.assigns.append((expression_bits(words[1:equal], module), expression_bits(words[equal + 1:], module)))
            else:
                module.instances.append(parse_instance(words, module))
        position += 1
    return modules


def expression_bits(words, module):
    """Bits of a connection, most significant first."""
    if not words:
        return []
    if words[0] == "{":
        bits = []
        part = []
        depth = 0
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                bits += expression_bits(part, module)
                part = []
            else:
                part.append(word)
        return bits + expression_bits(part, module)
    if "'" in words[0]:
        size, value = words[0].split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            text = digits.rjust(int(size), "0")
        else:
            text = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:].rjust(int(size), "0")
        return ["1'b" + bit for bit in text[-int(size):]]
    name = words[0]
    if len(words) >= 4 and words[1] == "[":
        if words[3] == "]":
            return [f"{name}[{words[2]}]"]
        high, low = int(words[2]), int(words[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_instance(words, module):
    cell, name = words[0], words[1]
    position = 2
    if words[position] == "#":
        depth = 0
        while True:
            if words[position] == "(":
                depth += 1
            elif words[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
            position += 1
        name = words[position]
        position += 1
    pins = {}
    position += 1
    while position < len(words) - 1:
        if words[position] == ".":
            pin = words[position + 1]
            depth = 0
            start = position + 3
            position = start
            while not (words[position] == ")" and depth == 0):
                if words[position] == "(":
                    depth += 1
                elif words[position] == ")":
                    depth -= 1
                position += 1
            pins[pin] = expression_bits(words[start:position], module)
        position += 1
    return cell, name, pins


class Netlist:
    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.loads = defaultdict(list)
        for cell, name, pins in module.instances:
            box = partitions.get(cell)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    if box is not None:
                        if box.module.directions.get(pin) == "input":
                            self.loads[bit].append((cell, name, pin, box.pin_index(pin, offset)))
                    elif pin not in OUTPUT_PINS:
                        self.loads[bit].append((cell, name, pin, None))
        self.pins = {name: pins for cell, name, pins in module.instances}
        self.cells = {name: cell for cell, name, pins in module.instances}
        for targets, sources in module.assigns:
            for target, source in zip(targets, sources):
                self.loads[source].append(("assign", target, "A", None))

    def pin_index(self, pin, offset):
        width = self.module.widths.get(pin)
        if width is None:
            return None
        high, low = width
        return high - offset if high >= low else high + offset

    def pin_net(self, name, pin, index=None):
        bits = self.pins[name].get(pin)
        if not bits:
            return None
        if index is None:
            return bits[0]
        high, low = self.partitions[self.cells[name]].module.widths[pin]
        return bits[high - index] if high >= low else bits[index - high]

    def reached(self, net):
        """Terminals that a net reaches through buffers, inverters and assigns, with their inversions."""
        found = []
        work = [(net, 0)]
        seen = set()
        while work:
            bit, inversions = work.pop()
            if bit is None or bit in seen:
                continue
            seen.add(bit)
            for cell, name, pin, index in self.loads[bit]:
                if cell == "assign":
                    work.append((name, inversions))
                elif BUFFER.search(cell) and pin == "A":
                    work.append((self.pin_net(name, "X"), inversions))
                elif INVERTER.search(cell) and pin == "A":
                    work.append((self.pin_net(name, "Y"), inversions + 1))
                elif SCAN_FLOP.search(cell) and pin == "SCD":
                    found.append(("flop", name, inversions))
                elif cell in self.partitions and pin == "scan_in":
                    found.append(("partition", (cell, name, index), inversions))
        return found

    def exit_port(self, net):
        """The scan_out bit that a chain's last net drives, through the gate with test_mode and buffers."""
        work = deque([(net, 0, 0)])
        seen = set()
        while work:
            bit, inversions, depth = work.popleft()
            if bit is None or bit in seen or depth > EXIT_DEPTH:
                continue
            seen.add(bit)
            match = re.fullmatch(r"scan_out\[(\d+)\]", bit)
            if match:
                return int(match.group(1)), inversions
            for cell, name, pin, index in self.loads[bit]:
                if cell == "assign":
                    work.append((name, inversions, depth))
                elif BUFFER.search(cell) and pin == "A":
                    work.appendleft((self.pin_net(name, "X"), inversions, depth))
                elif INVERTER.search(cell) and pin == "A":
                    work.appendleft((self.pin_net(name, "Y"), inversions + 1, depth))
                elif cell not in self.partitions and not SCAN_FLOP.search(cell):
                    for output in OUTPUT_PINS & set(self.pins[name]):
                        work.append((self.pin_net(name, output), inversions, depth + 1))
        return None, 0

    def scan_flops(self):
        return [name for cell, name, pins in self.module.instances if SCAN_FLOP.search(cell) and "SCD" in pins]

    def chains(self):
        """One (scan_out index, length, inversions) per scan_in bit, in index order.

        Also fills last_flops: per scan_in bit, the instance path of the chain's
        last flop and the inversions from its Q to the scan_out bit.
        """
        high, low = self.module.widths.get("scan_in", (0, 0))
        result = {}
        chained = set()
        self.last_flops = {}
        for index in range(min(high, low), max(high, low) + 1):
            net = f"scan_in[{index}]"
            length = 0
            inversions = 0
            last = None
            last_inversions = 0
            while True:
                steps = self.reached(net)
                if len(steps) > 1:
                    raise ChainError(f"{self.module.name}: chain from scan_in[{index}] forks after {length} flops "
                                     f"into {', '.join(str(item[1]) for item in steps[:4])}")
                if not steps:
                    break
                kind, target, inverted = steps[0]
                inversions += inverted
                if kind == "flop":
                    if target in chained:
                        raise ChainError(f"{self.module.name}: flop {target} is reached twice")
                    chained.add(target)
                    length += 1
                    last = (target,)
                    last_inversions = 0
                    net = self.pin_net(target, "Q")
                else:
                    cell, name, pin_index = target
                    partition = self.partitions[cell]
                    out_index, inner_length, inner_inversions = partition.chain_map[pin_index]
                    length += inner_length
                    inversions += inner_inversions
                    inner_last, last_inversions = partition.last_flops[pin_index]
                    last = (name,) + inner_last
                    net = self.pin_net(name, "scan_out", out_index)
            port, inverted = self.exit_port(net)
            if port is None:
                raise ChainError(f"{self.module.name}: chain from scan_in[{index}] stops after {length} flops "
                                 f"at net {net}, which reaches no scan_out port")
            if length == 0:
                raise ChainError(f"{self.module.name}: chain from scan_in[{index}] holds no flop")
            result[index] = (port, length, inversions + inverted)
            self.last_flops[index] = (last, last_inversions + inverted)
        loose = [name for name in self.scan_flops() if name not in chained]
        if loose:
            raise ChainError(f"{self.module.name}: {len(loose)} scan flops on no chain, such as {loose[0]}")
        ports = [item[0] for item in result.values()]
        if len(set(ports)) != len(ports):
            raise ChainError(f"{self.module.name}: two chains end at one scan_out bit")
        return result


def load(path, top, partitions):
    modules = read_netlist(path)
    if top not in modules:
        raise ChainError(f"{path}: no module {top}")
    return Netlist(modules[top], partitions)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--out")
    parser.add_argument("--last")
    arguments = parser.parse_args()

    try:
        partitions = {}
        for item in arguments.partition:
            module, path = item.split("=", 1)
            netlist = load(path, module, {})
            netlist.chain_map = netlist.chains()
            partitions[module] = netlist
            lengths = [length for port, length, inversions in netlist.chain_map.values()]
            print(f"{module}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")
        netlist = load(arguments.netlist, arguments.top, partitions)
        chains = netlist.chains()
    except (ChainError, OSError, KeyError, IndexError, ValueError) as error:
        sys.exit(f"scan_lengths: {error}")

    lengths = [length for port, length, inversions in chains.values()]
    for index, (port, length, inversions) in sorted(chains.items()):
        last, last_inversions = netlist.last_flops[index]
        print(f"scan_in[{index}] -> scan_out[{port}]: {length} flops, {inversions} inversions, "
              f"last flop {' '.join(last)}, {last_inversions} inversions to scan_out")
    longest = max(lengths)
    shortest = min(lengths)
    print(f"{arguments.top}: {len(lengths)} chains of {shortest} to {longest} flops")

    if arguments.out:
        with open(arguments.out, "w") as handle:
            for index, (port, length, inversions) in sorted(chains.items()):
                last_inversions = netlist.last_flops[index][1]
                flags = inversions % 2 | (last_inversions % 2) << 1
                handle.write(f"{port:04x}_{length:04x}_{flags:x} // scan_in[{index}], {inversions} inversions, "
                             f"{last_inversions} after the last flop\n")
    if arguments.last:
        with open(arguments.last, "w") as handle:
            for index in sorted(chains):
                handle.write(f"{index} {' '.join(netlist.last_flops[index][0])}\n")

    problems = []
    if longest > LIMIT:
        problems.append(f"longest chain {longest} flops, over {LIMIT}")
    if longest - shortest > BALANCE * longest:
        problems.append(f"chains of {shortest} to {longest} flops are not balanced within {BALANCE:.0%}")
    if problems:
        sys.exit("scan_lengths: " + "; ".join(problems))


if __name__ == "__main__":
    main()
