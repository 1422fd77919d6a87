#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import klayout.db as db
import klayout.lay as lay

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
BLOCKED_BY_SRAM = ("M2", "M3", "M4")
# Use of the tracks from the router's reserve upwards, white to dark red, and overflow in black.
STEPS = ((0.30, 0xffffff), (0.40, 0xfff2b0), (0.50, 0xfed976), (0.60, 0xfd8d3c),
         (0.70, 0xe31a1c), (0.80, 0xb10026), (0.90, 0x67000d))
OVERFLOW = 0x000000


def read_usage(path):
    """{(x0, y0, x1, y1): {layer: (capacity, usage)}} and {wrapper: box} from the gcell dump."""
    gcells, macros = defaultdict(dict), {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            try:
                if words[0] == "gcell" and len(words) == 8 and words[1] in LAYERS:
                    gcells[tuple(float(value) for value in words[2:6])][words[1]] = (float(words[6]), float(words[7]))
                elif words[0] == "macro" and len(words) == 6:
                    macros[re.split(r"[./]", words[1])[0]] = db.DBox(*(float(value) for value in words[2:6]))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                sys.exit(f"FAIL congestion map: {path} line {number} unparsed: {line.strip()!r}")
    short = [box for box, layers in gcells.items() if len(layers) != len(LAYERS)]
    if not gcells or not macros or short:
        sys.exit(f"FAIL congestion map: {path}: {len(gcells)} gcells, {len(macros)} macros, {len(short)} gcells short of layers")
    return gcells, macros


def label(text, x, y, size, vertical=False):
    shape = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y)))
    shape.size = size
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    return shape


def main():
    parser = argparse.ArgumentParser(description="Draws the global route's track use per gcell, with the SRAMs outlined.")
    parser.add_argument("usage_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()
    gcells, macros = read_usage(args.usage_file)

    # USE PER GCELL
    # Tracks of all signal layers are summed, leaving out M2 to M4 over an SRAM, whose own blockage fills them.
    # A gcell with any layer over its capacity is drawn as overflow.
    bins = [db.Region() for _ in STEPS]
    overflow = db.Region()
    for box, layers in gcells.items():
        x0, y0, x1, y1 = box
        centre = db.DPoint((x0 + x1) / 2, (y0 + y1) / 2)
        over_sram = any(macro.contains(centre) for macro in macros.values())
        open_layers = [layer for layer in LAYERS if not (over_sram and layer in BLOCKED_BY_SRAM)]
        capacity = sum(layers[layer][0] for layer in open_layers)
        usage = sum(layers[layer][1] for layer in open_layers)
        shape = db.DBox(x0, y0, x1, y1).to_itype(0.001)
        if any(used > tracks for tracks, used in layers.values()):
            # A single gcell is about a pixel wide, so overflow is marked larger to be seen.
            overflow.insert(db.DBox(centre.x - 1.0, centre.y - 1.0, centre.x + 1.0, centre.y + 1.0).to_itype(0.001))
            continue
        use = usage / capacity if capacity else 1.0
        step = max(index for index, (low, _) in enumerate(STEPS) if use >= low or index == 0)
        bins[step].insert(shape)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    styles = []

    def layer(fill, frame, solid=True, width=1):
        index = layout.layer(len(styles) + 1, 0)
        styles.append((index, fill, frame, solid, width))
        return top.shapes(index)

    for region, (_, colour) in zip(bins, STEPS):
        layer(colour, colour).insert(region.merged())

    # SRAMS
    outlines = layer(0xffffff, 0x1f3f7f, solid=False, width=2)
    names = layer(0x1f3f7f, 0x1f3f7f)
    for wrapper, box in macros.items():
        outlines.insert(box)
        name = wrapper.removeprefix("u_")
        size = min(0.55 * box.width(), 0.8 * box.height() / len(name), 3.0)
        names.insert(label(name, box.center().x, box.center().y, size, vertical=True))

    # LEGEND
    die = db.DBox()
    for box in gcells:
        die += db.DBox(*box)
    legend = die.bottom - 8.0
    key_width = die.width() / (len(STEPS) + 1)
    bounds = [100 * low for low, _ in STEPS[1:]]
    texts = [f"< {bounds[0]:.0f}%"] + [f"{low:.0f}-{high:.0f}%" for low, high in zip(bounds, bounds[1:])]
    texts += [f">= {bounds[-1]:.0f}%", "overflow"]
    for index, colour in enumerate([colour for _, colour in STEPS] + [OVERFLOW]):
        left = die.left + index * key_width
        layer(colour, 0x000000).insert(db.DBox(left, legend, left + key_width, legend + 4.0))
        names.insert(label(texts[index], left + key_width / 2, legend - 3.5, 3.2))
    layer(0xffffff, 0x000000, solid=False).insert(die)
    layer(OVERFLOW, OVERFLOW).insert(overflow.merged())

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
    box = db.DBox(die.left - 2.0, legend - 7.0, die.right + 2.0, die.top + 2.0)
    view.zoom_box(box)
    height = round(args.width * box.height() / box.width())
    view.save_image(args.png_file, args.width, height)
    print(f"wrote {args.png_file}: {args.width} x {height}, {len(gcells)} gcells, "
          f"{overflow.count()} over capacity on some layer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
