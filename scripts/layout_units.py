# ==========================================================================
# layout_units.py : PNG picture of a layout DEF, cells coloured by unit
# ==========================================================================
# Reads a placed or routed DEF and the kit's cell and SRAM LEFs (sizes and
# output pins). Writes one PNG of about 1,300 px width for the README:
#   - standard cells filled in their unit's colour, by instance prefix
#     (table UNITS below); clock-tree, buffer and repair cells in grey,
#     fill, tap and diode cells in light grey;
#   - the SRAMs outlined and named by their unit (table SRAM_LABELS);
#   - the clock gates and reset synchronisers as marked squares, since
#     their few cells are too small to see at this scale;
#   - the clock trunk: the buffers that the --trunk patterns name (default
#     trunk_*) as red squares, and lines from the driver to every load of
#     the nets that they drive, plus one line from the driver of each
#     trunk buffer's input;
#   - the die outline, a legend, the die size and a scale bar.
# Routing and the supply grid are not drawn. The picture is a klayout.db
# layout of boxes, one layer a colour, drawn by klayout.lay.LayoutView.
#
# Runs under the Python that carries the klayout module ($PYTHON_EXE):
#
#   $PYTHON_EXE scripts/layout_units.py build/pnr/final.def doc/images/layout.png
#   $PYTHON_EXE scripts/layout_units.py DEF PNG --trunk 'clkbuf_0_*' --keep DIR
#
# Exits 1 when the DEF or a LEF cannot be read, when a cell's master has
# no LEF size, when a unit or a trunk pattern matches no cell, or when an
# SRAM has no label.

import argparse
import fnmatch
import os
import sys
import textwrap

import klayout.db as db
import klayout.lay as lay

# Units: a standard cell takes the first unit, in this order, that one of
# whose patterns its instance name matches (the DEF's escapes removed). The channel's own few cells
# outside its three sub-units count with its DFI path.
UNITS = [
    ("ch0_sched", "ch0 scheduler", 0x1F4E9C, ["u_ch0.u_sched.*"]),
    ("ch0_wfifo", "ch0 write FIFO", 0xA9C8EE, ["u_ch0.u_wfifo.*"]),
    ("ch0_dfi", "ch0 DFI path", 0x5B8FD6, ["u_ch0.u_dfi.*", "u_ch0.*"]),
    ("ch1_sched", "ch1 scheduler", 0x1E6B34, ["u_ch1.u_sched.*"]),
    ("ch1_wfifo", "ch1 write FIFO", 0xA6DBA0, ["u_ch1.u_wfifo.*"]),
    ("ch1_dfi", "ch1 DFI path", 0x4FAE62, ["u_ch1.u_dfi.*", "u_ch1.*"]),
    ("ingress", "ingress", 0xF28E2B, ["u_ingress.*"]),
    ("rec", "record manager", 0x9467BD, ["u_rec.*"]),
    ("rb", "readback", 0xE6B422, ["u_rb.*"]),
    ("regs", "register file", 0x8C564B, ["u_regs.*"]),
    ("regport", "register port", 0x111111, ["u_regport.*"]),
    ("evfifo", "event FIFO", 0xE377C2, ["u_evfifo.*"]),
]

# Drawn as squares of a fixed size in pixels, over the cells
MARKED = ("gates", "clock gates, reset sync", 0x17BECF, ["u_cg_*", "u_rst_sync_*"])

# Cells of no unit: physical-only cells by master, the rest by default
PHYSICAL_MASTERS = ["sky130_fd_sc_hd__fill_*", "sky130_fd_sc_hd__decap_*",
                    "sky130_fd_sc_hd__tapvpwrvgnd_*", "sky130_fd_sc_hd__diode_*"]
REST = ("rest", "clock tree, buffers, repair", 0x9A9A9A)
PHYSICAL = ("physical", "fill, tap, diode", 0xDCDCDC)

