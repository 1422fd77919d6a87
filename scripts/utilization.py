#!/usr/bin/env python3
import argparse
import sys

from layout import CheckError, Def, area_of, read_lef_sizes

MACRO_PREFIXES = ("fakeram", "fakeregfile")


def utilization(design, sizes):
    cells = macros = 0.0
    for master, *_ in design.components.values():
        area = area_of(master, sizes)
        if master.startswith(MACRO_PREFIXES):
            macros += area
        elif not master.startswith(("FILLER", "DECAP")):
            cells += area
    left, bottom, right, top = design.core
    return cells, macros, (right - left) * (top - bottom)


def main():
    parser = argparse.ArgumentParser(description="Cells, taps and macros over the core area of a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--target", type=float, default=56.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="percent either way")
    args = parser.parse_args()
    try:
        cells, macros, core = utilization(Def(args.def_file), read_lef_sizes())
    except (CheckError, OSError) as error:
        print(f"FAIL utilization: {error}")
        return 1
    percent = 100 * (cells + macros) / core
    verdict = "PASS" if abs(percent - args.target) <= args.tolerance else "FAIL"
    print(f"{verdict} utilization {percent:.1f}% (target {args.target:g} +/- {args.tolerance:g}): "
          f"cells and taps {cells:.0f} um2, macros {macros:.0f} um2, core {core:.0f} um2")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
