#!/usr/bin/env python3
# Run as: openroad -python -no_splash -exit scripts/check_abstract.py ARGUMENTS

import argparse
import sys

import odb


class CannotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Read a block's LEF abstract back and hold it to the block's DEF.")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the LEFs that the DEF uses")
    parser.add_argument("--abstract", required=True, help="the block's LEF abstract")
    parser.add_argument("--top-layer", required=True, help="highest routing layer that the abstract must block")
    parser.add_argument("--supply", default="", help="comma-separated supply nets that must be pins")
    parser.add_argument("--supply-layers", default="", help="comma-separated layers that hold the supply pins")
    return parser.parse_args()


def read_lefs(database, lefs):
    for lef in lefs:
        libraries = len(database.getLibs())
        technology = database.getTech() is not None
        odb.read_lef(database, lef)
        if len(database.getLibs()) == libraries and (technology or database.getTech() is None):
            raise CannotRun(f"{lef} could not be read")


def load(options):
    database = odb.dbDatabase.create()
    read_lefs(database, options.lef)
    chip = odb.read_def(database.getTech(), options.def_file)
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f"{options.def_file} could not be read")
    block = chip.getBlock()

    # The abstract is read beside the technology alone, as a chip would read it.
    readback = odb.dbDatabase.create()
    read_lefs(readback, [options.lef[0], options.abstract])
    masters = [master for library in readback.getLibs() for master in library.getMasters()]
    found = [master for master in masters if master.getName() == block.getName()]
    if len(found) != 1:
        raise CannotRun(f"{options.abstract} holds no macro {block.getName()}")
    return block, found[0], readback.getTech()


def rectangles_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def polygon_area(points):
    return abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))) // 2


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def microns(block, value):
    return f"{block.dbuToMicrons(value):.3f}"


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


def die_outline(block):
    polygon = block.getDieAreaPolygon()
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    box = block.getDieArea()
    return points, (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def notch_of(points, box):
    # The notch is the bounding box's corner that the outline leaves out, found as the one outline vertex
    # strictly inside the bounding box.
    inner = [(x, y) for x, y in points if box[0] < x < box[2] and box[1] < y < box[3]]
    if not inner:
        return None
    if len(inner) > 1:
        raise CannotRun(f"the DEF outline has {len(inner)} inner corners, where one notch has one")
    x, y = inner[0]
    corners = {(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])}
    missing = [corner for corner in corners if corner not in points]
    if len(missing) != 1:
        raise CannotRun("the DEF outline is neither a rectangle nor a rectangle with one corner notch")
    cx, cy = missing[0]
    return (min(x, cx), min(y, cy), max(x, cx), max(y, cy))


def check_outline(block, master, report):
    points, box = die_outline(block)
    size = (master.getWidth(), master.getHeight())
    wanted = (box[2] - box[0], box[3] - box[1])
    faults = [] if size == wanted else [
        f"SIZE {microns(block, size[0])} x {microns(block, size[1])}, "
        f"DEF die {microns(block, wanted[0])} x {microns(block, wanted[1])}"]
    report.item("outline", faults, f"SIZE {microns(block, size[0])} x {microns(block, size[1])} um, as the DEF's die")
    return points, box


