#!/usr/bin/env python3
# Run as: openroad -python -no_splash -exit scripts/check_floorplan.py ARGUMENTS

import argparse
import fnmatch
import re
import sys

import odb

EDGES = ("west", "east", "south", "north", "notch_west", "notch_south")


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and block LEFs")
    parser.add_argument("--aspect", type=float, help="die width over height")
    parser.add_argument("--aspect-tolerance", type=float, default=0.01)
    parser.add_argument("--utilization", type=float, help="highest cell and tap area over the core area")
    parser.add_argument("--utilization-min", type=float, help="lowest cell and tap area over the core area")
    parser.add_argument("--vt-share", action="append", default=[], metavar="SUFFIX=SHARE",
                        help="highest share of the counted cells whose master name ends with SUFFIX")
    parser.add_argument("--top-layer", help="highest layer of signal pins and wires")
    parser.add_argument("--side", action="append", default=[], metavar="EDGES=PATTERNS",
                        help="ports matching any comma-separated pattern lie on one of the sides joined by +; "
                             "the first matching rule applies")
    parser.add_argument("--edge-slack", type=float, default=0.0,
                        help="distance in um inside the die at which a pin still counts as on an edge")
    parser.add_argument("--port-order", action="append", default=[], metavar="EDGES",
                        help="pins on the sides joined by +, taken counter-clockwise, follow the port index")
    parser.add_argument("--ports", type=int, help="ports that the port-indexed buses are split into")
    parser.add_argument("--keepout", action="append", default=[], metavar="X0,Y0,X1,Y1",
                        help="rectangle in um where no instance may lie")
    parser.add_argument("--switched", metavar="INSTANCES",
                        help="comma-separated blocks whose bounding rectangle holds no standard cell")
    parser.add_argument("--clamped", metavar="INSTANCES",
                        help="comma-separated blocks whose outputs reach only gates that are not repeaters (clamps)")
    parser.add_argument("--notch", metavar="WIDTH,HEIGHT", help="shares of the die that a north-east notch takes")
    parser.add_argument("--notch-tolerance", type=float, default=0.005)
    parser.add_argument("--max-channel", type=float, help="widest channel between blocks in um")
    parser.add_argument("--orient", action="append", default=[], metavar="PATTERN=ORIENT",
                        help="orientation of the blocks matching PATTERN; the first matching rule applies")
    parser.add_argument("--flow", action="append", default=[], metavar="NAME=VALUE",
                        help="flow setting to hold to the targets: utilization, aspect, top_layer, channel or notch")
    parser.add_argument("--scan-chains", type=int, help="chains from scan_in[k] to scan_out[k]")
    parser.add_argument("--scan-clock", action="append", default=[], metavar="CHAIN=PORT",
                        help="clock port of every flop on a chain")
    parser.add_argument("--unscanned", action="append", default=[], metavar="PATTERN",
                        help="flops that stay off the chains (synchronizer stages)")
    parser.add_argument("--scan-through", action="append", default=[], metavar="PATTERN",
                        help="instances that a chain passes from any input to the output (clamps)")
    parser.add_argument("--scan-blocks", action="append", default=[], metavar="CHAIN=INSTANCES",
                        help="blocks that a chain passes, in order")
    parser.add_argument("--scan-flopless", action="append", default=[], metavar="CHAIN",
                        help="chain that holds no flop of this level")
    parser.add_argument("--scan-limit", type=int, help="most flops on any chain, the blocks' flops included")
    parser.add_argument("--scan-group", action="append", default=[], metavar="NAME=CHAINS",
                        help="comma-separated chains, or FIRST-LAST ranges, whose lengths must stay within "
                             "--scan-spread of the shortest")
    parser.add_argument("--scan-spread", type=float, default=0.10)
    parser.add_argument("--block-def", metavar="DEF",
                        help="placed DEF of the block that the chains pass, traced for the flops each block chain adds")
    parser.add_argument("--spares", action="store_true",
                        help="check the spare cell groups, their share of the own instances and their reach")
    parser.add_argument("--spare-distance", type=float, metavar="UM",
                        help="farthest Manhattan distance from a logic cell to a group centre on its supply")
    parser.add_argument("--spare-share", metavar="LOWEST,HIGHEST",
                        help="share of the spare and tie cells in the level's own placed instances")
    return parser.parse_args()


def pairs(entries, option):
    found = {}
    for entry in entries:
        name, equals, value = entry.partition("=")
        if not equals or not name or not value:
            raise CannotRun(f"{option} {entry!r} is not NAME=VALUE")
        found[name] = value
    return found


