#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
MACRO = "mme_part"
STRAP_LAYER = "M6"
UPPER_LAYER = "M7"
CUT_LAYER = "V6"
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")


class CannotRun(Exception):
    pass


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"no {what} {path} ({error})")


def lef_pins(text, path):
    macro = re.search(rf"^MACRO {MACRO}\b.*?^END {MACRO}\b", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"{path} has no macro {MACRO}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[0], re.M)
    if not size:
        raise CannotRun(f"{path} gives no SIZE of {MACRO}")
    pins = {}
    for rail in RAILS:
        block = re.search(rf"^(\s*)PIN {rail}\s*\n.*?^\s*END {rail}\s*\n", macro[0], re.S | re.M)
        if not block:
            raise CannotRun(f"{path} has no pin {rail}")
        rects = []
        layer = None
        for line in block[0].splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer != STRAP_LAYER:
                    raise CannotRun(f"{path}: pin {rail} has a shape on {layer}, not only on {STRAP_LAYER}")
                try:
                    x1, y1, x2, y2 = (round(1000 * float(word)) for word in words[1:5])
                except ValueError:
                    raise CannotRun(f"{path}: cannot read '{line.strip()}' in pin {rail}")
                rects.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not rects:
            raise CannotRun(f"{path}: pin {rail} has no rectangle")
        pins[rail] = {"block": block[0], "rects": rects}
    return round(1000 * float(size[1])), round(1000 * float(size[2])), pins


def def_layout(path):
    """Partition placements, the M7 stripes and the V6 vias of each supply net, in nm."""
    units = None
    placements = {}
    v6_vias = set()
    stripes = defaultdict(list)
    vias = defaultdict(set)
    section = None
    statement = ""
    net = None
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"no top DEF {path} ({error})")
    with stream:
        for line in stream:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match[1])
            if re.match(r"(VIAS|COMPONENTS|SPECIALNETS) ", line):
                section = line.split()[0]
                statement = ""
                continue
            if line.startswith("END "):
                if line.startswith("END SPECIALNETS"):
                    break
                section = None
                continue
            if section in ("VIAS", "COMPONENTS"):
                statement += line
                if ";" not in line:
                    continue
                if section == "VIAS":
                    match = re.search(r"-\s+(\S+).*\+ LAYERS (\S+) (\S+) (\S+)", statement, re.S)
                    if match and match[3] == CUT_LAYER:
                        v6_vias.add(match[1])
                elif re.search(rf"-\s+\S+\s+{MACRO}\s", statement):
                    match = re.search(rf"-\s+(\S+)\s+{MACRO}\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                                      statement, re.S)
                    if not match:
                        raise CannotRun(f"{path}: cannot read the placement in '{statement.strip()}'")
                    placements[match[1]] = (int(match[2]), int(match[3]), match[4])
                statement = ""
            elif section == "SPECIALNETS":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match[1]
                if net not in RAILS:
                    continue
                match = re.search(rf"\b{UPPER_LAYER} (\d+) \+ SHAPE STRIPE \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    width, x1, y1, x2, y2 = (int(value) for value in match.groups())
                    if x1 == x2:
                        stripes[net].append((x1, min(y1, y2), max(y1, y2), width))
                    continue
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$", line)
                if match and match[3] in v6_vias:
                    vias[net].add((int(match[1]), int(match[2])))
    if units is None:
        raise CannotRun(f"{path} gives no UNITS DISTANCE MICRONS")
    if not placements:
        raise CannotRun(f"{path} places no {MACRO}")
    for rail in RAILS:
        if not stripes[rail] or not vias[rail]:
            raise CannotRun(f"{path} has no {UPPER_LAYER} stripe or no {CUT_LAYER} via on {rail}")
    nm = 1000 / units
    return ({name: (round(x * nm), round(y * nm), orient) for name, (x, y, orient) in placements.items()},
            {rail: [(round(x * nm), round(low * nm), round(high * nm), round(width * nm)) for x, low, high, width in found]
             for rail, found in stripes.items()},
            {rail: {(round(x * nm), round(y * nm)) for x, y in found} for rail, found in vias.items()})


def to_top(x, y, origin, size):
    left, bottom, orient = origin
    width, height = size
    if orient == "N":
        return left + x, bottom + y
    if orient == "FS":
        return left + x, bottom + height - y
    if orient == "FN":
        return left + width - x, bottom + y
    if orient == "S":
        return left + width - x, bottom + height - y
    raise CannotRun(f"placement orientation {orient} is not handled")


def landing_at(rect, origin, size, stripes, vias):
    """Whether one pin rectangle is a landing: an M7 stripe of the net runs over its whole width, and
    a V6 via stands at its centre. Returns the verdict and the number of stripes that cross it."""
    x1, y1, x2, y2 = rect
    centre = to_top((x1 + x2) // 2, (y1 + y2) // 2, origin, size)
    crossing = 0
    covered = False
    for x_top, low, high, width in stripes:
        x_local = x_top - origin[0] if origin[2] in ("N", "FS") else origin[0] + size[0] - x_top
        if x_local + width // 2 <= x1 or x_local - width // 2 >= x2 or not low <= centre[1] <= high:
            continue
        crossing += 1
        covered |= x_local - width // 2 <= x1 and x2 <= x_local + width // 2
    return covered and centre in vias, crossing


def cut_lef(arguments):
    """The partition's supply pins are drawn at the landings of the top's M7, a rectangle each. Every
    rectangle must be one, in every placement, or the analyses would feed the partition elsewhere."""
    text = read_text(arguments.lef, "partition LEF")
    width, height, pins = lef_pins(text, arguments.lef)
    placements, stripes, vias = def_layout(arguments.top_def)

    table = {"split": arguments.split, "rails": {}}
    for rail, pin in pins.items():
        for name, origin in sorted(placements.items()):
            for rect in pin["rects"]:
                landed, crossing = landing_at(rect, origin, (width, height), stripes[rail], vias[rail])
                where = f"({(rect[0] + rect[2]) / 2e3:.3f}, {(rect[1] + rect[3]) / 2e3:.3f})"
                if crossing > 1:
                    raise CannotRun(f"{rail} {name}: {crossing} {UPPER_LAYER} stripes cross the pin rectangle at {where}, "
                                    f"so it is no single landing")
                if not landed:
                    raise CannotRun(f"{rail} {name}: the pin rectangle at {where} has no {UPPER_LAYER} stripe over it "
                                    f"with a {CUT_LAYER} via")
        straps = defaultdict(list)
        for rect in pin["rects"]:
            straps[(rect[1], rect[3])].append(rect)
        table["rails"][rail] = [
            {"rect": [min(r[0] for r in rects), low, max(r[2] for r in rects), high],
             "landings": sorted((r[0] + r[2]) // 2 for r in rects), "pieces": sorted(rects)}
            for (low, high), rects in sorted(straps.items())]

    for rail, straps in table["rails"].items():
        if arguments.split != "pins":
            break
        use = "POWER" if RAILS[rail] == "power" else "GROUND"
        every = [piece for strap in straps for piece in strap["pieces"]]
        block = "".join(
            f"  PIN {rail}_L{index:04d}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER {STRAP_LAYER} ;\n"
            f"        RECT  {x1 / 1e3:.3f} {y1 / 1e3:.3f} {x2 / 1e3:.3f} {y2 / 1e3:.3f} ;\n    END\n  END {rail}_L{index:04d}\n"
            for index, (x1, y1, x2, y2) in enumerate(every))
        text = text.replace(pins[rail]["block"], block, 1)

    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text(text)
    Path(arguments.table).write_text(json.dumps(table, indent=1) + "\n")
    for rail, straps in table["rails"].items():
        count = sum(len(strap["landings"]) for strap in straps)
        print(f"ir_landings: {rail} {count} pins, each on a landing in all {len(placements)} placements, on "
              f"{len(straps)} straps, x {min(s['rect'][0] for s in straps) / 1e3:.3f} to "
              f"{max(s['rect'][2] for s in straps) / 1e3:.3f}, written as {arguments.split}")
    return 0


def read_voltages(path):
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, [])
            if header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
                raise CannotRun(f"{path} has no Instance, Terminal and Voltage columns")
            for number, row in enumerate(reader, start=2):
                try:
                    rows.append((row[0].replace("\\", ""), row[1], float(row[3]), float(row[4]), float(row[-1])))
                except (ValueError, IndexError):
                    raise CannotRun(f"{path} line {number}: cannot read {row}")
    except OSError as error:
        raise CannotRun(f"no voltage file {path} ({error})")
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


def via_currents(path, points, boxes):
    """Current through the V6 via at each landing, keyed by its M6 node, and the V6 current into any
    partition's box elsewhere."""
    found = defaultdict(float)
    elsewhere = defaultdict(float)
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"no current file {path} ({error})")
    with stream:
        header = stream.readline().strip().split(",")
        if len(header) != 7 or header[-1] != "Current":
            raise CannotRun(f"{path} has no current table header")
        for number, line in enumerate(stream, start=2):
            if not line.startswith(STRAP_LAYER + ",") or f",{UPPER_LAYER}," not in line:
                continue
            fields = line.split(",")
            try:
                node = (round(1000 * float(fields[1])), round(1000 * float(fields[2])))
                amperes = float(fields[6])
            except (ValueError, IndexError):
                raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
            if fields[3] != UPPER_LAYER:
                continue
            if node in points:
                found[node] += amperes
                continue
            for name, (x1, y1, x2, y2) in boxes.items():
                if x1 <= node[0] <= x2 and y1 <= node[1] <= y2:
                    elsewhere[name] += abs(amperes)
    return found, elsewhere


def report(arguments):
    table = json.loads(read_text(arguments.table, "landing table"))
    text = read_text(arguments.lef, "partition LEF")
    size = re.search(rf"^MACRO {MACRO}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not size:
        raise CannotRun(f"{arguments.lef} gives no SIZE of {MACRO}")
    width, height = round(1000 * float(size[1])), round(1000 * float(size[2]))
    placements, _, _ = def_layout(arguments.top_def)
    try:
        power = json.loads(read_text(arguments.part_report, "partition report"))["checks"]["power"]["figures"]["power_mw"]["value"] / 1e3
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"no partition power in {arguments.part_report} ({error})")
    expected = power / arguments.supply

    result = {"supply": arguments.supply, "split": table["split"], "run": arguments.run, "instances": {}, "top": {}}
    lines = [f"run {arguments.run}: {1e3 * expected:.3f} mA a partition",
             "",
             f"{'instance':<9} {'rail':<4} {'landings':>8} {'carrying':>8} {'terminals':>9} {'V6 mA min':>9} {'mean':>7} "
             f"{'max':>7} {'sum mA':>7} {'landing mV':>10} {'at x, y':>18}"]
    for rail, kind in RAILS.items():
        rows = read_voltages(Path(arguments.ir, f"{rail}.voltage.csv"))
        drop = (lambda volts: arguments.supply - volts) if kind == "power" else (lambda volts: volts)
        points = {}
        for name, origin in placements.items():
            for strap in table["rails"][rail]:
                y = (strap["rect"][1] + strap["rect"][3]) // 2
                for x in strap["landings"]:
                    points[to_top(x, y, origin, (width, height))] = name
        boxes = {name: (origin[0], origin[1], origin[0] + width, origin[1] + height) for name, origin in placements.items()}
        currents, elsewhere = via_currents(Path(arguments.ir, f"{rail}.current.csv"), points, boxes)
        partition_rows = defaultdict(list)
        top_worst = None
        for name, terminal, x, y, volts in rows:
            if name in placements:
                partition_rows[name].append((drop(volts), x, y, terminal))
            elif not PHYSICAL.match(name):
                if top_worst is None or drop(volts) > top_worst[0]:
                    top_worst = (drop(volts), name, x, y)
        if top_worst is None:
            raise CannotRun(f"the {rail} voltage file has no cell of the top's own")
        result["top"][rail] = {"drop": top_worst[0], "instance": top_worst[1], "x": top_worst[2], "y": top_worst[3]}
        for name in sorted(placements):
            if name not in partition_rows:
                raise CannotRun(f"the {rail} voltage file has no row of {name}")
            mine = [amperes for point, amperes in currents.items() if points[point] == name]
            count = sum(1 for owner in points.values() if owner == name)
            carrying = sum(1 for amperes in mine if amperes > 0)
            worst = max(partition_rows[name])
            # With a pin for each landing every terminal of the voltage file stands on one. With the
            # abstract's own pins, one for each net, the solver reports the pin's common node once.
            placed = sum(1 for _, x, y, _ in partition_rows[name] if (round(1000 * x), round(1000 * y)) in points)
            terminals = count if arguments.terminals == "each" else 1
            if len(partition_rows[name]) != terminals or (arguments.terminals == "each" and placed != count):
                raise CannotRun(f"{rail} {name}: {len(partition_rows[name])} terminals in the voltage file, {placed} "
                                f"of them on its {count} landings, where {terminals} are expected")
            if elsewhere[name] > 0:
                raise CannotRun(f"{rail} {name}: {1e3 * elsewhere[name]:.4f} mA enter the partition through "
                                f"{CUT_LAYER} vias off its landings")
            if abs(sum(mine) - expected) > 0.01 * expected:
                raise CannotRun(f"{rail} {name}: its landings carry {1e3 * sum(mine):.3f} mA, not the partition's "
                                f"{1e3 * expected:.3f} mA")
            result["instances"].setdefault(name, {})[rail] = {
                "landing_drop": worst[0], "x": worst[1], "y": worst[2], "terminals": len(partition_rows[name]),
                "on_landings": placed, "landings": count, "carrying": carrying, "via_sum": sum(mine),
                "via_min": min(mine) if mine else 0.0, "via_max": max(mine) if mine else 0.0}
            entry = result["instances"][name][rail]
            mean = entry["via_sum"] / count if count else 0.0
            lines.append(f"{name:<9} {rail:<4} {count:>8} {carrying:>8} {placed:>4}/{len(partition_rows[name]):<4} "
                         f"{1e3 * entry['via_min']:9.4f} {1e3 * mean:7.4f} "
                         f"{1e3 * entry['via_max']:7.4f} {1e3 * entry['via_sum']:7.3f} {1e3 * worst[0]:10.3f} "
                         f"{worst[1]:8.3f}, {worst[2]:8.3f}")
            if carrying < count:
                raise CannotRun(f"{rail} {name}: only {carrying} of {count} landings carry current")
    lines.append("")
    for rail in RAILS:
        top = result["top"][rail]
        lines.append(f"worst top cell {rail}: {1e3 * top['drop']:.3f} mV at {top['instance']} ({top['x']:.3f}, {top['y']:.3f})")
    lines.append("")
    lines.append("landings: V6 landings of the net on the partition's straps; carrying: those whose via carries current;")
    lines.append("terminals: the partition's terminals in the voltage file that stand on a landing, of all of them;")
    lines.append("V6 mA: via current per landing; landing mV: the worst partition terminal in the voltage file,")
    lines.append("which with the abstract's own pins is the node that joins all of a net's landings.")
    text = "\n".join(lines) + "\n"
    Path(arguments.output).write_text(json.dumps(result, indent=1) + "\n")
    Path(arguments.output).with_suffix(".txt").write_text(text)
    print(text, end="")
    return 0


def read_report(path):
    try:
        return json.loads(read_text(path, "sign-off report"))["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"{path} is no sign-off report ({error})")


def power(arguments):
    """The partition's power, once the top's power table is seen to hold the rest of the top's total."""
    try:
        part = read_report(arguments.part_report)["power"]["figures"]["power_mw"]["value"] / 1e3
        total = read_report(arguments.top_report)["power"]["figures"]["power_mw"]["value"] / 1e3
    except (KeyError, TypeError) as error:
        raise CannotRun(f"no power figure in a sign-off report ({error!r})")
    cells = 0.0
    partitions = 0
    try:
        with open(arguments.table, newline="") as stream:
            reader = csv.reader(stream, delimiter="\t")
            header = next(reader, [])
            if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
                raise CannotRun(f"{arguments.table} has no instance, cell and total_w columns")
            for number, row in enumerate(reader, start=2):
                try:
                    watts = float(row[-1])
                except (ValueError, IndexError):
                    raise CannotRun(f"{arguments.table} line {number}: no power in {row}")
                if row[1] == MACRO:
                    partitions += 1
                else:
                    cells += watts
    except OSError as error:
        raise CannotRun(f"no power table {arguments.table} ({error})")
    rest = total - partitions * part
    if partitions == 0 or abs(cells - rest) > 0.005 * rest:
        raise CannotRun(f"the top's cells sum to {1e3 * cells:.4f} mW in {arguments.table}, but the total "
                        f"{1e3 * total:.4f} mW less {partitions} partitions of {1e3 * part:.4f} mW leaves {1e3 * rest:.4f} mW")
    print(f"{part:.12g}")
    return 0


def calibrate(arguments):
    """The run with the unchanged LEF against the sign-off's worst node of each rail."""
    checks = read_report(arguments.report)
    failed = False
    for rail, kind in RAILS.items():
        items = [item for item in checks.get("ir", {}).get("items", []) if item.get("name") == f"drop/{rail}"]
        match = re.search(r"([\d.]+) mV at (\S+)", items[0].get("text", "")) if items else None
        if not match:
            raise CannotRun(f"{arguments.report} gives no {rail} drop with its instance")
        expected, where = float(match[1]), match[2]
        rows = read_voltages(Path(arguments.ir, f"{rail}.voltage.csv"))
        drops = [((arguments.supply - volts) if kind == "power" else volts, name) for name, _, _, _, volts in rows]
        worst, name = max(drops)
        error = 1e3 * worst / expected - 1
        # Cells on one node share its voltage, so the sign-off's cell must be among this run's worst
        # rather than be the one that sorts last.
        tied = {cell for drop, cell in drops if drop >= worst - 1e-6}
        ok = abs(error) <= arguments.tolerance and where in tied
        failed |= not ok
        print(f"ir_landings: calibration {rail}: {1e3 * worst:.2f} mV at {name} ({len(tied)} cells within 1 uV), "
              f"sign-off {expected} mV at {where}, {100 * error:+.1f}% {'ok' if ok else 'FAIL'}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="the landings of the partition's supply pins, and a copy of its LEF")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--top-def", required=True)
    lef.add_argument("--split", choices=("pieces", "pins"), default="pins",
                     help="pieces: the LEF unchanged, one pin of many rectangles; pins: one pin per landing, so each takes an equal share")
    lef.add_argument("--output", required=True)
    lef.add_argument("--table", required=True, help="the landings of each strap, as JSON")
    summary = commands.add_parser("report", help="the drop at each partition's landings from a run of ir_landings.tcl")
    summary.add_argument("--ir", required=True)
    summary.add_argument("--table", required=True)
    summary.add_argument("--lef", required=True, help="the partition LEF the run read")
    summary.add_argument("--top-def", required=True)
    summary.add_argument("--part-report", required=True)
    summary.add_argument("--supply", type=float, default=0.7)
    summary.add_argument("--run", required=True)
    summary.add_argument("--terminals", choices=("each", "one"), default="each",
                         help="each: the run read a pin for each landing; one: the abstract's own pins")
    summary.add_argument("--output", required=True)
    share = commands.add_parser("power", help="the partition's power, after checking the top's power table against the totals")
    share.add_argument("--top-report", required=True)
    share.add_argument("--part-report", required=True)
    share.add_argument("--table", required=True, help="the top's sign-off power table, a row per instance")
    check = commands.add_parser("calibrate", help="a run with the unchanged LEF against the sign-off's worst nodes")
    check.add_argument("--ir", required=True)
    check.add_argument("--report", required=True, help="the top's sign-off report.json")
    check.add_argument("--supply", type=float, default=0.7)
    check.add_argument("--tolerance", type=float, default=0.10)
    arguments = parser.parse_args()
    handlers = {"lef": cut_lef, "report": report, "power": power, "calibrate": calibrate}
    try:
        return handlers[arguments.command](arguments)
    except CannotRun as error:
        print(f"ir_landings: FAIL {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
