# ==========================================================================
# check_floorplan.py : placed design and flow settings against the floorplan
# ==========================================================================
# Holds the layout stages' settings (flow/settings.tcl) and the placed DEF
# to the floorplan and scan targets: utilisation by the project's own
# definition, macro slots, orientation and keep-outs, pin sides, pin shapes
# where the outline names a pin file, scan chains per clock domain with
# the spare flops left out, and the signal layers.
# Prints one line per check and exits 1 on any miss, or when a file it
# needs cannot be read.
#
#   python3 scripts/check_floorplan.py [--placed DEF] [--floorplan DEF] [--chains TXT]

import argparse
import fnmatch
import os
import re
import sys
import tkinter
from collections import defaultdict

import pin_list

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

# Targets of the specification and its first floorplan, which the settings
# must carry. Utilisation bounds are the settings' own.
TARGETS = {
    "TARGET_UTIL": 46.0,          # utilisation at the first floorplan
    "MACRO_TOP_GRID": 6.9,        # SRAM top edge 0.8 um above a multiple of 6.9 um
    "MACRO_TOP_OFFSET": 0.8,
    "FIELD_CHANNEL": 60.0,        # channels between the SRAMs
    "MACRO_ORIENT": "MX",         # port 1 of the FIFO SRAMs faces the south band
    "SIGNAL_BOTTOM": "met1",      # signals on met1 to met4
    "SIGNAL_TOP": "met4",
    "SCAN_DOMAINS": [("aclk", 2), ("mclk", 5), ("dclk", 1)],
}
ROUTING_MARGIN = (30.0, 40.0)     # on every SRAM face with pins
MACRO_COUNT = 9
GRID_TOLERANCE = 0.005            # manufacturing grid, um
ORIENT_DEF = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


class Report:
    """Counts failed checks. A miss listed in signoff/pending under the key
    floorplan_<check name> is printed as MISS with its reason and does not
    fail the run; a listed key whose check passes fails, so the list
    cannot go stale."""

    def __init__(self, pending):
        self.failures = 0
        self.pending = pending
        self.seen = set()

    def check(self, name, ok, detail):
        key = pending_key(name)
        if ok and key in self.pending:
            print(f"FAIL {name}: passes, but signoff/pending still lists {key}")
            self.failures += 1
        elif ok:
            print(f"PASS {name}: {detail}")
        elif key in self.pending:
            print(f"MISS {name}: {detail} (pending: {self.pending[key]})")
        else:
            print(f"FAIL {name}: {detail}")
            self.failures += 1
        self.seen.add(key)


