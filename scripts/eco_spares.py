#!/usr/bin/env python3
# ==========================================================================
# eco_spares.py : metal-only ECO patch on the spare cells
# ==========================================================================
"""Maps an ECO's cones onto the routed layout's spare cells.

The cones are written in the spare cells' kinds (a map file). Each gate
is given a free spare of its kind by the rule of the ECO document, each
input takes the copy of its signal nearest that spare, and the patched
netlist is proved equal to the netlist synthesised from the changed RTL,
register by register, enable and next state, before the layout patch is
written."""

import argparse
import re
import sys
from collections import defaultdict

from eco_cones import MASK, Design, Prover, fail, is_buffer, read_components, read_liberty, register_key

# Simulation rounds: even words, then sparse and dense ones, since an
# address decode is 1 in only one word of 256 even ones
ROUNDS = ("even", "sparse", "dense")


class Rounds(Design):
    """A netlist simulated in several rounds of random words."""

    mode = "even"

    def random_word(self, key):
        if self.mode == "even":
            return Design.random_word(self, key)
        words = [Design.random_word(self, f"{self.mode}{index}:{key}") for index in range(3)]
        if self.mode == "sparse":
            return words[0] & words[1] & words[2]
        return words[0] | words[1] | words[2]

    def in_round(self, mode):
        self.mode = mode
        self.values = {}


def each_round(designs, compute):
    """compute() once a round; the tuple of its results."""
    results = []
    for mode in ROUNDS:
        for design in designs:
            design.in_round(mode)
        results.append(compute())
    for design in designs:
        design.in_round(ROUNDS[0])
    return results

LIBRARY = "sky130_fd_sc_hd__"
SPARE = re.compile(r"^(spare_\w+?_\d+)_([a-z0-9]+?)(\d+)$")
KINDS = {"inv": "inv_2", "nand2": "nand2_1", "nor2": "nor2_1", "a21oi": "a21oi_1",
         "a22oi": "a22oi_1", "o21ai": "o21ai_1", "nand4": "nand4_1", "nor4": "nor4_1",
         "mux2": "mux2_1", "buf": "buf_4", "sdfrtp": "sdfrtp_1"}
OUTPUT = {"sdfrtp": "Q", "buf": "X", "mux2": "X"}

# A spare's output wire counts twice its input wires: the spares are
# small cells, and the wire they drive sets their delay
LOAD_WEIGHT = 2


def output_pin(kind):
    return OUTPUT.get(kind, "Y")


