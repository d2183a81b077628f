"""Give the ECO netlist's registers the base's names where synthesis merged them under another.

Synthesis merges registers with the same input (u_xform's tag_index[1],
chan_addr and ffc_addr, say) and keeps one name, which can differ between
the base and the patched RTL. A register of the ECO's dump that the base
lacks, with the same cell and the same net on every pin as a base register
that the ECO's dump lacks, is that register, so it takes the base's name.
The dump is rewritten in place.
"""

import collections
import re
import sys

REGISTER = re.compile(r"\$_(S?DFF|DFFE|SDFFE|SDFFCE|DLATCH)")


def read(path):
    lines = open(path).read().splitlines()
    instances = {}
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "inst":
            instances[fields[1]] = (index, fields[2], tuple(sorted(fields[5:])))
    return lines, instances


def main():
    base_path, eco_path = sys.argv[1:3]
    _, base = read(base_path)
    lines, eco = read(eco_path)

    by_connection = collections.defaultdict(list)
    for name, (_, master, pins) in base.items():
        if REGISTER.search(name) and name not in eco:
            by_connection[(master, pins)].append(name)

    renamed = 0
    for name, (index, master, pins) in sorted(eco.items()):
        if not REGISTER.search(name) or name in base:
            continue
        matches = by_connection.get((master, pins), [])
        if len(matches) != 1:
            continue
        fields = lines[index].split(" ")
        fields[1] = matches[0]
        lines[index] = " ".join(fields)
        print(f"match_names: {name} is {matches[0]}")
        renamed += 1

    open(eco_path, "w").write("\n".join(lines) + "\n")
    print(f"match_names: {renamed} registers of the ECO's netlist take the base's names")


if __name__ == "__main__":
    main()