def check_obstructions(block, master, tech, points, box, top_layer, report):
    top = tech.findLayer(top_layer)
    if top is None or top.getType() != "ROUTING":
        raise CannotRun(f"--top-layer {top_layer} is no routing layer")
    shapes = {}
    for obstruction in master.getObstructions():
        layer = obstruction.getTechLayer()
        if layer is None or layer.getType() != "ROUTING":
            continue
        shapes.setdefault(layer.getName(), []).append(
            (obstruction.xMin(), obstruction.yMin(), obstruction.xMax(), obstruction.yMax()))

    notch = notch_of(points, box)
    outline_area = polygon_area(points)
    blocked = [layer for layer in tech.getLayers()
               if layer.getType() == "ROUTING" and layer.getRoutingLevel() <= top.getRoutingLevel()]
    faults = []
    for layer in blocked:
        boxes = shapes.get(layer.getName(), [])
        if not boxes:
            faults.append(f"{layer.getName()} has no obstruction")
            continue
        if notch is not None and any(overlaps(shape, notch) for shape in boxes):
            faults.append(f"{layer.getName()} is blocked inside the notch")
        if any(shape[0] < box[0] or shape[1] < box[1] or shape[2] > box[2] or shape[3] > box[3] for shape in boxes):
            faults.append(f"{layer.getName()} is blocked outside the die")
        covered = rectangles_area(boxes)
        if covered != outline_area:
            faults.append(f"{layer.getName()} blocks {covered / outline_area:.4f} of the die's area")
    above = sorted(name for name in shapes if tech.findLayer(name).getRoutingLevel() > top.getRoutingLevel())
    faults += [f"{name} above {top_layer} is blocked" for name in above]
    if notch is None:
        shape = "rectangle"
    else:
        shape = (f"notch {microns(block, notch[2] - notch[0])} x {microns(block, notch[3] - notch[1])} um "
                 f"at ({microns(block, notch[0])}, {microns(block, notch[1])}) left free")
    report.item("obstructions", faults,
                f"{blocked[0].getName()} to {top_layer} block the die's outline exactly, {shape}, none above")


def pin_shapes(master):
    found = {}
    for term in master.getMTerms():
        boxes = set()
        for pin in term.getMPins():
            for shape in pin.getGeometry():
                if shape.getTechLayer() is not None:
                    boxes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        found[term.getName()] = (term.getSigType(), boxes)
    return found


def check_pins(block, master, report):
    abstract = pin_shapes(master)
    ports = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = set()
        for pin in term.getBPins():
            for shape in pin.getBoxes():
                boxes.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        ports[term.getName()] = boxes
    signals = {name for name, (kind, _) in abstract.items() if kind not in ("POWER", "GROUND")}

    faults = [f"{name} missing" for name in sorted(set(ports) - signals)]
    faults += [f"{name} not a port of the DEF" for name in sorted(signals - set(ports))]
    for name in sorted(set(ports) & signals):
        if abstract[name][1] != ports[name]:
            faults.append(f"{name} differs in layer or place")
    report.item("signal_pins", faults, f"{len(signals)} pins, each on the DEF's layer and place ({len(ports)} ports)")
    return abstract


def check_supplies(abstract, supplies, layers, report):
    faults = []
    detail = []
    for name in supplies:
        if name not in abstract or abstract[name][0] not in ("POWER", "GROUND"):
            faults.append(f"{name} is no supply pin")
            continue
        used = {shape[0] for shape in abstract[name][1]}
        if used != set(layers):
            faults.append(f"{name} on {','.join(sorted(used)) or 'no layer'}, not {','.join(layers)}")
        detail.append(f"{name} {len(abstract[name][1])} shapes")
    extra = sorted(name for name, (kind, _) in abstract.items() if kind in ("POWER", "GROUND") and name not in supplies)
    faults += [f"{name} is an unexpected supply pin" for name in extra]
    report.item("supply_pins", faults, f"{', '.join(detail)}, on {','.join(layers)} only")


def main():
    options = arguments()
    report = Report()
    try:
        block, master, tech = load(options)
        points, box = check_outline(block, master, report)
        check_obstructions(block, master, tech, points, box, options.top_layer, report)
        abstract = check_pins(block, master, report)
        supplies = [name for name in options.supply.split(",") if name]
        if supplies:
            layers = [name for name in options.supply_layers.split(",") if name]
            if not layers:
                raise CannotRun("--supply needs --supply-layers")
            check_supplies(abstract, supplies, layers, report)
    except Exception as reason:
        # Anything that stops a check fails the run, with its own exit code.
        print(f"ERROR {type(reason).__name__ if not isinstance(reason, CannotRun) else 'cannot run'}: {reason}")
        print(f"abstract: {report.passed} passed, {report.failed + 1} failed")
        sys.exit(2)
    print(f"abstract: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed or not report.passed else 0)


main()
