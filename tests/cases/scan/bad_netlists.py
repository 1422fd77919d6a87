#!/usr/bin/env python3
import pathlib
import re
import sys

netlist, listing, out = map(pathlib.Path, sys.argv[1:4])
text = netlist.read_text()
chains = {}
for line in listing.read_text().splitlines():
    words = line.split()
    if words[0] == "chain":
        current = chains.setdefault(int(words[1]), [])
    else:
        current.append(words[1])


def scan_input(text, name):
    match = re.search(rf"\\{re.escape(name)} \s*\((?:(?!\);).)*?\.SI\(([^)]*)\)", text, re.S)
    if not match:
        sys.exit(f"no SI pin of {name} in {netlist}")
    return match


def rewire(text, name, net):
    match = scan_input(text, name)
    return text[:match.start(1)] + net + text[match.end(1):]


out.mkdir(parents=True, exist_ok=True)

# BROKEN CHAIN
# The SI pin of the 100th flop of chain 5 is left open.
flop = chains[5][100]
(out / "broken_chain.v").write_text(rewire(text, flop, ""))
print(f"broken_chain.v: {flop} SI open")

# MISORDERED CHAIN
# Flops 40 and 41 of chain 12 change places: 39 feeds 41, 41 feeds 40 and 40 feeds 42.
first, second, after = chains[12][40], chains[12][41], chains[12][42]
into_first = scan_input(text, first).group(1)
into_second = scan_input(text, second).group(1)
into_after = scan_input(text, after).group(1)
swapped = rewire(text, second, into_first)
swapped = rewire(swapped, first, into_after)
swapped = rewire(swapped, after, into_second)
(out / "misordered_chain.v").write_text(swapped)
print(f"misordered_chain.v: {first} and {second} swapped")
