#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

RAILS = ("VDD", "VSS")
MACRO = "mme_part"
STRAP_LAYER = "M6"
UPPER_LAYER = "M7"
CUT_LAYER = "V6"


class CannotRun(Exception):
    pass


def read_lef(path):
    """Size of the partition and its supply rectangles on M6, in nm of its own frame."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"no partition LEF {path} ({error})")
    macro = re.search(rf"^MACRO {MACRO}\b(.*?)^END {MACRO}\b", text, re.S | re.M)
    if not macro:
        raise CannotRun(f"{path} has no macro {MACRO}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro[1], re.M)
    if not size:
        raise CannotRun(f"{path} gives no SIZE of {MACRO}")
    rects = {}
    for rail in RAILS:
        pin = re.search(rf"^\s*PIN {rail}\b(.*?)^\s*END {rail}\b", macro[1], re.S | re.M)
        if not pin:
            raise CannotRun(f"{path} has no pin {rail}")
        layer = None
        found = []
        for line in pin[1].splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                try:
                    x1, y1, x2, y2 = (round(1000 * float(word)) for word in words[1:5])
                except ValueError:
                    raise CannotRun(f"{path}: cannot read '{line.strip()}' of pin {rail}")
                if layer == STRAP_LAYER:
                    found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        if not found:
            raise CannotRun(f"{path}: pin {rail} has no {STRAP_LAYER} rectangle")
        rects[rail] = found
    return round(1000 * float(size[1])), round(1000 * float(size[2])), rects


def read_def(path):
    """Placements of the partitions and the cut count of each V6 via, from the top's DEF."""
    units = None
    placements = {}
    via_cuts = {}
    landings = defaultdict(dict)
    section = None
    statement = ""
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
                    continue
            if line.startswith(("VIAS", "COMPONENTS", "SPECIALNETS")):
                section = line.split()[0]
                statement = ""
                continue
            if line.startswith("END "):
                section = None
                if line.startswith("END SPECIALNETS"):
                    break
                continue
            if section == "VIAS":
                statement += line
                if ";" in line:
                    name = re.search(r"-\s+(\S+)", statement)
                    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
                    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
                    if name and layers and layers[2] == CUT_LAYER:
                        via_cuts[name[1]] = int(rowcol[1]) * int(rowcol[2]) if rowcol else 1
                    statement = ""
            elif section == "COMPONENTS":
                statement += line
                if ";" in line:
                    if f" {MACRO} " in statement:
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
                if via_cuts and "via" in line:
                    match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$", line)
                    if match and match[3] in via_cuts:
                        landings[net][(int(match[1]), int(match[2]))] = via_cuts[match[3]]
    if units is None:
        raise CannotRun(f"{path} gives no UNITS DISTANCE MICRONS")
    if not placements:
        raise CannotRun(f"{path} places no {MACRO}")
    scale = 1000 / units
    placements = {name: (round(x * scale), round(y * scale), orient) for name, (x, y, orient) in placements.items()}
    landings = {net: {(round(x * scale), round(y * scale)): cuts for (x, y), cuts in points.items()}
                for net, points in landings.items()}
    return placements, landings


def transform(rect, origin, size):
    x, y, orient = origin
    width, height = size
    x1, y1, x2, y2 = rect
    if orient == "N":
        return x + x1, y + y1, x + x2, y + y2
    if orient == "FS":
        return x + x1, y + height - y2, x + x2, y + height - y1
    if orient == "FN":
        return x + width - x2, y + y1, x + width - x1, y + y2
    if orient == "S":
        return x + width - x2, y + height - y2, x + width - x1, y + height - y1
    raise CannotRun(f"placement orientation {orient} is not handled")


def sheet_resistance(rules, layer_number):
    """Ohms per square of a metal layer from the extraction rules: ohms per micron at the rule's width."""
    try:
        text = Path(rules).read_text()
    except OSError as error:
        raise CannotRun(f"no extraction rules {rules} ({error})")
    match = re.search(rf"^Metal {layer_number} RESOVER 0\s*\nDIST count \d+ width ([\d.]+)\s*\n([^\n]+)", text, re.M)
    if not match:
        raise CannotRun(f"{rules} has no RESOVER table of metal {layer_number}")
    try:
        width = float(match[1])
        per_micron = float(match[2].split()[-1])
    except (ValueError, IndexError):
        raise CannotRun(f"{rules}: cannot read the RESOVER table of metal {layer_number}")
    # the table is in kilo-ohms per micron, as the platform's RC script states it
    return 1000 * per_micron * width


