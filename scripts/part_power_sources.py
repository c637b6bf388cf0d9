#!/usr/bin/env python3
"""Rewrites the partition's drop-analysis sources in its sign-off configuration: one point on each
of its M6 supply straps wherever a top M7 strap of the same net lands on it, in the partition's own
frame. Every placement sees the same landings, because the M7 pitch divides the column pitch."""

import argparse
import re
import sys
from pathlib import Path

NETS = ("VDD", "VSS")


def fail(text):
    print(f"part_power_sources: FAIL {text}")
    sys.exit(2)


def m6_straps(lef):
    """{net: [(x_low, x_high, y_centre)]} of the partition's M6 pin rectangles."""
    text = Path(lef).read_text()
    found = {}
    for net in NETS:
        match = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
        if not match:
            fail(f"{lef} has no pin {net}")
        straps = []
        layer = None
        for line in match[1].splitlines():
            named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if named:
                layer = named[1]
                continue
            box = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if box and layer == "M6":
                x1, y1, x2, y2 = map(float, box.groups())
                straps.append((min(x1, x2), max(x1, x2), round((y1 + y2) / 2, 4)))
        if not straps:
            fail(f"{lef} has no M6 rectangle in pin {net}")
        found[net] = sorted(straps, key=lambda strap: strap[2])
    return found


def m7_columns(def_path, instance):
    """{net: [x of each M7 strap]} in the frame of the named partition instance."""
    text = Path(def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{def_path} has no UNITS line")
    scale = float(units[1])
    placed = re.search(rf"-\s+{instance}\s+mme_part\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    if not placed:
        fail(f"{def_path} does not place {instance}")
    origin = int(placed[1]) / scale
    if placed[3] not in ("N", "FS"):
        fail(f"{instance} stands {placed[3]}, whose x axis is not the partition's own")
    special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    found = {}
    for net in NETS:
        block = re.search(rf"^\s*-\s+{net}\s(.*?)(?=^\s*-\s|\Z)", special, re.S | re.M)
        if not block:
            fail(f"{def_path} has no special net {net}")
        xs = set()
        for shape in re.finditer(r"M7\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+\d+\s*\)\s+\(\s*(\d+|\*)\s+\d+\s*\)", block[1]):
            if shape[2] in ("*", shape[1]):
                xs.add(round(int(shape[1]) / scale - origin, 4))
        if not xs:
            fail(f"{def_path} has no upright M7 strap of {net}")
        found[net] = sorted(xs)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--toml", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--instance", default="u_part0")
    arguments = parser.parse_args()

    straps = m6_straps(arguments.lef)
    columns = m7_columns(arguments.def_path, arguments.instance)
    blocks = {}
    for net in NETS:
        rows = []
        for low, high, y in straps[net]:
            points = [f'["M6", {x:g}, {y:g}]' for x in columns[net] if low <= x <= high]
            if not points:
                fail(f"no {net} M7 strap lands on the M6 strap at y = {y}")
            rows.append("  " + ", ".join(points) + ",")
        blocks[net] = f"sources.{net} = [\n" + "\n".join(rows) + "\n]"
        print(f"part_power_sources: {net} {sum(row.count('[') for row in rows)} landings on {len(rows)} straps, "
              f"x {columns[net][0]:g} to {columns[net][-1]:g}")

    path = Path(arguments.toml)
    text = path.read_text()
    for net in NETS:
        text, count = re.subn(rf"^sources\.{net} = \[\n.*?^\]", lambda _: blocks[net], text, count=1, flags=re.S | re.M)
        if count != 1:
            fail(f"{path} has no sources.{net} list to replace")
    path.write_text(text)


if __name__ == "__main__":
    main()