# SRAM labels by instance pattern; every macro needs one
SRAM_LABELS = [
    ("u_ch0.u_wfifo.u_ram[[]0[]].*", "ch0 FIFO 0"),
    ("u_ch0.u_wfifo.u_ram[[]1[]].*", "ch0 FIFO 1"),
    ("u_ch0.u_wfifo.u_ram[[]2[]].*", "ch0 FIFO 2"),
    ("u_ch0.u_wfifo.u_ram[[]3[]].*", "ch0 FIFO 3"),
    ("u_ch1.u_wfifo.u_ram[[]0[]].*", "ch1 FIFO 0"),
    ("u_ch1.u_wfifo.u_ram[[]1[]].*", "ch1 FIFO 1"),
    ("u_ch1.u_wfifo.u_ram[[]2[]].*", "ch1 FIFO 2"),
    ("u_ch1.u_wfifo.u_ram[[]3[]].*", "ch1 FIFO 3"),
    ("u_rec.u_segtab.*", "segment table"),
]
MACRO_MASTERS = ["sky130_sram_*"]

TRUNK_COLOUR = 0xD62728
TEXT_COLOUR = 0x000000

# Sizes in pixels of the picture
LEGEND_PX = 330
LEGEND_CHARS = 26
MARGIN_PX = 16
TEXT_PX = 12
LABEL_PX = 16
ROW_PX = 24
MARK_PX = 7
TRUNK_MARK_PX = 9