def pending_key(name):
    return "floorplan_" + re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def read_pending(path):
    """The project's own rows of signoff/pending: keys without a colon."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            parts = line.split(None, 1)
            if len(parts) == 2 and parts[0].startswith("floorplan_"):
                rows[parts[0]] = parts[1].strip()
    return rows


# ==========================================================================
# Settings
# ==========================================================================
def read_settings(path):
    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            sys.exit(f"check_floorplan: {name} is not set")
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")

    def value(name):
        return tcl.eval(f"set {name}")

    def tcl_list(text):
        return list(tcl.splitlist(text))

    settings = {}
    for name in ("MACRO_ORIENT", "SIGNAL_BOTTOM", "SIGNAL_TOP", "SCAN_IN", "SCAN_OUT",
                 "SCAN_ENABLE", "SCAN_OUT_BUFFER", "TECH_LEF", "SC_LEF",
                 "SRAM_VIEWS", "PIN_HOR_LAYER", "PIN_VER_LAYER", "SPARE_PREFIX"):
        settings[name] = value(name)
    for name in ("SITE_WIDTH", "ROW_HEIGHT", "MACRO_TOP_GRID", "MACRO_TOP_OFFSET", "FIELD_CHANNEL",
                 "FIELD_EAST_GAP", "MACRO_HALO", "TARGET_UTIL", "UTIL_FLOORPLAN_MIN",
                 "UTIL_FLOORPLAN_MAX", "UTIL_PLACED_MAX", "PIN_CORNER_KEEP", "MOUTH_DEPTH",
                 "ASPECT_MIN", "ASPECT_MAX"):
        settings[name] = float(value(name))
    settings["OUTLINE"] = value("OUTLINE")
    for name in ("CORE_SITES", "CORE_ROWS", "DIE_MARGIN_SITES", "DIE_MARGIN_ROWS", "EAST_STRIP"):
        settings[name] = int(value(name))
    settings["SRAM_CELLS"] = tcl_list(value("SRAM_CELLS"))
    settings["SYNC_FIRST_STAGE"] = tcl_list(value("SYNC_FIRST_STAGE"))
    settings["SCAN_MAP"] = tcl_list(value("SCAN_MAP"))
    settings["CLOCK_GATE_CELLS"] = tcl_list(value("CLOCK_GATE_CELLS"))
    settings["CLOCK_BUF_CELLS"] = tcl_list(value("CLOCK_BUF_CELLS"))
    settings["SCAN_DOMAINS"] = [(d, int(n)) for d, n in (tcl_list(e) for e in tcl_list(value("SCAN_DOMAINS")))]
    settings["MACRO_SLOTS"] = [(p, int(c), int(r)) for p, c, r in (tcl_list(e) for e in tcl_list(value("MACRO_SLOTS")))]
    settings["PIN_EDGES"] = [(e, float(a), float(b), tcl_list(p))
                             for e, a, b, p in (tcl_list(x) for x in tcl_list(value("PIN_EDGES")))]
    settings["PIN_FILE"] = value("PIN_FILE") if tcl.eval("info exists PIN_FILE") == "1" else None
    return settings


def check_settings(settings, report):
    for name, target in TARGETS.items():
        report.check(f"setting {name}", settings[name] == target, f"{settings[name]} (target {target})")
    low, high = ROUTING_MARGIN
    # With an east strip of logic the east faces' margin is the halo
    margins = ["MACRO_HALO"] if settings["EAST_STRIP"] else ["MACRO_HALO", "FIELD_EAST_GAP"]
    for name in margins:
        report.check(f"setting {name}", low <= settings[name] <= high,
                     f"{settings[name]} um (routing margin {low} to {high} um)")


def check_outline(design, settings, report):
    """Die aspect, long side south, against the outline's bounds."""
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    low, high = settings["ASPECT_MIN"], settings["ASPECT_MAX"]
    report.check("outline aspect", low <= aspect <= high,
                 f"outline {settings['OUTLINE']}: die {width:.2f} x {height:.2f} um, "
                 f"{aspect:.3f} : 1 (bounds {low} to {high})")


