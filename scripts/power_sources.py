#!/usr/bin/env python3
import pathlib
import sys
import tomllib

if len(sys.argv) != 2:
    sys.exit("usage: power_sources.py CONFIG.toml")

config = tomllib.loads(pathlib.Path(sys.argv[1]).read_text())
limits = dict(config.get("limits", {}))
if "include" in config:
    included = tomllib.loads(pathlib.Path(config["include"]).read_text())
    limits.update(included.get("limits", {}))
if "ir_drop_pct" not in limits:
    sys.exit(f"no ir_drop_pct under [limits] in {sys.argv[1]} or its include")
print("limit", limits["ir_drop_pct"])

sources = config.get("power", {}).get("sources", {})
if not sources:
    sys.exit(f"no [power] sources in {sys.argv[1]}")
for net, points in sources.items():
    for layer, x, y in points:
        print("source", net, layer, x, y)