def load(lefs, def_file):
    database = odb.dbDatabase.create()
    for lef in lefs:
        libraries = len(database.getLibs())
        technology = database.getTech() is not None
        odb.read_lef(database, lef)
        if len(database.getLibs()) == libraries and (technology or database.getTech() is None):
            raise CannotRun(f"{lef} could not be read")
    chip = odb.read_def(database.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{def_file} could not be read")
    return database.getTech(), chip.getBlock()


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, faults, detail):
        if faults:
            self.failed += 1
            shown = ", ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else "")
            print(f"FAIL {name}: {shown}")
        else:
            self.passed += 1
            print(f"PASS {name}: {detail}")


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def overlap(one, other):
    """Area that two (x0, y0, x1, y1) rectangles share."""
    width = min(one[2], other[2]) - max(one[0], other[0])
    height = min(one[3], other[3]) - max(one[1], other[1])
    return max(width, 0) * max(height, 0)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


# OUTLINE AND UTILIZATION
def check_outline(block, target, tolerance, report):
    die = block.getDieArea()
    corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(corners) > 1 and corners[0] == corners[-1]:
        corners.pop()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    faults = []
    if len(corners) != 4:
        faults.append(f"the die has {len(corners)} corners")
    if abs(width / height - target) > tolerance * target:
        faults.append(f"{width:.2f} x {height:.2f} um is {width / height:.3f}:1, against {target}:1")
    report.item("outline", faults, f"{width:.2f} x {height:.2f} um, {width / height:.3f}:1")


def core_area(block):
    area = 0
    for row in block.getRows():
        box = row.getBBox()
        area += box.dx() * box.dy()
    if not area:
        raise CannotRun("the DEF has no rows")
    return area


def is_counted(master):
    # Cells and taps count, fill and decap do not, and blocks are no part of the core.
    if master.isBlock() or master.isFiller():
        return False
    return not re.search(r"DECAP|FILL", master.getName(), re.I)


def check_utilization(block, highest, lowest, report):
    cells = sum(inst.getMaster().getArea() for inst in block.getInsts() if is_counted(inst.getMaster()))
    share = cells / core_area(block)
    faults = []
    if highest is not None and share > highest:
        faults.append(f"{share:.1%} is above {highest:.0%}")
    if lowest is not None and share < lowest:
        faults.append(f"{share:.1%} is below {lowest:.0%}")
    report.item("utilization", faults, f"{share:.1%} of {core_area(block) / block.getDbUnitsPerMicron() ** 2:.0f} um2")


def check_vt_share(block, limits, report):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if is_counted(inst.getMaster()) and inst.getMaster().getType() != "CORE_WELLTAP"]
    if not cells:
        raise CannotRun("the DEF holds no cells")
    for suffix, highest in limits.items():
        share = sum(name.endswith(suffix) for name in cells) / len(cells)
        faults = [f"{share:.1%} is above {float(highest):.0%}"] if share > float(highest) else []
        report.item(f"vt_share/{suffix}", faults, f"{share:.1%} of {len(cells)} cells")


def check_placed(block):
    loose = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    if loose:
        raise CannotRun(f"{len(loose)} instances are not placed, such as {loose[0]}")


def check_keepouts(block, rectangles, switched, report):
    # Blockages and the switched rectangle hold standard cells out, and --keepout every instance.
    areas = [("placement blockage", rect(blockage.getBBox()), False) for blockage in block.getBlockages()]
    if switched:
        tiles = [block.findInst(name) for name in switched.split(",")]
        if None in tiles:
            raise CannotRun(f"--switched names an instance that the DEF lacks: {switched}")
        boxes = [rect(tile.getBBox()) for tile in tiles]
        areas.append(("switched rectangle", (min(box[0] for box in boxes), min(box[1] for box in boxes),
                                             max(box[2] for box in boxes), max(box[3] for box in boxes)), False))
    for text in rectangles:
        try:
            x0, y0, x1, y1 = (block.micronsToDbu(float(value)) for value in text.split(","))
        except ValueError:
            raise CannotRun(f"--keepout {text!r} is not X0,Y0,X1,Y1")
        areas.append((f"keep-out {text}", (x0, y0, x1, y1), True))
    faults = []
    for inst in block.getInsts():
        box = rect(inst.getBBox())
        for label, area, every in areas:
            if (every or not inst.isBlock()) and overlap(box, area) > 0:
                faults.append(f"{inst.getName()} in the {label}")
    report.item("keepouts", faults, f"no instance in {len(areas)} keep-out areas")


def check_clamped(block, names, report):
    # A repeater between a switched block and its clamp would have a floating input while the block is off.
    faults = []
    outputs = 0
    for name in names.split(","):
        inst = block.findInst(name)
        if inst is None:
            raise CannotRun(f"--clamped names an instance that the DEF lacks: {name}")
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getIoType() != "OUTPUT" or net is None or iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            outputs += 1
            loads = [load for load in net.getITerms() if load.getInst().getName() != name]
            if not loads or net.getBTerms():
                faults.append(f"{name}/{iterm.getMTerm().getName()} reaches no clamp")
            for load in loads:
                master = load.getInst().getMaster()
                if master.isBlock() or is_repeater(master):
                    faults.append(f"{name}/{iterm.getMTerm().getName()} drives {load.getInst().getName()} ({master.getName()})")
    report.item("clamped", faults, f"{outputs} outputs of {names} reach their clamps directly")


