#!/usr/bin/env python3
import argparse
import re
import sys

from eco_allowance import read_components
from layout import CheckError

FLOP = re.compile(r"^(SDFH|SDFL|DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDFH")


def read_chains(path):
    """{flop: (chain, position)} and {chain: length} from the chain listing of the scan shift check."""
    places, lengths = {}, {}
    chain = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "chain":
                chain = int(words[1])
                lengths[chain] = int(words[2])
            elif len(words) == 2 and chain is not None and line.startswith(" "):
                places[words[1]] = (chain, int(words[0]))
            elif words:
                raise CheckError(f"{path}: line {number} unparsed: {line.strip()[:80]}")
    if not lengths:
        raise CheckError(f"{path}: no chains")
    return places, lengths


def main():
    parser = argparse.ArgumentParser(description="Flops that an ECO added: each a scan flop in a traced chain.")
    parser.add_argument("before", help="routed DEF of the base revision")
    parser.add_argument("after", help="routed DEF after the ECO")
    parser.add_argument("chains", help="chain listing of the scan shift check on the ECO's layout")
    parser.add_argument("--count", type=int, required=True, help="flops that the ECO adds")
    args = parser.parse_args()
    try:
        _, before = read_components(args.before)
        _, after = read_components(args.after)
        places, lengths = read_chains(args.chains)
    except (CheckError, OSError) as error:
        print(f"FAIL added flops: {error}")
        return 1

    added = sorted(name for name, (master, *_) in after.items() if FLOP.match(master) and name not in before)
    removed = sorted(name for name, (master, *_) in before.items() if FLOP.match(master) and name not in after)
    failed = 0

    # CHAINS
    print(f"{'flop':<48}{'master':<26}{'chain':>6}{'position':>10}{'length':>8}")
    for name in added:
        master = after[name][0]
        chain, position = places.get(name, (None, None))
        if chain is None:
            print(f"{name:<48}{master:<26}{'-':>6}{'-':>10}{'-':>8}")
        else:
            print(f"{name:<48}{master:<26}{chain:>6}{position:>10}{lengths[chain]:>8}")
        if not SCAN_FLOP.match(master):
            print(f"FAIL added flops: {name} is a {master}, which has no scan input")
            failed += 1
        elif chain is None:
            print(f"FAIL added flops: {name} is in no chain")
            failed += 1

    # COUNTS
    if len(added) != args.count:
        print(f"FAIL added flops: {len(added)} flops added, the ECO adds {args.count}")
        failed += 1
    if removed:
        print(f"FAIL added flops: {len(removed)} flops of the base are gone, such as {removed[:5]}")
        failed += 1

    print(f"ADDED FLOPS {'FAIL' if failed else 'PASS'}: {len(added)} added, {len(removed)} removed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
