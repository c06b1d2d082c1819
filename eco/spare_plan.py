"""Spare group centres for one level, from its logic cells and free sites."""

import argparse
import math
import os
import sys

# One thread, so that the plan repeats exactly and keeps to the run's share of the machine.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402


def read_logic(path):
    names, points, supplies, roles, areas = [], [], [], [], []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 6:
                sys.exit(f"spare plan: {path}:{number}: cannot parse '{line.rstrip()}'")
            names.append(fields[0])
            points.append((float(fields[1]), float(fields[2])))
            supplies.append(fields[3])
            roles.append(fields[4])
            areas.append(fields[5])
    if not points:
        sys.exit(f"spare plan: {path} lists no logic cell")
    return names, np.array(points), np.array(supplies), np.array(roles), np.array(areas)


def read_free(path, step):
    candidates = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"spare plan: {path}:{number}: cannot parse '{line.rstrip()}'")
            y, x1, x2 = map(float, fields)
            if x2 - x1 < 0.5:
                continue
            for x in np.arange(x1, x2, step):
                candidates.add((round(x / step) * step, round(y / step) * step))
    if not candidates:
        sys.exit(f"spare plan: {path} lists no free site")
    return np.array(sorted(candidates))


def distances(points, centre):
    return np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1])


def nearest(points, centres):
    best = np.full(len(points), np.inf)
    for centre in centres:
        best = np.minimum(best, distances(points, centre))
    return best


def greedy(points, weights, candidates, centres, reach, limit):
    """Adds centres from the candidates, each covering the most weight not yet within reach."""
    # Cells on the same 1 um spot count once, with their weights summed.
    spots, inverse = np.unique(np.round(points), axis=0, return_inverse=True)
    spot_weights = np.bincount(inverse.ravel(), weights=weights)
    points, weights = spots, spot_weights
    open_ = nearest(points, centres) > reach
    added = []
    while open_.any() and len(centres) + len(added) < limit:
        rest = points[open_]
        rest_weights = weights[open_]
        best, best_weight = None, 0.0
        for first in range(0, len(candidates), 256):
            block = candidates[first:first + 256]
            near = (np.abs(block[:, None, 0] - rest[None, :, 0]) + np.abs(block[:, None, 1] - rest[None, :, 1])) <= reach
            covered = near @ rest_weights
            index = int(covered.argmax())
            if covered[index] > best_weight:
                best, best_weight = block[index], covered[index]
        if best is None:
            break
        added.append(tuple(best))
        open_ &= distances(points, best) > reach
    return added


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--free", required=True)
    parser.add_argument("--group-cells", type=int, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--pitch", type=float, default=18.0)
    parser.add_argument("--share", type=float, nargs=2, default=(0.01, 0.03))
    parser.add_argument("--step", type=float, default=3.0)
    args = parser.parse_args()

    names, points, supplies, roles, areas = read_logic(args.logic)
    candidates = read_free(args.free, args.step)
    own = len(points)
    most = math.floor(args.share[1] * own / args.group_cells)
    least = math.ceil(args.share[0] * own / args.group_cells)
    reach = args.radius - args.margin
    if len(set(supplies)) != 1:
        sys.exit(f"spare plan: logic on several supplies ({', '.join(sorted(set(supplies)))}), which the planner does not split")

    # TILE: GRID AND LOGIC AREAS
    centres = []
    if args.level == "tile":
        x1, y1, x2, y2 = args.core
        columns = math.ceil((x2 - x1) / args.pitch)
        rows = math.ceil((y2 - y1) / args.pitch)
        for row in range(rows):
            for column in range(columns):
                centres.append((x1 + (column + 0.5) * (x2 - x1) / columns, y1 + (row + 0.5) * (y2 - y1) / rows))
        grid = len(centres)
        for area in sorted(set(areas) - {"-"}):
            chosen = points[areas == area]
            centres.append(tuple(chosen.mean(axis=0)))
        extra = len(centres) - grid
        weights = np.ones(own)
        centres += greedy(points, weights, candidates, centres, reach, most)
        print(f"spare plan: {grid} groups on a {columns} x {rows} grid, {extra} beside the port logic and selectors, "
              f"{len(centres) - grid - extra} more for reach")

    # TOP: BUDGET
    # The groups allowed by the share's upper bound go first where the top's
    # registers and gates are, and the rest where its buffers are.
    else:
        logic = roles == "logic"
        weights = np.where(logic, 1000.0, 1.0)
        centres = greedy(points, weights, candidates, [], reach, most)
        print(f"spare plan: {len(centres)} groups within the budget of {most}")

    if len(centres) < least:
        centres += greedy(points, np.ones(own), candidates, centres, reach / 2, least)

    distance = nearest(points, centres)
    far = distance > reach
    worst = int(distance.argmax())
    share = len(centres) * args.group_cells / own
    summary = [
        f"groups {len(centres)}",
        f"cells {len(centres) * args.group_cells}",
        f"own_instances {own}",
        f"share_pct {100 * share:.2f}",
        f"reach_um {reach:.1f}",
        f"beyond_reach {int(far.sum())} ({int((far & (roles == 'logic')).sum())} logic, {int((far & (roles == 'buffer')).sum())} buffers)",
        f"worst {names[worst]} {distance[worst]:.1f} um",
    ]
    for line in summary:
        print(f"spare plan: {line}")

    # Groups are numbered from the lower left, row by row of 20 um.
    order = sorted(centres, key=lambda centre: (round(centre[1] / 20), centre[0]))
    with open(args.output, "w") as file:
        file.write("# Written by eco/spare_plan.py\n")
        for line in summary:
            file.write(f"# {line}\n")
        for number, (x, y) in enumerate(order):
            file.write(f"{number} {x:.3f} {y:.3f}\n")
    if share > args.share[1] + 1e-9:
        sys.exit(f"spare plan: {len(centres)} groups are {100 * share:.2f}% of {own} instances, over the share")


if __name__ == "__main__":
    main()