def clamps_of(block, names):
    """Instances that an output of the named blocks drives directly: their clamps."""
    found = set()
    for name in names.split(",") if names else []:
        inst = block.findInst(name)
        if inst is None:
            raise CannotRun(f"--clamped names an instance that the DEF lacks: {name}")
        for iterm in inst.getITerms():
            if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
                found.update(load.getInst().getName() for load in iterm.getNet().getITerms()
                             if load.getInst().getName() != name)
    return found


def check_notch(block, width_share, height_share, tolerance, report):
    die = block.getDieArea()
    inner = [(name, start) for name, start, end in die_edges(block) if name.startswith("notch")]
    faults = []
    if len(die_edges(block)) != 6 or len(inner) != 2:
        faults.append(f"the die has {len(die_edges(block))} sides, not an L of 6")
    else:
        corner_x = next(start[0] for name, start in inner if name == "notch_west")
        corner_y = next(start[1] for name, start in inner if name == "notch_south")
        shares = ((die.xMax() - corner_x) / die.dx(), (die.yMax() - corner_y) / die.dy())
        if abs(shares[0] - width_share) > tolerance or abs(shares[1] - height_share) > tolerance:
            faults.append(f"the notch takes {shares[0]:.1%} of the width and {shares[1]:.1%} of the height")
        notch = (corner_x, corner_y, die.xMax(), die.yMax())
        faults += [f"{inst.getName()} in the notch" for inst in block.getInsts() if overlap(rect(inst.getBBox()), notch) > 0]
        detail = f"{shares[0]:.1%} of the width and {shares[1]:.1%} of the height at the north-east corner"
    report.item("notch", faults, detail if not faults else "")


def check_channels(block, widest, report):
    tiles = [rect(inst.getBBox()) for inst in block.getInsts() if inst.isBlock()]
    limit = block.micronsToDbu(widest)
    faults, gaps = [], []
    for number, tile in enumerate(tiles):
        right = [other[0] - tile[2] for other in tiles if other[0] >= tile[2] and min(tile[3], other[3]) > max(tile[1], other[1])]
        above = [other[1] - tile[3] for other in tiles if other[1] >= tile[3] and min(tile[2], other[2]) > max(tile[0], other[0])]
        for gap in [min(side) for side in (right, above) if side]:
            gaps.append(gap)
            if gap > limit:
                faults.append(f"a {microns(block, gap):.2f} um channel beside the block at "
                              f"({microns(block, tile[0]):.1f}, {microns(block, tile[1]):.1f})")
    widest_found = microns(block, max(gaps)) if gaps else 0.0
    report.item("channels", faults if gaps else ["no channel between blocks"], f"{len(gaps)} channels, widest {widest_found:.2f} um")


def check_orientation(block, rules, report):
    faults = []
    blocks = [inst for inst in block.getInsts() if inst.isBlock()]
    for inst in blocks:
        wanted = next((orient for pattern, orient in rules.items() if fnmatch.fnmatchcase(inst.getName(), pattern)), None)
        if wanted is None:
            faults.append(f"{inst.getName()} has no rule")
        elif inst.getOrient() != wanted:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not {wanted}")
    report.item("orientation", faults, f"{len(blocks)} blocks")


# PINS
def die_edges(block):
    """(name, start, end) of each side of the die, walked counter-clockwise from its first corner."""
    corners = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    if len(corners) > 1 and corners[0] == corners[-1]:
        corners.pop()
    twice_area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    if twice_area < 0:
        corners.reverse()
    die = block.getDieArea()
    edges = []
    for start, end in zip(corners, corners[1:] + corners[:1]):
        if start[0] == end[0]:
            name = "west" if start[0] == die.xMin() else "east" if start[0] == die.xMax() else "notch_west"
        else:
            name = "south" if start[1] == die.yMin() else "north" if start[1] == die.yMax() else "notch_south"
        edges.append((name, start, end))
    return edges


def touches(box, start, end, slack):
    (x0, y0), (x1, y1) = start, end
    left, bottom, right, top = box[0] - slack, box[1] - slack, box[2] + slack, box[3] + slack
    if x0 == x1:
        return left <= x0 <= right and top >= min(y0, y1) and bottom <= max(y0, y1)
    return bottom <= y0 <= top and right >= min(x0, x1) and left <= max(x0, x1)


def edge_of(block, bterm, edges, slack=0):
    boxes = [rect(pin_box) for pin in bterm.getBPins() for pin_box in pin.getBoxes()]
    if not boxes:
        return None
    sides = {name for box in boxes for name, start, end in edges if touches(box, start, end, slack)}
    return sides.pop() if len(sides) == 1 else ("corner" if sides else "inside")


def side_rules(entries):
    rules = []
    for edges, patterns in pairs(entries, "--side").items():
        for edge in edges.split("+"):
            if edge not in EDGES:
                raise CannotRun(f"--side names {edge}, not one of {', '.join(EDGES)}")
        rules.append((edges.split("+"), patterns.split(",")))
    return rules


