import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


class CheckError(Exception):
    pass


def read_lef(paths=None):
    """{macro: (width, height)} and {macro: {pin: direction}} from the kit's LEF files."""
    if paths is None:
        paths = sorted((PLATFORM / "lef").glob("*.lef"))
    sizes, directions = {}, {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
                directions[macro] = {}
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro and pin and words[:1] == ["DIRECTION"]:
                directions[macro][pin] = words[1]
    if not sizes:
        raise CheckError("no LEF sizes read")
    return sizes, directions


def read_lef_sizes(paths=None):
    return read_lef(paths)[0]


def _statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise CheckError(f"the DEF has no {section} section")
    return [" ".join(part.split()) for part in match.group(1).split(";") if part.strip()]


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not units or not die:
            raise CheckError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        self.components = {}
        for statement in _statements(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if not match:
                raise CheckError(f"unplaced or unread component: {statement[:80]}")
            name, master, x, y, orientation = match.groups()
            self.components[unescape(name)] = (master, int(x) / self.dbu, int(y) / self.dbu, orientation)
        self.pins = {}
        for statement in _statements(text, "PINS"):
            name = unescape(statement.split()[1])
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
                continue
            if not layer or not place:
                raise CheckError(f"pin {name} is not placed")
            self.pins[name] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.blockages = []
        blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
        for match in re.finditer(r"PLACEMENT (\+ SOFT )?.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                 blockages.group(1) if blockages else ""):
            box = tuple(int(value) / self.dbu for value in match.groups()[1:])
            self.blockages.append((bool(match.group(1)), box))
        self.nets = {}
        for statement in _statements(text, "NETS"):
            name = unescape(statement.split()[1])
            self.nets[name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]

    @property
    def core(self):
        if not self.rows:
            raise CheckError("the DEF has no rows")
        row_height = 0.27
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + row_height)


def unescape(name):
    return name.replace("\\", "")


def is_physical_only(master):
    return master.startswith(PHYSICAL_ONLY)


def area_of(master, sizes):
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    return width * height
