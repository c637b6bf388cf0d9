#!/usr/bin/env python3

import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")


class NetlistError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width or None)
        self.buses = {}        # name -> (msb, lsb)
        self.instances = []    # (cell, name, {pin: [bits]})
        self.assigns = []      # (left bit, right bit)


def read_netlist(path):
    """Modules of a structural netlist, with every connection broken into single bits."""
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}', found '{tokens[position]}' near token {position}")
        position += 1

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        position += 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(plain(tokens[position]))
                    position += 1
                position += 1
                for name in names:
                    if bounds:
                        module.buses[name] = bounds
                    if word != "wire":
                        module.ports[name] = (word, bounds)
            elif word == "assign":
                position += 1
                start = position
                while tokens[position] != "=":
                    position += 1
                left = bits(module, tokens[start:position])
                position += 1
                start = position
                while tokens[position] != ";":
                    position += 1
                right = bits(module, tokens[start:position])
                position += 1
                if len(left) != len(right):
                    raise NetlistError(f"{path}: an assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                cell = plain(word)
                name = plain(tokens[position + 1])
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = plain(tokens[position])
                    position += 1
                    expect("(")
                    depth = 1
                    start = position
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                    pins[pin] = bits(module, tokens[start:position - 1])
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        modules[module.name] = module
        position += 1
    return modules


def read_ports(path):
    """{cell: {pin: direction}} of a library of cell models; their bodies are not read."""
    found = {}
    cell = None
    for line in open(path):
        match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
        if match:
            cell = plain(match[1])
            found[cell] = {}
            continue
        match = re.match(r"\s*(input|output|inout)\s+(?:\[[^]]*\]\s*)?(\S+?)\s*;", line)
        if match and cell:
            found[cell][plain(match[2])] = match[1]
    return found


def bits(module, tokens):
    """The single-bit nets of an expression, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        found, part = [], []
        depth = 0
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                found += bits(module, part)
                part = []
                continue
            depth += {"{": 1, "}": -1}.get(token, 0)
            part.append(token)
        return found + bits(module, part)
    if "'" in tokens[0]:
        width, value = tokens[0].split("'")
        radix, digits = value[0].lower(), value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
    name = plain(tokens[0])
    if len(tokens) == 4 and tokens[1] == "[":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(tokens) == 1 and name in module.buses:
        high, low = module.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if len(tokens) == 1:
        return [name]
    raise NetlistError(f"can't read the connection {' '.join(tokens)} in {module.name}")


class Level:
    """A module with its loads indexed, for walking a chain forward from a net."""

    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.alias = {}
        self.pins = {name: pins for _, name, pins in module.instances}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                if directions.get((cell, pin)) == "input":
                    width = len(nets)
                    for number, net in enumerate(nets):
                        self.loads.setdefault(net, []).append((cell, name, pin, width - 1 - number if width > 1 else None))
        for left, right in module.assigns:
            self.alias.setdefault(right, []).append(left)
        self.outputs = {}
        for port, (direction, bounds) in module.ports.items():
            if direction == "output":
                for net in bits(module, [port]):
                    self.outputs.setdefault(net, []).append(net)

    def output_of(self, name, pin, index=None):
        nets = self.pins.get(name, {}).get(pin, [])
        if index is None:
            return nets[0] if nets else None
        return nets[len(nets) - 1 - index] if len(nets) > index else None


def walk(level, start, label):
    """From a net to the next scan input, through buffers and inverters: (kind, what, inversions).
    Functional fanout through the same cells ends elsewhere, so every branch is followed and the
    scan inputs found must be exactly one."""
    queue = [(start, 0)]
    seen = set()
    targets = []
    while queue:
        net, inverted = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, index in level.loads.get(net, []):
            if pin == "SI":
                targets.append(("flop", (cell, name), inverted))
            elif cell == "mme_part" and pin == "scan_in":
                targets.append(("partition", (name, index), inverted))
            elif PASS_THROUGH.match(cell) and pin == "A":
                out = level.output_of(name, "Y")
                if out:
                    queue.append((out, inverted ^ cell.startswith(("INV", "CKINV"))))
        if net in level.outputs and net.startswith("scan_out["):
            targets.append(("port", net, inverted))
        for other in level.alias.get(net, []):
            queue.append((other, inverted))
    if len(targets) > 1:
        raise NetlistError(f"{label}: the net {start} reaches {len(targets)} scan inputs")
    return targets[0] if targets else ("end", start, 0)


def trace(arguments):
    modules = read_netlist(arguments.part)
    modules.update(read_netlist(arguments.top))
    if "mme_top" not in modules or "mme_part" not in modules:
        raise NetlistError("the netlists hold no mme_top or no mme_part")
    cell_modules = {}
    for path in arguments.cells:
        cell_modules.update(read_ports(path))

    directions = {}
    for port, (direction, _) in modules["mme_part"].ports.items():
        directions[("mme_part", port)] = direction
    directions.update({("fakeram_256x64", pin): "input" for pin in ("addr_in", "we_in", "wd_in", "clk", "ce_in")})
    for cell, pins in cell_modules.items():
        for pin, direction in pins.items():
            directions[(cell, pin)] = direction

    top = Level(modules["mme_top"], directions)
    part = Level(modules["mme_part"], directions)

    def follow(level, net, label, limit):
        """Flops and partitions from a net to a port: (length, inversions, partitions, end)."""
        length, parity, passed = 0, 0, []
        while True:
            kind, what, inverted = walk(level, net, label)
            parity ^= inverted
            if kind == "end":
                return length, parity, passed, None
            if kind == "port":
                return length, parity, passed, what
            if kind == "flop":
                cell, name = what
                length += 1
                pin = "QN" if (cell, "QN") in directions else "Q"
                parity ^= pin == "QN"
                net = level.output_of(name, pin)
                if net is None or length > limit:
                    return length, parity, passed, None
                continue
            name, index = what
            inner = chains_of_part.get(index)
            if inner is None:
                return length, parity, passed, None
            length += inner["length"]
            parity ^= inner["parity"]
            passed.append(f"{name}.{index}")
            if inner["end"] is None:
                return length, parity, passed, None
            net = level.output_of(name, "scan_out", inner["end"])
            if net is None:
                return length, parity, passed, None

    # a loop in a chain shows up as a chain longer than all flops together
    limit = sum(1 for cell, _, _ in modules["mme_part"].instances if cell.startswith("SDF")) * 9 + 10
    chains_of_part = {}
    direction, bounds = modules["mme_part"].ports["scan_in"]
    for index in range(min(bounds), max(bounds) + 1):
        length, parity, passed, end = follow(part, f"scan_in[{index}]", f"mme_part chain {index}", limit)
        match = re.fullmatch(r"scan_out\[(\d+)\]", end or "")
        chains_of_part[index] = {"length": length, "parity": parity, "end": int(match[1]) if match else None}

    chains = []
    direction, bounds = modules["mme_top"].ports["scan_in"]
    for index in range(min(bounds), max(bounds) + 1):
        length, parity, passed, end = follow(top, f"scan_in[{index}]", f"chain {index}", limit)
        chains.append({"chain": index, "length": length, "inverted": parity, "through": passed,
                       "end": end, "ok": end == f"scan_out[{index}]"})

    flops = sum(1 for cell, _, _ in modules["mme_top"].instances if cell.startswith("SDF")) + \
        8 * sum(1 for cell, _, _ in modules["mme_part"].instances if cell.startswith("SDF"))
    json.dump({"chains": chains, "flops": flops, "partition": chains_of_part}, open(arguments.json, "w"), indent=1)
    traced = sum(chain["length"] for chain in chains)
    print(f"traced {len(chains)} chains holding {traced} of {flops} scan flops")
    broken = [chain for chain in chains if not chain["ok"]]
    for chain in broken:
        print(f"chain {chain['chain']}: broken after {chain['length']} flops, ends at {chain['end'] or 'no port'}")
    if broken or traced != flops:
        return 1
    return 0


def judge(arguments):
    data = json.load(open(arguments.json))
    chains = data["chains"]
    inputs, outputs = [], []
    finished = False
    for line in open(arguments.log):
        if line.startswith("SCAN done"):
            finished = True
        match = re.match(r"SCAN (\d+) ([01]+) ([01xXzZ]+)$", line.strip())
        if match:
            if int(match[1]) != len(inputs):
                print(f"scan_shift: cycle {match[1]} out of order in the log")
                return 2
            # most significant chain first, as the simulator prints a vector
            inputs.append(match[2][::-1])
            outputs.append(match[3][::-1].lower().replace("z", "x"))
    if not finished or not inputs:
        print("scan_shift: the simulation did not finish")
        return 2

    cycles = len(inputs)
    window = 256
    longest = max(chain["length"] for chain in chains)
    if cycles < longest + 2 * window:
        print(f"scan_shift: {cycles} cycles are too few for a chain of {longest}")
        return 2
    failures = 0
    print(f"{'chain':>5} {'traced':>7} {'shifted':>7} {'inverted':>8} {'compared':>8}  result")
    for chain in chains:
        index, length = chain["chain"], chain["length"]
        sent = "".join(value[index] for value in inputs)
        seen = "".join(value[index] for value in outputs)
        flipped = sent.translate(str.maketrans("01", "10"))
        # the delay at which the last stretch of output shows up in the input, then the whole flushed run
        shifted, polarity, compared = None, None, 0
        tail = seen[-window:]
        for sense, source in ((0, sent), (1, flipped)):
            found = source.rfind(tail)
            if found >= 0:
                delay = cycles - window - found
                if seen[delay:] == source[:cycles - delay]:
                    shifted, polarity, compared = delay, sense, cycles - delay
                    break
        ok = chain["ok"] and shifted == length and polarity == chain["inverted"] and compared >= window
        failures += not ok
        shown = "-" if shifted is None else str(shifted)
        sense = "-" if polarity is None else ("yes" if polarity else "no")
        text = "ok" if ok else "FAIL"
        if chain["through"]:
            text += f" (through {', '.join(chain['through'])})"
        print(f"{index:>5} {length:>7} {shown:>7} {sense:>8} {compared:>8}  {text}")
    print(f"scan_shift: {len(chains) - failures} of {len(chains)} chains shift their pattern, {cycles} cycles")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--top", required=True)
    tracing.add_argument("--part", required=True)
    tracing.add_argument("--cells", required=True, nargs="+")
    tracing.add_argument("--json", required=True)
    judging = commands.add_parser("judge")
    judging.add_argument("--json", required=True)
    judging.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        return trace(arguments) if arguments.command == "trace" else judge(arguments)
    except (NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"scan_shift: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
