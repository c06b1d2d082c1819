"""Spare group sites for one level, from its logic cells and free sites."""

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


# A site is the centre of a group in a run of free sites that holds it whole, on
# a step along the run. Each site keeps its row and its span, so that sites
# that overlap a chosen one can be dropped.
# A site in a run shorter than the group but as wide as its widest cell takes
# the group in pieces on the nearest runs, and counts as a whole site only
# after every whole site is used up (column 5).
def read_sites(path, width, least, row_height, step):
    sites = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"spare plan: {path}:{number}: cannot parse '{line.rstrip()}'")
            y, x1, x2 = map(float, fields)
            span = min(width, x2 - x1)
            if span < least:
                continue
            for left in np.arange(x1, x2 - span + 1e-6, step):
                sites.append((left + span / 2, y + row_height / 2, y, left, left + span, span >= width,
                              x2 - x1 >= 2 * width))
    if not sites:
        sys.exit(f"spare plan: {path} has no run of free sites {width:.3f} um wide")
    return np.array(sites)


def distances(points, centre):
    return np.abs(points[:, 0] - centre[0]) + np.abs(points[:, 1] - centre[1])


def nearest(points, centres):
    best = np.full(len(points), np.inf)
    for centre in centres:
        best = np.minimum(best, distances(points, centre))
    return best


class Sites:
    def __init__(self, sites):
        self.sites = sites
        self.free = np.ones(len(sites), bool)
        self.chosen = []
        self.whole = []

    def take(self, index):
        row, left, right = self.sites[index, 2:5]
        self.whole.append(bool(self.sites[index, 5]))
        self.free &= ~((self.sites[:, 2] == row) & (self.sites[:, 3] < right) & (self.sites[:, 4] > left))
        self.chosen.append(tuple(self.sites[index, :2]))

    # Sites in runs of twice the group's width come first, then whole sites,
    # then the rest: a long run has fewer wires over it for the ties to push
    # aside.
    def kind(self, kind):
        return self.free & (self.sites[:, kind] == 1 if kind else True)

    def nearest(self, x, y, whole_within):
        for kind in (6, 5, 0):
            open_ = np.where(self.kind(kind))[0]
            if len(open_) == 0:
                continue
            gaps = distances(self.sites[open_, :2], (x, y))
            if not kind or gaps.min() <= whole_within:
                return open_[int(gaps.argmin())]
        sys.exit("spare plan: no free site left")

    def greedy(self, points, weights, reach, limit):
        """Adds groups, each at the free site that brings the most weight within reach, long runs first."""
        for kind in (6, 5, 0):
            self.greedy_over(points, weights, reach, limit, kind)

    def greedy_over(self, points, weights, reach, limit, kind):
        spots, inverse = np.unique(np.round(points), axis=0, return_inverse=True)
        weights = np.bincount(inverse.ravel(), weights=weights)
        open_ = nearest(spots, self.chosen) > reach
        while open_.any() and len(self.chosen) < limit:
            rest = spots[open_]
            rest_weights = weights[open_]
            candidates = np.where(self.kind(kind))[0]
            best, best_weight = None, 0.0
            for first in range(0, len(candidates), 256):
                block = candidates[first:first + 256]
                centres = self.sites[block, :2]
                near = (np.abs(centres[:, None, 0] - rest[None, :, 0])
                        + np.abs(centres[:, None, 1] - rest[None, :, 1])) <= reach
                covered = near @ rest_weights
                index = int(covered.argmax())
                if covered[index] > best_weight:
                    best, best_weight = block[index], covered[index]
            if best is None:
                break
            self.take(best)
            open_ &= distances(spots, self.sites[best, :2]) > reach


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["tile", "top"], required=True)
    parser.add_argument("--core", type=float, nargs=4, required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--free", required=True)
    parser.add_argument("--group-cells", type=int, required=True)
    parser.add_argument("--group-width", type=float, required=True)
    parser.add_argument("--cell-width", type=float, required=True, help="the group's widest cell")
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--pitch", type=float, default=18.0)
    parser.add_argument("--snap", type=float, default=0.5, help="how far a grid point may move to a whole site, in pitches")
    parser.add_argument("--share", type=float, nargs=2, default=(0.01, 0.03))
    parser.add_argument("--step", type=float, default=1.08)
    args = parser.parse_args()

    names, points, supplies, roles, areas = read_logic(args.logic)
    sites = Sites(read_sites(args.free, args.group_width, args.cell_width, args.row_height, args.step))
    own = len(points)
    most = math.floor(args.share[1] * own / args.group_cells)
    least = math.ceil(args.share[0] * own / args.group_cells)
    reach = args.radius - args.margin
    if len(set(supplies)) != 1:
        sys.exit(f"spare plan: logic on several supplies ({', '.join(sorted(set(supplies)))}), which the planner does not split")

    # TILE: GRID AND LOGIC AREAS
    # Each grid point and each port area takes the nearest free site.
    if args.level == "tile":
        x1, y1, x2, y2 = args.core
        columns = math.ceil((x2 - x1) / args.pitch)
        rows = math.ceil((y2 - y1) / args.pitch)
        for row in range(rows):
            for column in range(columns):
                sites.take(sites.nearest(x1 + (column + 0.5) * (x2 - x1) / columns,
                                         y1 + (row + 0.5) * (y2 - y1) / rows, args.pitch * args.snap))
        grid = len(sites.chosen)
        for area in sorted(set(areas) - {"-"}):
            sites.take(sites.nearest(*points[areas == area].mean(axis=0), args.pitch * args.snap))
        extra = len(sites.chosen) - grid
        sites.greedy(points, np.ones(own), reach, most)
        print(f"spare plan: {grid} groups on a {columns} x {rows} grid, {extra} beside the port logic and selectors, "
              f"{len(sites.chosen) - grid - extra} more for reach")

    # TOP: BUDGET
    # The groups allowed by the share's upper bound go first where the top's
    # registers and gates are, and the rest where its buffers are.
    else:
        sites.greedy(points, np.where(roles == "logic", 1000.0, 1.0), reach, most)
        print(f"spare plan: {len(sites.chosen)} groups within the budget of {most}")

    if len(sites.chosen) < least:
        sites.greedy(points, np.ones(own), reach / 2, least)

    centres = sites.chosen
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
        f"beyond_reach {int(far.sum())} ({int((far & (roles == 'logic')).sum())} logic, "
        f"{int((far & (roles == 'buffer')).sum())} buffers)",
        f"worst {names[worst]} {distance[worst]:.1f} um",
        f"whole_sites {sum(sites.whole)}",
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
