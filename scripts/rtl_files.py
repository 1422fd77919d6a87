#!/usr/bin/env python3
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
design = root / (sys.argv[1] if len(sys.argv) > 1 else "design.json")
if len(sys.argv) > 1 and not design.exists():
    sys.exit(f"no design file {design}")
if design.exists():
    files = json.loads(design.read_text())["files"]
else:
    files = sorted(str(path.relative_to(root)) for path in (root / "rtl").glob("*.sv"))
if not files:
    sys.exit("no RTL files found")
print(" ".join(files))
