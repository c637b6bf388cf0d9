#!/usr/bin/env python3

import argparse
import re
import sys

UNITS = "set_units -time ps -capacitance fF"
COMMAND = re.compile(r"^(set_\w+|create_\w+|current_design|group_path)\s")
NESTED = re.compile(r"\[([A-Za-z_]\w*)\s")
FILE_PATH = re.compile(r"(^|[\s{\"\[])(/|\.\.?/|~/)|\$")
NUMBER = re.compile(r"(?<![\w\[.$])-?\d+\.\d+(?![\w\]])")
REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]+)\}\]")
# values that carry no unit: loads in fF in both files, derate factors and constants
UNITLESS = ("set_load", "set_timing_derate", "set_case_analysis")
KINDS = {
    "reference pins": lambda line: "-reference_pin" in line,
    "case analysis": lambda line: line.startswith("set_case_analysis"),
    "derates": lambda line: line.startswith("set_timing_derate"),
    "uncertainty": lambda line: line.startswith("set_clock_uncertainty"),
    "max delays": lambda line: line.startswith("set_max_delay"),
    "false paths": lambda line: line.startswith("set_false_path"),
    "propagated clocks": lambda line: line.startswith("set_propagated_clock"),
}
# clocks whose registers scan enable reaches, each of which its shift budget must name
SCAN_CLOCKS = {"mme_part": {"clk"}, "mme_top": {"clk", "hclk"}}
SCAN_ENABLE = "[get_ports {scan_en}]"
NEEDED = {
    "mme_part": ("reference pins", "case analysis", "derates", "uncertainty", "propagated clocks"),
    "mme_top": ("reference pins", "case analysis", "derates", "uncertainty", "max delays", "false paths",
                "propagated clocks"),
}


def commands(path):
    """The SDC's commands, each joined onto one line."""
    joined = []
    pending = ""
    for line in open(path):
        line = line.rstrip("\n")
        if not pending and (not line.strip() or line.startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        joined.append(" ".join((pending + line).split()))
        pending = ""
    return joined


def in_ns(lines, scale):
    """Lines with every time in ns, so that SDCs written in ps and in ns compare."""
    converted = []
    for line in lines:
        factor = 1 if line.startswith(UNITLESS) else scale
        converted.append(NUMBER.sub(lambda match: "%.6g" % (float(match.group(0)) * factor), line))
    return converted


def netlist_pins(path, instances):
    """Pins of the named instances that the netlist connects."""
    found = set()
    wanted = {name: "\\" + name if re.search(r"[^\w]", name) else name for name in instances}
    text = open(path).read()
    for name, written in wanted.items():
        declared = re.search(r"\s" + re.escape(written) + r"\s+\(", text)
        if not declared:
            continue
        end = text.find(";", declared.end())
        for pin in re.findall(r"\.(\w+)\(", text[declared.start():end]):
            found.add(f"{name}/{pin}")
    return found


def main():
    parser = argparse.ArgumentParser(description="check a stand-alone SDC against the sign-off run that it comes from")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--level", required=True, choices=sorted(NEEDED))
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--netlist", required=True)
    arguments = parser.parse_args()
    label = f"{arguments.level} {arguments.mode} {arguments.corner}"
    failures = []

    try:
        ours = commands(arguments.sdc)
        timed = f"{arguments.signoff}/timing/{arguments.mode}/{arguments.corner}"
        theirs = commands(f"{timed}/effective.sdc")
        facts = open(f"{timed}/sta.tsv").read().splitlines()
    except OSError as error:
        print(f"FAIL {label}: {error}")
        return 1

    # stand-alone: units stated, and nothing read from elsewhere
    if not ours or ours[0] != UNITS:
        failures.append(f"the first line is not '{UNITS}'")
    for number, line in enumerate(ours, 1):
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        nested = NESTED.findall(bare)
        if not COMMAND.match(bare) or any(not (word == "list" or word.startswith(("get_", "all_"))) for word in nested) \
                or FILE_PATH.search(bare):
            failures.append(f"command {number} is not a plain constraint: {line[:120]}")

    # every kind of constraint that sign-off timed is kept
    counts = {kind: sum(1 for line in ours if test(line)) for kind, test in KINDS.items()}
    signoff_counts = {kind: sum(1 for line in theirs if test(line)) for kind, test in KINDS.items()}
    for kind in NEEDED[arguments.level]:
        if counts[kind] == 0:
            failures.append(f"no {kind}")
    for kind in KINDS:
        if counts[kind] != signoff_counts[kind]:
            failures.append(f"{counts[kind]} {kind}, where sign-off timed {signoff_counts[kind]}")

    # shift mode times the capture cycle too, so scan enable is free and budgeted against its clocks
    if arguments.mode == "shift":
        if any(line.startswith("set_case_analysis") and line.endswith(SCAN_ENABLE) for line in ours):
            failures.append("scan_en is held by case analysis in shift mode")
        sides = {}
        for line in ours:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
            if line.startswith("set_input_delay") and line.endswith(SCAN_ENABLE) and clock:
                given = {side for side in ("min", "max") if f" -{side}" in line} or {"min", "max"}
                sides.setdefault(clock.group(1), set()).update(given)
        lacking = sorted(clock for clock in SCAN_CLOCKS[arguments.level] if sides.get(clock) != {"min", "max"})
        if lacking:
            failures.append(f"scan_en has no -min and -max budget against {', '.join(lacking)}")

    # the same constraints as sign-off's session held, which wrote its copy in ns
    body = in_ns([line for line in ours if line != UNITS], 1e-3)
    missing = sorted(set(in_ns(theirs, 1)) - set(body))
    extra = sorted(set(body) - set(in_ns(theirs, 1)))
    if missing or extra:
        failures.append(f"{len(missing)} of sign-off's constraints missing, {len(extra)} not in sign-off's, "
                        f"first {(missing or extra)[0][:120]}")

    # the port budgets count from the register that sign-off chose at this corner
    references = {match.groups() for match in map(REFERENCE.search, ours) if match}
    chosen = set()
    for fact in facts:
        words = fact.split("\t")
        if words[0] == "nearest":
            clock, pin = words[1].split(",", 1)
            chosen.add((clock, pin))
    if not chosen:
        failures.append("sign-off's record names no reference pin")
    elif references != chosen:
        failures.append(f"reference pins {sorted(references)}, sign-off chose {sorted(chosen)}")
    pins = {pin for _, pin in references}
    absent = pins - netlist_pins(arguments.netlist, {pin.rsplit("/", 1)[0] for pin in pins})
    if absent:
        failures.append(f"reference pins not in the netlist: {sorted(absent)}")

    for failure in failures:
        print(f"FAIL {label}: {failure}")
    if failures:
        return 1
    summary = ", ".join(f"{counts[kind]} {kind}" for kind in KINDS)
    print(f"ok {label}: {summary}; reference pins {' '.join(f'{clock} {pin}' for clock, pin in sorted(references))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