def expected_edge(rules, name):
    base = re.sub(r"\[\d+\]$", "", name)
    for edges, patterns in rules:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return edges
    return None


def check_pin_sides(block, rules, slack, report):
    edges = die_edges(block)
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = expected_edge(rules, bterm.getName())
        found = edge_of(block, bterm, edges, slack)
        if wanted is None:
            faults.append(f"{bterm.getName()} has no rule")
        elif found not in wanted:
            faults.append(f"{bterm.getName()} on the {found or 'unplaced'} edge, not {' or '.join(wanted)}")
    report.item("pin_sides", faults, f"{len(block.getBTerms())} pins on their edges")


def port_index(block, ports):
    widths = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        if match:
            widths[match[1]] = max(widths.get(match[1], 0), int(match[2]) + 1)
    index = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"(.+)\[(\d+)\]", bterm.getName())
        if match and widths[match[1]] % ports == 0:
            index[bterm.getName()] = int(match[2]) // (widths[match[1]] // ports)
    return index


def check_port_order(block, paths, ports, slack, report):
    if ports is None:
        raise CannotRun("--port-order needs --ports")
    index = port_index(block, ports)
    edges = die_edges(block)
    for path in paths:
        names = path.split("+")
        # Positions run along the die's outline, counter-clockwise from the first side named.
        first = next((number for number, (name, _, _) in enumerate(edges) if name == names[0]), None)
        if first is None or any(name not in EDGES for name in names):
            raise CannotRun(f"--port-order {path} names a side that the die does not have")
        walk, offset = {}, 0
        for name, start, end in edges[first:] + edges[:first]:
            walk.setdefault(name, (start, end, offset))
            offset += abs(end[0] - start[0]) + abs(end[1] - start[1])
        placed = []
        for bterm in block.getBTerms():
            side = edge_of(block, bterm, edges, slack)
            if side in names and bterm.getName() in index:
                start, end, offset = walk[side]
                box = bterm.getBBox()
                along = offset + abs(box.xCenter() - start[0]) + abs(box.yCenter() - start[1])
                placed.append((along, index[bterm.getName()], bterm.getName()))
        placed.sort()
        sequence = [port for _, port, _ in placed]
        faults = []
        if not placed:
            faults.append(f"no port-indexed pin on {path}")
        elif sequence != sorted(sequence) and sequence != sorted(sequence, reverse=True):
            rising = sequence[-1] >= sequence[0]
            for (_, before, name_before), (_, after, name) in zip(placed, placed[1:]):
                if (after < before) if rising else (after > before):
                    faults.append(f"{name} (port {after}) after {name_before} (port {before})")
        report.item(f"port_order/{path}", faults, f"{len(placed)} pins of {len(set(sequence))} ports in order")


def check_layers(tech, block, top_layer, report):
    top = tech.findLayer(top_layer)
    if top is None or top.getRoutingLevel() == 0:
        raise CannotRun(f"{top_layer} is not a routing layer")
    faults = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                    faults.append(f"pin {bterm.getName()} on {layer.getName()}")
    wired = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        wired += 1
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top.getRoutingLevel():
                faults.append(f"net {net.getName()} on {layer.getName()}")
                break
    report.item("layers", faults, f"pins and {wired} wired nets up to {top_layer}")


# FLOW SETTINGS
def check_flow(settings, targets, report):
    faults = []
    for name, value in settings.items():
        if name not in targets or targets[name] is None:
            raise CannotRun(f"--flow {name} has no target to be held to")
        target = targets[name]
        if name == "utilization" and not float(value) <= target:
            faults.append(f"utilization {value} is above {target}")
        elif name == "aspect" and abs(float(value) - target) > 1e-6:
            faults.append(f"aspect {value} is not {target}")
        elif name == "top_layer" and value != target:
            faults.append(f"top layer {value} is not {target}")
        elif name == "channel" and not float(value) <= target:
            faults.append(f"channel {value} um is above {target} um")
        elif name == "notch" and [float(share) for share in value.replace(",", " ").split()] != target:
            faults.append(f"notch {value} is not {target}")
    report.item("flow_settings", faults, ", ".join(f"{name} {value}" for name, value in settings.items()))


# SCAN
def terms(master):
    return {mterm.getName(): mterm for mterm in master.getMTerms()}


def is_flop(master):
    names = terms(master)
    return "CLK" in names and names["CLK"].getSigType() == "CLOCK" and ("QN" in names or "Q" in names)


def is_scan_flop(master):
    return is_flop(master) and "SI" in terms(master) and "SE" in terms(master)


def signal_pins(master, direction):
    return [mterm for mterm in master.getMTerms()
            if mterm.getIoType() == direction and mterm.getSigType() not in ("POWER", "GROUND")]


def is_repeater(master):
    return not is_flop(master) and len(signal_pins(master, "INPUT")) == 1 and len(signal_pins(master, "OUTPUT")) == 1


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None and not iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
            return iterm.getNet()
    return None


