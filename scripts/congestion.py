#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"(\w+)\s+(\d+)\s+(\d+)\s+(\d+\.\d+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")
RULE = re.compile(r"-{20,}")


class ParseError(Exception):
    pass


def last_report(text):
    """Layer rows and the total row of the last congestion table in a global route log."""
    lines = text.splitlines()
    starts = [number for number, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise ParseError("no congestion report in the log")
    number = starts[-1] + 1
    if number >= len(lines) or not lines[number].split()[:2] == ["Layer", "Resource"]:
        raise ParseError(f"line {number + 1}: expected the table header")
    if number + 1 >= len(lines) or not RULE.fullmatch(lines[number + 1].strip()):
        raise ParseError(f"line {number + 2}: expected a rule under the header")

    rows = []
    for number in range(number + 2, len(lines)):
        line = lines[number].strip()
        if RULE.fullmatch(line):
            break
        match = ROW.fullmatch(line)
        if not match:
            raise ParseError(f"unparsed line {number + 1}: {line!r}")
        rows.append(match.groups())
    else:
        raise ParseError("the table ends without its total")
    total = ROW.fullmatch(lines[number + 1].strip()) if number + 1 < len(lines) else None
    if not total or total.group(1) != "Total":
        raise ParseError(f"line {number + 2}: expected the total row")
    if not rows:
        raise ParseError("the table has no layers")
    return rows, total.groups()


def main():
    parser = argparse.ArgumentParser(description="Per-layer routing resource, demand and overflow from a global route log.")
    parser.add_argument("log_file")
    args = parser.parse_args()
    try:
        rows, total = last_report(Path(args.log_file).read_text())
    except (ParseError, OSError) as error:
        print(f"FAIL congestion: {args.log_file}: {error}")
        return 1

    # Resource, demand and overflow of the total row must be the sums of the layers, or a row was lost or misread.
    sums = [sum(int(row[column]) for row in rows) for column in (1, 2, 6)]
    stated = [int(total[column]) for column in (1, 2, 6)]
    if sums != stated:
        print(f"FAIL congestion: {args.log_file}: layers add up to {sums}, the total row gives {stated}")
        return 1

    print(f"{'layer':6} {'resource':>9} {'demand':>9} {'usage':>7} {'max H':>6} {'max V':>6} {'overflow':>9}")
    for layer, resource, demand, usage, horizontal, vertical, overflow in rows + [total]:
        print(f"{layer:6} {resource:>9} {demand:>9} {usage:>6}% {horizontal:>6} {vertical:>6} {overflow:>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