# ==========================================================================
# LEF and DEF
# ==========================================================================
def read_lef(path, macros):
    """Size, class and pins (direction, first rectangle) of each macro."""
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: missing {path}")
    name = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "rect": None}
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "RECT" and pin and macros[name]["pins"][pin]["rect"] is None:
                macros[name]["pins"][pin]["rect"] = tuple(float(w) for w in words[1:5])
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def statements(lines):
    """Join a DEF section's lines into statements ending in ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    if not os.path.exists(path):
        sys.exit(f"check_floorplan: missing {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": []}
    sections = defaultdict(list)
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(w) for w in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(line)
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            else:
                sections[section].append(line)
    unit = design["dbu"]
    design["die"] = [v / unit for v in design["die"]]

    for text in statements(sections["COMPONENTS"]):
        words = text.split()
        name = words[1]
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
            location = (x / unit, y / unit)
        else:
            status, location, orient = "UNPLACED", None, None
        design["components"][name] = {"master": words[2], "status": status,
                                      "location": location, "orient": orient}

    for text in statements(sections["PINS"]):
        words = text.split()
        name = words[1]
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
        direction = re.search(r"\+ DIRECTION (\S+)", text)
        design["pins"][name] = {
            "special": "+ SPECIAL" in text,
            "layer": layer.group(1) if layer else None,
            "location": (int(place.group(2)) / unit, int(place.group(3)) / unit) if place else None,
            "direction": direction.group(1) if direction else None,
            "net": re.search(r"\+ NET (\S+)", text).group(1),
        }

    for text in statements(sections["NETS"]):
        name = text.split()[1]
        head = text.split(" + ")[0]
        connections = re.findall(r"\( (\S+) (\S+) \)", head)
        layers = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))
        design["nets"][name] = {"connections": connections, "layers": layers}

    for text in statements(sections["BLOCKAGES"]):
        if text.startswith("- PLACEMENT"):
            numbers = [float(v) / unit for v in re.findall(r"-?\d+", text.split("RECT", 1)[1])]
            design["blockages"].append({"soft": "+ SOFT" in text, "rect": numbers[:4]})
    return design


def plain(name):
    return name.replace("\\", "")


# ==========================================================================
# Geometry
# ==========================================================================
def core_box(settings):
    x0 = settings["DIE_MARGIN_SITES"] * settings["SITE_WIDTH"]
    y0 = settings["DIE_MARGIN_ROWS"] * settings["ROW_HEIGHT"]
    return (x0, y0, x0 + settings["CORE_SITES"] * settings["SITE_WIDTH"],
            y0 + settings["CORE_ROWS"] * settings["ROW_HEIGHT"])


def oriented_size(size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        return height, width
    return width, height


def cell_box(component, lef):
    x, y = component["location"]
    width, height = oriented_size(lef[component["master"]]["size"], component["orient"])
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_point(lef_pin, size, orient, origin):
    """Centre of a macro pin's first rectangle in the design, for N and FS."""
    x0, y0, x1, y1 = lef_pin["rect"]
    cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
    if orient == "FS":
        cy = size[1] - cy
    elif orient != "N":
        return None
    return origin[0] + cx, origin[1] + cy


# ==========================================================================
# Checks
# ==========================================================================
def sram_components(design, settings):
    return {name: c for name, c in design["components"].items() if c["master"] in settings["SRAM_CELLS"]}


