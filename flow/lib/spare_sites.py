#!/usr/bin/env python3
"""Spare group sites."""

import argparse
import sys


def read_cells(path):
    cells = []
    with open(path) as lines:
        for line in lines:
            x, y = line.split()
            cells.append((int(x), int(y)))
    return cells


def nearest(cells, x, y):
    return min(cells, key=lambda cell: abs(cell[0] - x) + abs(cell[1] - y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="x y of each logic cell, in database units")
    parser.add_argument("--width", type=int, required=True)
    parser.add_argument("--height", type=int, required=True)
    parser.add_argument("--pitch", type=int, required=True, help="grid pitch, in database units")
    parser.add_argument("--min-cells", type=int, default=20)
    parser.add_argument("--rounds", type=int, default=30)
    parser.add_argument("--reach", type=int, required=True, help="farthest a logic cell may lie from a site")
    args = parser.parse_args()

    cells = read_cells(args.cells)
    if not cells:
        sys.exit("spare_sites: no logic cells")

    # seed a site in every grid square that holds logic
    columns = -(-args.width // args.pitch)
    rows = -(-args.height // args.pitch)
    square_x = args.width / columns
    square_y = args.height / rows
    squares = {}
    for cell in cells:
        key = (min(int(cell[0] // square_x), columns - 1), min(int(cell[1] // square_y), rows - 1))
        squares.setdefault(key, []).append(cell)
    sites = []
    for (column, row), members in sorted(squares.items()):
        if len(members) < args.min_cells:
            continue
        sites.append(nearest(members, (column + 0.5) * square_x, (row + 0.5) * square_y))
    print(f"spare_sites: {len(cells)} logic cells, {len(sites)} seeded sites", file=sys.stderr)

    # move each site to the centre of the cells it serves
    # The centre that minimises the farthest Manhattan distance lies midway between the extremes of x + y
    # and of x - y. A site is then moved onto the logic cell nearest that centre, so that it stays in rows.
    # While a cell lies beyond the reach, a site is added on the farthest one and the sites move again.
    def distance(site, cell):
        return abs(site[0] - cell[0]) + abs(site[1] - cell[1])

    while True:
        for _ in range(args.rounds):
            served = [[] for _ in sites]
            for cell in cells:
                served[min(range(len(sites)), key=lambda index: distance(sites[index], cell))].append(cell)
            moved = []
            for site, members in zip(sites, served):
                if not members:
                    moved.append(site)
                    continue
                sums = [x + y for x, y in members]
                differences = [x - y for x, y in members]
                u = (min(sums) + max(sums)) / 2
                v = (min(differences) + max(differences)) / 2
                moved.append(nearest(cells, (u + v) / 2, (u - v) / 2))
            if moved == sites:
                break
            sites = moved
        farthest = max(cells, key=lambda cell: min(distance(site, cell) for site in sites))
        if min(distance(site, farthest) for site in sites) <= args.reach:
            break
        sites.append(farthest)
        print(f"spare_sites: site added at {farthest[0]} {farthest[1]}", file=sys.stderr)

    reach = max(min(abs(site[0] - cell[0]) + abs(site[1] - cell[1]) for site in sites) for cell in cells)
    print(f"spare_sites: {len(sites)} sites, farthest logic cell {reach} units from a site", file=sys.stderr)
    for x, y in sites:
        print(x, y)


if __name__ == "__main__":
    main()