def fail(message):
    print(f"layout_units: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    """Instance or net name with the DEF's escapes removed."""
    return name.replace("\\", "")


# ==========================================================================
# LEF: cell sizes and output pins
# ==========================================================================
def kit_lefs():
    for name in ("PDK_ROOT", "FLOW_HOME"):
        if name not in os.environ:
            fail(f"{name} is not set")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef")
    return [
        os.path.join(platform, "sky130_fd_sc_hd_merged.lef"),
        os.path.join(sram, "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
        os.path.join(sram, "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
    ]


def read_lef(path, macros):
    """Adds {master: {"size": (w, h) um, "outputs": set}} from one LEF."""
    if not os.path.exists(path):
        fail(f"no LEF {path}")
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "outputs": set()}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                macro["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None


def read_lefs(paths):
    macros = {}
    for path in paths:
        read_lef(path, macros)
    macros = {name: macro for name, macro in macros.items() if macro["size"]}
    if not macros:
        fail("no cell size read from the LEFs")
    return macros


# ==========================================================================
# DEF: die, components, pins and the nets of chosen cells
# ==========================================================================
class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.die = None
        self.cells = {}
        self.pins = {}
        self.nets = []
        self.declared = None
        self.has_nets = False


def statements(handle, first_line):
    """Yields the statements of a DEF section, each as a list of words,
    up to its END line; a statement ends at ';'."""
    words = []
    for line in handle:
        parts = line.split()
        if not words and parts[:1] == ["END"]:
            return
        words.extend(parts)
        if words and words[-1] == ";":
            yield words
            words = []
    fail(f"section from '{first_line.strip()}' has no END")


def read_component(words, design):
    # - NAME MASTER [+ SOURCE ...] + PLACED|FIXED ( X Y ) ORIENT ;
    if len(words) < 3 or words[0] != "-":
        fail(f"unparsed component: {' '.join(words)}")
    for place in ("PLACED", "FIXED", "COVER"):
        if place in words:
            at = words.index(place)
            break
    else:
        fail(f"component {words[1]} is not placed")
    try:
        x = int(words[at + 2])
        y = int(words[at + 3])
        orient = words[at + 5]
    except (IndexError, ValueError):
        fail(f"unparsed component: {' '.join(words)}")
    design.cells[plain(words[1])] = (words[2], x, y, orient)


def read_pin(words, design):
    # - NAME + NET N + DIRECTION D ... + PLACED ( X Y ) ORIENT ;
    name = plain(words[1])
    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
    for place in ("PLACED", "FIXED", "COVER"):
        if place in words:
            at = words.index(place)
            try:
                design.pins[name] = (direction, int(words[at + 2]), int(words[at + 3]))
            except (IndexError, ValueError):
                fail(f"unparsed pin: {' '.join(words[:8])} ...")
            return
    design.pins[name] = (direction, None, None)


def net_connections(words):
    """(instance, pin) pairs of a net statement, before its first '+'."""
    pairs = []
    at = 2
    while at + 3 < len(words) and words[at] == "(":
        if words[at + 3] != ")":
            fail(f"unparsed net {words[1]}")
        pairs.append((plain(words[at + 1]), words[at + 2]))
        at += 4
    if at != len(words):
        fail(f"unparsed net {words[1]}: {' '.join(words[at:at + 6])}")
    return pairs


def read_nets(handle, first_line, design, wanted):
    """Keeps the connections of nets that touch a cell in wanted. A net's
    connections stand before its first '+'; its routing is skipped."""
    words = []
    routing = False
    for line in handle:
        parts = line.split()
        if not words and not routing and parts[:1] == ["END"]:
            return
        if not routing:
            if "+" in parts:
                parts = parts[: parts.index("+")]
                routing = True
            words.extend(parts)
        if line.rstrip().endswith(";"):
            if words[-1:] == [";"]:
                words.pop()
            pairs = net_connections(words)
            if any(inst in wanted for inst, _ in pairs):
                design.nets.append((plain(words[1]), pairs))
            words = []
            routing = False
    fail(f"section from '{first_line.strip()}' has no END")


def read_def(path, trunk_of):
    """Reads the DEF; trunk_of(cells) gives the cells whose nets to keep."""
    if not os.path.exists(path):
        fail(f"no DEF {path}")
    design = Design()
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN" and len(words) > 1:
                design.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.dbu = 1.0 / int(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                xs, ys = numbers[0::2], numbers[1::2]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "COMPONENTS":
                design.declared = int(words[1])
                for statement in statements(handle, line):
                    read_component(statement, design)
            elif key == "PINS":
                for statement in statements(handle, line):
                    read_pin(statement, design)
            elif key == "NETS":
                design.has_nets = True
                read_nets(handle, line, design, trunk_of(design.cells))
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
    check_design(path, design, ended)
    return design


def check_design(path, design, ended):
    if not ended:
        fail(f"{path} has no END DESIGN (cut short?)")
    if design.dbu is None or design.die is None:
        fail(f"{path} has no UNITS or no DIEAREA")
    if design.declared is None or not design.cells:
        fail(f"{path} has no COMPONENTS")
    if len(design.cells) != design.declared:
        fail(f"{path} declares {design.declared} components, {len(design.cells)} read")
    if not design.has_nets:
        fail(f"{path} has no NETS, so the trunk's nets cannot be drawn")


# ==========================================================================
# Cells to units
# ==========================================================================
def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def is_macro(master):
    return matches(master, MACRO_MASTERS)


def classify(design):
    """Returns {group key: [cell names]} for every standard cell."""
    groups = {key: [] for key, _, _, _ in UNITS}
    groups[REST[0]] = []
    groups[PHYSICAL[0]] = []
    for name, (master, _, _, _) in design.cells.items():
        if is_macro(master):
            continue
        if matches(master, PHYSICAL_MASTERS):
            groups[PHYSICAL[0]].append(name)
            continue
        for key, _, _, patterns in UNITS:
            if matches(name, patterns):
                groups[key].append(name)
                break
        else:
            groups[REST[0]].append(name)
    for key, label, _, patterns in UNITS:
        if not groups[key]:
            fail(f"unit '{label}' ({' '.join(patterns)}) matches no cell")
    return groups


def pick(design, patterns, what):
    """Cells whose names match the patterns; each pattern must match one."""
    found = []
    for pattern in patterns:
        hits = [name for name in design.cells if fnmatch.fnmatchcase(name, pattern)]
        if not hits:
            fail(f"{what} pattern '{pattern}' matches no cell")
        found.extend(hits)
    return sorted(set(found))


def sram_labels(design):
    """[(instance, label)] for every macro; each label names one macro."""
    macros = [name for name, cell in design.cells.items() if is_macro(cell[0])]
    labelled = []
    for pattern, label in SRAM_LABELS:
        hits = [name for name in macros if fnmatch.fnmatchcase(name, pattern)]
        if len(hits) != 1:
            fail(f"SRAM label '{label}' ({pattern}) matches {len(hits)} macros, not 1")
        labelled.append((hits[0], label))
    named = {name for name, _ in labelled}
    for name in macros:
        if name not in named:
            fail(f"SRAM {name} has no label")
    return labelled


# ==========================================================================
# Geometry
# ==========================================================================
def cell_box(design, macros, name):
    master, x, y, orient = design.cells[name]
    if master not in macros:
        fail(f"no LEF size for {master} ({name})")
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + round(width / design.dbu), y + round(height / design.dbu))


def trunk_lines(design, macros, trunk):
    """Lines (driver point, load point) of the trunk's nets."""
    members = set(trunk)
    lines = []
    for net, pairs in design.nets:
        driver = net_driver(design, macros, net, pairs)
        driven_by_trunk = driver[0] in members
        for inst, pin in pairs:
            if (inst, pin) == driver:
                continue
            if driven_by_trunk or inst in members:
                lines.append((point_of(design, macros, driver), point_of(design, macros, (inst, pin))))
    return lines


def net_driver(design, macros, net, pairs):
    for inst, pin in pairs:
        if inst == "PIN":
            if design.pins.get(pin, (None,))[0] == "INPUT":
                return (inst, pin)
        elif inst not in design.cells:
            fail(f"trunk net {net} names no component {inst}")
        elif pin in macros.get(design.cells[inst][0], {"outputs": ()})["outputs"]:
            return (inst, pin)
    fail(f"trunk net {net} has no driver")


def point_of(design, macros, connection):
    inst, pin = connection
    if inst == "PIN":
        _, x, y = design.pins[pin]
        if x is None:
            fail(f"pin {pin} of a trunk net is not placed")
        return db.Point(x, y)
    return cell_box(design, macros, inst).center()


# ==========================================================================
# Picture
# ==========================================================================
class Picture:
    """A layout of one layer a colour, and the scale of the PNG."""

    def __init__(self, design, width_px):
        self.layout = db.Layout()
        self.layout.dbu = design.dbu
        self.top = self.layout.create_cell(design.name or "layout")
        self.styles = []
        x0, y0, x1, y1 = design.die
        die_px = width_px - LEGEND_PX - 3 * MARGIN_PX
        self.per_px = (x1 - x0) / die_px
        self.width_px = width_px
        self.font = db.TextGenerator.default_generator()

    def px(self, pixels):
        return round(pixels * self.per_px)

    def layer(self, colour):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour))
        return self.top.shapes(index)

    def frame(self, shapes, box, line_px):
        """A box's outline as a solid ring, line_px wide inside the box."""
        ring = db.Region(box) - db.Region(box.enlarged(-self.px(line_px), -self.px(line_px)))
        shapes.insert(ring)

    def text(self, shapes, string, x, y, height_px, centre=False):
        # The font has capitals only, 0.7 um high at magnification 1. Its
        # zero carries a dot that reads as an 8 at this size; its letter O
        # is the same glyph without the dot.
        height = self.px(height_px) * self.layout.dbu
        string = string.upper().replace("0", "O")
        region = self.font.text(string, self.layout.dbu, height / 0.7)
        box = region.bbox()
        if centre:
            x -= box.width() // 2
            y -= box.height() // 2
        shapes.insert(region.moved(x - box.left, y - box.bottom))


def draw_cells(picture, design, macros, groups):
    fills = [(REST[0], REST[2]), (PHYSICAL[0], PHYSICAL[2])]
    fills += [(key, colour) for key, _, colour, _ in UNITS]
    for key, colour in fills:
        shapes = picture.layer(colour)
        for name in groups[key]:
            shapes.insert(cell_box(design, macros, name))


def draw_marks(picture, design, macros, names, colour, size_px):
    # Overlapping squares, such as a cluster's, merge into one outlined patch
    half = picture.px(size_px) // 2
    marks = db.Region()
    for name in names:
        centre = cell_box(design, macros, name).center()
        marks.insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))
    marks.merge()
    picture.layer(colour).insert(marks)
    picture.layer(0x000000).insert(marks - marks.sized(-picture.px(1)))