def check_macros(design, lef, settings, report):
    macros = sram_components(design, settings)
    report.check("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} SRAMs (target {MACRO_COUNT})")
    core = core_box(settings)
    boxes = {name: cell_box(c, lef) for name, c in macros.items()}
    slots = {}
    for name, component in sorted(macros.items()):
        matches = [(c, r) for p, c, r in settings["MACRO_SLOTS"] if fnmatch.fnmatchcase(plain(name), p)]
        report.check(f"macro slot {plain(name)}", len(matches) == 1, f"slots {matches}")
        if matches:
            slots[name] = matches[0]
        expected = ORIENT_DEF[TARGETS["MACRO_ORIENT"]]
        report.check(f"macro orientation {plain(name)}", component["orient"] == expected,
                     f"{component['orient']} (target {expected})")
        size = lef[component["master"]]["size"]
        clock = pin_point(lef[component["master"]]["pins"]["clk1"], size, component["orient"], component["location"])
        box = boxes[name]
        south = clock is not None and abs(clock[1] - box[1]) < 2.0
        report.check(f"macro port 1 south {plain(name)}", south, f"clk1 at {clock}, bottom edge {box[1]:.2f}")
        remainder = (box[3] - TARGETS["MACRO_TOP_OFFSET"]) % TARGETS["MACRO_TOP_GRID"]
        on_grid = min(remainder, TARGETS["MACRO_TOP_GRID"] - remainder) < GRID_TOLERANCE
        report.check(f"macro top edge {plain(name)}", on_grid,
                     f"{box[3]:.3f} um, {remainder:.3f} past the {TARGETS['MACRO_TOP_GRID']} um grid + 0.8")
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        report.check(f"macro inside core {plain(name)}", inside, f"{tuple(round(v, 2) for v in box)}")
        report.check(f"macro placed {plain(name)}", component["status"] in ("FIXED", "FIRM"), component["status"])

    # columns west to east and rows south to north follow the slot numbers
    for axis, index, label in ((0, 0, "column"), (1, 1, "row")):
        order = sorted(slots, key=lambda n: boxes[n][axis])
        numbers = [slots[n][index] for n in order]
        report.check(f"macro {label} order", numbers == sorted(numbers), f"{numbers}")

    # routing margin on every face: to the core edge or to the next SRAM
    low, high = ROUTING_MARGIN
    tolerance = 0.5
    for name, box in sorted(boxes.items()):
        faces = {"west": box[0] - core[0], "east": core[2] - box[2],
                 "south": box[1] - core[1], "north": core[3] - box[3]}
        for other, obox in boxes.items():
            if other == name:
                continue
            if obox[1] < box[3] and box[1] < obox[3]:
                if obox[0] >= box[2]:
                    faces["east"] = min(faces["east"], obox[0] - box[2])
                if obox[2] <= box[0]:
                    faces["west"] = min(faces["west"], box[0] - obox[2])
            if obox[0] < box[2] and box[0] < obox[2]:
                if obox[1] >= box[3]:
                    faces["north"] = min(faces["north"], obox[1] - box[3])
                if obox[3] <= box[1]:
                    faces["south"] = min(faces["south"], box[1] - obox[3])
        least = min(faces.values())
        report.check(f"macro margin {plain(name)}", least >= low - tolerance,
                     ", ".join(f"{k} {v:.1f}" for k, v in faces.items()) + f" um (least {low})")
    # the field's east and north faces: routing margin to the first row
    # beyond them, or to the core's edge where no row stands there
    rows = row_boxes(design, settings)
    east = max(b[2] for b in boxes.values())
    field_y = (min(b[1] for b in boxes.values()), max(b[3] for b in boxes.values()))
    starts = [r[0] for r in rows if r[0] >= east - tolerance and r[1] < field_y[1] and field_y[0] < r[3]]
    gap = min(starts + [core[2]]) - east
    report.check("macro east margin", low <= gap <= high,
                 f"{gap:.2f} um to the first row or the core's east edge ({low} to {high})")
    north = max(b[3] for b in boxes.values())
    field_x = (min(b[0] for b in boxes.values()), max(b[2] for b in boxes.values()))
    bottoms = [r[1] for r in rows if r[1] >= north - tolerance and r[0] < field_x[1] and field_x[0] < r[2]]
    gap = min(bottoms + [core[3]]) - north
    report.check("macro north margin", low <= gap <= high,
                 f"{gap:.2f} um to the first row or the core's north edge ({low} to {high})")
    return boxes


def row_boxes(design, settings):
    """Rows of a DEF as (x0, y0, x1, y1) in um."""
    boxes = []
    for line in design["rows"]:
        words = line.split()
        x, y = float(words[3]) / design["dbu"], float(words[4]) / design["dbu"]
        sites, step = int(words[7]), float(words[11]) / design["dbu"]
        boxes.append((x, y, x + sites * step, y + settings["ROW_HEIGHT"]))
    return boxes


def check_keepouts(design, lef, settings, boxes, report):
    halo = settings["MACRO_HALO"]
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if component["master"] in settings["SRAM_CELLS"] or component["location"] is None:
            continue
        box = cell_box(component, lef)
        shrunk = (box[0] + 0.01, box[1] + 0.01, box[2] - 0.01, box[3] - 0.01)
        if any(overlap(shrunk, zone) for zone in zones):
            intruders.append(plain(name))
    report.check("halo keep-out", not intruders,
                 f"{len(intruders)} cells within {halo} um of an SRAM {intruders[:5]}")
    columns = len({c for _, c, _ in settings["MACRO_SLOTS"]})
    rows = len({r for _, _, r in settings["MACRO_SLOTS"]})
    mouths = 2 * (columns - 1) + (rows - 1)
    soft = [b for b in design["blockages"] if b["soft"]]
    report.check("channel mouth blockages", len(soft) >= mouths, f"{len(soft)} soft blockages, {mouths} mouths")