def scan_loads(net, through, seen=None):
    """Scan inputs, block scan inputs and scan output ports that a net reaches, directly or through buffers,
    inverters and the instances named in through (clamps)."""
    seen = set() if seen is None else seen
    if net is None or net.getId() in seen:
        return []
    seen.add(net.getId())
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getName().startswith("scan_out[")]
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if pin == "SI" and is_scan_flop(inst.getMaster()):
            found.append(("flop", inst))
        elif inst.isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
            found.append(("block", iterm))
        elif is_repeater(inst.getMaster()) or any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in through):
            found += scan_loads(output_net(inst), through, seen)
    return found


def clock_source(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"), None)
        if driver is None:
            return None
        cell = driver.getInst()
        clock_in = cell.findITerm("CLK") or next((iterm for iterm in cell.getITerms() if iterm.getIoType() == "INPUT"
                                                 and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")), None)
        net = clock_in.getNet() if clock_in is not None else None
    return None


def follow_chain(block, chain, through):
    """Elements of chain k from scan_in[k] to scan_out[k], in order, as ("flop", inst) and ("block", iterm),
    and the fault that ended the trace early, if any."""
    head = block.findBTerm(f"scan_in[{chain}]")
    tail = f"scan_out[{chain}]"
    if head is None or block.findBTerm(tail) is None:
        return [], f"scan_in[{chain}] or {tail} is missing"
    elements, seen = [], set()
    loads = scan_loads(head.getNet(), through)
    while True:
        if len(loads) != 1:
            return elements, f"{len(loads)} scan inputs follow step {len(elements)} of the chain"
        kind, element = loads[0]
        if kind == "port":
            return elements, None if element == tail else f"the chain ends at {element}"
        inst = element.getInst() if kind == "block" else element
        key = (inst.getName(), element.getMTerm().getName() if kind == "block" else "")
        if key in seen:
            return elements, f"the chain returns to {inst.getName()}"
        seen.add(key)
        elements.append((kind, element))
        if kind == "block":
            exit_pin = inst.findITerm(element.getMTerm().getName().replace("scan_in", "scan_out"))
            loads = scan_loads(exit_pin.getNet() if exit_pin is not None else None, through)
        else:
            loads = scan_loads(output_net(element), through)


def check_scan(block, chains, clocks, unscanned, through, blocks, flopless, unstitched, report):
    """Checks every chain and returns its length in this level's flops and the block chains that it passes."""
    flops = [inst for inst in block.getInsts() if is_flop(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in unscanned)]
    report.item("scan/replaced", plain, f"every flop of {len(flops)} but the synchronizer stages is a scan flop")
    stitched = {}
    traced = {}
    for chain in range(chains):
        elements, fault = follow_chain(block, chain, through)
        faults = [fault] if fault else []
        length, passed, block_chains = 0, [], []
        for kind, element in elements:
            if kind == "block":
                passed.append(element.getInst().getName())
                block_chains.append(int(re.fullmatch(r"scan_in\[(\d+)\]", element.getMTerm().getName()).group(1)))
                continue
            if element.getName() in stitched:
                faults.append(f"{element.getName()} is already on chain {stitched[element.getName()]}")
                continue
            stitched[element.getName()] = chain
            length += 1
            wanted = clocks.get(str(chain))
            source = clock_source(element)
            if wanted is not None and source != wanted:
                faults.append(f"{element.getName()} is clocked by {source}, not {wanted}")
        if str(chain) in blocks and passed != blocks[str(chain)].split(","):
            faults.append(f"the chain passes {', '.join(passed) or 'no block'}, not {blocks[str(chain)]}")
        if str(chain) in flopless and length:
            faults.append(f"the chain holds {length} flops of this level")
        if not length and not passed:
            faults.append("the chain holds no flop")
        report.item(f"scan/chain{chain}", faults, f"{length} flops and {len(passed)} blocks from scan_in[{chain}] to scan_out[{chain}]")
        traced[chain] = (length, block_chains)
    loose = [inst.getName() for inst in flops if is_scan_flop(inst.getMaster()) and inst.getName() not in stitched
             and not any(fnmatch.fnmatchcase(inst.getName(), pattern) for pattern in unstitched)]
    report.item("scan/stitched", loose, f"{len(stitched)} scan flops on {chains} chains")
    return traced


def block_chain_lengths(block, through):
    """Flops on each chain of a block's own placed DEF, by chain index."""
    lengths = {}
    chain = 0
    while block.findBTerm(f"scan_in[{chain}]") is not None:
        elements, fault = follow_chain(block, chain, through)
        if fault or any(kind != "flop" for kind, _ in elements):
            raise CannotRun(f"chain {chain} of the block DEF does not trace: {fault or 'it passes a block'}")
        lengths[chain] = len(elements)
        chain += 1
    if not lengths:
        raise CannotRun("the block DEF has no scan_in[0]")
    return lengths


def chain_list(text):
    chains = []
    for part in text.split(","):
        first, dash, last = part.partition("-")
        if not first.isdigit() or (dash and not last.isdigit()):
            raise CannotRun(f"--scan-group chains {text!r} are not numbers or FIRST-LAST ranges")
        chains += list(range(int(first), int(last) + 1)) if dash else [int(first)]
    return chains


def check_lengths(traced, block_lengths, limit, groups, spread, report):
    lengths = {}
    for chain, (length, block_chains) in traced.items():
        for index in block_chains:
            if block_lengths is None:
                raise CannotRun(f"chain {chain} passes a block, so its length needs --block-def")
            if index not in block_lengths:
                raise CannotRun(f"chain {chain} passes block chain {index}, which the block DEF lacks")
            length += block_lengths[index]
        lengths[chain] = length
    if limit is not None:
        long = [f"chain {chain} holds {length} flops" for chain, length in lengths.items() if length > limit]
        report.item("scan/length", long, f"longest chain {max(lengths.values())} flops (at most {limit})")
    for name, members in groups.items():
        chains = chain_list(members)
        missing = [chain for chain in chains if chain not in lengths]
        if missing:
            raise CannotRun(f"group {name} names chain {missing[0]}, which was not traced")
        group = [lengths[chain] for chain in chains]
        shortest, longest = min(group), max(group)
        faults = [] if longest <= shortest * (1 + spread) else \
            [f"chains {members} hold {shortest} to {longest} flops, over {100 * spread:.0f}% apart"]
        report.item(f"scan/group_{name}", faults, f"chains {members} hold {shortest} to {longest} flops "
                    f"(within {100 * spread:.0f}%)")


# SPARE CELLS
SPARE_KINDS = {  # kind: (master, cells in a group)
    "inv": ("INVxp33_ASAP7_75t_R", 2),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
    "nand2": ("NAND2xp33_ASAP7_75t_R", 2),
    "nor2": ("NOR2xp33_ASAP7_75t_R", 2),
    "aoi22": ("AOI22xp33_ASAP7_75t_R", 1),
    "oai22": ("OAI22xp33_ASAP7_75t_R", 1),
    "xor2": ("XOR2xp5_ASAP7_75t_L", 1),
    "flop": ("SDFHx1_ASAP7_75t_R", 1),
}
SPARE_TIES = {"tiehi": ("TIEHIx1_ASAP7_75t_R", "tie_high"), "tielo": ("TIELOx1_ASAP7_75t_R", "tie_low")}
SPARE_GROUP = re.compile(r"spare_g(\d+)_")


def spare_names(group):
    """Instance name and master of every cell that a complete group holds."""
    names = {f"spare_g{group}_{kind}_{k}": master
             for kind, (master, count) in SPARE_KINDS.items() for k in range(1, count + 1)}
    names.update({f"spare_g{group}_{kind}": master for kind, (master, _) in SPARE_TIES.items()})
    return names


def is_own_instance(inst):
    master = inst.getMaster()
    if master.isBlock() or re.match(r"FILLER|DECAP|TAPCELL", master.getName()):
        return False
    return not inst.getName().startswith("spare_")


def supply_of(inst, power_pins):
    master = inst.getMaster()
    if master.getName() not in power_pins:
        power_pins[master.getName()] = [mterm for mterm in master.getMTerms() if mterm.getSigType() == "POWER"]
    nets = {inst.getITerm(mterm).getNet() for mterm in power_pins[master.getName()]}
    nets.discard(None)
    return nets.pop().getName() if len(nets) == 1 else None


def centre(box):
    return ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)


def percent(share):
    return f"{100 * share:g}%"


def spare_window(text):
    try:
        lowest, highest = (float(value) for value in text.split(","))
    except ValueError:
        raise CannotRun(f"--spare-share {text!r} is not LOWEST,HIGHEST")
    if not 0 <= lowest <= highest <= 1:
        raise CannotRun(f"--spare-share {text} is not a window of shares")
    return lowest, highest


def check_spare_groups(block, report):
    """Checks every group and returns (centre, supply) of each complete one, by group number."""
    groups, faults, spares = {}, [], 0
    for inst in block.getInsts():
        if not inst.getName().startswith("spare_"):
            continue
        spares += 1
        match = SPARE_GROUP.match(inst.getName())
        if match is None:
            faults.append(f"{inst.getName()} belongs to no group")
            continue
        groups.setdefault(int(match[1]), {})[inst.getName()] = inst
    if not groups:
        raise CannotRun("the DEF holds no spare cells (spare_g<N>_*)")

    complete, power_pins = {}, {}
    for group, cells in sorted(groups.items()):
        wanted = spare_names(group)
        incomplete = [f"group {group} lacks {name}" for name in wanted if name not in cells]
        for name, inst in cells.items():
            if name not in wanted:
                incomplete.append(f"{name} is not a spare cell name")
            elif inst.getMaster().getName() != wanted[name]:
                incomplete.append(f"{name} is {inst.getMaster().getName()}, not {wanted[name]}")

        # Supply
        supplies = {supply_of(inst, power_pins) for inst in cells.values()}
        if None in supplies:
            incomplete.append(f"group {group} has a cell without one supply connection")
        elif len(supplies) > 1:
            incomplete.append(f"group {group} is on {' and '.join(sorted(supplies))}")
        group_faults = list(incomplete)

        # Tie nets and inputs
        ties = {f"spare_g{group}_{net}" for _, net in SPARE_TIES.values()}
        for kind, (_, net) in SPARE_TIES.items():
            inst = cells.get(f"spare_g{group}_{kind}")
            driven = output_net(inst) if inst is not None else None
            if inst is not None and (driven is None or driven.getName() != f"spare_g{group}_{net}"):
                group_faults.append(f"{inst.getName()} drives {driven.getName() if driven else 'no net'}, "
                                    f"not spare_g{group}_{net}")
        for name, inst in cells.items():
            if name.endswith(("_tiehi", "_tielo")):
                continue
            for iterm in inst.getITerms():
                if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                    continue
                net, pin = iterm.getNet(), iterm.getMTerm().getName()
                if iterm.getIoType() == "OUTPUT":
                    if net is not None:
                        group_faults.append(f"{name}/{pin} drives {net.getName()}")
                    continue
                # The flop's clock may be on a clock net instead of a tie net.
                if net is not None and (net.getName() in ties or (pin == "CLK" and net.getSigType() == "CLOCK")):
                    continue
                group_faults.append(f"{name}/{pin} is on {net.getName() if net else 'no net'}, "
                                    f"not a tie net of group {group}")

        # A misconnected group still serves the distance, an incomplete or split one does not.
        if not incomplete:
            boxes = [rect(inst.getBBox()) for inst in cells.values()]
            outline = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                       max(box[2] for box in boxes), max(box[3] for box in boxes))
            complete[group] = (centre(outline), supplies.pop())
        faults += group_faults

    domains = {}
    for _, supply in complete.values():
        domains[supply] = domains.get(supply, 0) + 1
    report.item("spare/groups", faults, f"{len(groups)} groups of {spares} cells, "
                f"{', '.join(f'{count} on {supply}' for supply, count in sorted(domains.items()))}, "
                f"every input on its group's tie net")
    return complete, spares


def check_spare_count(spares, own, window, report):
    share = spares / len(own)
    lowest, highest = window
    text = f"{spares} spare and tie cells are {share:.2%} of {len(own)} own placed instances"
    faults = [f"{text}, not {percent(lowest)} to {percent(highest)}"] if not lowest <= share <= highest else []
    report.item("spare/count", faults, f"{text} ({percent(lowest)} to {percent(highest)})")


def nearest(buckets, bounds, size, point):
    """Nearest (distance, group) of the bucketed group centres to a point, searched ring by ring."""
    column, row = point[0] // size, point[1] // size
    reach = max(abs(column - bounds[0]), abs(column - bounds[2]), abs(row - bounds[1]), abs(row - bounds[3]))
    best = None
    for ring in range(reach + 1):
        keys = [(column + step, row + side) for step in range(-ring, ring + 1) for side in (-ring, ring)]
        keys += [(column + side, row + step) for step in range(-ring + 1, ring) for side in (-ring, ring)]
        for key in set(keys):
            for (x, y), group in buckets.get(key, ()):
                distance = abs(x - point[0]) + abs(y - point[1])
                if best is None or distance < best[0]:
                    best = (distance, group)
        # Centres beyond this ring lie at least ring + 1 buckets away in x or y.
        if best is not None and best[0] <= ring * size:
            break
    return best


def check_spare_distance(block, own, complete, limit, report):
    size = block.micronsToDbu(limit)
    buckets = {}
    for group, (point, supply) in complete.items():
        buckets.setdefault(supply, {}).setdefault((point[0] // size, point[1] // size), []).append((point, group))
    bounds = {supply: (min(key[0] for key in keys), min(key[1] for key in keys),
                       max(key[0] for key in keys), max(key[1] for key in keys)) for supply, keys in buckets.items()}
    power_pins, unpowered, stranded, far, alone = {}, [], {}, 0, {}
    worst = None
    for inst in own:
        supply = supply_of(inst, power_pins)
        if supply is None:
            unpowered.append(inst.getName())
            continue
        if supply not in buckets:
            stranded[supply] = stranded.get(supply, 0) + 1
            continue

        # Every centre in reach lies in the cell's bucket or one of its eight neighbours.
        point = centre(rect(inst.getBBox()))
        column, row = point[0] // size, point[1] // size
        reached = sorted((abs(x - point[0]) + abs(y - point[1]), group)
                         for step in (-1, 0, 1) for side in (-1, 0, 1)
                         for (x, y), group in buckets[supply].get((column + step, row + side), ())
                         if abs(x - point[0]) + abs(y - point[1]) <= size)
        if len(reached) == 1:
            alone[reached[0][1]] = alone.get(reached[0][1], 0) + 1
        if reached:
            distance, group = reached[0]
        else:
            distance, group = nearest(buckets[supply], bounds[supply], size, point)
            far += 1
        if worst is None or distance > worst[0]:
            worst = (distance, inst.getName(), supply, group)
    faults = []
    if unpowered:
        faults.append(f"{len(unpowered)} logic cells have no single supply connection, such as {unpowered[0]}")
    faults += [f"{count} logic cells on {supply} have no complete group on that supply"
               for supply, count in sorted(stranded.items())]
    detail = (f"the worst {worst[1]} ({worst[2]}) lies {microns(block, worst[0]):.2f} um from the centre of group {worst[3]}"
              if worst else "no logic cell has a group")
    if far:
        faults.append(f"{far} of {len(own)} logic cells lie over {limit:g} um from a complete group on their "
                      f"supply, {detail}")
    # Cells that one group alone reaches go out of reach without it, so the largest such count is shown.
    single = max(alone, key=lambda group: (alone[group], -group)) if alone else None
    redundancy = (f"group {single} alone reaches {alone[single]} cells" if alone
                  else "every cell is within reach of two groups or more")
    report.item("spare/distance", faults, f"{len(own)} logic cells within {limit:g} um of {len(complete)} complete "
                f"groups, {detail}, {redundancy}")


def check_spares(block, limit, window, report):
    own = [inst for inst in block.getInsts() if is_own_instance(inst)]
    if not own:
        raise CannotRun("the DEF holds no own placed instances")
    complete, spares = check_spare_groups(block, report)
    check_spare_count(spares, own, window, report)
    check_spare_distance(block, own, complete, limit, report)


def main():
    options = arguments()
    report = Report()
    try:
        tech, block = load(options.lef, options.def_file)
        check_placed(block)
        if options.aspect is not None:
            check_outline(block, options.aspect, options.aspect_tolerance, report)
        if options.utilization is not None or options.utilization_min is not None:
            check_utilization(block, options.utilization, options.utilization_min, report)
        check_vt_share(block, pairs(options.vt_share, "--vt-share"), report)
        check_keepouts(block, options.keepout, options.switched, report)
        if options.clamped:
            check_clamped(block, options.clamped, report)
        if options.notch:
            try:
                width_share, height_share = (float(value) for value in options.notch.split(","))
            except ValueError:
                raise CannotRun(f"--notch {options.notch!r} is not WIDTH,HEIGHT")
            check_notch(block, width_share, height_share, options.notch_tolerance, report)
        if options.max_channel is not None:
            check_channels(block, options.max_channel, report)
        if options.orient:
            check_orientation(block, pairs(options.orient, "--orient"), report)
        if options.side:
            check_pin_sides(block, side_rules(options.side), block.micronsToDbu(options.edge_slack), report)
        if options.port_order:
            check_port_order(block, options.port_order, options.ports, block.micronsToDbu(options.edge_slack), report)
        if options.top_layer:
            check_layers(tech, block, options.top_layer, report)
        if options.flow:
            targets = {"utilization": options.utilization, "aspect": options.aspect, "top_layer": options.top_layer,
                       "channel": options.max_channel,
                       "notch": [float(share) for share in options.notch.split(",")] if options.notch else None}
            check_flow(pairs(options.flow, "--flow"), targets, report)
        if options.scan_chains is not None:
            # Synthesis renames the clamps' gates, so the clamps of --clamped blocks pass by name too.
            through = options.scan_through + sorted(clamps_of(block, options.clamped))
            # Spare flops stay off the chains, and the spare check holds their scan inputs to the tie nets.
            unstitched = ["spare_g*"] if options.spares else []
            traced = check_scan(block, options.scan_chains, pairs(options.scan_clock, "--scan-clock"),
                                options.unscanned, through, pairs(options.scan_blocks, "--scan-blocks"),
                                options.scan_flopless, unstitched, report)
            if options.scan_limit is not None or options.scan_group:
                block_lengths = None
                if options.block_def:
                    block_lengths = block_chain_lengths(load(options.lef, options.block_def)[1], [])
                check_lengths(traced, block_lengths, options.scan_limit, pairs(options.scan_group, "--scan-group"),
                              options.scan_spread, report)
        if options.spares:
            if options.spare_distance is None or options.spare_share is None:
                raise CannotRun("--spares needs --spare-distance and --spare-share")
            check_spares(block, options.spare_distance, spare_window(options.spare_share), report)
        elif options.spare_distance is not None or options.spare_share is not None:
            raise CannotRun("--spare-distance and --spare-share need --spares")
    except Exception as reason:
        # Anything that stops a check fails the run, with its own exit code.
        print(f"ERROR {type(reason).__name__ if not isinstance(reason, CannotRun) else 'cannot run'}: {reason}")
        print(f"floorplan: {report.passed} passed, {report.failed + 1} failed")
        sys.exit(2)
    print(f"floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed or not report.passed else 0)


main()
