import argparse
import os
import re
import sys

import klayout.db as db

SRAMS = re.compile(r"^fake(ram|regfile)")


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef = os.path.join(platform, "lef")
    options.lefdef_config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef, name) for name in sorted(os.listdir(lef))
        if name.startswith(("asap7sc7p5t_28_R_", "asap7sc7p5t_28_L_", "asap7sc7p5t_28_SL_"))
        or SRAMS.match(name)]

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each standard cell takes its drawn layout in place of the LEF abstract.
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
    drawn = {}
    for path in cell_gds:
        library = db.Layout()
        library.read(path)
        for cell in library.each_cell():
            drawn.setdefault(cell.name, (library, cell.cell_index()))
        drawn.setdefault("__libraries__", []).append(library)

    missing = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.name in drawn:
            library, drawn_index = drawn[cell.name]
            cell.clear()
            cell.copy_tree(library.cell(drawn_index))
        elif SRAMS.match(cell.name):
            # The kit has no layout of the SRAMs, so each stays a black box: an empty cell under the
            # macro's name, which the checks take from its LEF.
            cell.clear()
        else:
            missing.append(cell.name)
    if missing:
        print(f"no layout for {len(missing)} cells, such as {missing[:5]}", file=sys.stderr)

    layout.write(args.gds_file)
    print(f"wrote {args.gds_file}: top {top.name}, {layout.cells()} cells")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