def utilisation(design, lef, settings):
    """Cell area over the rows, which the floorplan cuts at the SRAMs' slots
    and halos: the core less macros and their keep-outs."""
    free = 0.0
    for line in design["rows"]:
        words = line.split()
        sites, step = int(words[7]), float(words[11])
        free += sites * step / design["dbu"] * settings["ROW_HEIGHT"]
    cells = 0.0
    for component in design["components"].values():
        macro = lef.get(component["master"])
        if macro is None:
            sys.exit(f"check_floorplan: no LEF for {component['master']}")
        if macro["class"] == "CORE":
            width, height = macro["size"]
            cells += width * height
    return 100.0 * cells / free, cells, free


def check_utilisation(floorplan, placed, lef, settings, report):
    if floorplan is not None:
        util, cells, free = utilisation(floorplan, lef, settings)
        low, high = settings["UTIL_FLOORPLAN_MIN"], settings["UTIL_FLOORPLAN_MAX"]
        report.check("utilisation at floorplan", low <= util <= high,
                     f"{util:.1f} % ({cells:.0f} um2 of cells over {free:.0f} um2 free; {low} to {high})")
    util, cells, free = utilisation(placed, lef, settings)
    limit = settings["UTIL_PLACED_MAX"]
    report.check("utilisation placed", util <= limit,
                 f"{util:.1f} % ({cells:.0f} um2 of cells and taps over {free:.0f} um2 free; at most {limit})")


def edge_of(point, die):
    x, y = point
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, settings, report):
    core = core_box(settings)
    die = design["die"]
    misplaced = []
    for name, pin in sorted(design["pins"].items()):
        if pin["special"]:
            continue
        port = re.sub(r"\[\d+\]$", "", plain(name))
        rules = [r for r in settings["PIN_EDGES"] if any(fnmatch.fnmatchcase(port, p) for p in r[3])]
        if not rules or pin["location"] is None:
            misplaced.append(f"{plain(name)} (no rule or not placed)")
            continue
        edge, start, end, _ = rules[0]
        side = edge_of(pin["location"], die)
        if edge in ("left", "right"):
            low, high, along = core[1], core[3], pin["location"][1]
            layer = settings["PIN_HOR_LAYER"]
        else:
            low, high, along = core[0], core[2], pin["location"][0]
            layer = settings["PIN_VER_LAYER"]
        first = low + start * (high - low) - 1.0
        last = low + end * (high - low) + 1.0
        if side != edge or not first <= along <= last or pin["layer"] != layer:
            misplaced.append(f"{plain(name)} on {side} at {along:.1f} on {pin['layer']}")
    count = sum(1 for p in design["pins"].values() if not p["special"])
    report.check("pin sides", not misplaced, f"{count} signal pins, {len(misplaced)} off their edge {misplaced[:5]}")


def check_pin_file(path, settings, report):
    """An outline with a pin file: every signal pin's layer and shape, in
    database units, as the file draws it."""
    if settings["PIN_FILE"] is None:
        return
    pins, units = pin_list.read_pins(path)
    listed, listed_units = pin_list.read_list(settings["PIN_FILE"])
    differ = pin_list.differing(pins, listed)
    if listed_units != units:
        differ = ["(units)"] + differ
    name = os.path.relpath(settings["PIN_FILE"], ROOT)
    report.check("pin file", not differ, f"{len(pins)} signal pins, {len(differ)} unlike {name} {differ[:5]}")


def check_layers(design, settings, report):
    allowed = {"met1", "met2", "met3", "met4"}
    high = [plain(n) for n, net in design["nets"].items() if net["layers"] - allowed]
    report.check("signal routing layers", not high, f"{len(high)} signal nets above {TARGETS['SIGNAL_TOP']} {high[:5]}")
    pins = [plain(n) for n, p in design["pins"].items() if not p["special"] and p["layer"] not in allowed]
    report.check("signal pin layers", not pins, f"{len(pins)} signal pins above {TARGETS['SIGNAL_TOP']} {pins[:5]}")