def draw_srams(picture, design, macros, labels):
    frames = picture.layer(0x000000)
    texts = picture.layer(TEXT_COLOUR)
    for name, label in labels:
        box = cell_box(design, macros, name)
        picture.frame(frames, box, 2)
        # the label fits in 85 % of the macro's width
        fit_px = 0.85 * box.width() / picture.per_px / (0.6 / 0.7 * len(label))
        centre = box.center()
        picture.text(texts, label, centre.x, centre.y, min(LABEL_PX, fit_px), centre=True)


def draw_trunk(picture, design, macros, trunk, lines):
    shapes = picture.layer(TRUNK_COLOUR)
    width = 2 * picture.px(1)
    for start, end in lines:
        if start != end:
            shapes.insert(db.Path([start, end], width))
    draw_marks(picture, design, macros, trunk, TRUNK_COLOUR, TRUNK_MARK_PX)


def draw_die(picture, design):
    frames = picture.layer(0x000000)
    picture.frame(frames, db.Box(*design.die), 1)


# ==========================================================================
# Legend
# ==========================================================================
DEFAULT_LABEL = "clock trunk and its nets"


def legend_rows(trunk_patterns, label):
    rows = [("fill", colour, label) for _, label, colour, _ in UNITS]
    rows.append(("mark", MARKED[2], MARKED[1]))
    rows.append(("fill", REST[2], REST[1]))
    rows.append(("fill", PHYSICAL[2], PHYSICAL[1]))
    rows.append(("frame", 0x000000, "SRAM macro"))
    rows.append(("trunk", TRUNK_COLOUR, label))
    # the trunk's patterns, wrapped to the legend's width
    prefix = "trunk: " if label == DEFAULT_LABEL else "cells: "
    for line in textwrap.wrap(prefix + " ".join(trunk_patterns), LEGEND_CHARS):
        rows.append(("none", 0, line))
    return rows


