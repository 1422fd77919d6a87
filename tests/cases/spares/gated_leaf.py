#!/usr/bin/env python3
"""Writes a copy of a DEF in which the first spare flop's clock pin moves onto the output of a clock gate."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
nets_start = text.index("\nNETS ")
head, nets = text[:nets_start], text[nets_start:]
flop = re.search(r"\( (spare_\w+_flop_\d+) CLK \)", nets)
if not flop:
    sys.exit(f"no spare flop in {source}")
gate = re.search(r"^\s*- (\S+) ICG\w+ ", head, re.M)
if not gate:
    sys.exit(f"no clock gate in {source}")
pin = f"( {gate.group(1)} GCLK )"
if pin not in nets:
    sys.exit(f"the clock gate {gate.group(1)} drives no net")
nets = nets.replace(f" {flop.group(0)}", "", 1)
nets = nets.replace(pin, f"{pin} {flop.group(0)}", 1)
open(target, "w").write(head + nets)
print(f"{flop.group(1)} moved behind {gate.group(1)}")
