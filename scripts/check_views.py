#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

DESIGN = "uop_cache"

# Nominal voltage (V) and temperature (C) of the kit's cell libraries at each corner.
CORNERS = {"ss": (0.63, 100.0), "tt": (0.70, 25.0), "ff": (0.77, 0.0)}

OTHER_VIEWS = [f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}.v", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc"]


def nominal(text, name):
    match = re.search(rf"^\s*nom_{name}\s*:\s*([-+0-9.eE]+)\s*;", text, re.MULTILINE)
    return float(match.group(1)) if match else None


def check_liberty(path, corner):
    """Faults of one timing model: its cell, and a nominal voltage and temperature of another corner."""
    text = path.read_text(errors="replace")
    faults = []
    if not re.search(rf'^\s*cell\s*\(\s*"?{DESIGN}"?\s*\)', text, re.MULTILINE):
        faults.append(f"{path.name} has no cell {DESIGN}")
    voltage, temperature = nominal(text, "voltage"), nominal(text, "temperature")
    want_voltage, want_temperature = CORNERS[corner]
    if voltage is None or temperature is None:
        faults.append(f"{path.name} gives no nominal voltage or temperature")
    elif abs(voltage - want_voltage) > 0.005 or abs(temperature - want_temperature) > 0.5:
        faults.append(f"{path.name} is at {voltage:g} V {temperature:g} C, the wrong corner for "
                      f"{corner.upper()} ({want_voltage:g} V {want_temperature:g} C)")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of one revision: present, not empty, and "
                                     "each timing model at its named corner.")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--capture", action="store_true", help="the revision also has a capture mode")
    args = parser.parse_args()

    modes = [f"{DESIGN}_capture.sdc"] if args.capture else []
    names = OTHER_VIEWS + modes + [f"{DESIGN}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    faults = []
    for name in names:
        path = args.folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
    for corner in CORNERS:
        path = args.folder / f"{DESIGN}_{corner}.lib"
        if path.is_file() and path.stat().st_size:
            faults.extend(check_liberty(path, corner))

    for fault in faults:
        print(f"FAIL views {args.folder}: {fault}")
    if faults:
        return 1
    sizes = ", ".join(f"{name} {(args.folder / name).stat().st_size / 1e3:,.0f} kB" for name in names)
    print(f"PASS views {args.folder}: {len(names)} views, models at " +
          ", ".join(f"{corner.upper()} {CORNERS[corner][0]:g} V {CORNERS[corner][1]:g} C" for corner in CORNERS))
    print(sizes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
