#!/usr/bin/env python3
"""Writes the [frozen] exceptions of the ECO's sign-off configuration from the ECO stage's lists."""
import argparse
import pathlib
import re
import sys

BEGIN = "# exceptions, written by make eco-frozen from the ECO stage's lists"
END = "# end of exceptions"


def names(path):
    text = pathlib.Path(path).read_text()
    return [line.replace("\\", "") for line in text.splitlines() if line.strip()]


def quoted(items):
    return "".join(f'  "{item}",\n' for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--renames", required=True)
    args = parser.parse_args()
    reports = pathlib.Path(args.reports)
    removed = names(reports / "removed.txt")
    flops = names(reports / "new_flops.txt")
    clock_cells = names(reports / "clock_cells.txt")
    moved = names(reports / "moved.txt")
    renamed = []
    renames = pathlib.Path(args.renames)
    for line in renames.read_text().splitlines():
        if line.strip():
            renamed += [tuple(line.replace("\\", "").split("\t"))]

    if moved:
        sys.exit(f"frozen_except: {len(moved)} start cells moved, such as {moved[0]}; no exception is written for them")
    if not flops or not clock_cells:
        sys.exit("frozen_except: the ECO stage lists no new flop or no new clock cell")
    # sign-off's placement item leaves fill and decap cells out, and a name that matches no change
    # fails, so they are not listed
    leaf_buffers = [name for name in clock_cells if name.endswith(".eco_buffer")]
    gate_cells = [name for name in clock_cells if name not in leaf_buffers]
    logic = [name for name in removed if not re.match(r"(FILLER|DECAP|TAP)", name)]
    block = (
        f"{BEGIN}\n"
        "except = [\n"
        f"  # {len(logic)} cells of the changed registers' old cones that the patch leaves without a load\n"
        + quoted(logic)
        + (f"  # {len(renamed)} flops that synthesis of the patched copy named after another flop kind, in place\n"
           "  # and on their own clock leaf, under their routed and their synthesized name\n"
           + quoted([name for pair in renamed for name in reversed(pair)]) if renamed else "")
        + f"  # {len(flops)} new flops on the local clk and hclk trees\n"
        + quoted(flops)
        + f"  # the counters' clock gate and the {len(gate_cells) - 1} buffers under it\n"
        + quoted(gate_cells)
        + (f"  # {len(leaf_buffers)} {'buffer that carries' if len(leaf_buffers) == 1 else 'buffers that carry'}"
           " a leaf's clock to new flops beyond its reach\n"
           + quoted(leaf_buffers) if leaf_buffers else "")
        + "]\n"
        f"{END}\n"
    )
    config = pathlib.Path(args.config)
    text = config.read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    if not pattern.search(text):
        sys.exit(f"frozen_except: {config} has no block between '{BEGIN}' and '{END}'")
    config.write_text(pattern.sub(lambda match: block, text))
    print(f"frozen_except: {len(logic)} logic cells, {len(flops)} flops, "
          f"{len(clock_cells)} clock cells written to {config}")


if __name__ == "__main__":
    main()
