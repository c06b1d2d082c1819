#!/usr/bin/env python3

import argparse
import re
import sys

KIND_ORDER = ("inv", "buf", "nand2", "nor2", "aoi22", "oai22", "xor2", "flop", "tiehi", "tielo")
SPARE_NAME = re.compile(r"spare_g(\d+)_(tiehi|tielo|([a-z0-9]+)_(\d+))$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Unparsed(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Table of the spare and tie cells of a placed or routed DEF.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs that hold the spare and tie cells")
    parser.add_argument("-o", "--output", help="table file, standard output if not given")
    return parser.parse_args()


def read_lefs(paths):
    """Size in um and pins (name: (direction, use)) of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = macros[words[1]] = {"size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = macro["pins"][words[1]] = ["INPUT", "SIGNAL"]
                elif words[0] == "DIRECTION" and pin is not None:
                    pin[0] = words[1]
                elif words[0] == "USE" and pin is not None:
                    pin[1] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                    pin = None
    return macros


def statements(lines, section, number):
    """Statements of one DEF section as (line number, head, rest): the head holds the name and the connections,
    the rest the properties that follow the first +."""
    found = []
    head = rest = None
    for line in lines:
        number += 1
        text = line.strip()
        if head is None:
            if text == f"END {section}":
                return found, number
            if not text.startswith("- "):
                raise Unparsed(f"line {number}: {text[:80]!r} starts no {section} statement")
            head, rest, start = [], [], number
        if rest or text.startswith(("+", "NEW")):
            if not text.startswith(("+", "NEW")):
                raise Unparsed(f"line {number}: {text[:80]!r} is neither a property nor a wire")
            rest.append(text)
        else:
            before, plus, after = text.partition(" + ")
            head.append(before.rstrip(" ;"))
            if plus:
                rest.append("+ " + after)
        if text.endswith(";"):
            found.append((start, " ".join(head), " ".join(rest)))
            head = None
    raise Unparsed(f"the file ends inside {section}")


def read_def(path):
    units, design, sections = None, None, {}
    with open(path) as def_file:
        lines = iter(def_file)
        number = 0
        for line in lines:
            number += 1
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) and len(words) == 3:
                found, number = statements(lines, words[0], number)
                if len(found) != int(words[1]):
                    raise Unparsed(f"{words[0]} announces {words[1]} statements and holds {len(found)}")
                sections[words[0]] = found
    for section in ("COMPONENTS", "NETS", "SPECIALNETS"):
        if section not in sections:
            raise Unparsed(f"the DEF has no {section} section")
    if units is None or design is None:
        raise Unparsed("the DEF has no UNITS DISTANCE MICRONS or DESIGN statement")
    return units, design, sections


def connections(number, head):
    name, _, text = head[2:].partition(" ")
    found = CONNECTION.findall(text)
    if CONNECTION.sub("", text).strip():
        raise Unparsed(f"line {number}: the connections of {name} do not parse")
    return name, found


def spare_cells(units, sections, macros):
    spares = {}
    for number, head, rest in sections["COMPONENTS"]:
        words = head.split()
        if len(words) != 3:
            raise Unparsed(f"line {number}: {head[:80]!r} is not a component")
        name, master = words[1], words[2]
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            raise Unparsed(f"line {number}: {name} does not follow spare_g<N>_<kind>_<k>")
        place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", rest)
        if place is None:
            raise Unparsed(f"line {number}: {name} is not placed")
        if master not in macros or macros[master]["size"] is None:
            raise Unparsed(f"line {number}: {name} is a {master}, which the LEFs do not size")
        x, y = int(place[1]) / units, int(place[2]) / units
        width, height = macros[master]["size"]
        if place[3] in ("E", "W", "FE", "FW"):
            width, height = height, width
        spares[name] = {"group": int(match[1]), "kind": match[3] or match[2], "index": int(match[4] or 0),
                        "master": master, "x": x, "y": y, "orient": place[3], "box": (x, y, x + width, y + height),
                        "domain": None, "nets": set()}
    if not spares:
        raise Unparsed("the DEF holds no spare cells (spare_g<N>_*)")

    # Supply
    wildcards = {}
    for number, head, rest in sections["SPECIALNETS"]:
        net, found = connections(number, head)
        if "USE POWER" not in rest:
            continue
        for inst, pin in found:
            if inst == "*":
                wildcards[pin] = net
            elif inst in spares:
                spares[inst]["domain"] = net
    for cell in spares.values():
        if cell["domain"] is None:
            pins = macros[cell["master"]]["pins"]
            cell["domain"] = next((wildcards[pin] for pin, (_, use) in pins.items()
                                   if use == "POWER" and pin in wildcards), "none")

    # Tie nets of the inputs, and the one net that a tie cell drives
    for number, head, rest in sections["NETS"]:
        net, found = connections(number, head)
        for inst, pin in found:
            if inst in spares:
                direction = macros[spares[inst]["master"]]["pins"].get(pin, ("INPUT",))[0]
                if (direction == "OUTPUT") == (spares[inst]["kind"] in ("tiehi", "tielo")):
                    spares[inst]["nets"].add(net)
    return spares


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


def report(path, design, spares):
    order = sorted(spares, key=lambda name: (spares[name]["group"], KIND_ORDER.index(spares[name]["kind"])
                                             if spares[name]["kind"] in KIND_ORDER else len(KIND_ORDER),
                                             spares[name]["kind"], spares[name]["index"]))
    groups = {}
    for name in order:
        groups.setdefault(spares[name]["group"], []).append(spares[name])
    lines = [f"# Generated by scripts/spare_report.py from {path}",
             f"# {len(spares)} spare and tie cells of {design} in {len(groups)} groups, coordinates in um", ""]

    rows = [("group", "instance", "cell", "kind", "domain", "x", "y", "orient", "tie_nets")]
    for name in order:
        cell = spares[name]
        rows.append((str(cell["group"]), name, cell["master"], cell["kind"], cell["domain"], f"{cell['x']:.3f}",
                     f"{cell['y']:.3f}", cell["orient"], ",".join(sorted(cell["nets"])) or "none"))
    lines += table(rows) + [""]

    rows = [("group", "cells", "domain", "centre_x", "centre_y", "box_x0", "box_y0", "box_x1", "box_y1")]
    for group, cells in groups.items():
        box = (min(cell["box"][0] for cell in cells), min(cell["box"][1] for cell in cells),
               max(cell["box"][2] for cell in cells), max(cell["box"][3] for cell in cells))
        domain = "+".join(sorted({cell["domain"] for cell in cells}))
        rows.append((str(group), str(len(cells)), domain, f"{(box[0] + box[2]) / 2:.3f}", f"{(box[1] + box[3]) / 2:.3f}")
                    + tuple(f"{value:.3f}" for value in box))
    lines += table(rows)
    return "\n".join(lines) + "\n"


def main():
    options = arguments()
    try:
        units, design, sections = read_def(options.def_file)
        text = report(options.def_file, design, spare_cells(units, sections, read_lefs(options.lef)))
    except (Unparsed, OSError, ValueError) as reason:
        print(f"spare_report: {options.def_file}: {reason}", file=sys.stderr)
        sys.exit(1)
    if options.output:
        with open(options.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


main()
