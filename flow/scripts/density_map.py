#!/usr/bin/env python3
import argparse
import sys


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--halo", type=float, default=1.08, help="macro halo in um")
    args = parser.parse_args()

    core = None
    keepouts = []
    cells = []
    try:
        lines = open(args.boxes).read().splitlines()
    except OSError as error:
        sys.exit(f"density_map: cannot read {args.boxes}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        try:
            kind, box = fields[0], [float(value) for value in fields[1:5]]
        except (IndexError, ValueError):
            sys.exit(f"density_map: cannot parse line {number}: {line}")
        if kind == "core":
            core = box
        elif kind == "macro":
            keepouts.append([box[0] - args.halo, box[1] - args.halo, box[2] + args.halo, box[3] + args.halo])
        elif kind == "blockage":
            keepouts.append(box)
        elif kind not in ("die", "pin", "strap"):
            cells.append(box)
    if core is None or not cells:
        sys.exit("density_map: no core or no cells in the box file")

    # BINS
    columns = int((core[2] - core[0]) // args.bin)
    rows = int((core[3] - core[1]) // args.bin)
    used = [[0.0] * columns for _ in range(rows)]
    free = [[0.0] * columns for _ in range(rows)]
    for row in range(rows):
        for column in range(columns):
            bin_box = [core[0] + column * args.bin, core[1] + row * args.bin,
                       core[0] + (column + 1) * args.bin, core[1] + (row + 1) * args.bin]
            blocked = sum(overlap(bin_box, keepout) for keepout in keepouts)
            free[row][column] = max(args.bin * args.bin - blocked, 0.0)
    for cell in cells:
        column = int((0.5 * (cell[0] + cell[2]) - core[0]) // args.bin)
        row = int((0.5 * (cell[1] + cell[3]) - core[1]) // args.bin)
        if 0 <= row < rows and 0 <= column < columns:
            used[row][column] += (cell[2] - cell[0]) * (cell[3] - cell[1])

    # MAP
    # One character a bin, north row first: tenths of the free area used,
    # '#' at 95% or more, '.' where the bin has less than a quarter free.
    densities = []
    print(f"placement density, {args.bin:g} um bins, free row area after macro halos and blockages")
    for row in reversed(range(rows)):
        text = ""
        for column in range(columns):
            if free[row][column] < 0.25 * args.bin * args.bin:
                text += "."
                continue
            density = used[row][column] / free[row][column]
            densities.append(density)
            text += "#" if density >= 0.95 else str(min(int(density * 10), 9))
        print(text)
    densities.sort()
    print(f"bins {len(densities)}, mean {sum(densities) / len(densities):.1%}, "
          f"90th percentile {densities[int(0.9 * (len(densities) - 1))]:.1%}, highest {densities[-1]:.1%}, "
          f"at 80% or more {sum(1 for value in densities if value >= 0.8)}")


if __name__ == "__main__":
    main()
