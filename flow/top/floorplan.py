#!/usr/bin/env python3
import argparse
import math
import sys

# Placement grid of the kit: a site is 0.054 um wide and a row 0.27 um tall.
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Slots by tile: column, row (0 at the south) and orientation. Tiles 6 and 7
# are mirrored so that their port-link edge faces the east margin.
SLOTS = {
    0: (0, 5, "R0"),
    1: (0, 4, "R0"),
    2: (0, 3, "R0"),
    3: (0, 2, "R0"),
    4: (0, 1, "R0"),
    5: (0, 0, "R0"),
    6: (1, 0, "MY"),
    7: (1, 1, "MY"),
}
LOGIC_SLOT = (1, 2)
SWITCHED_TILES = (4, 5, 6, 7)
RING_MASTER_HEIGHT = 40.0
# The switched group's clock gates and channel clamp enable sit in the channel
# above row 1, this far either side of the column gap.
GATE_REACH = 10.0
SOUTH_PIN_PITCHES = {"M3": 0.036, "M5": 0.048, "M7": 0.064}


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_outline(path):
    """Size of the tile and the edge that each of its signal pins is on."""
    size = None
    edges = {}
    pin = None
    power = set()
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                power.add(pin)
            elif words[0] == "RECT" and pin and pin not in edges:
                edges[pin] = [float(word) for word in words[1:5]]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if size is None:
        sys.exit(f"floorplan: no SIZE in {path}")
    width, height = size
    counts = {"west": 0, "north": 0, "east": 0, "south": 0}
    for name, (x1, y1, x2, y2) in edges.items():
        if name in power:
            continue
        gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        counts[min(gaps, key=gaps.get)] += 1
    return width, height, counts


