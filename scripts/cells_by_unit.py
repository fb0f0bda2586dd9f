#!/usr/bin/env python3
# ==========================================================================
# cells_by_unit.py : cell counts and area per unit of a netlist
# ==========================================================================
"""Count the cells of a flat gate netlist by unit.

Reads the flat netlist that synthesis writes, in which every cell name
starts with the instance path of its unit (u_ch0.u_sched._12_, or a
register such as u_rb.count[3]$_DFF_PN0_), and the Liberty files that give
the cells' areas. Writes a table, to standard output or --out, with one row
for each unit down to --depth levels of hierarchy, and a total.

Unit paths are those of the generated cell names (_N_) and of the macros,
so a register of an array or struct is not taken for a unit. Cells that no
unit holds belong to the top. Buffers, inverters and tie cells are counted
apart, since the size limit of the specification leaves them out.

Usage: cells_by_unit.py NETLIST --lib FILE [--lib FILE ...] [--depth 2] [--out FILE]
"""

import argparse
import re
import sys
from collections import defaultdict

TOP = "(top)"
CELL_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
GENERATED = re.compile(r"^_\d+_$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def read_areas(paths):
    """Cell name to area in square um, from Liberty files."""
    areas = {}
    for path in paths:
        name = None
        with open(path, encoding="ascii", errors="replace") as handle:
            for line in handle:
                cell = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if cell:
                    name = cell.group(1)
                    continue
                area = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if area and name and name not in areas:
                    areas[name] = float(area.group(1))
    return areas


def read_cells(path):
    """List of (cell type, instance name) of the netlist's instances."""
    cells = []
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            found = CELL_LINE.match(line)
            if not found or found.group(1) in KEYWORDS:
                continue
            instance = found.group(2)
            if instance.startswith("\\"):
                instance = instance[1:]
            cells.append((found.group(1), instance))
    return cells


def split_path(instance):
    """Hierarchy components of an instance name, brackets kept whole."""
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", instance)


def kind_of(cell_type):
    """Class of a library cell, by its name."""
    base = re.sub(r"^sky130_fd_sc_hd__", "", cell_type)
    if cell_type.startswith("sky130_sram_"):
        return "macro"
    if re.match(r"(s?e?df|sdf|edf)", base):
        return "register"
    if re.match(r"s?dlclkp", base):
        return "gate"
    if re.match(r"(buf|clkbuf|inv|clkinv|conb|dlygate|clkdlybuf|dlymetal)", base):
        return "buffer"
    return "logic"


def unit_paths(cells):
    """Instance paths of units: the parents of generated names.

    A macro's wrapper holds the macro alone, so the macro counts in the
    unit around its wrapper.
    """
    paths = set()
    for _, instance in cells:
        parts = split_path(instance)
        if len(parts) >= 2 and GENERATED.match(parts[-1]):
            for depth in range(1, len(parts)):
                paths.add(".".join(parts[:depth]))
    return paths


def unit_of(instance, paths, depth):
    """The deepest unit path that holds the instance, cut to depth levels."""
    parts = split_path(instance)
    for length in range(min(len(parts) - 1, depth), 0, -1):
        candidate = ".".join(parts[:length])
        if candidate in paths:
            return candidate
    return TOP


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file")
    parser.add_argument("--depth", type=int, default=2, help="levels of hierarchy shown")
    parser.add_argument("--out", help="output file; standard output without it")
    arguments = parser.parse_args()

    areas = read_areas(arguments.lib)
    cells = read_cells(arguments.netlist)
    if not cells:
        sys.exit(f"cells_by_unit: no cells found in {arguments.netlist}")

    # Counts by unit and kind
    paths = unit_paths(cells)
    counts = defaultdict(lambda: defaultdict(int))
    area = defaultdict(float)
    missing = set()
    for cell_type, instance in cells:
        unit = unit_of(instance, paths, arguments.depth)
        counts[unit][kind_of(cell_type)] += 1
        if cell_type not in areas:
            missing.add(cell_type)
        area[unit] += areas.get(cell_type, 0.0)
    if missing:
        sys.exit(f"cells_by_unit: no area for {', '.join(sorted(missing))}")

    # Table
    kinds = ["logic", "register", "gate", "buffer", "macro"]
    header = f"{'unit':<24} {'cells':>7} {'logic':>7} {'regs':>7} {'gates':>6} {'bufs':>6} {'macros':>6} {'area_um2':>12}"
    lines = [header, "-" * len(header)]
    totals = defaultdict(int)
    for unit in sorted(counts, key=lambda name: (name == TOP, name)):
        row = counts[unit]
        level = 0 if unit == TOP else len(split_path(unit)) - 1
        label = "  " * level + unit
        lines.append(
            f"{label:<24} {sum(row.values()):>7} "
            + " ".join(f"{row[kind]:>{7 if kind in ('logic', 'register') else 6}}" for kind in kinds)
            + f" {area[unit]:>12.1f}"
        )
        for kind in kinds:
            totals[kind] += row[kind]
    lines.append("-" * len(header))
    lines.append(
        f"{'total':<24} {sum(totals.values()):>7} "
        + " ".join(f"{totals[kind]:>{7 if kind in ('logic', 'register') else 6}}" for kind in kinds)
        + f" {sum(area.values()):>12.1f}"
    )
    lines.append("")
    lines.append("logic: cells less registers, clock gates, buffers, inverters, tie cells and macros")
    lines.append("area: Liberty area of the cells, macros included")

    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w", encoding="ascii") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