# ==========================================================================
# Map file
# ==========================================================================
def read_map(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        where = f"{path}:{number}"
        if keyword == "signal" and len(words) == 3:
            entries.append({"type": "signal", "name": words[1], "pin": words[2], "where": where})
        elif keyword == "gate" and len(words) >= 4:
            if words[2] not in KINDS:
                fail(f"{where}: {words[2]} is not a spare kind")
            pins = dict(word.split("=", 1) for word in words[3:])
            entries.append({"type": "gate", "name": words[1], "kind": words[2], "pins": pins,
                            "where": where})
        elif keyword == "repeater" and len(words) >= 4:
            fields = dict(word.split("=", 1) for word in words[2:])
            at = fields.pop("at", None)
            line = (fields.pop("from", None), fields.pop("to", None))
            if at != "driver":
                try:
                    at = float(at)
                except (TypeError, ValueError):
                    fail(f"{where}: a repeater stands at=driver or at=FRACTION from=A to=B")
                if None in line or not 0.0 < at < 1.0:
                    fail(f"{where}: a repeater at a fraction names its line (from=, to=)")
            if list(fields) != ["A"]:
                fail(f"{where}: a repeater has one input, A")
            entries.append({"type": "gate", "name": words[1], "kind": "buf", "at": at, "line": line,
                            "pins": fields, "where": where})
        elif keyword == "flop" and len(words) >= 4:
            pins = dict(word.split("=", 1) for word in words[3:])
            entries.append({"type": "flop", "name": words[1], "kind": "sdfrtp",
                            "register": words[2], "pins": pins, "where": where})
        elif keyword == "connect" and len(words) == 3:
            entries.append({"type": "connect", "pin": words[1], "signal": words[2], "where": where})
        else:
            fail(f"{where}: line not read: {line}")
    return entries


def split_pin(text):
    instance, _, pin = text.rpartition("/")
    if not instance or not pin:
        fail(f"{text} is not INSTANCE/PIN")
    return instance, pin


# ==========================================================================
# Placement
# ==========================================================================
def upper_nets(path, layers):
    """Nets of the DEF with wire or vias on any of the layers."""
    found = set()
    inside = False
    name = None
    pattern = re.compile(r"\b(" + "|".join(layers) + r")\b")
    with open(path) as source:
        for line in source:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
            if name and pattern.search(line):
                found.add(name)
    return found


def read_places(path):
    """Placed instances: name -> (master, x, y) in database units."""
    places, units = read_components(path)
    if not places or units is None:
        fail(f"{path}: no placed components or no units")
    return places, units


# ==========================================================================
# Enables: the clock gates between a register and its clock port
# ==========================================================================
def enable_nets(design, instance):
    master, connections = design.instances[instance]
    clock = design.clock_pin(instance)
    net = connections[clock][0]
    gates = []
    for _ in range(64):
        if net not in design.driver:
            return gates
        name, pin, _ = design.driver[net]
        gate_master, gate_connections = design.instances[name]
        cell = design.cells[gate_master]
        if cell["gate"]:
            gates.append(gate_connections["GATE"][0])
            net = gate_connections["CLK"][0]
        elif is_buffer(gate_master):
            net = gate_connections["A"][0]
        else:
            fail(f"{instance}: clock passes {name} ({gate_master}), which is no buffer or gate")
    fail(f"{instance}: clock path longer than 64 cells")


def enable_word(design, instance):
    word = MASK
    for net in enable_nets(design, instance):
        word &= design.value(net)
    return word


# ==========================================================================
# Proof of one register's enable or next state
# ==========================================================================
def prove(prover, new_nets, patched_nets):
    """z3: the AND of new_nets equals the AND of patched_nets."""
    lines = []
    leaves = set()
    defined = {}

    def conjunction(side, nets):
        terms = [prover.term(side, net, lines, defined, leaves) for net in nets]
        if not terms:
            return "true"
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    new_term = conjunction("n", new_nets)
    patched_term = conjunction("o", patched_nets)
    return prover.decide(new_term, patched_term, lines, leaves, 120, "a register's enable or next state")


# ==========================================================================
# Patch
# ==========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--map", required=True, help="the ECO's cones in spare kinds")
    parser.add_argument("--slack", required=True,
                        help="setup slack at ss through each pin that the patch moves")
    parser.add_argument("--chains", required=True, help="scan chain list of the routed layout")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port that the layout adds (scan), not compared")
    parser.add_argument("--prefix", required=True, help="name prefix of the patch's nets")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = Rounds(arguments.routed, cells)
    new = Rounds(arguments.new, cells)
    places, units = read_places(arguments.def_file)
    # A new pin joins a copy with no wire on met4 or via3: the router
    # routes a changed net anew on met1 to met3, and the held layers stay
    held_nets = upper_nets(arguments.def_file, ["met4", "M3M4_PR", "via3"])
    entries = read_map(arguments.map)
    report = []

    def place(instance):
        if instance not in places:
            fail(f"{instance} is not placed in {arguments.def_file}")
        return places[instance][1], places[instance][2]

    def microns(value):
        return value / units

    # Spare cells by kind
    free = defaultdict(list)
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if not match or not master.startswith(LIBRARY):
            continue
        kind = re.sub(r"_\d+$", "", master[len(LIBRARY):])
        if kind in KINDS and name in old.instances:
            free[kind].append(name)
    for kind in free:
        free[kind].sort()

    # Routed signals and their copies: nets of the same simulated word,
    # driven by logic, flops or buffers
    signals = {}
    for entry in entries:
        if entry["type"] != "signal":
            continue
        instance, pin = split_pin(entry["pin"])
        if instance not in old.instances or pin not in old.instances[instance][1]:
            fail(f"{entry['where']}: no pin {entry['pin']} in the routed netlist")
        signals[entry["name"]] = old.instances[instance][1][pin][0]
    # Copies of a signal: the nets that buffers and inverter pairs make of
    # it, found from its root through the repair's repeaters
    def inverting(master):
        return re.search(r"__(clk)?inv_\d+$", master) is not None

    def repeater_input(net):
        if net not in old.driver:
            return None
        name, _, _ = old.driver[net]
        master, pins = old.instances[name]
        if is_buffer(master) or inverting(master):
            return pins["A"][0], inverting(master)
        return None

    def copy_tree(net):
        inverted = False
        for _ in range(256):
            step = repeater_input(net)
            if step is None:
                break
            net = net if step[0] is None else step[0]
            inverted ^= step[1]
        found = {net: inverted}
        stack = [net]
        while stack:
            current = stack.pop()
            for name, pin in old.loads.get(current, []):
                master, pins = old.instances[name]
                if not (is_buffer(master) or inverting(master)) or pin != "A":
                    continue
                outputs = [item for item, info in cells[master]["pins"].items()
                           if info["direction"] == "output" and pins.get(item)]
                if len(outputs) != 1:
                    continue
                output = pins[outputs[0]][0]
                if output not in found:
                    found[output] = found[current] ^ inverting(master)
                    stack.append(output)
        return found

    # A copy without wire on met4 or via3 is taken where the signal has
    # one. Otherwise its net keeps its wires and only gains a branch, which
    # the layout routes in a pass of its own (ECO_HELD_BRANCHES).
    copies = {}
    for signal, net in signals.items():
        tree = copy_tree(net)
        same = [other for other, polarity in tree.items()
                if polarity == tree[net] and not SPARE.match(old.driver.get(other, ("",))[0])]
        copies[signal] = sorted(other for other in same if other not in held_nets) or sorted(same)

    def net_points(net):
        points = []
        if net in old.driver and old.driver[net][0] in places:
            points.append(place(old.driver[net][0]))
        for name, _ in old.loads.get(net, []):
            if name in places:
                points.append(place(name))
        return points

    def nearest_copy(signal, point):
        best = None
        for net in copies[signal]:
            for x, y in net_points(net):
                distance = abs(x - point[0]) + abs(y - point[1])
                if best is None or distance < best[0]:
                    best = (distance, net, (x, y))
        if best is None:
            fail(f"signal {signal} has no placed pin")
        return best

    # Slack through each pin that the patch moves, and through the pins
    # that a gate's signal reaches
    slack = {}
    for line in open(arguments.slack):
        words_line = line.split()
        if len(words_line) == 3 and words_line[0] == "SLACK":
            slack[words_line[1]] = float(words_line[2])
    gates = [entry for entry in entries if entry["type"] in ("gate", "flop")]
    by_name = {entry["name"]: entry for entry in gates}
    connects = [entry for entry in entries if entry["type"] == "connect"]
    reaches = defaultdict(set)
    for entry in connects:
        if entry["pin"] not in slack:
            fail(f"no slack given through {entry['pin']}")
        reaches[entry["signal"]].add(slack[entry["pin"]])
    changed = True
    while changed:
        changed = False
        for entry in gates:
            for signal in entry["pins"].values():
                if signal in by_name and by_name[signal]["type"] == "gate":
                    before = len(reaches[signal])
                    reaches[signal] |= reaches[entry["name"]]
                    changed |= len(reaches[signal]) != before
    for entry in gates:
        entry["slack"] = min(reaches[entry["name"]], default=float("inf"))
        for signal in entry["pins"].values():
            if signal not in signals and signal not in by_name:
                fail(f"{entry['where']}: no signal {signal}")

    # Rule: gates in order of the slack through the pin that their path
    # reaches (a moved pin of the layout), least first, those that reach
    # only the new flop after them, and along each path from its inputs to
    # its end; the flops last. Each takes the free spare of its kind
    # nearest (sum of Manhattan distances) to the pins it connects to,
    # among placed pins and spares already given, the distance to its
    # loads counted twice, so that a weak spare stands next to the gate
    # that it drives. A repeater at the driver
    # takes the spare nearest its driver; one at a fraction of a line takes
    # the spare nearest that point of the straight line between the two
    # cells that the map names, once both are placed.
    depth = {}
    for entry in connects:
        if entry["signal"] in by_name:
            depth[entry["signal"]] = 0
    for entry in gates:
        if entry["type"] == "flop":
            for signal in entry["pins"].values():
                if signal in by_name:
                    depth[signal] = 0
    for _ in range(len(gates)):
        for entry in gates:
            if entry["name"] not in depth or entry["type"] == "flop":
                continue
            for signal in entry["pins"].values():
                if signal in by_name and by_name[signal]["type"] == "gate":
                    depth[signal] = max(depth.get(signal, 0), depth[entry["name"]] + 1)
    for entry in gates:
        entry["depth"] = -1 if entry["type"] == "flop" else depth.get(entry["name"], 0)
    given = {}
    order = sorted(gates, key=lambda entry: (entry["type"] == "flop", entry["slack"],
                                             -entry["depth"], gates.index(entry)))
    loads_of = defaultdict(list)
    for entry in gates:
        for signal in entry["pins"].values():
            loads_of[signal].append(entry["name"])
    for entry in connects:
        loads_of[entry["signal"]].append("pin:" + entry["pin"])

    def anchors(entry, point):
        """Points the gate connects to, as far as placed, and their cost."""
        total = 0
        count = 0
        for signal in entry["pins"].values():
            if signal in signals:
                distance, _, _ = nearest_copy(signal, point)
            elif signal in given:
                x, y = place(given[signal])
                distance = abs(x - point[0]) + abs(y - point[1])
            else:
                continue
            total += distance
            count += 1
        for load in loads_of[entry["name"]]:
            if load.startswith("pin:"):
                x, y = place(split_pin(load[4:])[0])
            elif load in given:
                x, y = place(given[load])
            else:
                continue
            total += LOAD_WEIGHT * (abs(x - point[0]) + abs(y - point[1]))
            count += 1
        return total, count

    def point_of(signal):
        if signal in signals:
            return None
        return place(given[signal]) if signal in given else None

    pending = list(order)
    while pending:
        progress = False
        for entry in list(pending):
            kind = entry["kind"]
            candidates = free.get(kind, [])
            if not candidates:
                fail(f"{entry['where']}: no free spare of kind {kind}")
            if "at" in entry:
                if entry["at"] == "driver":
                    ends = [entry["pins"]["A"]]
                else:
                    ends = list(entry["line"])
                points = []
                for end in ends:
                    if end in signals:
                        points.append(place(old.driver[signals[end]][0]))
                    elif end in given:
                        points.append(place(given[end]))
                if len(points) != len(ends):
                    continue
                if entry["at"] == "driver":
                    target = points[0]
                else:
                    # along the path that runs first in y, then in x, as
                    # the strips run beside the SRAM field
                    (x0, y0), (x1, y1) = points
                    along = entry["at"] * (abs(y1 - y0) + abs(x1 - x0))
                    if along <= abs(y1 - y0):
                        target = (x0, y0 + along * (1 if y1 >= y0 else -1))
                    else:
                        rest = along - abs(y1 - y0)
                        target = (x0 + rest * (1 if x1 >= x0 else -1), y1)
                spare = min(candidates, key=lambda name: (abs(place(name)[0] - target[0])
                                                         + abs(place(name)[1] - target[1]), name))
            else:
                costs = []
                for name in candidates:
                    total, count = anchors(entry, place(name))
                    costs.append((total, name, count))
                total, spare, count = min(costs)
                if count == 0:
                    continue
            given[entry["name"]] = spare
            free[kind].remove(spare)
            pending.remove(entry)
            progress = True
        if not progress:
            fail(f"no placed pin anchors {[entry['name'] for entry in pending]}")

    # Nets of each input: the copy nearest the spare
    net_of = {}
    for entry in gates:
        net_of[entry["name"]] = arguments.prefix + entry["name"]
    connections = {}
    for entry in gates:
        point = place(given[entry["name"]])
        pins = {}
        for pin, signal in entry["pins"].items():
            if signal in signals:
                pins[pin] = nearest_copy(signal, point)[1]
            else:
                pins[pin] = net_of[signal]
        connections[entry["name"]] = pins

    # ======================================================================
    # Patched netlist and its proof
    # ======================================================================
    patched = Rounds(arguments.routed, cells)

    def attach(instance, pin, net):
        master, pins = patched.instances[instance]
        for previous in pins.get(pin, []):
            patched.loads[previous] = [item for item in patched.loads[previous]
                                       if item != (instance, pin)]
        pins[pin] = [net]
        direction = cells[master]["pins"][pin]["direction"]
        if direction == "output":
            patched.driver[net] = (instance, pin, 0)
        else:
            patched.loads[net].append((instance, pin))

    scan_enable = "scan_en"
    for entry in gates:
        spare = given[entry["name"]]
        master = patched.instances[spare][0]
        if entry["type"] == "flop":
            # The proof names the flop after its register, so that both
            # netlists share its state
            name = entry["register"] + "$spare"
            patched.instances[name] = (master, {})
            del patched.instances[spare]
            for pin in list(old.instances[spare][1]):
                for net in old.instances[spare][1][pin]:
                    patched.loads[net] = [item for item in patched.loads[net] if item[0] != spare]
            attach(name, "CLK", "mclk")
            attach(name, "SCE", scan_enable)
            attach(name, "SCD", scan_enable)
            for pin, net in connections[entry["name"]].items():
                attach(name, pin, net)
            attach(name, "Q", net_of[entry["name"]])
            entry["instance"] = name
            continue
        for pin, net in connections[entry["name"]].items():
            attach(spare, pin, net)
        attach(spare, output_pin(entry["kind"]), net_of[entry["name"]])
    for entry in connects:
        instance, pin = split_pin(entry["pin"])
        if instance not in patched.instances:
            fail(f"{entry['where']}: no instance {instance}")
        if old.instances[instance][1][pin][0] in held_nets:
            fail(f"{entry['where']}: {entry['pin']} is on a net with wire on met4 or via3")
        signal = entry["signal"]
        attach(instance, pin, net_of[signal] if signal in net_of else signals[signal])
    patched.values = {}

    # Guard by simulation over every register, then proofs of those whose
    # enable or next state the change moves
    def placed_registers(design):
        return {key: entry for key, entry in design.registers().items()
                if not SPARE.match(entry["instance"])}

    old_registers = placed_registers(old)
    new_registers = placed_registers(new)
    patched_registers = placed_registers(patched)
    designs = [old, new, patched]

    def round_words():
        result = {}
        for design, label in ((old, "old"), (new, "new"), (patched, "patched")):
            for key, entry in design.registers().items():
                if SPARE.match(entry["instance"]):
                    continue
                result[(label, key)] = (entry.get("next"), entry.get("clear"), entry.get("preset"),
                                        enable_word(design, entry["instance"]))
            for port, direction in design.ports.items():
                if direction == "output" and port.split("[")[0] not in arguments.inserted:
                    result[(label, "port:" + port)] = design.value(port)
        return result

    simulated = each_round(designs, round_words)

    def simulated_word(label, key):
        return tuple(result.get((label, key)) for result in simulated)

    added = sorted(set(new_registers) - set(old_registers))
    flops = sorted(register_key(entry["register"]) for entry in gates if entry["type"] == "flop")
    if added != flops:
        fail(f"the new netlist adds registers {added}, the map {flops}")
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        fail(f"registers of the routed layout missing from the new netlist: {missing[:5]}")
    moved = []
    for key in new_registers:
        if key not in patched_registers:
            fail(f"register {key} is not in the patched netlist")
        if simulated_word("new", key) != simulated_word("patched", key):
            fail(f"register {key}: enable or next state differs after the patch (simulation)")
        if simulated_word("old", key) != simulated_word("new", key):
            moved.append(key)
    for port, direction in new.ports.items():
        if port.split("[")[0] in arguments.inserted or direction != "output":
            continue
        if simulated_word("new", "port:" + port) != simulated_word("patched", "port:" + port):
            fail(f"output {port} differs after the patch (simulation)")

    # Every register that the patch reaches, through logic to its data
    # pins or to its clock gate's enable, is proved too: the simulation
    # reaches an address decode only now and then
    seeds = [given[entry["name"]] for entry in gates if entry["type"] == "gate"]
    seeds += [split_pin(entry["pin"])[0] for entry in connects]
    reached = set()
    stack = []
    for name in seeds:
        master, pins = patched.instances[name]
        for pin, nets in pins.items():
            if cells[master]["pins"][pin]["direction"] == "output":
                stack.extend(nets)
    for entry in connects:
        signal = entry["signal"]
        stack.append(net_of[signal] if signal in net_of else signals[signal])
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for name, pin in patched.loads.get(net, []):
            master, pins = patched.instances[name]
            cell = cells[master]
            if cell["state"] is not None or cell["gate"] or cell["block"]:
                continue
            for out_pin, nets in pins.items():
                if cell["pins"][out_pin]["direction"] == "output":
                    stack.extend(nets)
    for key, entry in patched_registers.items():
        instance = entry["instance"]
        data = [nets[0] for pin, nets in patched.instances[instance][1].items()
                if pin in patched.data_pins(instance) and nets]
        if key not in moved and (reached & set(data) or reached & set(enable_nets(patched, instance))):
            moved.append(key)

    prover = Prover({"n": new, "o": patched})
    for key in moved:
        new_instance = new_registers[key]["instance"]
        patched_instance = patched_registers[key]["instance"]
        if not prove(prover, enable_nets(new, new_instance), enable_nets(patched, patched_instance)):
            fail(f"register {key}: enable not equal after the patch (z3)")
        new_pin = new.instances[new_instance][1]["D"][0]
        patched_pin = patched.instances[patched_instance][1]["D"][0]
        if not prove(prover, [new_pin], [patched_pin]):
            fail(f"register {key}: next state not equal after the patch (z3)")

    # ======================================================================
    # Nets that the layout must route again
    # ======================================================================
    changed_nets = set(net_of.values())
    for entry in gates:
        spare = given[entry["name"]]
        for pin, nets in old.instances[spare][1].items():
            changed_nets.update(nets)
        changed_nets.update(connections[entry["name"]].values())
    for entry in connects:
        instance, pin = split_pin(entry["pin"])
        changed_nets.update(old.instances[instance][1][pin])
        signal = entry["signal"]
        changed_nets.add(net_of[signal] if signal in net_of else signals[signal])

    # ======================================================================
    # Scan chain place of each new flop
    # ======================================================================
    # A new flop joins one of its domain's shortest chains ahead of the
    # chain flop nearest it whose scan output net and scan-enable net have
    # no wire on met4 or via3, so that the chains stay balanced and the
    # held layers stay
    chains = []
    for line in open(arguments.chains):
        match = re.match(r"^chain (\d+) domain (\w+) .* length (\d+)$", line)
        if match:
            chains.append((int(match.group(1)), match.group(2), []))
        elif line.startswith("  ") and chains:
            chains[-1][2].append(line.strip().replace("\\", ""))
    chain_places = []
    for entry in gates:
        if entry["type"] != "flop":
            continue
        lengths = [len(flops) for index, domain, flops in chains if domain == "mclk"]
        if not lengths:
            fail("no mclk scan chain")
        shortest = min(lengths)
        point = place(given[entry["name"]])
        best = None
        for index, domain, flops in chains:
            if domain != "mclk" or len(flops) != shortest:
                continue
            for position in range(len(flops) - 1):
                previous, following = flops[position], flops[position + 1]
                if previous not in old.instances or following not in old.instances:
                    fail(f"chain flop {previous} or {following} is not in the routed netlist")
                scan_net = old.instances[following][1]["SCD"][0]
                enable_net = old.instances[previous][1]["SCE"][0]
                if scan_net in held_nets or enable_net in held_nets:
                    continue
                x, y = place(previous)
                distance = abs(x - point[0]) + abs(y - point[1])
                if best is None or distance < best[0]:
                    best = (distance, index, previous, following, scan_net, enable_net)
        if best is None:
            fail(f"no place in a shortest mclk chain for {entry['name']}")
        chain_places.append((given[entry["name"]],) + best[1:])
        changed_nets.update(best[4:6])

    # ======================================================================
    # Layout patch and report
    # ======================================================================
    def braced(items):
        return "{" + " ".join(items) + "}"

    lines = [f"# Written by scripts/eco_spares.py from {arguments.map}; do not edit"]
    lines.append("set ECO_NETS " + braced(sorted(net_of.values())))
    lines.append("set ECO_SPARE_GATES {")
    for entry in gates:
        if entry["type"] != "gate":
            continue
        spare = given[entry["name"]]
        pins = [f"{pin} {net}" for pin, net in sorted(connections[entry["name"]].items())]
        lines.append("  " + braced([spare, output_pin(entry["kind"]), net_of[entry["name"]],
                                    braced(pins)]))
    lines.append("}")
    lines.append("set ECO_SPARE_FLOPS {")
    for entry in gates:
        if entry["type"] != "flop":
            continue
        pins = [f"{pin} {net}" for pin, net in sorted(connections[entry["name"]].items())]
        lines.append("  " + braced([given[entry["name"]], entry["register"], "Q",
                                    net_of[entry["name"]], braced(pins)]))
    lines.append("}")
    lines.append("set ECO_CHAIN_PLACES {")
    for spare, index, previous, following, scan_net, enable_net in chain_places:
        lines.append("  " + braced([spare, str(index), previous, following]))
    lines.append("}")
    lines.append("set ECO_RECONNECT {")
    for entry in connects:
        instance, pin = split_pin(entry["pin"])
        signal = entry["signal"]
        lines.append("  " + braced([instance, pin,
                                    net_of[signal] if signal in net_of else signals[signal]]))
    lines.append("}")
    lines.append("set ECO_PATCH_NETS " + braced(sorted(changed_nets)))
    lines.append("set ECO_HELD_NETS " + braced(sorted(held_nets)))
    branches = sorted(net for pins in connections.values() for net in pins.values() if net in held_nets)
    lines.append("set ECO_HELD_BRANCHES " + braced(sorted(set(branches))))
    with open(arguments.tcl, "w") as output:
        output.write("\n".join(lines) + "\n")

    report.append(f"ECO spares: {len(gates)} cells of {arguments.map}")
    report.append(f"{'cell':<16} {'kind':<7} {'spare':<26} {'depth':>5} {'slack':>7} {'distance':>9}")
    for entry in order:
        spare = given[entry["name"]]
        total, _ = anchors(entry, place(spare))
        slack_text = "-" if entry["slack"] == float("inf") else f"{entry['slack']:.3f}"
        report.append(f"{entry['name']:<16} {entry['kind']:<7} {spare:<26} {entry['depth']:>5} {slack_text:>7} "
                      f"{microns(total):>8.1f}")
    report.append("")
    report.append(f"registers whose enable or next state the change moves: {len(moved)}")
    report.append(f"proofs (z3): {prover.calls}, every one equal")
    report.append(f"spares used: {len(gates)}; left by kind: "
                  + ", ".join(f"{kind} {len(names)}" for kind, names in sorted(free.items())))
    report.append(f"nets changed: {len(changed_nets)} ({len(net_of)} new)")
    report.append("nets with wire on met4 that gain a branch: " + (", ".join(sorted(set(branches))) or "none"))
    with open(arguments.report, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    sys.exit(main())