def draw_legend(picture, design, def_path, trunk_patterns, label):
    x0, y0, x1, y1 = design.die
    left = x1 + picture.px(MARGIN_PX)
    y = y1 - picture.px(TEXT_PX + 2)
    texts = picture.layer(TEXT_COLOUR)
    picture.text(texts, design.name or "layout", left, y, TEXT_PX + 2)
    y -= picture.px(ROW_PX)
    picture.text(texts, os.path.basename(def_path)[:LEGEND_CHARS], left, y, TEXT_PX)
    y -= picture.px(ROW_PX + 8)
    for kind, colour, text in legend_rows(trunk_patterns, label):
        swatch(picture, kind, colour, left, y)
        picture.text(texts, text, left + picture.px(30), y, TEXT_PX)
        y -= picture.px(ROW_PX)
    y -= picture.px(8)
    size = f"die {(x1 - x0) * design.dbu:,.2f} x {(y1 - y0) * design.dbu:,.2f} um"
    picture.text(texts, size, left, y, TEXT_PX)
    y -= picture.px(ROW_PX + 8)
    draw_scale(picture, texts, left, y)
    return y - picture.px(ROW_PX)


def swatch(picture, kind, colour, x, y):
    size = picture.px(TEXT_PX + 4)
    lift = picture.px(2)
    box = db.Box(x, y - lift, x + size, y - lift + size)
    if kind == "fill":
        picture.layer(colour).insert(box)
    elif kind == "mark":
        picture.layer(colour).insert(box)
        picture.frame(picture.layer(0x000000), box, 1)
    elif kind == "frame":
        picture.frame(picture.layer(0x000000), box, 2)
    elif kind == "trunk":
        mid = box.center()
        picture.layer(colour).insert(
            db.Path([db.Point(box.left - size // 2, box.bottom), db.Point(box.right + size // 2, box.top)],
                    2 * picture.px(1)))
        half = picture.px(TRUNK_MARK_PX) // 2
        mark = db.Box(mid.x - half, mid.y - half, mid.x + half, mid.y + half)
        picture.layer(colour).insert(mark)
        picture.frame(picture.layer(0x000000), mark, 1)


def draw_scale(picture, texts, x, y):
    """A bar of the longest round length up to 250 px, with its length."""
    um = 1.0 / picture.layout.dbu
    length_um = 100
    for choice in (1000, 500, 200):
        if choice * um <= picture.px(250):
            length_um = choice
            break
    bar = picture.layer(0x000000)
    length = round(length_um * um)
    bar.insert(db.Box(x, y, x + length, y + picture.px(4)))
    bar.insert(db.Box(x, y, x + picture.px(2), y + picture.px(10)))
    bar.insert(db.Box(x + length - picture.px(2), y, x + length, y + picture.px(10)))
    picture.text(texts, f"{length_um} um", x + length + picture.px(10), y, TEXT_PX)


# ==========================================================================
# Drawing
# ==========================================================================
def render(picture, design, bottom, png_path, keep_dir):
    x0, y0, x1, y1 = design.die
    margin = picture.px(MARGIN_PX)
    top = y1 + margin
    low = min(y0, bottom) - margin
    height_px = round((top - low) / picture.per_px)
    width = picture.width_px * picture.per_px
    target = db.DBox(x0 - margin, low, x0 - margin + width, low + height_px * picture.per_px)
    target = target * picture.layout.dbu

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture.layout, False)
    # the view's own default layer list is replaced by the colours
    view.clear_layers()
    for layer, colour in picture.styles:
        node = lay.LayerPropertiesNode()
        node.source_layer_index = layer
        node.source_cellview = index
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        node.width = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if os.path.exists(png_path):
        os.remove(png_path)
    view.save_image_with_options(png_path, picture.width_px, height_px, 0, 3, 0, target, False)
    if not os.path.exists(png_path) or os.path.getsize(png_path) == 0:
        fail(f"the view wrote no picture {png_path}")
    if keep_dir:
        os.makedirs(keep_dir, exist_ok=True)
        stem = os.path.join(keep_dir, os.path.splitext(os.path.basename(png_path))[0])
        picture.layout.write(stem + ".gds")
        view.save_layer_props(stem + ".lyp")
    return height_px


def main():
    parser = argparse.ArgumentParser(description="Draw a layout DEF as a PNG, cells coloured by unit.")
    parser.add_argument("def_file")
    parser.add_argument("png_file")
    parser.add_argument("--width", type=int, default=1300, help="picture width in pixels")
    parser.add_argument("--trunk", action="append", metavar="PATTERN",
                        help="instance pattern of the clock trunk's buffers, repeatable (default trunk_*)")
    parser.add_argument("--label", default=DEFAULT_LABEL,
                        help="legend line of the --trunk cells (default: clock trunk and its nets)")
    parser.add_argument("--lef", action="append", metavar="FILE",
                        help="LEF with cell sizes, repeatable (default: the kit's cell and SRAM LEFs)")
    parser.add_argument("--keep", metavar="DIR", help="also write the drawn layout (.gds) and its .lyp")
    args = parser.parse_args()
    trunk_patterns = args.trunk or ["trunk_*"]

    macros = read_lefs(args.lef or kit_lefs())
    design = read_def(args.def_file, lambda cells: set(
        name for name in cells if matches(name, trunk_patterns)))
    groups = classify(design)
    gates = pick(design, MARKED[3], "clock gate and synchroniser")
    trunk = pick(design, trunk_patterns, "trunk")
    labels = sram_labels(design)
    lines = trunk_lines(design, macros, trunk)

    picture = Picture(design, args.width)
    draw_cells(picture, design, macros, groups)
    draw_srams(picture, design, macros, labels)
    draw_marks(picture, design, macros, gates, MARKED[2], MARK_PX)
    draw_trunk(picture, design, macros, trunk, lines)
    draw_die(picture, design)
    bottom = draw_legend(picture, design, args.def_file, trunk_patterns, args.label)
    out_dir = os.path.dirname(os.path.abspath(args.png_file))
    os.makedirs(out_dir, exist_ok=True)
    height_px = render(picture, design, bottom, args.png_file, args.keep)

    for key, label, _, _ in UNITS:
        print(f"layout_units: {label:<16} {len(groups[key]):>7} cells")
    print(f"layout_units: {'other cells':<16} {len(groups[REST[0]]):>7} cells")
    print(f"layout_units: {'fill, tap, diode':<16} {len(groups[PHYSICAL[0]]):>7} cells")
    print(f"layout_units: {len(gates)} clock gate and synchroniser cells, {len(labels)} SRAMs, "
          f"{len(trunk)} trunk buffers, {len(lines)} trunk lines")
    print(f"layout_units: wrote {args.png_file} ({args.width} x {height_px} px)")


if __name__ == "__main__":
    main()