def main():
    parser = argparse.ArgumentParser(description="Top floorplan of cru_top from the tile's outline")
    parser.add_argument("tile_lef")
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--margins", type=float, nargs=4, required=True,
                        metavar=("WEST", "SOUTH", "EAST", "NORTH"))
    parser.add_argument("--notch", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--core-space", type=float, default=0.54)
    parser.add_argument("--south-pin-tracks", type=int, required=True,
                        help="pin spacing on the south edge, in tracks of each pin layer")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    tile_width, tile_height, pin_edges = read_outline(args.tile_lef)
    west, south, east, north = args.margins

    # SLOTS
    # Slot origins are rounded up to the site and row grid, so no channel or
    # margin comes out narrower than asked.
    column_x = [up(west, SITE_WIDTH)]
    column_x.append(up(column_x[0] + tile_width + args.channel, SITE_WIDTH))
    row_y = [up(south, ROW_HEIGHT)]
    for _ in range(5):
        row_y.append(up(row_y[-1] + tile_height + args.channel, ROW_HEIGHT))
    die_width = up(column_x[1] + tile_width + east, SITE_WIDTH)
    die_height = up(row_y[5] + tile_height + north, ROW_HEIGHT)

    # NOTCH
    # The notch edges are rounded outward, so the allocator gets at least its
    # share of the width and height.
    notch_x = down(die_width * (1.0 - args.notch[0]), SITE_WIDTH)
    notch_y = down(die_height * (1.0 - args.notch[1]), ROW_HEIGHT)
    notch_width = die_width - notch_x
    notch_height = die_height - notch_y
    logic_top = row_y[LOGIC_SLOT[1]] + tile_height
    strip_west = column_x[0] + tile_width
    if notch_y < logic_top:
        sys.exit(f"floorplan: the notch (south edge {notch_y:.2f}) cuts the top-logic slot (top {logic_top:.2f})")
    if notch_x <= strip_west:
        sys.exit(f"floorplan: the notch (west edge {notch_x:.2f}) cuts column 0 (east edge {strip_west:.2f})")

    die = [(0, 0), (die_width, 0), (die_width, notch_y), (notch_x, notch_y), (notch_x, die_height),
           (0, die_height)]
    space = args.core_space
    core = [(space, space), (die_width - space, space), (die_width - space, notch_y - space),
            (notch_x - space, notch_y - space), (notch_x - space, die_height - space),
            (space, die_height - space)]

    # SWITCHED RECTANGLE AND REGIONS
    column_east = [x + tile_width for x in column_x]
    row_north = [y + tile_height for y in row_y]
    # The ring master's region leaves the strip's west side, as wide as the
    # north margin, to other cells. No other cell may stand in a region, and
    # across the whole strip it pushed the ring master's own logic, the north
    # ports' buffers and repair buffers into the mouth of the north margin.
    switched = (column_x[0], row_y[0], column_east[1], row_north[1])
    regions = {
        "channel_gates": (column_east[0] - GATE_REACH, row_north[1], column_x[1] + GATE_REACH, row_y[2]),
        "top_logic": (column_x[1], row_y[2], column_east[1], row_north[2]),
        "ring_master": (strip_west + north, row_north[5] - RING_MASTER_HEIGHT, notch_x - space,
                        die_height - space),
    }

    # PIN EDGES
    # Tiles 6 and 7 reach the south edge through the east margin, so their
    # port links leave the die below it, each on its own track of M3, M5 or M7.
    pins_per_um = sum(1.0 / (args.south_pin_tracks * pitch) for pitch in SOUTH_PIN_PITCHES.values())
    south_pins = 2 * pin_edges["west"]
    south_keep = 1.0
    south_start = column_east[1] + south_keep
    south_room = (die_width - south_keep - south_start) * pins_per_um
    if south_pins > south_room:
        sys.exit(f"floorplan: {south_pins} port-link pins of tiles 6 and 7 need more than the "
                 f"{south_room:.0f} tracks below the east margin")

    with open(args.tcl, "w") as out:
        out.write("# Written by flow/top/floorplan.py from the tile's abstract.\n")
        out.write(f"set die_polygon {{{' '.join(f'{x:.3f} {y:.3f}' for x, y in die)}}}\n")
        out.write(f"set core_polygon {{{' '.join(f'{x:.3f} {y:.3f}' for x, y in core)}}}\n")
        out.write(f"set notch {{{notch_x:.3f} {notch_y:.3f} {die_width:.3f} {die_height:.3f}}}\n")
        for tile, (column, row, orient) in SLOTS.items():
            out.write(f"set slot({tile}) {{{column_x[column]:.3f} {row_y[row]:.3f} {orient}}}\n")
        out.write(f"set switched_tiles {{{' '.join(str(tile) for tile in SWITCHED_TILES)}}}\n")
        out.write(f"set switched_box {{{' '.join(f'{value:.3f}' for value in switched)}}}\n")
        for name, box in regions.items():
            out.write(f"set region({name}) {{{' '.join(f'{value:.3f}' for value in box)}}}\n")
        out.write(f"set south_span {{{south_start:.3f} {die_width - south_keep:.3f}}}\n")
        out.write(f"set south_pin_tracks {args.south_pin_tracks}\n")
        out.write(f"set notch_west_span {{{notch_y + 1.0:.3f} {die_height - 1.0:.3f}}}\n")
        out.write(f"set corner_span {{{notch_x + 1.0:.3f} {notch_x + 4.0:.3f}}}\n")
        out.write(f"set notch_south_span {{{notch_x + 5.0:.3f} {die_width - 1.0:.3f}}}\n")
        out.write(f"set north_span {{{strip_west:.3f} {notch_x - 1.0:.3f}}}\n")

    channels_x = column_x[1] - column_east[0]
    channels_y = [row_y[row + 1] - row_north[row] for row in range(5)]
    lines = [
        f"tile_um {tile_width:.3f} x {tile_height:.3f}",
        f"tile_pins west {pin_edges['west']} north {pin_edges['north']} east {pin_edges['east']} south {pin_edges['south']}",
        f"die_um {die_width:.3f} x {die_height:.3f}",
        f"die_area_um2 {die_width * die_height - notch_width * notch_height:.1f}",
        f"notch_um {notch_width:.3f} x {notch_height:.3f}",
        f"notch_share_pct width {100 * notch_width / die_width:.2f} height {100 * notch_height / die_height:.2f}",
        f"margins_um west {column_x[0]:.3f} south {row_y[0]:.3f} east {die_width - column_east[1]:.3f} "
        f"north {die_height - row_north[5]:.3f}",
        f"channel_um columns {channels_x:.3f} rows {' '.join(f'{gap:.3f}' for gap in channels_y)}",
        f"strip_um {notch_x - strip_west:.3f}",
        f"south_pins {south_pins} on {die_width - south_keep - south_start:.3f} um, "
        f"{100 * south_pins / south_room:.0f}% of the tracks",
    ]
    with open(args.record, "w") as record:
        record.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