# ==========================================================================
# Scan chains
# ==========================================================================
class Netlist:
    def __init__(self, design, lef):
        self.design = design
        self.lef = lef
        self.pin_net = {}
        self.port_net = {}
        for name, net in design["nets"].items():
            for owner, pin in net["connections"]:
                if owner == "PIN":
                    self.port_net[pin] = name
                else:
                    self.pin_net[(owner, pin)] = name

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        return self.lef[self.master(inst)]["pins"].get(pin, {}).get("direction", "")

    def driver(self, net):
        for owner, pin in self.design["nets"][net]["connections"]:
            if owner == "PIN":
                if self.design["pins"][pin]["direction"] == "INPUT":
                    return ("PIN", pin)
            elif self.direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def inputs(self, inst):
        return [p for p, d in self.lef[self.master(inst)]["pins"].items() if d["direction"] == "INPUT"]

    def outputs(self, inst):
        return [p for p, d in self.lef[self.master(inst)]["pins"].items() if d["direction"] == "OUTPUT"]


def matches_any(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) for p in patterns)


def clock_root(netlist, settings, inst):
    """Root port of a flop's clock, through buffers, inverters and clock gates."""
    pin = "CLK" if (inst, "CLK") in netlist.pin_net else "CLK_N"
    net = netlist.pin_net.get((inst, pin))
    for _ in range(64):
        if net is None:
            return None
        driver = netlist.driver(net)
        if driver is None:
            return None
        owner, pin = driver
        if owner == "PIN":
            return plain(pin)
        master = netlist.master(owner)
        if matches_any(master, settings["CLOCK_GATE_CELLS"]):
            net = netlist.pin_net.get((owner, "CLK"))
        elif matches_any(master, settings["CLOCK_BUF_CELLS"]):
            net = netlist.pin_net.get((owner, netlist.inputs(owner)[0]))
        else:
            return None
    return None


def scan_sinks(netlist, settings, net):
    """Scan data pins and ports that a net reaches directly or through buffers."""
    found = []
    seen = set()
    queue = [net]
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in netlist.design["nets"][current]["connections"]:
            if owner == "PIN":
                found.append(("PIN", plain(pin)))
            elif pin == "SCD":
                found.append((owner, pin))
            elif netlist.direction(owner, pin) == "INPUT" and matches_any(netlist.master(owner), settings["CLOCK_BUF_CELLS"]):
                for output in netlist.outputs(owner):
                    following = netlist.pin_net.get((owner, output))
                    if following:
                        queue.append(following)
    return found


def trace_chain(netlist, settings, index):
    scan_in = f"{settings['SCAN_IN']}[{index}]"
    scan_out = f"{settings['SCAN_OUT']}[{index}]"
    net = netlist.port_net.get(scan_in.replace("[", "\\[").replace("]", "\\]")) or netlist.port_net.get(scan_in)
    chain = []
    while net is not None and len(chain) <= len(netlist.design["components"]):
        sinks = scan_sinks(netlist, settings, net)
        flops = [owner for owner, pin in sinks if pin == "SCD"]
        ports = [pin for owner, pin in sinks if owner == "PIN"]
        if scan_out in ports and not flops:
            return chain, None
        if len(flops) != 1:
            return chain, f"{len(flops)} scan data pins after {plain(chain[-1]) if chain else scan_in}"
        chain.append(flops[0])
        net = netlist.pin_net.get((flops[0], "Q"))
    return chain, f"chain from {scan_in} never reaches {scan_out}"


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as listing:
        for line in listing:
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.startswith("  ") and current is not None:
                chains[current].append(line.strip())
    return chains


