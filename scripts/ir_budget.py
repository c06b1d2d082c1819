#!/usr/bin/env python3

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25

FAIL = 1
CANNOT_RUN = 2


class Missing(Exception):
    pass


def sign_off_drops(path, level, nets):
    """Return {net: (drop_pct, share_pct)} from the ir check of a sign-off report."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Missing(f"{level}: cannot read {path}: {error}")
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        raise Missing(f"{level}: {path} has no ir check")
    drops = {}
    for item in items:
        match = re.fullmatch(r"drop/(\S+)", str(item.get("name", "")))
        if not match:
            continue
        text = str(item.get("text", ""))
        figure = re.match(r"\s*([0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?) % \(at most ([0-9.]+)\)", text)
        if not figure:
            raise Missing(f"{level}: cannot read the drop of {match.group(1)} in {path}: {text!r}")
        drops[match.group(1)] = (float(figure.group(1)), float(figure.group(2)))
    absent = [net for net in nets if net not in drops]
    if absent:
        raise Missing(f"{level}: {path} has no drop for {', '.join(absent)}")
    return drops


def switched_off_drop(path):
    """Return (drop_pct, share_pct) from the switched-off report of the top's own script."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Missing(f"VDD with VDD_SW off: cannot read {path}: {error}")
    values = {}
    for line in lines:
        words = line.split()
        if len(words) == 2:
            values[words[0]] = words[1]
    if not any(re.fullmatch(r"(PASS|FAIL) VDD with VDD_SW off", line) for line in lines):
        raise Missing(f"VDD with VDD_SW off: {path} has no verdict line, so the run did not finish")
    try:
        return float(values["ir_drop_pct"]), float(values["limit_pct"])
    except (KeyError, ValueError):
        raise Missing(f"VDD with VDD_SW off: cannot read ir_drop_pct and limit_pct in {path}")


def main():
    parser = argparse.ArgumentParser(
        description=f"Add the tile's and the top's static IR drop of each rail and hold the sum at "
                    f"{LOAD_FACTOR} times full load to {LIMIT_PCT}%.")
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--switched-off", help="report of the top's IR script with VDD_SW off")
    arguments = parser.parse_args()

    # FIGURES
    # Tiles 4 to 7 are the same tile on VDD_SW, so the tile's VDD drop adds to
    # the top's VDD_SW drop. With VDD_SW off, tiles 0 to 3 still run at full load.
    rows = [
        ("VDD", ("tile", "VDD"), ("top", "VDD")),
        ("VDD_SW", ("tile", "VDD"), ("top", "VDD_SW")),
        ("VDD with VDD_SW off", ("tile", "VDD"), ("switched_off", "VDD")),
        ("VSS", ("tile", "VSS"), ("top", "VSS")),
    ]
    sources, problems = {}, []
    readers = {
        "tile": lambda: sign_off_drops(arguments.tile, "tile", ["VDD", "VSS"]),
        "top": lambda: sign_off_drops(arguments.top, "top", ["VDD", "VDD_SW", "VSS"]),
        "switched_off": lambda: {"VDD": switched_off_drop(arguments.switched_off)},
    }
    for name, reader in readers.items():
        if name == "switched_off" and not arguments.switched_off:
            problems.append("VDD with VDD_SW off: no report of the top's IR script given (--switched-off)")
            continue
        try:
            sources[name] = reader()
        except Missing as error:
            problems.append(str(error))

    # TABLE
    print(f"{'rail':<21} {'tile %':>7} {'top %':>7} {'sum %':>7} {f'x{LOAD_FACTOR:g} %':>8} "
          f"{'limit %':>8}  verdict")
    failed, over_share = [], []
    for rail, (tile_source, tile_net), (top_source, top_net) in rows:
        tile = sources.get(tile_source, {}).get(tile_net)
        top = sources.get(top_source, {}).get(top_net)
        if tile is None or top is None:
            cells = [f"{tile[0]:7.3f}" if tile else f"{'missing':>7}",
                     f"{top[0]:7.3f}" if top else f"{'missing':>7}"]
            print(f"{rail:<21} {cells[0]} {cells[1]} {'':>7} {'':>8} {LIMIT_PCT:8.2f}  cannot judge")
            continue
        total = tile[0] + top[0]
        scaled = LOAD_FACTOR * total
        verdict = "pass" if scaled <= LIMIT_PCT else "FAIL"
        if verdict == "FAIL":
            failed.append(rail)
        for level, (drop, share) in (("tile", tile), ("top", top)):
            if drop > share:
                over_share.append(f"{rail} at the {level}: {drop:.3f}% against its {share:g}%")
        print(f"{rail:<21} {tile[0]:7.3f} {top[0]:7.3f} {total:7.3f} {scaled:8.3f} {LIMIT_PCT:8.2f}  {verdict}")

    print()
    for line in over_share:
        print(f"over share: {line}")
    for line in problems:
        print(f"missing: {line}")
    if problems:
        print("IR BUDGET CANNOT JUDGE")
        return CANNOT_RUN
    if failed:
        print(f"IR BUDGET FAIL: {', '.join(failed)}")
        return FAIL
    print("IR BUDGET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
