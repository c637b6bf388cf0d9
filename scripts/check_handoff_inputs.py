#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import sys


def digest(path):
    summed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            summed.update(block)
    return summed.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="check that a level's final layout is the one its sign-off run read")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True, help="the final DEF")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", nargs="+", required=True, help="the sign-off run's parasitics")
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--recorded", nargs="+", required=True, metavar="KEY=PATH",
                        help="files whose sum must equal the one that the report gives under KEY")
    parser.add_argument("--stamp", help="the layout's final stamp, which must be older than the DEF")
    arguments = parser.parse_args()
    failures = []

    files = [arguments.layout, arguments.netlist, arguments.report, *arguments.spef]
    files += [pair.split("=", 1)[1] for pair in arguments.recorded]
    missing = [path for path in files if not os.path.isfile(path)]
    for path in missing:
        failures.append(f"{path} is missing")

    if not missing:
        try:
            inputs = json.load(open(arguments.report))["inputs"]
        except (ValueError, KeyError) as error:
            inputs = {}
            failures.append(f"{arguments.report} gives no inputs ({error})")
        for pair in arguments.recorded:
            key, path = pair.split("=", 1)
            if key not in inputs:
                failures.append(f"the sign-off run read no {key}")
            elif digest(path) != inputs[key]:
                failures.append(f"{path} is not the {key} that the sign-off run read")

        # the parasitics come from the sign-off run of this very layout
        layout_time = os.path.getmtime(arguments.layout)
        for path in arguments.spef:
            if os.path.getmtime(path) <= layout_time:
                failures.append(f"{path} is older than the final layout {arguments.layout}")
        if os.path.getmtime(arguments.netlist) > layout_time:
            failures.append(f"{arguments.netlist} is newer than the final layout {arguments.layout}")
        if arguments.stamp and os.path.isfile(arguments.stamp) and os.path.getmtime(arguments.stamp) > layout_time:
            failures.append(f"the layout's inputs changed after it was written ({arguments.stamp})")

    for failure in failures:
        print(f"FAIL {arguments.level} inputs: {failure}")
    if failures:
        return 1
    print(f"ok {arguments.level} inputs: the final layout is the one signed off, with its parasitics")
    return 0


if __name__ == "__main__":
    sys.exit(main())
