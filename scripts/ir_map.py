#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
from pathlib import Path

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Blue to red through cyan, green and yellow
COLOURS = [
    (0.00, 0x1a2a8c),
    (0.15, 0x2060d0),
    (0.30, 0x20a8e0),
    (0.45, 0x30c8a0),
    (0.60, 0x80d040),
    (0.75, 0xf0d020),
    (0.88, 0xf08020),
    (1.00, 0xc01818),
]


class InputError(Exception):
    pass


def read_voltages(path, supply, nominal):
    """Return the (instance, x, y, drop) rows of a voltage file, drop in volts."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    text = path.read_bytes()
    if not text.strip():
        raise InputError(f"{path}: the file is empty")
    if not text.endswith(b"\n"):
        raise InputError(f"{path}: the last line has no line end, so the file is cut short")
    lines = text.decode("ascii", errors="replace").splitlines()
    header = next(csv.reader([lines[0]]))
    if [name.strip() for name in header] != HEADER:
        raise InputError(f"{path} line 1: the header is not {','.join(HEADER)}")

    rows = []
    for number, fields in enumerate(csv.reader(lines[1:]), start=2):
        if len(fields) != len(HEADER):
            raise InputError(f"{path} line {number}: {len(fields)} fields where {len(HEADER)} are expected")
        try:
            x, y, volts = (float(fields[3]), float(fields[4]), float(fields[5]))
        except ValueError:
            raise InputError(f"{path} line {number}: cannot read the location or voltage")
        if not all(math.isfinite(value) for value in (x, y, volts)):
            raise InputError(f"{path} line {number}: a location or voltage is not a finite number")
        if volts < 0.0 or volts > supply * 1.0001:
            raise InputError(f"{path} line {number}: {volts} V lies outside 0 to the {supply} V supply")
        rows.append((fields[0].replace("\\", ""), x, y, abs(nominal - volts)))
    if not rows:
        raise InputError(f"{path}: the file holds a header and no pin")
    return rows


def nominal_from_log(csv_path):
    """Return the net's own voltage from the solver's log beside the file: the supply, or 0 on ground."""
    log = Path(str(csv_path).replace(".voltage.csv", ".log"))
    if not log.is_file() or log == Path(csv_path):
        return None
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text(errors="replace"))
    return float(match.group(1)) if match else None


def read_def(path):
    """Return the design name, die outline and block placements of a DEF."""
    design, units, outline = None, 1000.0, None
    places = {}
    in_components = False
    with open(path, errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) > 1:
                design = words[1]
            elif words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                outline = points
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif in_components and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    places[words[1].replace("\\", "")] = (words[2], float(match.group(1)) / units,
                                        float(match.group(2)) / units, match.group(3))
    if outline is None:
        raise InputError(f"{path}: no DIEAREA")
    return design, outline, places


def read_block_sizes(paths):
    sizes = {}
    for path in paths:
        name, block = None, False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name, block = words[1], False
            elif words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif words[:1] == ["SIZE"] and name and block:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def footprint(place, sizes):
    master, x, y, orient = place
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def colour_of(fraction):
    fraction = min(1.0, max(0.0, fraction))
    for (low, low_colour), (high, high_colour) in zip(COLOURS, COLOURS[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            channels = []
            for shift in (16, 8, 0):
                a = (low_colour >> shift) & 0xff
                b = (high_colour >> shift) & 0xff
                channels.append(round(a + (b - a) * share))
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return COLOURS[-1][1]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the static IR drop map of one supply net from sign-off's NET.voltage.csv.")
    parser.add_argument("voltages", help="sign-off's ir/NET.voltage.csv")
    parser.add_argument("-o", "--output", required=True, help="PNG to write")
    parser.add_argument("--net", help="supply net (default: from the file name)")
    parser.add_argument("--condition", default="", help="state of the other supplies, for the title")
    parser.add_argument("--level", help="design level (default: the DEF's design)")
    parser.add_argument("--run", default="", help="run that made the figures, for the title")
    parser.add_argument("--supply", type=float,
                        help="supply in volts (default: NET.log beside the file, which a ground net cannot give)")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, without a log beside the file")
    parser.add_argument("--def", dest="def_file", help="DEF for the die outline and block placements")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="rectangular die in um, without a DEF")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files of blocks placed in the DEF")
    parser.add_argument("--bumps", help="bump table (net,x_um,y_um); the net's bumps are drawn")
    parser.add_argument("--bump-size", type=float, default=16.0, help="bump pad in um")
    parser.add_argument("--bin", type=float, help="map bin in um (default: 1/150 of the longer side)")
    parser.add_argument("--load-factor", type=float, default=1.0,
                        help="load over the solved full load; every drop is scaled by it")
    parser.add_argument("--scale-mv", type=float, help="top of the colour bar in mV (default: the worst drop)")
    parser.add_argument("--width", type=int, default=760, help="picture width in pixels")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        raise InputError("this Python has no klayout module; run the script with $PYTHON_EXE")

    voltages = Path(arguments.voltages)
    net = arguments.net or voltages.name.split(".")[0]
    nominal = nominal_from_log(voltages)
    if nominal is None:
        nominal = 0.0 if arguments.ground else arguments.supply
    supply = arguments.supply or nominal
    if not supply:
        raise InputError(f"no --supply, and no log beside {voltages} names a supply for {net}")
    if not (math.isfinite(arguments.load_factor) and arguments.load_factor > 0.0):
        raise InputError(f"--load-factor {arguments.load_factor} is not a positive number")

    # A static solve is linear in the sink currents, so the drop at a
    # higher load is the solved drop times the load factor.
    load = arguments.load_factor
    rows = [(name, x, y, load * drop) for name, x, y, drop in read_voltages(voltages, supply, nominal)]

    # DIE AND BLOCKS
    places, sizes = {}, read_block_sizes(arguments.lef)
    if arguments.def_file:
        design, outline, places = read_def(arguments.def_file)
    elif arguments.die:
        design = None
        width, height = arguments.die
        outline = [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]
    else:
        raise InputError("the die outline needs --def or --die")
    level = arguments.level or design
    if not level:
        raise InputError("no --level and no design name in a DEF")
    blocks = {name: footprint(place, sizes) for name, place in places.items() if place[0] in sizes}

    die_x1 = min(x for x, _ in outline)
    die_y1 = min(y for _, y in outline)
    die_x2 = max(x for x, _ in outline)
    die_y2 = max(y for _, y in outline)
    die_width, die_height = die_x2 - die_x1, die_y2 - die_y1

    # BINNING
    # Each bin shows the worst pin inside it. A block is one pin to the
    # solver, so its whole footprint takes that pin's drop.
    step = arguments.bin or max(die_width, die_height) / 150.0
    columns = max(1, math.ceil(die_width / step))
    lines = max(1, math.ceil(die_height / step))
    worst_bins = {}

    def mark(column, line, drop):
        column = min(max(column, 0), columns - 1)
        line = min(max(line, 0), lines - 1)
        if drop > worst_bins.get((column, line), -1.0):
            worst_bins[(column, line)] = drop

    for name, x, y, drop in rows:
        if name in blocks:
            x1, y1, x2, y2 = blocks[name]
            for column in range(int((x1 - die_x1) / step), math.ceil((x2 - die_x1) / step)):
                for line in range(int((y1 - die_y1) / step), math.ceil((y2 - die_y1) / step)):
                    mark(column, line, drop)
        else:
            mark(int((x - die_x1) / step), int((y - die_y1) / step), drop)

    worst = max(rows, key=lambda row: row[3])
    worst_mv = 1000.0 * worst[3]
    scale_mv = arguments.scale_mv or max(worst_mv, 1e-3)

    # TITLE LINES
    _, worst_x, worst_y, _ = worst
    percent = 100.0 * worst[3] / supply
    subject = f"{level} {net}" + (f" with {arguments.condition}" if arguments.condition else "")
    load_name = "full load" if load == 1.0 else f"{load:g} x full load"
    title = [f"{subject}, static IR drop at {load_name}",
             f"worst {worst_mv:.2f} mV, {percent:.3f}% of {supply:g} V, at ({worst_x:.1f}, {worst_y:.1f}) um",
             f"worst pin {worst[0]}"]
    if load != 1.0:
        title.append(f"full-load solve x {load:g}, as static drop is linear in the load current")
    if arguments.run:
        title.append(arguments.run)

    # CANVAS
    # The map takes the left part, the colour bar and its labels the right, and
    # the title the top. KLayout's fixed font is about 10 pixels high
    # whatever the zoom, so text is placed in pixels turned into um.
    map_pixels = arguments.width * 0.66
    um_per_pixel = max(die_width, die_height * 0.75) / map_pixels
    pad = 14 * um_per_pixel
    bar_x = die_x2 + 30 * um_per_pixel
    bar_width = 22 * um_per_pixel
    label_x = bar_x + bar_width + 8 * um_per_pixel
    canvas = db.DBox(die_x1 - pad, die_y1 - 3.5 * pad,
                     die_x1 - pad + arguments.width * um_per_pixel, die_y2 + (len(title) + 1.2) * pad)
    height_pixels = round(canvas.height() / um_per_pixel)

    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                       ("grid-show-ruler", "false"), ("text-font", "0"), ("text-color", "#000000"),
                       ("apply-text-trans", "false"), ("bitmap-oversampling", "1")):
        view.set_config(key, value)
    index = view.create_layout(True)
    layout = view.cellview(index).layout()
    layout.dbu = 0.001
    cell = layout.create_cell("IR_MAP")
    layers = {
        "outline": (layout.layer(1, 0), 0x000000, 2),
        "blocks": (layout.layer(2, 0), 0x404040, 1),
        "bumps": (layout.layer(3, 0), 0x606060, 1),
        "worst": (layout.layer(4, 0), 0x000000, 2),
        "plate": (layout.layer(5, 0), 0xffffff, 0),
        "text": (layout.layer(6, 0), 0x000000, 0),
    }

    def shapes(name):
        return cell.shapes(layers[name][0])

    def text(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
        label = db.DText(string, db.DTrans(db.DVector(x, y)))
        label.halign = halign
        label.valign = valign
        shapes("text").insert(label)

    # DIE, BLOCKS AND BUMPS
    shapes("outline").insert(db.DPolygon([db.DPoint(x, y) for x, y in outline]))
    block_drops = {name: drop for name, _, _, drop in rows if name in blocks}
    for name, (x1, y1, x2, y2) in sorted(blocks.items()):
        shapes("blocks").insert(db.DBox(x1, y1, x2, y2))
        label = name if name not in block_drops else f"{name} {1000.0 * block_drops[name]:.2f} mV"
        text(label, x1 + 4 * um_per_pixel, y2 - 9 * um_per_pixel)
    bump_count = 0
    if arguments.bumps:
        half = arguments.bump_size / 2.0
        with open(arguments.bumps) as handle:
            for number, entry in enumerate(csv.DictReader(handle), start=2):
                try:
                    if entry["net"] != net:
                        continue
                    x, y = float(entry["x_um"]), float(entry["y_um"])
                except (KeyError, TypeError, ValueError):
                    raise InputError(f"{arguments.bumps} line {number}: cannot read net, x_um and y_um")
                shapes("bumps").insert(db.DBox(x - half, y - half, x + half, y + half))
                bump_count += 1

    # WORST PIN
    # The label stands on a white plate, so that it reads over the hottest bins.
    radius = 7 * um_per_pixel
    ring = db.DPath([db.DPoint(worst_x + radius * math.cos(angle * math.pi / 12),
                               worst_y + radius * math.sin(angle * math.pi / 12)) for angle in range(25)],
                    2 * um_per_pixel)
    shapes("worst").insert(ring)
    worst_label = f"worst {worst_mv:.2f} mV, {percent:.3f}%"
    label_width = (len(worst_label) * 8.2 + 6) * um_per_pixel
    if worst_x - die_x1 < die_width / 2:
        plate_x = worst_x + 1.6 * radius - 3 * um_per_pixel
        text(worst_label, worst_x + 1.6 * radius, worst_y)
    else:
        plate_x = worst_x - 1.6 * radius + 3 * um_per_pixel - label_width
        text(worst_label, worst_x - 1.6 * radius, worst_y, db.HAlign.HAlignRight)
    shapes("plate").insert(db.DBox(plate_x, worst_y - 7 * um_per_pixel,
                                   plate_x + label_width, worst_y + 7 * um_per_pixel))

    # TITLE
    for number, line in enumerate(title):
        text(line, die_x1, die_y2 + (len(title) + 0.2 - number) * pad)
    notes = [f"worst pin per {step:.2f} um bin"]
    if bump_count:
        notes[0] += f", {bump_count} {net} bumps outlined"
    if blocks:
        notes.append("each block at its supply node, without the drop inside it")
    for number, line in enumerate(notes):
        text(line, die_x1, die_y1 - (1.5 + number) * pad)

    # An image is placed by its centre, so each matrix moves the lower left
    # corner of pixel (0, 0) to the given point.
    def centred(x, y, pixel_width, pixel_height, count_x, count_y):
        return db.Matrix3d(pixel_width, 0, x + pixel_width * count_x / 2.0,
                           0, pixel_height, y + pixel_height * count_y / 2.0, 0, 0, 1)

    # COLOUR BAR
    bar_y1 = die_y1 + 0.15 * die_height
    bar_y2 = die_y2 - 0.15 * die_height
    bar_steps = 64
    bar = lay.Image(1, bar_steps, [(line + 0.5) / bar_steps for line in range(bar_steps)])
    bar.matrix = centred(bar_x, bar_y1, bar_width, (bar_y2 - bar_y1) / bar_steps, 1, bar_steps)
    shapes("outline").insert(db.DBox(bar_x, bar_y1, bar_x + bar_width, bar_y2))
    for tick in range(6):
        fraction = tick / 5.0
        y = bar_y1 + fraction * (bar_y2 - bar_y1)
        value_mv = fraction * scale_mv
        text(f"{value_mv:.2f} mV {100.0 * value_mv / 1000.0 / supply:.3f}%", label_x, y)
    text("drop", bar_x, bar_y2 + 12 * um_per_pixel)

    # MAP IMAGE
    image = lay.Image(columns, lines, [0.0] * (columns * lines))
    image.matrix = centred(die_x1, die_y1, step, step, columns, lines)
    for column in range(columns):
        for line in range(lines):
            drop = worst_bins.get((column, line))
            if drop is None:
                image.set_mask(column, line, False)
            else:
                image.set_pixel(column, line, min(1.0, 1000.0 * drop / scale_mv))
    for picture in (image, bar):
        mapping = picture.data_mapping
        mapping.clear_colormap()
        for position in range(33):
            fraction = position / 32.0
            mapping.add_colormap_entry(fraction, colour_of(fraction))
        picture.data_mapping = mapping
        picture.min_value = 0.0
        picture.max_value = 1.0
        view.insert_image(picture)

    # DRAWING
    view.select_cell(cell.cell_index(), index)
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        for name, (layer_index, colour, width) in layers.items():
            if layout.get_info(layer_index).layer == properties.source_layer:
                properties.fill_color = colour
                properties.frame_color = colour
                properties.dither_pattern = 0 if name == "plate" else 1
                properties.width = width
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.max_hier()
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    view.save_image_with_options(str(arguments.output), arguments.width, height_pixels,
                                 0, 0, 0, canvas, False)
    print(f"ir_map: {subject} at {load:g} x full load: worst {worst_mv:.2f} mV ({percent:.3f}%) at {worst[0]} "
          f"({worst_x:.1f}, {worst_y:.1f}), {len(rows)} pins, {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError) as error:
        sys.exit(f"ir_map: error: {error}")