def lef_resistance(tech_lef, layer):
    """RESISTANCE RPERSQ of a layer in the tech LEF, or None where the LEF gives none."""
    try:
        text = Path(tech_lef).read_text()
    except OSError as error:
        raise CannotRun(f"no tech LEF {tech_lef} ({error})")
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.S | re.M)
    if not block:
        raise CannotRun(f"{tech_lef} has no layer {layer}")
    match = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([\d.eE+-]+)\s*;", block[1], re.M)
    return float(match[1]) if match else None


def cut_resistance(rc_script, layer):
    try:
        text = Path(rc_script).read_text()
    except OSError as error:
        raise CannotRun(f"no RC script {rc_script} ({error})")
    match = re.search(rf"set_layer_rc\s+-via\s+{layer}\s+-resistance\s+(\S+)", text)
    if not match:
        raise CannotRun(f"{rc_script} gives no resistance of {layer}")
    return 1000 * float(match[1])


def read_currents(path, regions):
    """Resistors with an end on M6 or M7 inside a partition, as {(node0, node1): amperes}."""
    resistors = {}
    try:
        stream = open(path, newline="")
    except OSError as error:
        raise CannotRun(f"no current file {path} ({error})")
    with stream:
        header = stream.readline().strip().split(",")
        if len(header) != 7 or header[-1] != "Current":
            raise CannotRun(f"{path} has no current table header")
        for number, line in enumerate(stream, start=2):
            fields = line.split(",")
            if fields[0] not in (STRAP_LAYER, UPPER_LAYER) and fields[3] not in (STRAP_LAYER, UPPER_LAYER):
                continue
            try:
                node0 = (fields[0], round(1000 * float(fields[1])), round(1000 * float(fields[2])))
                node1 = (fields[3], round(1000 * float(fields[4])), round(1000 * float(fields[5])))
                amperes = float(fields[6])
            except (ValueError, IndexError):
                raise CannotRun(f"{path} line {number}: cannot read '{line.strip()}'")
            if not any(inside(region, node0) or inside(region, node1) for region in regions):
                continue
            resistors[(node0, node1)] = amperes
    if not resistors:
        raise CannotRun(f"{path} has no {STRAP_LAYER} or {UPPER_LAYER} resistor over a partition")
    return resistors


def inside(region, node):
    return region[0] <= node[1] <= region[2] and region[1] <= node[2] <= region[3]


def read_voltages(path):
    found = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, [])
            if not header or header[0] != "Instance" or header[-1] != "Voltage":
                raise CannotRun(f"{path} has no Instance and Voltage columns")
            for number, row in enumerate(reader, start=2):
                try:
                    found[row[0]] = (float(row[3]), float(row[4]), float(row[-1]))
                except (ValueError, IndexError):
                    raise CannotRun(f"{path} line {number}: cannot read {row}")
    except OSError as error:
        raise CannotRun(f"no voltage file {path} ({error})")
    return found


def part_current(report, supply):
    try:
        figures = json.loads(Path(report).read_text())["checks"]["power"]["figures"]
        return figures["power_mw"]["value"] / 1e3 / supply
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise CannotRun(f"no partition power in {report} ({error})")


class Grid:
    def __init__(self, resistors):
        self.neighbours = defaultdict(list)
        for (node0, node1), amperes in resistors.items():
            self.neighbours[node0].append((node1, amperes))
            self.neighbours[node1].append((node0, amperes))

    def strap(self, node):
        return [(other, amperes) for other, amperes in self.neighbours[node]
                if other[0] == STRAP_LAYER and other[2] == node[2] and other != node]

    def via(self, node):
        """Current through the V6 via at a strap node; the solver puts its M7 end on M7's own node grid."""
        found = [amperes for other, amperes in self.neighbours[node] if other[0] == UPPER_LAYER]
        return sum(found) if found else None


def side_of(grid, node, first, sheet, width_nm):
    """Walk the strap from the node through first until a node with a V6 via: length, current, drop."""
    previous, current, length, drop, amperes = node, first, 0, 0.0, None
    while True:
        link = [amperes_ for other, amperes_ in grid.neighbours[previous] if other == current]
        step = abs(current[1] - previous[1])
        length += step
        amperes = link[0] if amperes is None else amperes
        drop += link[0] * sheet * step / width_nm
        via = grid.via(current)
        if via is not None:
            return {"landing": current, "length": length, "current": amperes, "drop": drop, "via": via}
        onward = [other for other, _ in grid.strap(current) if other != previous
                  and (other[1] - current[1]) * (current[1] - previous[1]) > 0]
        if not onward:
            return {"landing": None, "length": length, "current": amperes, "drop": drop, "via": None}
        previous, current = current, onward[0]


