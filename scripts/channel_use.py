#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from layout import CheckError, Def, read_lef_sizes

# Track pitches of the kit, in DEF units of 1 nm, and the direction of each routing layer.
PITCH = {"M2": 39, "M3": 36, "M4": 48, "M5": 48, "M6": 64, "M7": 64}
HORIZONTAL = {"M2", "M4", "M6"}
SEGMENT = re.compile(r"(?:ROUTED|NEW) (M\d)(?: \d+)? \( (-?\d+) (-?\d+)[^)]*\) \( (\S+) (\S+)[^)]*\)")


def channel(design, sizes):
    """Box between the two data columns, from the lowest bank to the highest, in DEF units."""
    west, east = [], []
    for name, (master, x, y, _) in design.components.items():
        if re.match(r"u_data_way\d_half0\.", name):
            west.append((x, y, *sizes[master]))
        elif re.match(r"u_data_way\d_half1\.", name):
            east.append((x, y, *sizes[master]))
    if len(west) != 4 or len(east) != 4:
        raise CheckError(f"expected four banks in each column, found {len(west)} and {len(east)}")
    banks = west + east
    box = (max(x + width for x, _, width, _ in west), min(y for _, y, _, _ in banks),
           min(x for x, _, _, _ in east), max(y + height for _, y, _, height in banks))
    return tuple(round(value * design.dbu) for value in box)


def wire_in(text, box):
    """Signal wire length in the box on each layer, in DEF units. Supply straps are special nets and are left out."""
    left, bottom, right, top = box
    start, end = text.find("\nNETS "), text.find("\nEND NETS")
    if start < 0 or end < 0:
        raise CheckError("the DEF has no NETS section")
    length = Counter()
    for match in SEGMENT.finditer(text, start, end):
        layer, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0), int(y0)
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        low_x, high_x = max(min(x0, x1), left), min(max(x0, x1), right)
        low_y, high_y = max(min(y0, y1), bottom), min(max(y0, y1), top)
        if low_x <= high_x and low_y <= high_y:
            length[layer] += (high_x - low_x) + (high_y - low_y)
    return length


def main():
    parser = argparse.ArgumentParser(description="Signal wire in the data channel of a routed DEF against its tracks.")
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        design, sizes = Def(args.def_file), read_lef_sizes()
        box = channel(design, sizes)
        length = wire_in(Path(args.def_file).read_text(), box)
    except (CheckError, OSError) as error:
        print(f"FAIL channel use: {error}")
        return 1
    if not length:
        print("FAIL channel use: no routed wire in the data channel")
        return 1
    left, bottom, right, top = box
    print(f"data channel {(right - left) / 1000:.1f} x {(top - bottom) / 1000:.1f} um")
    print("layer  direction  wire (um)  tracks  track length (um)  use")
    for layer, pitch in PITCH.items():
        across, along = (top - bottom, right - left) if layer in HORIZONTAL else (right - left, top - bottom)
        tracks = across // pitch
        capacity = tracks * along
        print(f"{layer:6} {'H' if layer in HORIZONTAL else 'V':10} {length[layer] / 1000:9.0f} {tracks:7d} "
              f"{capacity / 1000:18.0f} {100 * length[layer] / capacity:4.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
