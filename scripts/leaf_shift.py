#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^ARRIVAL (\S+) (slow|fast) (\S+) (-?[\d.]+)$")


def read(path):
    arrivals = {}
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL leaf shift: {error}")
    for line in text.splitlines():
        match = LINE.match(line)
        if match:
            leaf, corner, sink, late = match.groups()
            arrivals[(leaf, corner, sink)] = float(late)
    if not arrivals:
        sys.exit(f"FAIL leaf shift: no arrivals in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description="The shift of each leaf's clock arrival between two layouts.")
    parser.add_argument("before", help="arrivals on the base layout")
    parser.add_argument("after", help="arrivals after the ECO")
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)

    shifts = {}
    for key, late in before.items():
        if key not in after:
            print(f"FAIL leaf shift: {key[2]} on {key[0]} is missing after the ECO")
            return 1
        shifts.setdefault((key[0], key[1]), []).append(after[key] - late)
    print(f"{'leaf net':<22} {'sinks':>5} {'SS shift ps':>16} {'FF shift ps':>16}")
    leaves = sorted({leaf for leaf, _ in shifts}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
    worst = {"slow": 0.0, "fast": 0.0}
    for leaf in leaves:
        cells = []
        for corner in ("slow", "fast"):
            values = shifts[(leaf, corner)]
            cells.append(f"{min(values):+6.1f} to {max(values):+6.1f}")
            worst[corner] = max(worst[corner], max(abs(value) for value in values))
        print(f"{leaf:<22} {len(shifts[(leaf, 'slow')]):>5} {cells[0]:>16} {cells[1]:>16}")
    print(f"LEAF SHIFT: {len(leaves)} leaves, largest shift {worst['slow']:.1f} ps at SS and {worst['fast']:.1f} ps at FF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
