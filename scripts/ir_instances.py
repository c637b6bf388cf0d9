#!/usr/bin/env python3

import argparse
import csv
import gzip
import json
import re
import sys
from pathlib import Path

PARTITIONS = [f"u_part{index}" for index in range(8)]
RAILS = {"VDD": "power", "VSS": "ground"}
# fill, taps and decap draw no current of their own
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")


class CannotRun(Exception):
    pass


def power_corner(report):
    """The corner at which the sign-off run computed power, from its report."""
    try:
        checks = json.loads(Path(report).read_text())["checks"]
    except (OSError, ValueError, KeyError) as error:
        raise CannotRun(f"no readable sign-off report {report} ({error})")
    for item in checks.get("power", {}).get("items", []):
        match = re.search(r"\bcorner (\S+)", item.get("text", ""))
        if match:
            return match[1].rstrip(",.")
    raise CannotRun(f"{report} names no power corner; the power check did not run")


def supply_of(corner, platform):
    """The corner's nominal supply, as its cell library states it."""
    files = sorted(Path(platform, "lib", "NLDM").glob(f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
    if not files:
        raise CannotRun(f"no cell library of the corner {corner}")
    opener = gzip.open if files[0].suffix == ".gz" else open
    with opener(files[0], "rt") as stream:
        for line in stream:
            match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", line)
            if match:
                return float(match[1])
    raise CannotRun(f"{files[0]} states no nom_voltage")


def drops(path, rail, supply):
    """{instance: worst drop in volts} from a voltage file of the sign-off's ir check."""
    found = {}
    try:
        with open(path, newline="") as stream:
            reader = csv.DictReader(stream)
            if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
                raise CannotRun(f"{path} has no Instance and Voltage columns")
            for number, row in enumerate(reader, start=2):
                try:
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    raise CannotRun(f"{path} line {number}: no voltage in {row}")
                if not -0.5 * supply <= volts <= 1.5 * supply:
                    raise CannotRun(f"{path} line {number}: {volts} V is no voltage of a {supply} V rail")
                drop = supply - volts if RAILS[rail] == "power" else volts
                name = row["Instance"].replace("\\", "")
                if PHYSICAL.match(name):
                    continue
                found[name] = max(drop, found.get(name, drop))
    except OSError as error:
        raise CannotRun(f"no voltage file {path} ({error})")
    if not found:
        raise CannotRun(f"{path} holds no instance")
    return found


def landing_drops(path, supply):
    """{(instance, rail): drop in volts} at each partition's landings, from the landing analysis."""
    try:
        table = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"no readable landing table {path} ({error})")
    try:
        if abs(float(table["supply"]) - supply) > 1e-6:
            raise CannotRun(f"{path} was solved at {table['supply']} V, not at the corner's {supply} V")
        found = {}
        for name in PARTITIONS:
            for rail in RAILS:
                entry = table["instances"][name][rail]
                if entry["carrying"] != entry["landings"] or entry["landings"] == 0:
                    raise CannotRun(f"{path}: {name} {rail} takes current at {entry['carrying']} of "
                                    f"{entry['landings']} landings")
                found[(name, rail)] = float(entry["landing_drop"])
                if not 0 <= found[(name, rail)] <= supply:
                    raise CannotRun(f"{path}: {name} {rail} drop {found[(name, rail)]} V is no drop of a {supply} V rail")
        return found, table["run"]
    except (KeyError, TypeError, ValueError) as error:
        raise CannotRun(f"{path} has no landing drop of every partition on both rails ({error!r})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-ir", required=True, help="the top's ir folder of its sign-off run")
    parser.add_argument("--part-ir", required=True, help="the partition's ir folder of its sign-off run")
    parser.add_argument("--landings", required=True, help="drop at each partition's landings, from the landing analysis")
    parser.add_argument("--report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    # Each level is solved at the workload's power, and static drop is linear in the current, so the
    # drop at the peak is the solved drop times the scale. A partition instance sees the top's drop
    # at its landings plus its own worst drop, which is the same in all eight placements.
    try:
        corner = power_corner(arguments.report)
        supply = supply_of(corner, arguments.platform)
        landing, run = landing_drops(arguments.landings, supply)
        rows = []
        for rail in RAILS:
            top = drops(Path(arguments.top_ir, f"{rail}.voltage.csv"), rail, supply)
            part = drops(Path(arguments.part_ir, f"{rail}.voltage.csv"), rail, supply)
            own = max(part.values())
            missing = [name for name in PARTITIONS if name not in top]
            if missing:
                raise CannotRun(f"the top's {rail} file has no row for {', '.join(missing)}")
            for name in PARTITIONS:
                rows.append((name, rail, landing[(name, rail)], own, top[name], ""))
            logic = {name: drop for name, drop in top.items() if name not in PARTITIONS}
            if not logic:
                raise CannotRun(f"the top's {rail} file has no cell of its own")
            worst = max(logic, key=logic.get)
            rows.append(("top", rail, logic[worst], 0.0, logic[worst], f" at {worst}"))
    except CannotRun as error:
        print(f"ir_instances: FAIL {error}")
        return 2

    print(f"supply {supply} V at {corner}, drops scaled by {arguments.scale} to the peak power, limit {arguments.limit_pct}%")
    print(f"partition instances at their landings from the run {run}; sign-off: the top's sign-off figure at the "
          f"partition's supply pins")
    print(f"{'instance':<12} {'rail':<4} {'top mV':>8} {'own mV':>8} {'peak mV':>8} {'peak %':>7} {'sign-off':>8}  result")
    failures = []
    for name, rail, top, own, node, where in rows:
        peak = arguments.scale * (top + own)
        share = 100 * peak / supply
        ok = share <= arguments.limit_pct
        if not ok:
            failures.append(f"{name} {rail} {share:.2f}%")
        print(f"{name:<12} {rail:<4} {1e3 * top:8.2f} {1e3 * own:8.2f} {1e3 * peak:8.2f} {share:7.2f} {1e3 * node:8.2f}  "
              f"{'ok' if ok else 'FAIL'}{where}")
    if failures:
        print(f"ir_instances: FAIL over {arguments.limit_pct}%: {', '.join(failures)}")
        return 1
    print("ir_instances: ok, every instance and the top's logic within the limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
