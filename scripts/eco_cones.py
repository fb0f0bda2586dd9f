#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : functional ECO patch from two gate netlists
# ==========================================================================
"""Writes the patch of the routed netlist that a netlist synthesised from
changed RTL needs.

The changed registers are named (--register); registers of the new
netlist that the routed one lacks are added. Each of their data cones is
copied from the new netlist, gate by gate back from the register, down to
registers, ports and macro outputs, which both netlists name alike. A
copied gate whose kind and inputs equal those of a gate of the routed
netlist (buffers seen through) is not copied: that gate's output serves.
The gates that the changed registers no longer use are swept.

As a guard, both netlists are simulated on the same random words, every
register, clock gate and macro output being a variable named after its
instance: a register that is not named but whose next state differs
stops the script. Simulation finds only differences that random words
reach, so the patched netlist is proved equal to the new one by the
equivalence checks that follow the ECO."""

import argparse
import hashlib
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 1024
MASK = (1 << WIDTH) - 1
HELD_INPUTS = {"scan_en": 0}
INVERTER = "sky130_fd_sc_hd__inv_2"


def fail(message):
    print(f"eco_cones: {message}")
    sys.exit(1)


# ==========================================================================
# Liberty
# ==========================================================================
def liberty_groups(text, start, end):
    """Top-level groups between start and end: (kind, name, body_start, body_end)."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, name):
    match = re.search(r'\b' + name + r'\s*:\s*"([^"]*)"\s*;', text)
    return match.group(1) if match else None


def direct_attribute(text, start, end, name):
    """An attribute of the group itself, not of its sub-groups."""
    depth = 0
    plain = []
    for char in text[start:end]:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            plain.append(char)
    return attribute("".join(plain), name)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        library = next(liberty_groups(text, 0, len(text)))
        for kind, name, start, end in liberty_groups(text, library[2], library[3]):
            if kind != "cell":
                continue
            cell = {"pins": {}, "state": None, "gate": False, "block": False}
            if "clock_gating_integrated_cell" in text[start:end]:
                cell["gate"] = True
            for sub_kind, sub_name, sub_start, sub_end in liberty_groups(text, start, end):
                if sub_kind in ("pin", "bus"):
                    direction = direct_attribute(text, sub_start, sub_end, "direction")
                    function = direct_attribute(text, sub_start, sub_end, "function")
                    cell["pins"][sub_name] = {"direction": direction, "function": function}
                    if sub_kind == "bus":
                        cell["block"] = True
                elif sub_kind in ("ff", "latch"):
                    body = text[sub_start:sub_end]
                    names = [part.strip().strip('"') for part in sub_name.split(",")]
                    cell["state"] = {
                        "kind": sub_kind,
                        "names": names,
                        "next": attribute(body, "next_state") or attribute(body, "data_in"),
                        "clock": attribute(body, "clocked_on") or attribute(body, "enable"),
                        "clear": attribute(body, "clear"),
                        "preset": attribute(body, "preset"),
                    }
            cells[name] = cell
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over a dict v."""
    if text is None:
        return None
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    # juxtaposition means AND in Liberty: a space between operands
    expression = re.sub(r"(\]|\))\s+(v\[|\(|~)", r"\1 & \2", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# ==========================================================================
# Netlist
# ==========================================================================
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def parse_connection(text):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [net_name(part) for part in re.findall(IDENTIFIER, text[1:-1] + " ")]
    return [net_name(text + " ")]


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\w+)", text)
    if not module:
        fail(f"{path}: no module")
    ports = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = net_name(name + " ")
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            else:
                bits = [name]
            for bit in bits:
                ports[bit] = direction
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)")
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin_name, connection in pin.findall(body):
            connections[pin_name] = parse_connection(connection)
        instances[net_name(name + " ")] = (master, connections)
    return ports, instances


def register_key(name):
    return name.split("$")[0]