def check_scan(design, lef, settings, chain_file, report):
    netlist = Netlist(design, lef)
    plain_masters = set(settings["SCAN_MAP"][0::2])
    left = [plain(n) for n, c in design["components"].items() if c["master"] in plain_masters]
    report.check("scan flops swapped", not left, f"{len(left)} plain flops left {left[:5]}")

    # Spare flops stand on no chain: their scan pins are tied off
    flops = {n for n, c in design["components"].items() if "SCD" in lef[c["master"]]["pins"]}
    spares = {n for n in flops if plain(n).startswith(settings["SPARE_PREFIX"])}
    flops -= spares
    expected = [d for d, n in TARGETS["SCAN_DOMAINS"] for _ in range(n)]
    on_chain = defaultdict(int)
    lengths = defaultdict(list)
    traced = {}
    for index, domain in enumerate(expected):
        chain, problem = trace_chain(netlist, settings, index)
        traced[index] = [plain(n) for n in chain]
        report.check(f"scan chain {index} stitched", problem is None and chain,
                     problem or f"{len(chain)} flops")
        roots = {clock_root(netlist, settings, n) for n in chain}
        report.check(f"scan chain {index} domain", roots == {domain}, f"roots {sorted(map(str, roots))} (target {domain})")
        if chain:
            last = plain(chain[-1])
            report.check(f"scan chain {index} end", not matches_any(last, settings["SYNC_FIRST_STAGE"]),
                         f"last flop {last}")
        for name in chain:
            on_chain[name] += 1
        lengths[domain].append(len(chain))
    for domain, values in lengths.items():
        report.check(f"scan balance {domain}", max(values) - min(values) <= 1, f"lengths {values}")
    missing = [plain(n) for n in flops if on_chain[n] != 1]
    report.check("scan coverage", not missing, f"{len(flops)} scan flops, {len(missing)} not on exactly one chain {missing[:5]}")
    stitched = [plain(n) for n in spares if on_chain[n]]
    report.check("spare flops off the chains", not stitched,
                 f"{len(spares)} spare flops, {len(stitched)} on a chain {stitched[:5]}")

    if chain_file is not None:
        listed = read_chain_list(chain_file)
        same = all(listed.get(i) == traced[i] for i in traced) and len(listed) == len(traced)
        report.check("scan chain list", same, f"{chain_file} against the DEF's chains")


# ==========================================================================
# Main
# ==========================================================================
def main():
    parser = argparse.ArgumentParser(description="Check the placed design against the floorplan and scan targets.")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/settings.tcl"))
    parser.add_argument("--placed", default=os.path.join(ROOT, "build/pnr/6_place_detail.def"))
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "build/pnr/1_floorplan.def"))
    parser.add_argument("--chains", default=os.path.join(ROOT, "build/pnr/scan_chains.txt"))
    parser.add_argument("--pending", default=os.path.join(ROOT, "signoff/pending"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lef = {}
    read_lef(settings["TECH_LEF"], lef)
    read_lef(settings["SC_LEF"], lef)
    for cell in settings["SRAM_CELLS"]:
        read_lef(os.path.join(settings["SRAM_VIEWS"], cell + ".lef"), lef)
    if not os.path.exists(args.chains):
        sys.exit(f"check_floorplan: missing {args.chains}")

    report = Report(read_pending(args.pending))
    check_settings(settings, report)
    placed = read_def(args.placed)
    floorplan = read_def(args.floorplan)
    boxes = check_macros(placed, lef, settings, report)
    check_keepouts(placed, lef, settings, boxes, report)
    check_outline(placed, settings, report)
    check_utilisation(floorplan, placed, lef, settings, report)
    check_pins(placed, settings, report)
    check_pin_file(args.placed, settings, report)
    check_layers(placed, settings, report)
    check_scan(placed, lef, settings, args.chains, report)

    for key in sorted(set(report.pending) - report.seen):
        print(f"FAIL signoff/pending lists {key}, which names no check")
        report.failures += 1
    verdict = "FLOORPLAN CHECK FAIL" if report.failures else "FLOORPLAN CHECK PASS"
    print(f"{verdict} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