def analyse(arguments):
    width, height, rects = read_lef(arguments.lef)
    placements, landings = read_def(arguments.top_def)
    in_lef = lef_resistance(arguments.tech_lef, STRAP_LAYER)
    sheet = in_lef if in_lef is not None else sheet_resistance(arguments.rules, int(STRAP_LAYER[1:]))
    source = "the tech LEF" if in_lef is not None else "the extraction rules (Metal 6 RESOVER); the tech LEF gives none"
    per_cut = cut_resistance(arguments.rc, CUT_LAYER)
    expected = part_current(arguments.part_report, arguments.supply)
    regions = []
    for origin in placements.values():
        x1, y1, x2, y2 = transform((0, 0, width, height), origin, (width, height))
        regions.append((x1, y1, x2, y2))

    results = {}
    for rail in RAILS:
        voltages = read_voltages(Path(arguments.ir, f"{rail}.voltage.csv"))
        grid = Grid(read_currents(Path(arguments.ir, f"{rail}.current.csv"), regions))
        rail_landings = landings.get(rail, {})
        if not rail_landings:
            raise CannotRun(f"{arguments.top_def} has no {CUT_LAYER} via on {rail}")
        for name, origin in sorted(placements.items()):
            if name not in voltages:
                raise CannotRun(f"the {rail} voltage file has no row of {name}")
            volts = voltages[name][2]
            node_drop = arguments.supply - volts if rail == "VDD" else volts
            straps = []
            for rect in rects[rail]:
                x1, y1, x2, y2 = transform(rect, origin, (width, height))
                centre = (STRAP_LAYER, round((x1 + x2) / 2), round((y1 + y2) / 2))
                if centre not in grid.neighbours:
                    raise CannotRun(f"{rail} {name}: the current file has no node at the centre "
                                    f"{centre[1] / 1e3:.3f}, {centre[2] / 1e3:.3f} of a pin rectangle")
                own_via = grid.via(centre)
                sides = [side_of(grid, centre, other, sheet, y2 - y1) for other, _ in grid.strap(centre)]
                on_strap = [x for (x, y) in rail_landings if y == centre[2] and x1 <= x <= x2]
                if not on_strap:
                    raise CannotRun(f"{rail} {name}: no {CUT_LAYER} landing on the strap at y {centre[2] / 1e3:.3f}")
                straps.append({"node": centre, "sides": sides, "own_via": own_via, "width": y2 - y1,
                               "current": sum(side["current"] for side in sides) + (own_via or 0.0),
                               "nearest": min(abs(x - centre[1]) for x in on_strap), "landings": len(on_strap)})
            drops = [side["drop"] for strap in straps for side in strap["sides"]]
            if not drops:
                raise CannotRun(f"{rail} {name}: no M6 segment leaves any node")
            # a node with a via of its own is a landing, and that landing sees the whole node drop
            worst = node_drop if any(strap["own_via"] for strap in straps) else node_drop - min(drops)
            results[(name, rail)] = {"straps": straps, "total": sum(strap["current"] for strap in straps),
                                     "node_drop": node_drop, "segment_min": min(drops), "segment_max": max(drops),
                                     "landing_worst": worst,
                                     "heaviest": max(straps, key=lambda strap: max(side["drop"] for side in strap["sides"]))}
        results[("grid", rail)] = grid
    return results, (sheet, source), per_cut, expected, landings


