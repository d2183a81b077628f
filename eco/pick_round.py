"""Pick the repair round whose result the ECO stage keeps.

Each log holds the FLW-0960 line that reads one round's result: the log of
round N + 1's plan pass reads round N's. The first given log reads round 1.
A round that meets setup and hold is preferred, then the fewest slew and
capacitance violators; if none meets both, the least negative slack wins. Prints the round's number.
"""

import re
import sys

LINE = re.compile(r"FLW-0960\] Routed repair, ECO round (\d+), before: setup (-?[0-9.]+) ns, "
                  r"hold (-?[0-9.]+) ns, (\d+) slew and (\d+) capacitance violators")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: pick_round.py LOG...")
    results = []
    for number, path in enumerate(sys.argv[1:], start=1):
        found = [LINE.search(line) for line in open(path)]
        found = [match for match in found if match]
        if len(found) != 1:
            sys.exit(f"pick_round: {path} has {len(found)} FLW-0960 lines, not one")
        match = found[0]
        if int(match.group(1)) != number + 1:
            sys.exit(f"pick_round: {path} reads round {int(match.group(1)) - 1}, not {number}")
        setup, hold = float(match.group(2)), float(match.group(3))
        slew, capacitance = int(match.group(4)), int(match.group(5))
        results.append((number, setup, hold, slew, capacitance))

    def key(result):
        _, setup, hold, slew, capacitance = result
        return (min(setup, 0.0) + min(hold, 0.0), -(slew + capacitance), setup)

    best = max(results, key=key)
    for number, setup, hold, slew, capacitance in results:
        mark = "kept" if number == best[0] else ""
        print(f"round {number}: setup {setup:.3f} ns, hold {hold:.3f} ns, {slew} slew and "
              f"{capacitance} capacitance violators {mark}".rstrip(), file=sys.stderr)
    print(best[0])


if __name__ == "__main__":
    main()
