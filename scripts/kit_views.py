#!/usr/bin/env python3
# ==========================================================================
# kit_views.py : run-time copies of the SRAM Liberty and LEF
# ==========================================================================
"""Write run-time copies of the two SRAM macros' views into a build folder.

Reads the kit's typical Liberty and LEF of each SRAM under $PDK_ROOT and
writes edited copies, which synthesis and layout read in place of the kit's:

* Liberty: the 0.04 ns max_transition on the address and write-mask buses
  is dropped. No standard cell drives that slew, and the limit stops the
  router's design repair at the slow corner. The constraints set a
  max transition on those pins instead.
* LEF: every signal input pin gets 'ANTENNAGATEAREA 0.06 ;'. The kit's LEF
  has no antenna values, so without them the router's antenna check passes
  nets that the GDS check fails.

Usage: kit_views.py [--out build/kit]
"""

import argparse
import os
import re
import sys

MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]
CORNER = "TT_1p8V_25C"
GATE_AREA = "0.06"


def kit_folder():
    """The kit's SRAM folder, from $PDK_ROOT."""
    root = os.environ.get("PDK_ROOT")
    if not root:
        sys.exit("kit_views: PDK_ROOT is not set")
    return os.path.join(root, "sky130A", "libs.ref", "sky130_sram_macros")


def read_text(path):
    """Whole file, or stop with a message."""
    if not os.path.isfile(path):
        sys.exit(f"kit_views: missing {path}")
    with open(path, encoding="ascii") as handle:
        return handle.read()


def write_text(path, text):
    """Write through a temporary name, so a failed run leaves no half file."""
    temporary = path + ".tmp"
    with open(temporary, "w", encoding="ascii") as handle:
        handle.write(text)
    os.replace(temporary, path)


def edit_liberty(text):
    """Drop max_transition inside the addr* and wmask* bus groups."""
    lines = text.splitlines(keepends=True)
    edited = []
    in_limited_bus = False
    dropped = 0
    for line in lines:
        if re.match(r"\s*bus\s*\(\s*(addr|wmask)\d+\s*\)", line):
            in_limited_bus = True
        elif re.match(r"\s*(bus|pin)\s*\(", line) and "[" not in line:
            in_limited_bus = False
        if in_limited_bus and re.match(r"\s*max_transition\s*:", line):
            dropped += 1
            continue
        edited.append(line)
    return "".join(edited), dropped


def edit_lef(text):
    """Add a gate area to every PIN whose direction is INPUT."""
    lines = text.splitlines(keepends=True)
    edited = []
    added = 0
    for line in lines:
        edited.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            edited.append(f"{indent}ANTENNAGATEAREA {GATE_AREA} ;\n")
            added += 1
    return "".join(edited), added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/kit", help="output folder")
    arguments = parser.parse_args()

    source = kit_folder()
    os.makedirs(arguments.out, exist_ok=True)

    for macro in MACROS:
        # Liberty
        liberty_name = f"{macro}_{CORNER}.lib"
        liberty, dropped = edit_liberty(read_text(os.path.join(source, "lib", liberty_name)))
        if dropped == 0:
            sys.exit(f"kit_views: no slew limit found in {liberty_name}")
        write_text(os.path.join(arguments.out, liberty_name), liberty)

        # LEF
        lef_name = f"{macro}.lef"
        lef, added = edit_lef(read_text(os.path.join(source, "lef", lef_name)))
        if added == 0:
            sys.exit(f"kit_views: no input pin found in {lef_name}")
        write_text(os.path.join(arguments.out, lef_name), lef)

        print(f"kit_views: {macro}: {dropped} slew limits dropped, {added} input pins given a gate area")


if __name__ == "__main__":
    main()
