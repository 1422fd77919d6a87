import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

SHOWN = {(235, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0)}


def main():
    parser = argparse.ArgumentParser(description="Draws a routed DEF as a small PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef = os.path.join(platform, "lef")
    options.lefdef_config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef, name) for name in sorted(os.listdir(lef))
        if name.startswith(("asap7sc7p5t_28_R_", "asap7sc7p5t_28_L_", "asap7sc7p5t_28_SL_", "fake"))]

    view = lay.LayoutView()
    view.load_layout(args.def_file, options, True)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")

    # Signal wiring on M2 to M7 and the cell and macro outlines; the supply straps on M1, M8 and M9 and the
    # cells' own layers would hide the rest.
    for layer in view.each_layer():
        layer.visible = (layer.source_layer, layer.source_datatype) in SHOWN
        if (layer.source_layer, layer.source_datatype) == (235, 0):
            layer.fill_color = 0x000000
            layer.frame_color = 0x000000
            layer.dither_pattern = 1
    view.zoom_fit()
    height = round(args.width * view.box().height() / view.box().width())
    view.save_image(args.png_file, args.width, height)
    print(f"wrote {args.png_file}: {args.width} x {height}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
