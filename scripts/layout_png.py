# ==========================================================================
# layout_png.py : PNG picture of a layout DEF in the kit's layers
# ==========================================================================
# Reads a DEF with the kit's technology, cell and SRAM LEFs, maps the DEF
# layers to the kit's GDS layers (sky130A.map) and draws them with the kit's
# layer properties (sky130A.lyp). Cells show as their LEF outlines and pins;
# the supply grid, which hides the cells, is drawn only on request.
# Runs under the Python that carries the klayout module ($PYTHON_EXE):
#
#   $PYTHON_EXE scripts/layout_png.py build/pnr/6_place_detail.def out.png

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay


def kit_paths():
    pdk = os.environ["PDK_ROOT"]
    flow = os.environ["FLOW_HOME"]
    klayout_tech = os.path.join(pdk, "sky130A/libs.tech/klayout/tech")
    sram = os.path.join(pdk, "sky130A/libs.ref/sky130_sram_macros/lef")
    platform = os.path.join(flow, "platforms/sky130hd/lef")
    lefs = [
        os.path.join(platform, "sky130_fd_sc_hd.tlef"),
        os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
        os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
    ]
    return {
        "lefs": lefs,
        "map": os.path.join(klayout_tech, "sky130A.map"),
        "lyp": os.path.join(klayout_tech, "sky130A.lyp"),
    }


# The map file routes special nets and signal nets to the same layers, so
# the grid is left out by reading a copy of the DEF without SPECIALNETS and
# without the supply pins on the straps
def without_grid(def_path, copy_path):
    section = None
    entry = []
    with open(def_path) as source, open(copy_path, "w") as copy:
        for line in source:
            words = line.split()
            if words and words[0] in ("SPECIALNETS", "PINS"):
                section = words[0]
            elif words[:2] in (["END", "SPECIALNETS"], ["END", "PINS"]):
                section = None
                if words[1] == "SPECIALNETS":
                    continue
            if section == "SPECIALNETS" or (words and words[0] == "SPECIALNETS"):
                continue
            if section == "PINS" and words and words[0] != "PINS":
                entry.append(line)
                if line.rstrip().endswith(";"):
                    text = "".join(entry)
                    if "USE POWER" not in text and "USE GROUND" not in text:
                        copy.write(text)
                    entry = []
                continue
            copy.write(line)


def read_def(def_path, paths):
    config = db.LEFDEFReaderConfiguration()
    config.map_file = paths["map"]
    # LEF geometry for every cell, FOREIGN or not
    config.macro_resolution_mode = 1
    config.lef_files = paths["lefs"]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (235/4)"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def draw(layout, paths, png_path, width):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.load_layer_props(paths["lyp"], index, True)
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = int(width * box.height() / box.width())
    view.save_image(png_path, width, height)


def main():
    parser = argparse.ArgumentParser(description="Draw a layout DEF as a PNG.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=2400, help="picture width in pixels")
    parser.add_argument("--grid", action="store_true", help="draw the supply grid too")
    args = parser.parse_args()

    paths = kit_paths()
    for path in paths["lefs"] + [paths["map"], paths["lyp"], args.def_file]:
        if not os.path.exists(path):
            sys.exit(f"layout_png: missing {path}")

    def_file = args.def_file
    if not args.grid:
        def_file = args.png_file + ".nogrid.def"
        without_grid(args.def_file, def_file)
    layout = read_def(def_file, paths)
    if not args.grid:
        os.remove(def_file)
    if layout.top_cell() is None:
        sys.exit(f"layout_png: no design in {args.def_file}")
    draw(layout, paths, args.png_file, args.width)
    print(f"layout_png: wrote {args.png_file}")


if __name__ == "__main__":
    main()
