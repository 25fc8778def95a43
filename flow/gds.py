"""Merge the final DEF with the kit's cell GDS into the block's GDS.

Run with a Python that has KLayout's module: gds.py DEF GDS_OUT PLATFORM_DIR [TOP]. The SRAMs have no
layout on this machine, so their cells stay empty, as black boxes with the LEF's outline.
"""

import os
import sys

import klayout.db as db

CELL_VTS = ["L", "R", "SL"]
MACROS = ["fakeram7_256x32", "fakeram7_64x256"]
# The platform's layer map puts pins on datatype 251 and drawn metal on 0
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    def_path, gds_path, platform_dir = sys.argv[1:4]
    top_name = sys.argv[4] if len(sys.argv) > 4 else "javari_trb"

    # The LEF paths are given whole, since the platform's .lyt counts its own from the DEF's folder
    # and a GDS streamed from elsewhere would lose its vias with only a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform_dir, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lef_dir = os.path.join(platform_dir, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in CELL_VTS]
    lefs += [os.path.join(lef_dir, f"{macro}.lef") for macro in MACROS]
    for path in lefs:
        if not os.path.isfile(path):
            sys.exit(f"gds: no LEF {path}")
    lefdef.lef_files = lefs
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(def_path, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds: {def_path} has no cell {top_name}")

    # Cells from the LEF are emptied and filled from the kit's GDS; vias stay as the DEF made them
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for vt in CELL_VTS:
        layout.read(os.path.join(platform_dir, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

    # Top-level pins are drawn metal as well as pin shapes
    pins = 0
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        region = db.Region(top.shapes(layer_index))
        pins += region.count()
        top.shapes(drawn).insert(region)

    # Only the top's tree goes out; a used cell that is still empty must be a macro
    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(top_name).copy_tree(top)
    misses = []
    for cell in output.each_cell():
        if cell.name == top_name:
            continue
        if cell.parent_cells() == 0:
            misses.append(f"orphan cell {cell.name}")
        if cell.is_empty() and cell.name not in MACROS:
            misses.append(f"no layout for {cell.name}")
    if misses:
        sys.exit("gds: " + "; ".join(misses[:20]))
    output.write(gds_path)
    print(f"gds: wrote {gds_path} with {output.cells()} cells, {pins} pin shapes drawn, "
          f"macros {', '.join(MACROS)} left empty")


if __name__ == "__main__":
    main()
