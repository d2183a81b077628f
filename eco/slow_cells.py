#!/usr/bin/env python3
"""Cells whose output transition exceeds a bound at a light load.

Prints the names, one line, for the ECO logic's mapping to leave out. The
transition is read from the Liberty tables, interpolated at the given input
transition and load, and the worst arc of the cell counts.
"""

import argparse
import bisect
import re
import sys


def interpolate(index_1, index_2, values, x, y):
    def lower(axis, value):
        return max(0, min(len(axis) - 2, bisect.bisect(axis, value) - 1))

    a = lower(index_1, x)
    b = lower(index_2, y)
    tx = (x - index_1[a]) / (index_1[a + 1] - index_1[a])
    ty = (y - index_2[b]) / (index_2[b + 1] - index_2[b])
    return (values[a][b] * (1 - tx) * (1 - ty) + values[a + 1][b] * tx * (1 - ty)
            + values[a][b + 1] * (1 - tx) * ty + values[a + 1][b + 1] * tx * ty)


TABLE = re.compile(r'(?:rise|fall)_transition\s*\("?\w+"?\)\s*\{\s*index_1\("([^"]+)"\);\s*'
                   r'index_2\("([^"]+)"\);\s*values\((.*?)\);', re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--input-slew", type=float, required=True, help="ns")
    parser.add_argument("--load", type=float, required=True, help="pF")
    parser.add_argument("--limit", type=float, required=True, help="ns")
    arguments = parser.parse_args()

    text = open(arguments.liberty).read()
    cells = re.split(r'\n\s*cell\s*\("?', text)[1:]
    if not cells:
        sys.exit(f"slow_cells: no cells in {arguments.liberty}")
    slow = []
    tables = 0
    for cell in cells:
        name = re.match(r'\w+', cell).group(0)
        worst = 0.0
        for match in TABLE.finditer(cell):
            index_1 = [float(value) for value in match.group(1).split(",")]
            index_2 = [float(value) for value in match.group(2).split(",")]
            rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
            if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
                sys.exit(f"slow_cells: {name}: table of unexpected shape")
            tables += 1
            worst = max(worst, interpolate(index_1, index_2, rows, arguments.input_slew, arguments.load))
        if worst > arguments.limit:
            slow.append(name)
    if tables == 0:
        sys.exit("slow_cells: no transition tables read")
    print(" ".join(sorted(slow)))


if __name__ == "__main__":
    main()
