"""How many groups a full reach would take: a greedy cover and an integer program for a solver."""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logic", required=True, help="logic.txt of the spare step's work folder")
    parser.add_argument("--free", required=True, help="free.txt of the spare step's work folder")
    parser.add_argument("--radius", type=float, default=20.0)
    parser.add_argument("--step", type=float, default=3.0)
    parser.add_argument("--lp", help="write the cover as an integer program in LP format")
    args = parser.parse_args()

    # Cells on one 1 um spot count once, and a group may stand on any free
    # site of the step's grid.
    points = np.unique(np.round(np.loadtxt(args.logic, usecols=(1, 2))), axis=0)
    runs = np.loadtxt(args.free)
    if runs.ndim != 2 or runs.shape[1] != 3:
        sys.exit(f"spare reach: cannot read {args.free}")
    sites = set()
    for y, x1, x2 in runs:
        for x in np.arange(x1, x2, args.step):
            sites.add((round(x / args.step) * args.step, round(y / args.step) * args.step))
    sites = np.array(sorted(sites))
    near = [np.where(np.abs(sites[:, 0] - x) + np.abs(sites[:, 1] - y) <= args.radius)[0] for x, y in points]
    if any(len(found) == 0 for found in near):
        sys.exit("spare reach: a logic cell has no free site within reach")

    # GREEDY COVER
    open_ = np.ones(len(points), bool)
    groups = 0
    while open_.any():
        rest = points[open_]
        best, best_count = None, -1
        for first in range(0, len(sites), 512):
            block = sites[first:first + 512]
            count = ((np.abs(block[:, None, 0] - rest[None, :, 0]) + np.abs(block[:, None, 1] - rest[None, :, 1]))
                     <= args.radius).sum(axis=1)
            if count.max() > best_count:
                best, best_count = block[int(count.argmax())], count.max()
        open_ &= np.abs(points[:, 0] - best[0]) + np.abs(points[:, 1] - best[1]) > args.radius
        groups += 1
    print(f"spare reach: {len(points)} cell spots, {len(sites)} free sites, greedy cover {groups} groups")

    # INTEGER PROGRAM
    if args.lp:
        with open(args.lp, "w") as file:
            file.write("\\ Written by eco/spare_reach.py: fewest groups with every cell spot within reach\n")
            file.write("Minimize\n obj: " + " + ".join(f"x{j}" for j in range(len(sites))) + "\nSubject To\n")
            for index, found in enumerate(near):
                file.write(f" c{index}: " + " + ".join(f"x{j}" for j in found) + " >= 1\n")
            file.write("Binary\n" + "\n".join(f" x{j}" for j in range(len(sites))) + "\nEnd\n")
        print(f"spare reach: integer program in {args.lp}")


if __name__ == "__main__":
    main()
