#!/usr/bin/env python3
import argparse
import re
import sys

from layout import CheckError, is_physical_only, unescape

STANDARD_CELL = re.compile(r"^(?P<family>.+?)x(?P<drive>p?\d+f?)_ASAP7_75t_(?P<vt>R|L|SL)$")
COMPONENT = re.compile(r"^- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)$")
MACRO = re.compile(r"^fake(ram|regfile)")

# The hold cells are buffers, so a hold cell sized into a plain buffer or back is a resize.
FAMILIES = {"HB1": "BUF", "HB2": "BUF", "HB3": "BUF", "HB4": "BUF"}


def read_components(path):
    """Database units and {name: (master, x, y, orientation)} from a DEF, read line by line."""
    components = {}
    dbu, statement, inside, ended = None, "", False, False
    with open(path) as lines:
        for line in lines:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS "):
                    dbu = int(line.split()[3])
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement += " " + line.strip()
            if not statement.endswith(";"):
                continue
            text = " ".join(statement.split())[:-1].rstrip()
            statement = ""
            match = COMPONENT.match(text)
            if not match:
                raise CheckError(f"{path}: unplaced or unread component: {text[:80]}")
            name, master, _, x, y, orientation = match.groups()
            components[unescape(name)] = (master, int(x), int(y), orientation)
    if not ended or not dbu:
        raise CheckError(f"{path}: no UNITS line or no complete COMPONENTS section")
    return dbu, components


def function_of(master):
    """(function, drive, threshold) of a standard cell, or None for any other master."""
    match = STANDARD_CELL.match(master)
    if not match:
        return None
    family = match.group("family")
    return FAMILIES.get(family, family), match.group("drive"), match.group("vt")


def is_standard(master):
    return not MACRO.match(master) and not is_physical_only(master)


def compare(before, after):
    counts = {kind: [] for kind in ("added", "removed", "resized", "changed Vt", "changed function", "moved")}
    for name, (master, x, y, orientation) in after.items():
        if not is_standard(master):
            continue
        if name not in before:
            counts["added"].append(name)
            continue
        old_master, old_x, old_y, old_orientation = before[name]
        if master != old_master:
            old_cell, new_cell = function_of(old_master), function_of(master)
            if old_cell is None or new_cell is None or old_cell[0] != new_cell[0]:
                counts["changed function"].append(name)
            elif old_cell[1] != new_cell[1]:
                counts["resized"].append(name)
            else:
                counts["changed Vt"].append(name)
        if (x, y, orientation) != (old_x, old_y, old_orientation):
            counts["moved"].append(name)
    counts["removed"] = [name for name, (master, *_) in before.items() if is_standard(master) and name not in after]
    return counts


def main():
    parser = argparse.ArgumentParser(description="Cells that an ECO added, removed, resized, changed in Vt or moved, "
                                                 "against its allowance, and the macros' places.")
    parser.add_argument("before", help="routed DEF of the base revision")
    parser.add_argument("after", help="routed DEF after the ECO")
    parser.add_argument("--allowance", type=float, default=3.0,
                        help="percent of the base's standard cells that may be added or moved")
    parser.add_argument("--no-moves", action="store_true",
                        help="fail on any cell of the base that moved or was removed")
    parser.add_argument("--list", type=int, default=5, help="names shown for each kind")
    args = parser.parse_args()
    try:
        dbu, before = read_components(args.before)
        _, after = read_components(args.after)
    except (CheckError, OSError) as error:
        print(f"FAIL eco allowance: {error}")
        return 1

    base = sum(is_standard(master) for master, *_ in before.values())
    if base == 0:
        print(f"FAIL eco allowance: no standard cells in {args.before}")
        return 1
    counts = compare(before, after)

    # CELL CHANGES
    print(f"{'kind':<18}{'cells':>8}  examples")
    for kind, names in counts.items():
        print(f"{kind:<18}{len(names):>8}  {' '.join(sorted(names)[:args.list])}")
    failed = 0

    # ALLOWANCE
    limit = int(base * args.allowance / 100)
    used = len(counts["added"]) + len(counts["moved"])
    share = 100 * used / base
    verdict = "PASS" if used <= limit else "FAIL"
    print(f"{verdict} allowance: {len(counts['added'])} added and {len(counts['moved'])} moved, {used} cells "
          f"({share:.2f}%) against {limit} ({args.allowance:g}% of {base} standard cells)")
    failed += verdict == "FAIL"

    # Only sizes and thresholds may change in place.
    changed = counts["changed function"]
    if changed:
        print(f"FAIL function: {len(changed)} cells took a master of another function, such as {sorted(changed)[:5]}")
        failed += 1

    # A spare-cell ECO keeps every cell of the base in its place.
    if args.no_moves:
        fixed = counts["moved"] + counts["removed"]
        if fixed:
            print(f"FAIL places: {len(counts['moved'])} cells of the base moved and {len(counts['removed'])} were "
                  f"removed, such as {sorted(fixed)[:5]}")
            failed += 1
        else:
            print(f"PASS places: every one of {base} standard cells of the base keeps its place")

    # MACROS
    macros = {name: place for name, place in before.items() if MACRO.match(place[0])}
    faults = []
    for name, place in sorted(macros.items()):
        if name not in after:
            faults.append(f"{name} is missing")
        elif after[name] != place:
            master, x, y, orientation = after[name]
            faults.append(f"{name} is {master} at ({x / dbu:g}, {y / dbu:g}) {orientation}, was {place[0]} at "
                          f"({place[1] / dbu:g}, {place[2] / dbu:g}) {place[3]}")
    added_macros = [name for name, (master, *_) in after.items() if MACRO.match(master) and name not in macros]
    faults += [f"{name} is new" for name in added_macros]
    if not macros:
        faults.append(f"no macros in {args.before}")
    for fault in faults:
        print(f"FAIL macros: {fault}")
    if not faults:
        print(f"PASS macros: {len(macros)} of {len(macros)} keep their place and orientation")
    failed += bool(faults)

    print(f"ECO ALLOWANCE {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
