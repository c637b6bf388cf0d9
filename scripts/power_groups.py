#!/usr/bin/env python3

import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

TOLERANCE = 0.001
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
OUTPUT_PINS = {"Y", "GCLK", "Q", "QN", "CON", "SN"}

GROUPS = [
    ("clock", "clock tree buffers and inverters"),
    ("gate", "clock gates"),
    ("register", "registers"),
    ("logic", "combinational logic"),
    ("repair", "hold and repair buffers"),
    ("macro", "SRAMs and partitions"),
    ("physical", "fill, decap and taps"),
]


class InputError(Exception):
    pass


def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def read_instances(path):
    rows = []
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, not 6: {line.strip()!r}")
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: not a number: {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12):
                raise InputError(f"{path}:{number}: total is not the sum of its parts: {line.strip()!r}")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_total(path):
    with open_text(path) as report:
        try:
            return float(json.load(report)["figures"]["power_mw"])
        except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
            raise InputError(f"{path}: no figures.power_mw ({error})")


def read_clock_cells(path):
    with open_text(path) as listing:
        cells = {line.strip() for line in listing if line.strip()}
    if not cells:
        raise InputError(f"{path}: no clock cells")
    return cells


def def_clock_cells(path):
    # The driver of each USE CLOCK net is found by its pin name, since the DEF gives no direction.
    cells = set()
    inside = False
    statement = []
    with open_text(path) as layout:
        for line in layout:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                statement = [text]
            elif statement:
                statement.append(text)
            if statement and (";" in text or "+ USE" in text or "+ ROUTED" in text):
                joined = " ".join(statement)
                if "+ USE CLOCK" in joined:
                    for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined.split("+", 1)[0]):
                        if owner != "PIN" and pin in OUTPUT_PINS:
                            cells.add(owner.replace("\\", ""))
                if ";" in text or "+ USE" in text:
                    statement = []
    if not inside:
        raise InputError(f"{path}: no NETS section")
    if not cells:
        raise InputError(f"{path}: no USE CLOCK nets")
    return cells


def netlist_instances(path):
    names = set()
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open_text(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                names.add(match.group(2).lstrip("\\"))
    if not names:
        raise InputError(f"{path}: no instances")
    return names


def macro_figures(limits, macros):
    figures = {}
    if limits:
        with open(limits, "rb") as handle:
            try:
                table = tomllib.load(handle)
            except tomllib.TOMLDecodeError as error:
                raise InputError(f"{limits}: {error}")
        for name, value in table.get("power", {}).get("macro_mw", {}).items():
            figures[name] = (float(value), f"{limits} power.macro_mw")
    for item in macros or []:
        name, _, value = item.partition("=")
        if not value:
            raise InputError(f"--macro {item}: expected NAME=MW or NAME=REPORT")
        try:
            figures[name] = (float(value), "--macro")
        except ValueError:
            figures[name] = (read_total(value), value)
    return figures


def read_clock_pins(path):
    total = 0.0
    with open_text(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[-1] != "workload_clock_pin_w":
            raise InputError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                total += float(fields[4])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: can't read {line.strip()!r}")
    return total


def group_of(cell, master, clock_cells, synthesized):
    if not LIBRARY_CELL.search(master):
        return "macro"
    base = master.split("_ASAP7")[0]
    if base.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "physical"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")):
        return "register"
    if cell in clock_cells:
        return "clock"
    if base.startswith(("BUF", "HB")):
        if synthesized is None or cell not in synthesized:
            return "repair"
    if base.startswith(("INV", "CKINV")) and synthesized is not None and cell not in synthesized:
        return "repair"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by group")
    parser.add_argument("run", type=Path)
    parser.add_argument("--tsv", type=Path)
    parser.add_argument("--report", type=Path)
    parser.add_argument("--clock-cells", type=Path)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--limits", type=Path)
    parser.add_argument("--macro", action="append")
    parser.add_argument("--clock-pins", type=Path)
    options = parser.parse_args()

    try:
        rows = read_instances(options.tsv or options.run / "power" / "instances.tsv")
        reference = read_total(options.report or options.run / "report.json")
        if options.clock_cells:
            clock_cells = read_clock_cells(options.clock_cells)
            clock_source = str(options.clock_cells)
        else:
            clock_cells = def_clock_cells(options.run / "layout" / "final.def")
            clock_source = "USE CLOCK nets of layout/final.def"
        synthesized = netlist_instances(options.netlist) if options.netlist else None
        fixed = macro_figures(options.limits, options.macro)
        clock_pins = read_clock_pins(options.clock_pins) if options.clock_pins else None
    except (InputError, OSError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    sums = {key: [0, 0.0, 0.0, 0.0, 0.0] for key, _ in GROUPS}
    for cell, master, internal, switching, leakage in rows:
        entry = sums[group_of(cell, master, clock_cells, synthesized)]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        if not LIBRARY_CELL.search(master):
            if master not in fixed:
                print(f"power_groups: macro {master} ({cell}) has no figure; give --limits or --macro",
                      file=sys.stderr)
                return 1
            entry[4] += fixed[master][0]

    print(f"clock cells: {len(clock_cells)} from {clock_source}")
    if synthesized is not None:
        print(f"synthesized instances: {len(synthesized)} from {options.netlist}")
    for name, (value, source) in sorted(fixed.items()):
        print(f"fixed macro figure: {name} {value:.4f} mW from {source}")
    line = "=" * 34 + "  " + "  ".join(["=" * 7] + ["=" * 9] * 5)
    print(line)
    print(f"{'group':34}  {'cells':>7}  {'internal':>9}  {'switching':>9}  {'leakage':>9}  {'fixed':>9}  {'total':>9}")
    print(line)
    totals = [0, 0.0, 0.0, 0.0, 0.0]
    for key, label in GROUPS:
        count, internal, switching, leakage, extra = sums[key]
        totals = [a + b for a, b in zip(totals, sums[key])]
        print(f"{label:34}  {count:>7,}  {internal:9.4f}  {switching:9.4f}  {leakage:9.4f}  {extra:9.4f}  "
              f"{internal + switching + leakage + extra:9.4f}")
    count, internal, switching, leakage, extra = totals
    total = internal + switching + leakage + extra
    print(f"{'total':34}  {count:>7,}  {internal:9.4f}  {switching:9.4f}  {leakage:9.4f}  {extra:9.4f}  {total:9.4f}")
    print(line)
    if clock_pins is not None:
        print(f"register clock pins at the workload: {clock_pins * 1e3:.4f} mW "
              f"of the registers' {sums['register'][1]:.4f} mW internal")

    error = abs(total - reference) / reference
    print(f"groups {total:.4f} mW, power_mw {reference:.4f} mW, off by {error * 100:.4f}%")
    if error > TOLERANCE:
        print(f"power_groups: the groups' total is {error * 100:.3f}% off power_mw (at most 0.1%)",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
