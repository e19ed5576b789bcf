#!/usr/bin/env python3
"""Count the logic cells within reach of each spare group of a placed or routed layout."""

import argparse
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CheckError, read_sizes  # noqa: E402
from check_physical import read_layout  # noqa: E402

GROUP = re.compile(r"spare_(\d+)_[a-z]+\d*$")
# Clock, hold and port buffers count as logic. Tie cells only hold inputs, so they do not.
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "TIEHI", "TIELO", "fakeram")
ROTATED = {"E", "W", "FE", "FW"}


def centre(component, sizes):
    if component["x"] is None:
        raise CheckError(f"{component['name']} is not placed")
    if component["master"] not in sizes:
        raise CheckError(f"no LEF size for {component['master']}")
    width, height = sizes[component["master"]]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def read_cells(path, sizes):
    """Logic cell centres and the box of every spare group."""
    design = read_layout(path)
    logic = []
    groups = {}
    members = {}
    for component in design["components"]:
        spare = GROUP.match(component["name"])
        if spare:
            members.setdefault(spare.group(1), []).append(component["name"])
            x, y = centre(component, sizes)
            width, height = sizes[component["master"]]
            west, south, east, north = groups.get(spare.group(1), (x, y, x, y))
            groups[spare.group(1)] = (min(west, x - width / 2), min(south, y - height / 2),
                                      max(east, x + width / 2), max(north, y + height / 2))
        elif not component["master"].startswith(NOT_LOGIC):
            logic.append(centre(component, sizes))
    if not logic:
        raise CheckError(f"{path}: no logic cells")
    return logic, groups, members


def count_within(logic, points, radius):
    # Cells are binned on a grid of the radius, so each point looks at nine bins.
    bins = {}
    for x, y in logic:
        bins.setdefault((int(x // radius), int(y // radius)), []).append((x, y))
    counts = []
    for px, py in points:
        column, row = int(px // radius), int(py // radius)
        count = 0
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for x, y in bins.get((column + dx, row + dy), ()):
                    if (x - px) ** 2 + (y - py) ** 2 <= radius ** 2:
                        count += 1
        counts.append(count)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cell and macro sizes")
    parser.add_argument("--groups", type=int, required=True, help="spare groups that the flow places")
    parser.add_argument("--used", help="table of the spares that a metal change uses (column 3)")
    parser.add_argument("--radius", type=float, default=20.0, help="reach of a group, um")
    # About half of a group's share of 75,000 cells, and below the 700 or so that a group
    # in a core corner reaches at the mean density of the logic.
    parser.add_argument("--min-cells", type=int, default=500,
                        help="fewest logic cells that a group must have within its reach")
    parser.add_argument("--share", type=float, default=0.25,
                        help="groups under this share of the mean count are listed")
    arguments = parser.parse_args()

    try:
        sizes = read_sizes(arguments.lef)
        logic, groups, members = read_cells(arguments.layout, sizes)
        used = set()
        if arguments.used:
            used = {line.split("\t")[2] for line in open(arguments.used).read().splitlines()[1:]}
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"SPARE REACH ERROR: {error}")
        return 2

    names = sorted(groups, key=int)
    points = [((groups[name][0] + groups[name][2]) / 2, (groups[name][1] + groups[name][3]) / 2) for name in names]
    counts = count_within(logic, points, arguments.radius)
    failures = []
    spares = {cell for cells in members.values() for cell in cells}
    for cell in sorted(used - spares):
        failures.append(f"{cell} is listed as a spare in use but is no spare of the layout")
    for name, (x, y), count in zip(names, points, counts):
        taken = sorted(cell for cell in members[name] if cell in used)
        note = f" used={len(taken)} ({' '.join(taken)})" if taken else ""
        print(f"spare_reach group {name} x={x:.2f} y={y:.2f} cells={count}{note}")
    if arguments.used:
        print(f"spares in use: {len(used)} in {sum(1 for name in names if set(members[name]) & used)} groups")

    if len(names) != arguments.groups:
        failures.append(f"{len(names)} spare groups in the layout, the flow places {arguments.groups}")
    if counts:
        mean = statistics.mean(counts)
        sparse = [name for name, count in zip(names, counts) if count < arguments.share * mean]
        area = math.pi * arguments.radius ** 2
        print(f"logic cells {len(logic)}, reach {arguments.radius:g} um ({area:.0f} um2)")
        print(f"cells within reach: min {min(counts)}, median {statistics.median(counts):g}, "
              f"mean {mean:.0f}, max {max(counts)}")
        print(f"groups under {arguments.share:g} of the mean: {len(sparse)} ({' '.join(sparse) or 'none'})")
        short = [f"{name} ({count})" for name, count in zip(names, counts) if count < arguments.min_cells]
        if short:
            failures.append(f"{len(short)} groups with fewer than {arguments.min_cells} logic cells "
                            f"within {arguments.radius:g} um: {' '.join(short)}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("SPARE REACH", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
