#!/usr/bin/env python3
# Run as: python3 scripts/check_view_corners.py --cell NAME --views SLOW.lib TYPICAL.lib FAST.lib
# Exit 1 is a failed check, and exit 2 a set of views that could not be judged.

import argparse
import re
import sys


class CannotRun(Exception):
    pass


OUTPUT_ARCS = {"rising_edge", "falling_edge"}
TREE_ARCS = {"min_clock_tree_path", "max_clock_tree_path"}
DELAY_TABLES = {"cell_rise", "cell_fall"}


def arguments():
    parser = argparse.ArgumentParser(description="Hold a block's timing views of three corners to their order.")
    parser.add_argument("--cell", required=True, help="the block's cell name in every view")
    parser.add_argument("--views", nargs=3, required=True, metavar="LIB", help="the views at SS, TT and FF, in that order")
    parser.add_argument("--corners", nargs=3, default=["SS", "TT", "FF"], metavar="NAME", help="names of the three corners")
    return parser.parse_args()


# LIBERTY READER
# A view is parsed into nested groups, each a (name, arguments, attributes, children) tuple. Only the
# syntax that the timer writes is taken: groups, simple attributes and complex attributes.
TOKEN = re.compile(r'\s*(?:(?P<string>"[^"]*")|(?P<open>\{)|(?P<close>\})|(?P<word>[^\s(){};:,"]+)'
                   r'|(?P<args>\((?:[^()"]|"[^"]*")*\))|(?P<colon>:)|(?P<semicolon>;))')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    while True:
        match = TOKEN.match(text, position)
        if match is None:
            rest = text[position:].strip()
            if rest:
                line = text.count("\n", 0, position) + 1
                raise CannotRun(f"unparsed text at line {line}: {rest[:40]!r}")
            return
        position = match.end()
        kind = match.lastgroup
        yield kind, match.group(kind)


def split_arguments(text):
    inner = text[1:-1]
    return [part.strip().strip('"') for part in re.findall(r'"[^"]*"|[^,]+', inner) if part.strip()]


def parse(text):
    stream = list(tokens(text))
    root = ("root", [], {}, [])
    stack = [root]
    index = 0
    while index < len(stream):
        kind, value = stream[index]
        if kind == "close":
            if len(stack) == 1:
                raise CannotRun("unbalanced braces")
            stack.pop()
            index += 1
            if index < len(stream) and stream[index][0] == "semicolon":
                index += 1
            continue
        if kind != "word":
            raise CannotRun(f"unexpected {value!r}")
        name = value
        following = stream[index + 1][0] if index + 1 < len(stream) else None
        if following == "colon":
            parts = []
            index += 2
            while index < len(stream) and stream[index][0] not in ("semicolon", "close"):
                parts.append(stream[index][1].strip('"'))
                index += 1
            if index < len(stream) and stream[index][0] == "semicolon":
                index += 1
            stack[-1][2][name] = " ".join(parts)
        elif following == "args":
            args = split_arguments(stream[index + 1][1])
            index += 2
            if index < len(stream) and stream[index][0] == "open":
                group = (name, args, {}, [])
                stack[-1][3].append(group)
                stack.append(group)
                index += 1
            else:
                if index < len(stream) and stream[index][0] == "semicolon":
                    index += 1
                stack[-1][2].setdefault(name, args)
        else:
            raise CannotRun(f"attribute {name} has no value")
    if len(stack) != 1:
        raise CannotRun("unclosed group")
    return root


def first_value(table):
    values = table[2].get("values")
    if not values:
        raise CannotRun(f"table {table[0]} has no values")
    return float(values[0].split(",")[0])


# DELAYS BY PIN
# For each pin, the fastest and the slowest delay at zero slew and load over its arcs of one kind.
def delays(path, cell_name):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CannotRun(f"{path} does not open: {error.strerror}")
    root = parse(text)
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path} holds {len(libraries)} libraries")
    cells = [group for group in libraries[0][3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise CannotRun(f"{path} holds {len(cells)} cells named {cell_name}")

    # Bus bits are pins inside the bus group.
    pins = []
    for group in cells[0][3]:
        if group[0] == "pin":
            pins.append(group)
        elif group[0] == "bus":
            pins.extend(child for child in group[3] if child[0] == "pin")

    found = {}
    for pin in pins:
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            if kind in OUTPUT_ARCS:
                label = "clock to output"
            elif kind in TREE_ARCS:
                label = kind.replace("_", " ")
            else:
                continue
            for table in timing[3]:
                if table[0] in DELAY_TABLES:
                    value = first_value(table)
                    low, high = found.get((pin[1][0], label), (value, value))
                    found[(pin[1][0], label)] = (min(low, value), max(high, value))
    if not any(label == "clock to output" for _, label in found):
        raise CannotRun(f"{path} has no clock-to-output arc")
    if not any(label != "clock to output" for _, label in found):
        raise CannotRun(f"{path} has no clock tree path")
    return found


# VERDICT
def main():
    options = arguments()
    try:
        views = [delays(path, options.cell) for path in options.views]
    except CannotRun as error:
        print(f"ERROR cannot run: {error}")
        return 2

    faults = []
    keys = set(views[0])
    for corner, view in zip(options.corners[1:], views[1:]):
        for key in sorted(keys ^ set(view)):
            faults.append(f"{key[0]} {key[1]} is in one view only ({options.corners[0]} or {corner})")
    shared = sorted(keys.intersection(*map(set, views[1:])))
    for pin, label in shared:
        for bound, name in ((0, "fastest"), (1, "slowest")):
            figures = [view[(pin, label)][bound] for view in views]
            for slower, faster, slow_corner, fast_corner in zip(figures, figures[1:], options.corners, options.corners[1:]):
                if not faster < slower:
                    faults.append(f"{pin} {label}, {name}: {fast_corner} {faster:g} ps is not below {slow_corner} {slower:g} ps")

    if faults:
        shown = "; ".join(faults[:5])
        if len(faults) > 5:
            shown += f" and {len(faults) - 5} more"
        print(f"FAIL {options.cell} corners: {shown}")
        return 1

    outputs = sum(1 for _, label in shared if label == "clock to output")
    summary = []
    for corner, view in zip(options.corners, views):
        output_delays = [view[key] for key in shared if key[1] == "clock to output"]
        tree = [view[key] for key in shared if key[1] != "clock to output"]
        summary.append(f"{corner} clock to output {min(low for low, _ in output_delays):g} to "
                       f"{max(high for _, high in output_delays):g} ps, clock tree {min(low for low, _ in tree):g} to "
                       f"{max(high for _, high in tree):g} ps")
    print(f"PASS {options.cell} corners: {outputs} outputs and {len(shared) - outputs} clock tree paths faster at each "
          f"faster corner; " + "; ".join(summary))
    return 0


if __name__ == "__main__":
    sys.exit(main())
