import argparse
import os
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

PIN_GROUPS = {
    "fill": ("fill_",), "miss": ("miss_",), "rename": ("rename_",), "redirect": ("redirect_",),
    "retire": ("retire_",), "apb": ("apb_", "pclk", "presetn"), "scan": ("scan_",), "clk": ("clk", "rst_n"),
}
PIN_COLOURS = {
    "fill": 0x1f77b4, "miss": 0x17becf, "rename": 0xd62728, "redirect": 0x2ca02c,
    "retire": 0x9467bd, "apb": 0xff7f0e, "scan": 0x8c564b, "clk": 0xe377c2,
}
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP")
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
TICK = 3.0          # um, pin marks outside the die
MARGIN = 14.0       # um, room for the pin labels


def lef_sizes():
    sizes = {}
    for path in sorted(LEF_DIR.glob("*.lef")):
        macro = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_placement(path):
    """Die, rows, placed components and signal pins of a DEF, in um. The nets that follow are not read."""
    die, rows, components, pins = None, [], [], {}
    scale, section, pin = 1000.0, None, None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[index]) / scale for index in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                rows.append((x / scale, y / scale, (x + count * step) / scale))
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                if section == "PINS":
                    break
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if not match:
                    raise SystemExit(f"unplaced component: {line.strip()}")
                components.append((words[1], words[2], int(match[1]) / scale, int(match[2]) / scale))
            elif section == "PINS" and words[0] == "-":
                pin = None if "SPECIAL" in words else words[1]
            elif section == "PINS" and pin and words[:2] in (["+", "PLACED"], ["+", "FIXED"]):
                pins[pin] = (int(words[3]) / scale, int(words[4]) / scale)
    if not die or not rows or not components or not pins:
        raise SystemExit(f"{path}: no die, rows, components or pins read")
    return die, rows, components, pins


def group_of(pin):
    for group, prefixes in PIN_GROUPS.items():
        if any(pin.startswith(prefix) if prefix.endswith("_") else pin == prefix for prefix in prefixes):
            return group
    return None


def label(text, x, y, size, vertical=False):
    shape = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    shape.size = size
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser(description="Draws the placement of a DEF: cell area, SRAMs and pin sides.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=480)
    args = parser.parse_args()

    sizes = lef_sizes()
    die, rows, components, pins = read_placement(args.def_file)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    styles = []

    def layer(fill, frame, solid=True, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, solid, width))
        return top.shapes(index)

    # ROWS AND CELLS
    row_shapes = layer(0xeeeeee, 0xeeeeee)
    cell_shapes = layer(0xb0b0b0, 0xb0b0b0)
    row_region = db.Region([db.DBox(left, y, right, y + 0.27).to_itype(layout.dbu) for left, y, right in rows])
    row_shapes.insert(row_region.merged())
    cells, macros = db.Region(), []
    for name, master, x, y in components:
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            macros.append((re.split(r"[./]", name)[0], db.DBox(x, y, x + width, y + height)))
        elif not master.startswith(PHYSICAL_ONLY):
            cells.insert(db.DBox(x, y, x + width, y + height).to_itype(layout.dbu))
    cell_shapes.insert(cells.merged())

    # SRAMS
    macro_shapes = layer(0xc6d7f0, 0x1f3f7f, width=2)
    text_shapes = layer(0x1f3f7f, 0x1f3f7f)
    for wrapper, box in macros:
        macro_shapes.insert(box)
        lines = wrapper.removeprefix("u_").replace("_half", " half").split()
        if box.width() > 20.0:
            for number, line in enumerate(lines):
                offset = (0.5 * (len(lines) - 1) - number) * 5.5
                text_shapes.insert(label(line, box.center().x, box.center().y + offset, 3.8))
        else:
            size = min(0.55 * box.width(), 0.8 * box.height() / len(lines[0]), 4.5)
            text_shapes.insert(label(lines[0], box.center().x, box.center().y, size, vertical=True))

    # DIE
    left, bottom, right, top_edge = die
    layer(0xffffff, 0x000000, solid=False).insert(db.DBox(left, bottom, right, top_edge))

    # PINS
    # Each pin is a mark outside its die edge, coloured by port group, and each group is named beside its span.
    placed = {group: [] for group in PIN_GROUPS}
    for name, (x, y) in pins.items():
        group = group_of(name)
        if group is None:
            raise SystemExit(f"pin {name} is in no group")
        placed[group].append((x, y))
    for group, points in placed.items():
        if not points:
            raise SystemExit(f"no pins of group {group}")
        colour = PIN_COLOURS[group]
        shapes = layer(colour, colour)
        marks = db.Region()
        for x, y in points:
            if x <= left + 1.0:
                mark = db.DBox(left - TICK, y - 0.5, left, y + 0.5)
            elif x >= right - 1.0:
                mark = db.DBox(right, y - 0.5, right + TICK, y + 0.5)
            elif y <= bottom + 1.0:
                mark = db.DBox(x - 0.5, bottom - TICK, x + 0.5, bottom)
            else:
                mark = db.DBox(x - 0.5, top_edge, x + 0.5, top_edge + TICK)
            marks.insert(mark.to_itype(layout.dbu))
        shapes.insert(marks.merged())
        xs, ys = [x for x, _ in points], [y for _, y in points]
        middle_x, middle_y = (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
        if group in ("redirect", "retire"):
            # The two south groups share one span, so their names stand side by side.
            middle_x = min(xs) + (max(xs) - min(xs)) * (0.3 if group == "redirect" else 0.7)
        if min(xs) <= left + 1.0:
            shapes.insert(label(group, left - TICK - 4.5, middle_y, 5.0, vertical=True))
        elif max(xs) >= right - 1.0:
            shapes.insert(label(group, right + TICK + 4.5, middle_y, 5.0, vertical=True))
        elif min(ys) <= bottom + 1.0:
            shapes.insert(label(group, middle_x, bottom - TICK - 4.5, 5.0))
        else:
            shapes.insert(label(group, middle_x, top_edge + TICK + 4.5, 5.0))

    # DRAWING
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("grid-show-ruler", "false"),
                       ("text-font", "2"), ("apply-text-trans", "true"), ("text-visible", "true")):
        view.set_config(key, value)
    for index, fill, frame, solid, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(index).layer}/0@1"
        properties.fill_color, properties.frame_color = fill, frame
        properties.dither_pattern = 0 if solid else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    box = db.DBox(left - MARGIN, bottom - MARGIN, right + MARGIN, top_edge + MARGIN)
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)
    print(f"wrote {args.png_file}: {args.width} x {height}, {len(macros)} SRAMs, {len(pins)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
