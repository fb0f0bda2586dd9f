# ==========================================================================
# hold_buffers.py : hold-buffer area over standard-cell area
# ==========================================================================
# Reads a placed or routed DEF, the cell and SRAM LEFs for the cells'
# sizes, and the lists of cells that hold repair added (the layout stages
# write build/pnr/*.hold_cells.txt). Cells of a list that later repair
# removed are counted as removed. Standard-cell area leaves out macros,
# fill, decap and tap cells. Prints the share and exits 1 when it reaches
# the limit (8 % by default), or when an input cannot be read.
#
#   python3 scripts/hold_buffers.py build/pnr/final.def build/pnr/*.hold_cells.txt

import argparse
import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PHYSICAL_ONLY = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__tapvpwrvgnd_")


def fail(message):
    print(f"HOLD BUFFERS FAIL: {message}")
    sys.exit(1)


def lef_files():
    for name in ("FLOW_HOME",):
        if name not in os.environ:
            fail(f"{name} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
    kit = os.path.join(ROOT, "build", "kit")
    files = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    files += [os.path.join(kit, name) for name in sorted(os.listdir(kit)) if name.endswith(".lef")]
    return files


# ==========================================================================
# Sizes and components
# ==========================================================================
def macro_sizes(paths):
    sizes = {}
    pattern = re.compile(r"^MACRO\s+(\S+)(.*?)^END\s+\1", re.M | re.S)
    size = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", re.M)
    for path in paths:
        if not os.path.exists(path):
            fail(f"no LEF {path}")
        with open(path) as handle:
            text = handle.read()
        for match in pattern.finditer(text):
            found = size.search(match.group(2))
            if found:
                sizes[match.group(1)] = float(found.group(1)) * float(found.group(2))
    if not sizes:
        fail("no cell sizes read")
    return sizes


def components(def_path):
    if not os.path.exists(def_path):
        fail(f"no DEF {def_path}")
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{def_path} has no COMPONENTS section")
    cells = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
        cells[match.group(1).replace("\\", "")] = match.group(2)
    if not cells:
        fail(f"{def_path}: no component read")
    return cells


def hold_names(paths):
    names = set()
    for path in paths:
        if not os.path.exists(path):
            fail(f"no hold cell list {path}")
        with open(path) as handle:
            names.update(line.strip() for line in handle if line.strip())
    return names


# ==========================================================================
# Share
# ==========================================================================
def main():
    parser = argparse.ArgumentParser(description="hold-buffer share of the standard-cell area")
    parser.add_argument("def_file")
    parser.add_argument("lists", nargs="+", help="hold cell lists of the layout stages")
    parser.add_argument("--limit", type=float, default=8.0, help="largest share, percent")
    args = parser.parse_args()

    sizes = macro_sizes(lef_files())
    cells = components(args.def_file)
    holds = hold_names(args.lists)

    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in cells.items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
        if master.startswith("sky130_sram_") or master.startswith(PHYSICAL_ONLY):
            continue
        cell_area += sizes[master]
        if name in holds:
            hold_area += sizes[master]
            hold_count += 1

    removed = len(holds) - hold_count
    share = 100.0 * hold_area / cell_area
    print(f"hold cells {hold_count} ({removed} of the listed later removed), "
          f"{hold_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area: {share:.2f} %")
    if share >= args.limit:
        print(f"HOLD BUFFERS FAIL: {share:.2f} % is not under {args.limit:.1f} %")
        sys.exit(1)
    print(f"HOLD BUFFERS PASS: {share:.2f} % under {args.limit:.1f} %")


if __name__ == "__main__":
    main()
