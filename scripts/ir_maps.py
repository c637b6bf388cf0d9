#!/usr/bin/env python3

import argparse
import csv
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_|DECAP)")
MACRO = "mme_part"
# anchors of a perceptually even scale, dark blue through green to yellow
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], dtype=float)
OVER = (220, 30, 30)
BACKGROUND = (255, 255, 255)
EMPTY = (235, 235, 235)
INK = (0, 0, 0)


class CannotRun(Exception):
    pass


def read_voltages(path):
    rows = []
    try:
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            header = next(reader, [])
            if header[:1] != ["Instance"] or header[-1] != "Voltage" or len(header) < 6:
                raise CannotRun(f"{path} has no Instance, X, Y and Voltage columns")
            for number, row in enumerate(reader, start=2):
                try:
                    rows.append((row[0].replace("\\", ""), float(row[3]), float(row[4]), float(row[-1])))
                except (ValueError, IndexError):
                    raise CannotRun(f"{path} line {number}: cannot read {row}")
    except OSError as error:
        raise CannotRun(f"no voltage file {path} ({error})")
    if not rows:
        raise CannotRun(f"{path} holds no instance")
    return rows


def read_outline(path):
    """Die area and the partitions' placements from a DEF, in microns."""
    die = None
    units = None
    placed = {}
    statement = ""
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        raise CannotRun(f"no DEF {path} ({error})")
    with stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    raise CannotRun(f"{path}: cannot read '{line.strip()}'")
                die = numbers
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" in line:
                    match = re.search(rf"-\s+(\S+)\s+{MACRO}\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
                    if match:
                        placed[match[1]] = (float(match[2]), float(match[3]))
                    statement = ""
    if units is None or die is None:
        raise CannotRun(f"{path} gives no UNITS or no DIEAREA")
    return [value / units for value in die], {name: (x / units, y / units) for name, (x, y) in placed.items()}


def macro_size(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CannotRun(f"no partition LEF {path} ({error})")
    match = re.search(rf"^MACRO {MACRO}\b.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path} gives no SIZE of {MACRO}")
    return float(match[1]), float(match[2])


def colours(fractions):
    """Colours of drops given as fractions of the limit; over the limit is red, no value is grey."""
    fractions = numpy.asarray(fractions, dtype=float)
    position = numpy.clip(numpy.nan_to_num(fractions), 0, 1) * (len(COLOURS) - 1)
    low = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    out = COLOURS[low] + (position - low)[..., None] * (COLOURS[low + 1] - COLOURS[low])
    out[fractions > 1] = OVER
    out[numpy.isnan(fractions)] = EMPTY
    return out


def text_mask(text, height):
    """Pixels of a line of text, height pixels tall, from KLayout's built-in font."""
    import klayout.db as db
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    box = region.bbox()
    if box.empty():
        return numpy.zeros((height, 1), dtype=bool)
    pixel = max(1, box.height() // height)
    columns = box.width() // pixel + 1
    rows = box.height() // pixel + 1
    areas = region.rasterize(db.Point(box.left, box.bottom), db.Vector(pixel, pixel), columns, rows)
    mask = numpy.array(areas, dtype=float) > 0.4 * pixel * pixel
    return mask[::-1, :]


def stamp(image, mask, left, top, ink=INK):
    rows, columns = mask.shape
    rows = min(rows, image.shape[0] - top)
    columns = min(columns, image.shape[1] - left)
    if rows > 0 and columns > 0:
        image[top:top + rows, left:left + columns][mask[:rows, :columns]] = ink


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(arguments):
    rows = read_voltages(arguments.voltage)
    die, placed = read_outline(arguments.def_file)
    size = macro_size(arguments.lef) if arguments.lef else None
    if placed and size is None:
        raise CannotRun(f"{arguments.def_file} places {MACRO}, so --lef is needed for its outline")
    power = arguments.rail == "VDD"
    limit = arguments.limit_pct / 100 * arguments.supply

    def peak(volts):
        return arguments.scale * (arguments.supply - volts if power else volts)

    cells = [(x, y, peak(volts)) for name, x, y, volts in rows if name not in placed and not PHYSICAL.match(name)]
    terminals = {}
    for name, x, y, volts in rows:
        if name in placed:
            terminals[name] = max(terminals.get(name, 0.0), peak(volts))
    landings = []
    if arguments.landings:
        for name, x, y, volts in read_voltages(arguments.landings):
            if name in placed:
                landings.append((x, y, peak(volts)))
        if not landings:
            raise CannotRun(f"{arguments.landings} has no row of a partition")

    x0, y0, x1, y1 = die
    scale = arguments.width / (x1 - x0)
    width = arguments.width
    height = max(1, round((y1 - y0) * scale))
    margin, title_height, bar_height = 8, 60, 34
    image = numpy.full((title_height + height + bar_height + 2 * margin, width + 2 * margin, 3), BACKGROUND, dtype=float)
    field = numpy.full((height, width), numpy.nan)

    def pixel(x, y):
        return min(width - 1, max(0, int((x - x0) * scale))), min(height - 1, max(0, int((y1 - y) * scale)))

    def put(x, y, value):
        column, row = pixel(x, y)
        if numpy.isnan(field[row, column]) or value > field[row, column]:
            field[row, column] = value

    for x, y, value in cells:
        put(x, y, value)
    # the top's cells stand apart at this scale, so each colours the pixels next to it too
    grown = field.copy()
    for row_step in (-1, 0, 1):
        for column_step in (-1, 0, 1):
            grown = numpy.fmax(grown, numpy.roll(numpy.roll(field, row_step, axis=0), column_step, axis=1))
    field = grown
    boxes = {}
    if size:
        for name, (left, bottom) in placed.items():
            column0, row1 = pixel(left, bottom)
            column1, row0 = pixel(left + size[0], bottom + size[1])
            boxes[name] = (column0, row0, column1, row1)
            if not landings:
                field[row0:row1 + 1, column0:column1 + 1] = terminals.get(name, numpy.nan)
    # each landing is spread over the pixels around it, so that the partition reads as an area
    for x, y, value in landings:
        column, row = pixel(x, y)
        spread = max(1, round(2.5 * scale))
        block = field[max(0, row - 1):row + 2, max(0, column - spread):column + spread + 1]
        numpy.fmax(block, value, out=block)

    top = margin + title_height
    image[top:top + height, margin:margin + width] = colours(field / limit)
    for column0, row0, column1, row1 in boxes.values():
        image[top + row0, margin + column0:margin + column1 + 1] = INK
        image[top + row1, margin + column0:margin + column1 + 1] = INK
        image[top + row0:top + row1 + 1, margin + column0] = INK
        image[top + row0:top + row1 + 1, margin + column1] = INK

    worst = numpy.nanmax(field)
    stamp(image, text_mask(f"{arguments.run}: {arguments.level} {arguments.rail}", 14), margin, margin)
    stamp(image, text_mask(f"static x{arguments.scale:g}, worst {1e3 * worst:.2f} mV ({100 * worst / arguments.supply:.2f}%), "
                           f"full scale {arguments.limit_pct:g}%", 10), margin, margin + 22)
    if landings:
        stamp(image, text_mask("partitions: drop at their own M7 landings", 10), margin, margin + 38)
    elif placed:
        stamp(image, text_mask("partitions: drop at the current node of the analysis", 10), margin, margin + 38)

    bar_top = top + height + margin
    image[bar_top:bar_top + 10, margin:margin + width] = colours(numpy.linspace(0, 1, width))[None, :, :]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        label = text_mask(f"{1e3 * fraction * limit:.1f} mV", 10)
        left = margin + int(fraction * (width - 1)) - (label.shape[1] if fraction == 1.0 else 0 if fraction == 0 else label.shape[1] // 2)
        stamp(image, label, max(margin, left), bar_top + 14)
    write_png(arguments.output, image)
    print(f"ir_maps: {arguments.output} {arguments.level} {arguments.rail} worst {1e3 * worst:.2f} mV at x{arguments.scale:g}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True, help="voltage file of a drop analysis")
    parser.add_argument("--rail", required=True, choices=("VDD", "VSS"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's DEF, for its outline")
    parser.add_argument("--lef", help="the partition LEF, for the outlines of its instances")
    parser.add_argument("--landings", help="voltage file of a run that feeds each partition at its landings")
    parser.add_argument("--run", required=True, help="name of the run, for the title")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0, help="the level's budget, the top of the colour scale")
    parser.add_argument("--width", type=int, default=480)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        draw(arguments)
    except CannotRun as error:
        print(f"ir_maps: FAIL {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