def format_report(results, resistance, per_cut, expected, landings, supply):
    sheet, source = resistance
    lines = [
        f"M6 {sheet:.4f} ohm per square, from {source}",
        f"V6 {per_cut:.2f} ohm per cut, from the platform's RC script",
        f"partition current {1e3 * expected:.3f} mA at {supply} V",
        "",
        f"{'instance':<9} {'rail':<4} {'nodes':>5} {'mA in':>7} {'strap y':>8} {'node x':>8} {'to landing':>10} "
        f"{'node via':>8} {'seg mA':>11} {'V6 mA':>11} {'seg mV':>11} {'all seg mV':>11} {'node mV':>8} {'landing mV':>10}",
    ]
    for rail in RAILS:
        for (name, which), result in sorted(results.items()):
            if which != rail or name == "grid":
                continue
            strap = result["heaviest"]
            sides = strap["sides"]
            own = "-" if strap["own_via"] is None else f"{1e3 * strap['own_via']:.3f}"
            currents = "/".join(f"{1e3 * side['current']:.3f}" for side in sides)
            vias = "/".join("-" if side["via"] is None else f"{1e3 * side['via']:.3f}" for side in sides)
            drops = "/".join(f"{1e3 * side['drop']:.2f}" for side in sides)
            spread = f"{1e3 * result['segment_min']:.2f}-{1e3 * result['segment_max']:.2f}"
            lines.append(
                f"{name:<9} {rail:<4} {len(result['straps']):>5} {1e3 * result['total']:7.3f} {strap['node'][2] / 1e3:8.3f} "
                f"{strap['node'][1] / 1e3:8.3f} {strap['nearest'] / 1e3:10.3f} {own:>8} {currents:>11} {vias:>11} "
                f"{drops:>11} {spread:>11} {1e3 * result['node_drop']:8.2f} {1e3 * result['landing_worst']:10.2f}")
    lines += [
        "",
        "nodes: the pin rectangles' centres, where the analysis takes the partition's current; mA in: their sum.",
        "strap y to V6 mA: the strap whose M6 segment drop is largest, its node, the distance to the nearest landing,",
        "the current of a via at the node itself, and on each side the segment to the next landing and that landing's via.",
        "seg mV: that strap's segment drops; all seg mV: least and largest over every strap; node mV: the instance's drop",
        "in the voltage file; landing mV: the worst landing beside a node (the node drop less the least segment drop, or",
        "the whole node drop where a node has a via of its own).",
    ]
    for rail in RAILS:
        name, result = max(((name, result) for (name, which), result in results.items() if which == rail and name != "grid"),
                           key=lambda item: item[1]["node_drop"])
        grid = results[("grid", rail)]
        strap = result["heaviest"]
        node = strap["node"]
        lines += ["", f"around the node: {rail} {name}, node M6 ({node[1] / 1e3:.3f}, {node[2] / 1e3:.3f}), "
                      f"drop {1e3 * result['node_drop']:.2f} mV, {1e3 * strap['current']:.3f} mA into it"]
        if strap["own_via"] is not None:
            lines.append(f"  V6 at the node itself: {1e3 * strap['own_via']:.3f} mA, so that landing sees the whole "
                         f"{1e3 * result['node_drop']:.2f} mV")
        for side in strap["sides"]:
            landing = side["landing"]
            if landing is None:
                lines.append(f"  M6 {side['length'] / 1e3:.3f} um to the strap's end, {1e3 * side['current']:.3f} mA")
                continue
            ohms = sheet * side["length"] / strap["width"]
            cuts = landings.get(rail, {}).get(landing[1:], 0)
            lines.append(f"  M6 {side['length'] / 1e3:.3f} um to the landing at x {landing[1] / 1e3:.3f}: "
                         f"{1e3 * side['current']:.3f} mA x {ohms:.3f} ohm = {1e3 * side['drop']:.2f} mV, "
                         f"leaving {1e3 * (result['node_drop'] - side['drop']):.2f} mV at the landing")
            if cuts:
                lines.append(f"  V6 there: {1e3 * side['via']:.3f} mA through {cuts} cuts ({per_cut / cuts:.3f} ohm) "
                             f"= {1e3 * side['via'] * per_cut / cuts:.2f} mV")
        lines.append("  resistors on M6 and M7 within 6 um in x and 1.5 um in y:")
        rows = []
        for start, neighbours in grid.neighbours.items():
            for finish, amperes in neighbours:
                if start >= finish or {start[0], finish[0]} - {STRAP_LAYER, UPPER_LAYER}:
                    continue
                if all(abs(end[1] - node[1]) <= 6000 and abs(end[2] - node[2]) <= 1500 for end in (start, finish)):
                    rows.append(f"    {start[0]} ({start[1] / 1e3:8.3f}, {start[2] / 1e3:8.3f})  "
                                f"{finish[0]} ({finish[1] / 1e3:8.3f}, {finish[2] / 1e3:8.3f})  {1e3 * amperes:8.4f} mA")
        lines += sorted(rows)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir", required=True, help="folder with VDD and VSS voltage and current files of the top")
    parser.add_argument("--lef", required=True, help="the partition's abstract LEF")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-report", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", required=True, help="the platform's extraction rules")
    parser.add_argument("--rc", required=True, help="the platform's RC script")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        results, resistance, per_cut, expected, landings = analyse(arguments)
    except CannotRun as error:
        print(f"ir_injection: FAIL {error}")
        return 2
    text = format_report(results, resistance, per_cut, expected, landings, arguments.supply)
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
