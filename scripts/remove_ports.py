#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

if not args.netlist.is_file():
    sys.exit(f"remove_ports: no netlist {args.netlist}")
text = args.netlist.read_text()

# PORT LIST
header_end = text.index(");")
header = text[:header_end]
body = text[header_end:]
opening = header.index("(")
names = [name.strip() for name in header[opening + 1:].split(",")]
kept = [name for name in names if name not in args.port]
missing = [port for port in args.port if port not in names]
if missing:
    sys.exit(f"remove_ports: {', '.join(missing)} not in the port list")
header = header[:opening + 1] + ",\n    ".join(kept)

# DECLARATIONS AND DRIVERS
# A port driven by a cell, such as a port buffer, becomes an internal wire that nothing reads.
for port in args.port:
    name = re.escape(port)
    declaration = re.search(rf"^\s*output\s+(\[[^\]]*\]\s*)?{name}\s*;\n", body, flags=re.M)
    if not declaration:
        sys.exit(f"remove_ports: no output declaration of {port}")
    body = body[:declaration.start()] + body[declaration.end():]
    body, drivers = re.subn(rf"^\s*assign\s+{name}(\[\d+\])?\s*=.*;\n", "", body, flags=re.M)
    body, cells = re.subn(rf"(?<![\w\\$]){name}\b", f"removed_{port}", body)
    if cells:
        wire = f" wire {declaration.group(1) or ''}removed_{port};\n"
        first = body.index("\n", body.index(");")) + 1
        body = body[:first] + wire + body[first:]
    print(f"removed {port}: {drivers} assigns, {cells} cell pins left on an internal wire")

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(header + body)