class Design:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                fail(f"{path}: no Liberty cell {master} ({name})")
            for pin_name, nets in connections.items():
                info = cell["pins"].get(pin_name)
                if info is None:
                    fail(f"{path}: {master} has no pin {pin_name}")
                for bit, net in enumerate(nets):
                    if info["direction"] == "output":
                        self.driver[net] = (name, pin_name, len(nets) - 1 - bit)
                    else:
                        self.loads[net].append((name, pin_name))
        self.values = {}

    def random_word(self, key):
        digest = hashlib.shake_256(key.encode()).digest(WIDTH // 8)
        return int.from_bytes(digest, "little")

    def constant(self, net):
        match = re.fullmatch(r"\d+'[bh]([0-9a-fA-F]+)", net)
        if match:
            return MASK if int(match.group(1), 16) else 0
        return None

    def state_word(self, instance):
        return self.random_word("state:" + register_key(instance))

    def leaf(self, net):
        """A net that the simulation and the proofs take as a variable or a
        constant: ("constant", 0 or MASK) or (variable name, inverted), or
        None for a gate's output. Variables are named after the instance,
        so that both netlists share them."""
        fixed = self.constant(net)
        if fixed is not None:
            return "constant", fixed
        if net not in self.driver:
            base = net.split("[")[0]
            if net in self.ports and self.ports[net] == "input":
                if base in HELD_INPUTS:
                    return "constant", MASK if HELD_INPUTS[base] else 0
                return "port:" + net, False
            return "undriven:" + net, False
        name, pin_name, bit = self.driver[net]
        master, _ = self.instances[name]
        cell = self.cells[master]
        if cell["block"] or cell["gate"]:
            return f"out:{name}:{pin_name}:{bit}", False
        function = cell["pins"][pin_name]["function"]
        if cell["state"] is not None and function is not None:
            state, complement = cell["state"]["names"]
            text = function.replace(" ", "")
            if text not in (state, complement, "!" + state):
                fail(f"{master}/{pin_name}: state output function {function} not read")
            return "state:" + register_key(name), text != state
        return None

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                key, inverted = leaf
                if key == "constant":
                    word = inverted
                else:
                    word = self.random_word(key)
                    if inverted:
                        word = ~word & MASK
                self.values[current] = word
                stack.pop()
                continue
            name, pin_name, bit = self.driver[current]
            master, connections = self.instances[name]
            cell = self.cells[master]
            function = cell["pins"][pin_name]["function"]
            if function is None:
                fail(f"{master}/{pin_name} has no function ({name})")
            pending = [nets[0] for pin, nets in connections.items()
                       if cell["pins"][pin]["direction"] == "input" and nets
                       and nets[0] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[current] = self.evaluate(name, function)
            stack.pop()
        return self.values[net]

    def evaluate(self, name, function, extra=None):
        master, connections = self.instances[name]
        cell = self.cells[master]
        variables = dict(extra or {})
        for pin_name, info in cell["pins"].items():
            if info["direction"] != "input":
                continue
            nets = connections.get(pin_name, [])
            variables[pin_name] = self.value(nets[0]) if nets else 0
        return eval(compile_function(function), {"MASK": MASK}, {"v": variables})

    def registers(self):
        """Sequential instances by register name: next state and clear words."""
        result = {}
        for name, (master, connections) in self.instances.items():
            state = self.cells[master]["state"]
            if state is None or self.cells[master]["block"]:
                continue
            word = self.state_word(name)
            extra = {state["names"][0]: word, state["names"][1]: ~word & MASK}
            entry = {"instance": name, "master": master}
            for field in ("next", "clear", "preset"):
                if state[field]:
                    entry[field] = self.evaluate(name, state[field], extra)
            result[register_key(name)] = entry
        return result

    def data_pins(self, name):
        """Input pins of a register other than its clock."""
        master, _ = self.instances[name]
        state = self.cells[master]["state"]
        clock = set(re.findall(r"\w+", state["clock"] or ""))
        return [pin for pin, info in self.cells[master]["pins"].items()
                if info["direction"] == "input" and pin not in clock]

    def clock_pin(self, name):
        master, _ = self.instances[name]
        return re.findall(r"\w+", self.cells[master]["state"]["clock"])[0]


# ==========================================================================
# Placement of the routed layout, for the choice among equal nets
# ==========================================================================
def read_components(path):
    """Placed instances: name -> (master, x, y) in database units, and the
    DEF's database units per micron (None where it gives none)."""
    places = {}
    units = None
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = component.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return places, units


def read_positions(path):
    places, _ = read_components(path)
    if not places:
        fail(f"{path}: no placed components")
    return {name: (x, y) for name, (_, x, y) in places.items()}


# ==========================================================================
# Proof of equal functions (z3)
# ==========================================================================
def function_tokens(text):
    return re.findall(r"[A-Za-z_]\w*|[()!&|^*+']|\d", text)


def smt_function(text, operand):
    """A Liberty function as an SMT-LIB term; operand maps a pin to its term."""
    tokens = function_tokens(text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("|", "+"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        result = terms[0]
        for term in terms[1:]:
            result = f"(xor {result} {term})"
        return result

    def parse_and():
        terms = [parse_not()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", "^", ")")):
            if peek() in ("&", "*"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return f"(not {parse_not()})"
        token = take()
        if token == "(":
            term = parse_or()
            take()
        elif token == "1":
            term = "true"
        elif token == "0":
            term = "false"
        else:
            term = operand(token)
        while peek() == "'":
            take()
            term = f"(not {term})"
        return term

    return parse_or()


class Prover:
    """Writes the cones of two nets as SMT-LIB and asks z3 whether they differ."""

    def __init__(self, designs):
        self.designs = designs
        self.calls = 0
        self.ids = {side: {} for side in designs}

    def symbol(self, side, net):
        ids = self.ids[side]
        return f"{side}{ids.setdefault(net, len(ids))}"

    def term(self, side, net, lines, defined, leaves):
        design = self.designs[side]
        stack = [net]
        while stack:
            current = stack[-1]
            symbol = self.symbol(side, current)
            if symbol in defined:
                stack.pop()
                continue
            leaf = self.leaf(design, current)
            if leaf is not None:
                variable, negated = leaf
                leaves.add(variable)
                defined[symbol] = True
                body = f"(not {variable})" if negated else variable
                lines.append(f"(define-fun {symbol} () Bool {body})")
                stack.pop()
                continue
            name, pin_name, _ = design.driver[current]
            master, connections = design.instances[name]
            cell = design.cells[master]
            inputs = {pin: nets[0] for pin, nets in connections.items()
                      if nets and cell["pins"][pin]["direction"] == "input"}
            pending = [item for item in inputs.values()
                       if self.symbol(side, item) not in defined]
            if pending:
                stack.extend(pending)
                continue
            body = smt_function(cell["pins"][pin_name]["function"],
                                lambda pin: self.symbol(side, inputs[pin]))
            defined[symbol] = True
            lines.append(f"(define-fun {symbol} () Bool {body})")
            stack.pop()
        return self.symbol(side, net)

    def leaf(self, design, net):
        leaf = design.leaf(net)
        if leaf is None:
            return None
        key, inverted = leaf
        if key == "constant":
            return ("true" if inverted else "false"), False
        return "v" + hashlib.md5(key.encode()).hexdigest()[:12], inverted

    def equal(self, new_net, old_net, inverted=False):
        lines = []
        leaves = set()
        defined = {}
        new_term = self.term("n", new_net, lines, defined, leaves)
        old_term = self.term("o", old_net, lines, defined, leaves)
        if inverted:
            old_term = f"(not {old_term})"
        return self.decide(new_term, old_term, lines, leaves, 60, f"{new_net} against {old_net}")

    def decide(self, new_term, old_term, lines, leaves, seconds, what):
        """z3 within seconds: True where the two terms, written on lines
        over leaves, are equal; no answer fails."""
        leaves = leaves - {"true", "false"}
        text = "".join(f"(declare-const {leaf} Bool)\n" for leaf in sorted(leaves))
        text += "\n".join(lines)
        text += f"\n(assert (not (= {new_term} {old_term})))\n(check-sat)\n"
        self.calls += 1
        answer = subprocess.run(["z3", "-in", f"-T:{seconds}"], input=text, capture_output=True, text=True)
        verdict = answer.stdout.strip()
        if verdict not in ("sat", "unsat"):
            fail(f"z3 gave no answer for {what}: {verdict} {answer.stderr.strip()}")
        return verdict == "unsat"


# ==========================================================================
# Structure of the routed netlist
# ==========================================================================
IDENTITY = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")


def kind(master):
    return re.sub(r"_\d+$", "", master)


def is_buffer(master):
    return IDENTITY.search(master) is not None


class Structure:
    """Nets of a netlist seen through buffers, and its gates by kind and inputs."""

    def __init__(self, design):
        self.design = design
        self.gates = {}
        for name, (master, connections) in design.instances.items():
            cell = design.cells[master]
            if cell["state"] is not None or cell["block"] or cell["gate"] or is_buffer(master):
                continue
            outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
            if len(outputs) != 1 or not connections.get(outputs[0]):
                continue
            key = self.key(master, {pin: nets[0] for pin, nets in connections.items() if nets})
            if key is not None:
                self.gates.setdefault(key, connections[outputs[0]][0])

    def root(self, net):
        seen = 0
        while net in self.design.driver and seen < 64:
            name = self.design.driver[net][0]
            master, connections = self.design.instances[name]
            if not is_buffer(master):
                break
            net = connections["A"][0]
            seen += 1
        return net

    def key(self, master, pins):
        cell = self.design.cells[master]
        inputs = []
        for pin, info in sorted(cell["pins"].items()):
            if info["direction"] != "input":
                continue
            if pin not in pins:
                return None
            inputs.append((pin, self.root(pins[pin])))
        return (kind(master), tuple(inputs))


# ==========================================================================
# Patch
# ==========================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--register", action="append", default=[],
                        help="changed register, by name without the mapping suffix")
    parser.add_argument("--inserted", action="append", default=[],
                        help="output port that the layout adds (scan), not compared")
    parser.add_argument("--tcl", required=True, help="patch for the layout stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", required=True,
                        help="name prefix of the patch's cells and nets, one an ECO (ECO 1: eco1_)")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = Design(arguments.routed, cells)
    new = Design(arguments.new, cells)
    positions = read_positions(arguments.def_file)
    structure = Structure(old)

    # Registers: named, added, and the simulation guard
    old_registers = old.registers()
    new_registers = new.registers()
    changed = sorted(arguments.register)
    for key in changed:
        if key not in old_registers or key not in new_registers:
            fail(f"named register {key} is not in both netlists")
    added = sorted(set(new_registers) - set(old_registers))
    missing = sorted(set(old_registers) - set(new_registers))
    if missing:
        fail(f"registers of the routed layout missing from the new netlist: {missing[:5]}")
    unnamed = []
    differing = set()
    for key, entry in new_registers.items():
        before = old_registers.get(key)
        if before is None:
            continue
        if any(entry.get(field) != before.get(field) for field in ("next", "clear", "preset")):
            differing.add(key)
            if key not in changed:
                unnamed.append(key)
    if unnamed:
        fail(f"registers whose next state differs but that are not named: {unnamed[:8]}")
    for port, direction in new.ports.items():
        if port.split("[")[0] in arguments.inserted:
            continue
        if direction == "output" and new.value(port) != old.value(port):
            fail(f"output {port} changes; only register changes are patched")

    # Ports: the loads of a port in the routed layout hang on its buffer
    def port_net(port):
        candidates = [port]
        for name, pin in old.loads.get(port, []):
            master, connections = old.instances[name]
            if is_buffer(master):
                candidates.append(connections["X"][0])
        return candidates

    anchor_points = [positions[old_registers[key]["instance"]] for key in changed
                     if old_registers[key]["instance"] in positions]
    if not anchor_points:
        fail("no placed register among the changed ones")
    anchor = (sum(p[0] for p in anchor_points) / len(anchor_points),
              sum(p[1] for p in anchor_points) / len(anchor_points))

    def distance(net):
        point = positions.get(old.driver[net][0]) if net in old.driver else None
        if point is None:
            return float("inf")
        return abs(point[0] - anchor[0]) + abs(point[1] - anchor[1])

    def nearest(nets):
        return min(nets, key=lambda net: (distance(net), net))

    # Cells and nets of the patch: a netlist may not give a cell and a net
    # one name, so the nets take a prefix of their own
    def new_name(name):
        return arguments.prefix + re.sub(r"[^\w]", "_", name)

    def new_net_name(name):
        return arguments.prefix + "net_" + re.sub(r"[^\w]", "_", name)

    # Nets of the changed registers' present cones, by simulated word; a
    # net of the new cone with the same word is a candidate, taken only
    # when z3 proves the two functions equal
    prover = Prover({"n": new, "o": old})
    cone = defaultdict(list)
    seen = set()
    stack = []
    for key in changed:
        instance = old_registers[key]["instance"]
        for pin_name in old.data_pins(instance):
            nets = old.instances[instance][1].get(pin_name, [])
            stack.extend(nets[:1])
    while stack:
        net = stack.pop()
        if net in seen or net not in old.driver:
            continue
        seen.add(net)
        name = old.driver[net][0]
        master, connections = old.instances[name]
        cell = cells[master]
        if cell["state"] is not None or cell["block"] or cell["gate"]:
            continue
        cone[old.value(net)].append(net)
        for pin, nets in connections.items():
            if nets and cell["pins"][pin]["direction"] == "input":
                stack.append(nets[0])
    proved = []
    refuted = [0]
    tried = set()

    # Among equal nets the one whose driver lies nearest the changed
    # registers serves. A net equal to the complement of a present one
    # costs an inverter.
    def proved_match(net):
        word = new.value(net)
        order = lambda item: (distance(item), item)
        for candidate in sorted(cone.get(word, []), key=order)[:12]:
            if prover.equal(net, candidate):
                proved.append((net, candidate))
                return candidate
            refuted[0] += 1
        for candidate in sorted(cone.get(~word & MASK, []), key=order)[:12]:
            if prover.equal(net, candidate, inverted=True):
                proved.append((net, candidate))
                inverter = new_name("inv_" + net)
                output = new_net_name("inv_" + net)
                new_cells.append((inverter, INVERTER, [("A", candidate), ("Y", output)]))
                new_nets.append(output)
                return output
            refuted[0] += 1
        return None

    new_cells = []
    new_nets = []
    mapped = {}
    shared = []
    register_of = {}
    for key, entry in new_registers.items():
        master, connections = new.instances[entry["instance"]]
        for pin, nets in connections.items():
            if nets and cells[master]["pins"][pin]["direction"] == "output":
                register_of[nets[0]] = (key, pin)

    # New registers first: their outputs are new nets
    for key in added:
        for net, (owner, pin) in register_of.items():
            if owner == key:
                mapped[net] = new_net_name(net)
                new_nets.append(mapped[net])

    def leaf(net):
        if net in register_of:
            key, pin = register_of[net]
            instance = old_registers[key]["instance"]
            nets = old.instances[instance][1].get(pin)
            if not nets:
                fail(f"register {instance} has no pin {pin} in the routed layout")
            return nets[0]
        if net in new.ports:
            return nearest(port_net(net))
        if net in new.driver:
            name, pin, bit = new.driver[net]
            master, _ = new.instances[name]
            if cells[master]["block"] or cells[master]["gate"]:
                nets = old.instances[name][1].get(pin)
                return nets[len(nets) - 1 - bit]
        return None

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            found = leaf(current)
            if found is None and current not in tried:
                tried.add(current)
                found = proved_match(current)
            if found is not None:
                mapped[current] = found
                stack.pop()
                continue
            if current not in new.driver:
                fail(f"new net {current} has no driver")
            name, pin_name, _ = new.driver[current]
            master, connections = new.instances[name]
            cell = cells[master]
            inputs = {pin: nets[0] for pin, nets in connections.items()
                      if nets and cell["pins"][pin]["direction"] == "input"}
            pending = [item for item in inputs.values() if item not in mapped]
            if pending:
                stack.extend(pending)
                continue
            if is_buffer(master):
                mapped[current] = mapped[inputs["A"]]
                stack.pop()
                continue
            key = structure.key(master, {pin: mapped[item] for pin, item in inputs.items()})
            if "conb" not in master and key in structure.gates:
                mapped[current] = structure.gates[key]
                shared.append(name)
                stack.pop()
                continue
            pins = []
            for pin, nets in connections.items():
                if not nets:
                    continue
                if cell["pins"][pin]["direction"] == "output":
                    mapped[nets[0]] = new_net_name(nets[0])
                    new_nets.append(mapped[nets[0]])
                    pins.append((pin, mapped[nets[0]]))
                else:
                    pins.append((pin, mapped[nets[0]]))
            new_cells.append((new_name(name), master, pins))
            stack.pop()
        return mapped[net]

    # Changed registers of the layout: their data pins take the new cones
    reconnect = []
    for key in changed:
        new_instance = new_registers[key]["instance"]
        old_instance = old_registers[key]["instance"]
        new_connections = new.instances[new_instance][1]
        old_connections = old.instances[old_instance][1]
        for pin_name in new.data_pins(new_instance):
            nets = new_connections.get(pin_name, [])
            if not nets:
                continue
            target = resolve(nets[0])
            current = old_connections.get(pin_name, [None])[0]
            if structure.root(target) != structure.root(current or ""):
                reconnect.append((old_instance, pin_name, target, current))

    # New registers: their cones, then the registers themselves
    flops = []
    for key in added:
        name = new_registers[key]["instance"]
        master, connections = new.instances[name]
        clock = new.clock_pin(name)
        pins = []
        for pin_name, nets in connections.items():
            if not nets or pin_name == clock:
                continue
            pins.append((pin_name, resolve(nets[0])))
        root = connections[clock][0]
        while root in new.driver and is_buffer(new.instances[new.driver[root][0]][0]):
            root = new.instances[new.driver[root][0]][1]["A"][0]
        flops.append((name, master, pins, clock, root))

    # Sweep: cells of the layout that no load needs once the registers
    # take their new cones
    loads = {net: set(pins) for net, pins in old.loads.items()}
    for instance, pin_name, target, current in reconnect:
        if current is not None:
            loads[current].discard((instance, pin_name))
    users = [(copy, master, pins) for copy, master, pins in new_cells]
    users += [(name, master, pins) for name, master, pins, _, _ in flops]
    for user, master, pins in users:
        for pin, net in pins:
            if cells[master]["pins"][pin]["direction"] != "output":
                loads.setdefault(net, set()).add((user, pin))
    removed = []
    queue = [current for _, _, _, current in reconnect if current is not None]
    while queue:
        net = queue.pop()
        if loads.get(net) or net in old.ports or net not in old.driver:
            continue
        name = old.driver[net][0]
        master, connections = old.instances[name]
        cell = cells[master]
        if name in removed or cell["state"] is not None or cell["block"] or cell["gate"]:
            continue
        outputs = [nets[0] for pin, nets in connections.items()
                   if cell["pins"][pin]["direction"] == "output" and nets]
        if any(loads.get(item) or item in old.ports for item in outputs):
            continue
        removed.append(name)
        for pin, nets in connections.items():
            if cell["pins"][pin]["direction"] == "input" and nets:
                loads[nets[0]].discard((name, pin))
                queue.append(nets[0])

    # Patch for the layout stage
    def braced(items):
        return " ".join("{" + str(item) + "}" for item in items)

    with open(arguments.tcl, "w") as target:
        target.write("# Generated by scripts/eco_cones.py: patch of the routed layout\n")
        target.write(f"set ECO_CHANGED {{{braced(changed)}}}\n")
        target.write(f"set ECO_ADDED {{{braced(added)}}}\n")
        target.write(f"set ECO_NETS {{{braced(new_nets)}}}\n")
        target.write("set ECO_CELLS {\n")
        for copy, master, pins in new_cells:
            flat = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
            target.write(f"  {{{copy} {master} {{{flat}}}}}\n")
        target.write("}\n")
        target.write("set ECO_FLOPS {\n")
        for name, master, pins, clock, root in flops:
            flat = " ".join(f"{pin} {{{net}}}" for pin, net in pins)
            target.write(f"  {{{{{name}}} {master} {{{flat}}} {clock} {{{root}}}}}\n")
        target.write("}\n")
        target.write("set ECO_PINS {\n")
        for instance, pin_name, net, current in reconnect:
            target.write(f"  {{{{{instance}}} {pin_name} {{{net}}}}}\n")
        target.write("}\n")
        target.write(f"set ECO_REMOVED {{{braced(removed)}}}\n")
        # A new cell that drives a changed register's pin starts where the
        # swept cell that drove it stood
        target.write("set ECO_SEEDS {\n")
        drivers = {net: cell for cell, master, pins in new_cells for pin, net in pins
                   if cells[master]["pins"][pin]["direction"] == "output"}
        for instance, pin_name, net, current in reconnect:
            if net in drivers and current in old.driver and old.driver[current][0] in removed:
                target.write(f"  {{{drivers[net]} {{{old.driver[current][0]}}}}}\n")
        target.write("}\n")

    # Nets whose pins the patch changes: those of the new cells, the
    # reconnected pins' nets and the swept cells' nets
    touched = set()
    for _, _, pins in users:
        touched.update(net for _, net in pins)
    for _, _, target, current in reconnect:
        touched.update(net for net in (target, current) if net)
    for name in removed:
        for nets in old.instances[name][1].values():
            touched.update(nets)

    masters = defaultdict(int)
    for _, master, _ in new_cells:
        masters[master] += 1
    with open(arguments.report, "w") as report:
        lines = [
            f"registers named     {len(changed)} (simulation saw {len(differing)} differ)",
            f"registers added     {len(added)}",
            f"cells copied        {len(new_cells)}",
            f"gates shared        {len(shared)}",
            f"nets proved equal   {len(proved)} ({refuted[0]} candidates refuted, {prover.calls} proofs)",
            f"pins reconnected    {len(reconnect)}",
            f"cells swept         {len(removed)}",
            f"cells added         {len(new_cells) + len(added)}",
            f"nets touched        {len(touched)}",
        ]
        lines += [f"changed  {key}{'' if key in differing else ' (no difference seen)'}" for key in changed]
        lines += [f"added    {key}" for key in added]
        lines += [f"copied   {master} {count}" for master, count in sorted(masters.items())]
        lines += [f"swept    {name} ({old.instances[name][0]})" for name in removed]
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:9]))


if __name__ == "__main__":
    main()
