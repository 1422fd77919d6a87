#!/usr/bin/env python3
import argparse
import sys

from layout import CheckError, Def, area_of, is_physical_only, read_lef_sizes

HOLD_CELLS = ("HB1xp67", "HB2xp67", "HB3xp67", "HB4xp67")


def main():
    parser = argparse.ArgumentParser(description="SLVT share of cells and hold-buffer share of cell area in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="percent of standard cells")
    parser.add_argument("--max-hold", type=float, default=10.0, help="percent of standard-cell area, exclusive")
    args = parser.parse_args()
    try:
        design, sizes = Def(args.def_file), read_lef_sizes()
        cells = [master for master, *_ in design.components.values()
                 if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) and not is_physical_only(master)]
        if not cells:
            raise CheckError("no standard cells in the DEF")
        slvt = sum(master.endswith("_ASAP7_75t_SL") for master in cells)
        area = sum(area_of(master, sizes) for master in cells)
        hold = sum(area_of(master, sizes) for master in cells if master.startswith(HOLD_CELLS))
    except (CheckError, OSError) as error:
        print(f"FAIL cell mix: {error}")
        return 1
    slvt_share = 100 * slvt / len(cells)
    hold_share = 100 * hold / area
    failed = 0
    for name, share, limit, met in (("SLVT cells", slvt_share, f"at most {args.max_slvt:g}%", slvt_share <= args.max_slvt),
                                    ("hold buffer area", hold_share, f"under {args.max_hold:g}%", hold_share < args.max_hold)):
        print(f"{'PASS' if met else 'FAIL'} {name} {share:.1f}% ({limit}) of {len(cells)} cells, {area:.0f} um2")
        failed += not met
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
