# ==========================================================================
# power_ratio.py : idle to full-load standard-cell power ratio
# ==========================================================================
# Measures idle standard-cell power against full load, from the top-level
# bench's workload run on the layout's netlist (limit 15 %).
#
# Reads the netlist and DEF of the layout (build/pnr/final.v and final.def,
# else the placed 6_place_detail.v and .def), the bench's files, the kit's
# cell models and Liberty, the SRAM, clock-gate and flip-flop storage models
# of tb/models and the dump wrapper tests/power/amc_power_trace.sv. Writes
# into build/power/:
#   sim/              copies of the simulated netlist and DEF, simulator
#                     build, bench log (workload.log), dump (workload.vcd)
#   full.vcd          the dump cut to the full-load window, by driver pin
#   idle.vcd          the same for the idle window
#   power_NAME.log    the router's log of each window (flow/power_ratio.tcl)
#   power_NAME.tsv    power of each instance in that window
#   power_ratio.txt   windows, totals, ratio and the breakdown by unit
#
# The windows are the bench's FIGURE lines full_start_ns, full_end_ns,
# idle_start_ns and idle_end_ns. Standard-cell power leaves the SRAM macros
# out. Exits 0 when idle is at most 15 % of full load and the bench passed
# on the netlist; exits 1 otherwise, and when any step or input fails.
#
#   python3 scripts/power_ratio.py                  simulate, then measure
#   python3 scripts/power_ratio.py --reuse          measure the last dump
#   python3 scripts/power_ratio.py --reuse --figures LOG --out DIR
#                                                   windows from another log

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LIMIT_PCT = 15.0
THREADS = 4
PERIOD_NS = 12
WINDOWS = ("full", "idle")
DUT_SCOPE = ("amc_power_trace", "tb", "dut")
BENCH_FILES = ("amc_tb_pkg.sv", "amc_tb_sb.sv", "amc_tb_src.sv", "amc_tb_regs.sv",
               "amc_tb_sink.sv", "amc_tb_dfi.sv", "valerian_amc_tb.sv")
MODEL_FILES = ("tb/models/sky130_fd_sc_hd__sdlclkp_4.sv",
               "tb/models/sky130_fd_sc_hd__udp_dff_p.sv",
               "tb/models/sky130_fd_sc_hd__udp_dff_pr.sv",
               "tb/models/sky130_fd_sc_hd__udp_dff_ps.sv",
               "tb/models/sky130_fd_sc_hd__udp_dlatch_p.sv",
               "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
               "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv")

# The kit's models that the files above replace, each skipped by its include
# guard. The simulator evaluates a kit flip-flop's primitive as soon as its
# clock net changes, so a flip-flop behind more clock buffers could take data
# that another one has already changed on the same edge; the project's
# storage models update nonblocking, in the order of a real clock edge. They
# also apply a reset that is active from time 0, which makes no edge in a
# two-state simulator, to flip-flops whose clock is stopped.
# Every storage primitive in the netlist's cells must have such a model. The
# latch model is sound only inside a clock gate, where the clock's rising
# edge closes it before any flip-flop changes its data.
REPLACED_GUARDS = ("SKY130_FD_SC_HD__SDLCLKP_4_V", "SKY130_FD_SC_HD__UDP_DFF_P_V",
                   "SKY130_FD_SC_HD__UDP_DFF_PR_V", "SKY130_FD_SC_HD__UDP_DFF_PS_V",
                   "SKY130_FD_SC_HD__UDP_DLATCH_P_V")
MODELLED_CELLS = ("sky130_fd_sc_hd__sdlclkp_4",)
ORDERED_PRIMITIVES = ("sky130_fd_sc_hd__udp_dff$P", "sky130_fd_sc_hd__udp_dff$PR",
                      "sky130_fd_sc_hd__udp_dff$PS")
GATE_LATCH = "sky130_fd_sc_hd__udp_dlatch$P"
CLOCK_GATE_CELL = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
MACRO_PREFIX = "sky130_sram_"
PHYSICAL_ONLY = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_",
                 "sky130_fd_sc_hd__tapvpwrvgnd_", "sky130_fd_sc_hd__diode_")
CLOCK_PORTS = ("mclk", "aclk", "dclk")

# A driver pin's activity is estimated when the dump leaves its net out and
# the router does not take it from a clock; allowed on 1 % of the pins
ESTIMATED_PINS_PCT = 1.0


class MeasureError(Exception):
    pass


def log(message):
    print(message, flush=True)


# ==========================================================================
# Inputs
# ==========================================================================
def layout_views(args):
    if args.netlist:
        netlist = args.netlist
        def_path = args.def_path or re.sub(r"\.v$", ".def", netlist)
    elif os.path.exists(os.path.join(ROOT, "build/pnr/final.v")):
        netlist = "build/pnr/final.v"
        def_path = "build/pnr/final.def"
    else:
        netlist = "build/pnr/6_place_detail.v"
        def_path = "build/pnr/6_place_detail.def"
    for path in (netlist, def_path):
        if not os.path.exists(os.path.join(ROOT, path)):
            raise MeasureError(f"no layout view {path}")
    return netlist, def_path


def keep_layout(sim_dir, netlist_path, def_path):
    """Copies the netlist and DEF that the run simulates into its folder.

    The layout may be rebuilt while a measurement runs; the copies keep the
    dump, the netlist and the parasitics of one and the same layout.
    """
    shutil.copyfile(os.path.join(ROOT, netlist_path), os.path.join(sim_dir, "netlist.v"))
    shutil.copyfile(os.path.join(ROOT, def_path), os.path.join(sim_dir, "layout.def"))
    with open(os.path.join(sim_dir, "layout.txt"), "w") as handle:
        for path in (netlist_path, def_path):
            written = time.gmtime(os.path.getmtime(os.path.join(ROOT, path)))
            stamp = time.strftime("%Y-%m-%d %H:%M:%S UTC", written)
            handle.write(f"{path} of {stamp}\n")


def kept_layout(sim_dir):
    """The simulated netlist and DEF, and a line naming where they came from."""
    netlist = os.path.join(sim_dir, "netlist.v")
    def_path = os.path.join(sim_dir, "layout.def")
    origin = os.path.join(sim_dir, "layout.txt")
    for path in (netlist, def_path, origin):
        if not os.path.exists(path):
            raise MeasureError(f"no simulated layout {path} (run without --reuse)")
    with open(origin) as handle:
        source = handle.readline().strip()
    return os.path.relpath(netlist, ROOT), os.path.relpath(def_path, ROOT), source


def kit_models():
    if "PDK_ROOT" not in os.environ:
        raise MeasureError("PDK_ROOT is not set")
    folder = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    files = [os.path.join(folder, "primitives.v"), os.path.join(folder, "sky130_fd_sc_hd.v")]
    for path in files:
        if not os.path.exists(path):
            raise MeasureError(f"no cell model {path}")
    return files


# ==========================================================================
# Netlist simulation of the workload run
# ==========================================================================
def write_file_list(path, netlist, bench):
    files = kit_models() + list(MODEL_FILES) + [netlist, "rtl/amc_pkg.sv"]
    files += [os.path.join(bench, name) for name in BENCH_FILES] + ["tests/power/amc_power_trace.sv"]
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


def kit_instances(model_path):
    """Modules and primitives that each module of the kit's cell models instantiates."""
    module_line = re.compile(r"^\s*module\s+(sky130_fd_sc_hd__\w+)")
    instance_line = re.compile(r"^\s*(sky130_fd_sc_hd__[\w$]+)\s")
    used = collections.defaultdict(set)
    module = None
    with open(model_path) as handle:
        for line in handle:
            found = module_line.match(line)
            if found:
                module = found.group(1)
                used[module] |= set()
            elif line.strip().startswith("endmodule"):
                module = None
            elif module:
                found = instance_line.match(line)
                if found:
                    # the power-pin variants name the same primitive with a suffix
                    used[module].add(re.sub(r"_pp\$[\w$]*$", "", found.group(1)))
    return used


def storage_primitives(cell, used):
    """The kit's flip-flop and latch primitives inside a cell, through its submodules."""
    found = set()
    pending = [cell]
    seen = set()
    while pending:
        module = pending.pop()
        if module in seen:
            continue
        seen.add(module)
        for name in used.get(module, ()):
            if re.match(r"^sky130_fd_sc_hd__udp_(dff|dlatch)", name):
                found.add(name)
            else:
                pending.append(name)
    return found


def check_storage_models(netlist):
    """Fails when a netlist cell stores through a kit primitive with no ordered model.

    Such a cell would sample in the simulator's evaluation order, not in
    the order of a clock edge, and its activity could not be trusted.
    """
    with open(os.path.join(ROOT, netlist)) as handle:
        cells = set(re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", handle.read(), re.M))
    used = kit_instances(kit_models()[1])
    unordered = []
    for cell in sorted(cells):
        if cell in MODELLED_CELLS:
            continue
        if cell not in used and not cell.startswith(PHYSICAL_ONLY):
            raise MeasureError(f"no kit model of cell {cell}")
        allowed = set(ORDERED_PRIMITIVES)
        if CLOCK_GATE_CELL.match(cell):
            allowed.add(GATE_LATCH)
        for primitive in sorted(storage_primitives(cell, used) - allowed):
            unordered.append(f"{cell} ({primitive})")
    if unordered:
        raise MeasureError("cells that store through a kit primitive with no ordered model: "
                           + ", ".join(unordered))


def build_simulation(sim_dir, netlist, bench):
    check_storage_models(netlist)
    file_list = os.path.join(sim_dir, "files.f")
    write_file_list(file_list, netlist, bench)

    # The kit's models of the cells and primitives that tb/models replaces are
    # skipped by their include guards (REPLACED_GUARDS).
    # Nets whose names start with '_' are traced only with --trace-underscore;
    # depth 3 keeps the design's nets and leaves the cells' insides out.
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore",
               "--trace-depth", "3", "-j", str(THREADS),
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "-DUNIT_DELAY="]
    command += [f"-D{guard}" for guard in REPLACED_GUARDS]
    command += ["--top-module", "amc_power_trace", "-f", file_list,
                "--Mdir", os.path.join(sim_dir, "obj"), "-o", "amc_power_trace"]
    build_log = os.path.join(sim_dir, "build.log")
    with open(build_log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise MeasureError(f"the simulator build failed, see {build_log}")


def run_simulation(sim_dir):
    binary = os.path.join(sim_dir, "obj", "amc_power_trace")
    command = [binary, "+test=workload", f"+period_ns={PERIOD_NS}",
               "+trace=" + os.path.join(sim_dir, "workload.vcd"), "+verilator+rand+reset+2"]
    run_log = os.path.join(sim_dir, "workload.log")
    with open(run_log, "w") as handle:
        status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise MeasureError(f"the netlist run exited with {status}, see {run_log}")


# ==========================================================================
# Windows and the bench's verdict
# ==========================================================================
def read_windows(log_path):
    if not os.path.exists(log_path):
        raise MeasureError(f"no bench log {log_path}")
    figures = {}
    verdicts = []
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"^FIGURE (\w+) (-?[\d.]+)\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
            if re.match(r"^BENCH (PASS|FAIL)\s*$", line):
                verdicts.append(line.split()[1])
    windows = {}
    for name in WINDOWS:
        for edge in ("start", "end"):
            if f"{name}_{edge}_ns" not in figures:
                raise MeasureError(f"the bench log {log_path} gives no FIGURE {name}_{edge}_ns")
        start = figures[f"{name}_start_ns"]
        end = figures[f"{name}_end_ns"]
        if end <= start:
            raise MeasureError(f"the {name} window ends at {end:.0f} ns, before its start {start:.0f} ns")
        windows[name] = (start, end)
    verdict = verdicts[-1] if verdicts else "none"
    return windows, verdict


# ==========================================================================
# Dump cut to the windows
# ==========================================================================
# The router reads activity onto pins, not nets: each net of the dump is
# written once for each pin that drives it (an instance's output pin, or an
# input port), one bit a line, with times counted from the window's start.
def parse_header(handle):
    """The time unit in ps and the design's nets by code."""
    scope = []
    nets = collections.defaultdict(list)
    unit_ps = None
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            unit_ps = timescale_ps(" ".join(words[1:-1]))
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var" and tuple(scope) == DUT_SCOPE and words[1] != "real":
            nets[words[3]] += var_bits(words)
        elif words[0] == "$enddefinitions":
            break
    if unit_ps is None:
        raise MeasureError("the dump has no $timescale")
    if not nets:
        raise MeasureError(f"the dump has no nets in scope {'.'.join(DUT_SCOPE)}")
    return unit_ps, nets


def timescale_ps(text):
    match = re.match(r"^\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*$", text)
    if not match:
        raise MeasureError(f"unread $timescale {text}")
    scale = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
    return int(match.group(1)) * scale[match.group(2)]


def var_bits(words):
    """Net name and character position of each bit of a $var line."""
    width = int(words[2])
    reference = " ".join(words[4:-1])
    match = re.match(r"^(\S+)\s*\[(\d+):(\d+)\]$", reference)
    if width == 1 and not match:
        return [(reference, 0, 1)]
    if not match:
        raise MeasureError(f"unread $var {' '.join(words)}")
    msb = int(match.group(2))
    lsb = int(match.group(3))
    step = 1 if msb >= lsb else -1
    bits = range(msb, lsb - step, -step)
    return [(f"{match.group(1)}[{bit}]", position, width) for position, bit in enumerate(bits)]


BUFFER_CELL = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate\w*|clkdlybuf\w*|bufbuf)_\d+$")
INVERTER_CELL = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")


def dumped_bits(nets):
    """Code, position and width of each dumped net."""
    bits = {}
    for code, entries in nets.items():
        for net, position, width in entries:
            bits[net] = (code, position, width, False)
    return bits


def follow_buffers(netlist, bits):
    """Nets that the dump leaves out, found through a buffer or inverter.

    The simulator drops a net that a zero-delay buffer makes equal to
    another; such a net takes the dumped value of the net across the
    buffer, inverted across an inverter. It also drops the output of a
    cell whose twin (same function, same input nets) it keeps, as with
    cloned clock gates; such a net takes the twin's value.
    """
    twins = twin_outputs(netlist)
    changed = True
    while changed:
        changed = False
        for net in netlist.drivers:
            if net in bits:
                continue
            found = across_driver(netlist, net, bits) or across_load(netlist, net, bits)
            found = found or across_twin(netlist, net, bits, twins)
            if found:
                bits[net] = found
                changed = True
    return bits


def buffer_kind(cell):
    if BUFFER_CELL.match(cell):
        return False
    if INVERTER_CELL.match(cell):
        return True
    return None


def across_driver(netlist, net, bits):
    for driver in netlist.drivers[net]:
        if "/" not in driver:
            continue
        name = driver.split("/")[0]
        invert = buffer_kind(netlist.cells[name])
        source = netlist.pins[name].get("A")
        if invert is not None and source in bits:
            code, position, width, inverted = bits[source]
            return code, position, width, inverted != invert
    return None


def across_load(netlist, net, bits):
    for name, pin in netlist.loads.get(net, []):
        invert = buffer_kind(netlist.cells[name])
        target = netlist.pins[name].get("Y", netlist.pins[name].get("X"))
        if invert is not None and pin == "A" and target in bits:
            code, position, width, inverted = bits[target]
            return code, position, width, inverted != invert
    return None


def buffered_source(netlist, net):
    """The net before any chain of buffers that drives this one."""
    for _ in range(64):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or "/" not in drivers[0]:
            return net
        name = drivers[0].split("/")[0]
        if buffer_kind(netlist.cells[name]) is not False:
            return net
        net = netlist.pins[name].get("A", net)
    return net


def function_key(netlist, name):
    """Cell function without drive strength, and the sources of its inputs."""
    cell = re.sub(r"_\d+$", "", netlist.cells[name])
    inputs = sorted((pin, buffered_source(netlist, net)) for pin, net in netlist.pins[name].items()
                    if pin not in ("X", "Y", "Q", "Q_N", "GCLK"))
    return cell, tuple(inputs)


def twin_outputs(netlist):
    """Output nets of single-output cells, grouped by function key."""
    twins = collections.defaultdict(list)
    for name, cell in netlist.cells.items():
        if not cell.startswith("sky130_fd_sc_hd__"):
            continue
        outputs = [netlist.pins[name][pin] for pin in ("X", "Y", "GCLK") if pin in netlist.pins[name]]
        if len(outputs) == 1:
            twins[function_key(netlist, name)].append(outputs[0])
    return twins


def across_twin(netlist, net, bits, twins):
    for driver in netlist.drivers[net]:
        if "/" not in driver:
            continue
        for twin in twins.get(function_key(netlist, driver.split("/")[0]), []):
            if twin != net and twin in bits:
                return bits[twin]
    return None


def pin_signals(nets, netlist):
    """(code, position, width, inverted, pin) for each driver pin of a net."""
    bits = follow_buffers(netlist, dumped_bits(nets))
    signals = []
    missing = []
    for net, drivers in netlist.drivers.items():
        if net not in bits:
            missing.append(net)
            continue
        code, position, width, inverted = bits[net]
        for pin in drivers:
            signals.append((code, position, width, inverted, pin))
    return signals, missing


def vcd_code(index):
    """Short printable identifier of the index-th signal."""
    characters = [chr(33 + index % 94)]
    index //= 94
    while index:
        characters.append(chr(33 + index % 94))
        index //= 94
    return "".join(characters)


def pin_reference(pin):
    """A bus pin's bit is read only with its index apart: 'u_macro/dout0 [31]'."""
    return re.sub(r"^(.*/\w+)\[(\d+)\]$", r"\1 [\2]", pin)


INVERSE = {"0": "1", "1": "0"}


def bit_of(value, position, width, inverted):
    if len(value) < width:
        fill = value[0] if value[0] in "xz" else "0"
        value = fill * (width - len(value)) + value
    bit = value[position]
    if inverted:
        return INVERSE.get(bit, bit)
    return bit


class WindowWriter:
    """One window's dump: the state at its start, then its changes."""

    def __init__(self, path, start_ps, end_ps, unit_ps, signals):
        self.path = path
        self.start = start_ps / unit_ps
        self.end = end_ps / unit_ps
        self.by_code = collections.defaultdict(list)
        for index, (code, position, width, inverted, pin) in enumerate(signals):
            self.by_code[code].append((vcd_code(index), position, width, inverted, pin))
        self.written = {}
        self.handle = None
        self.last_time = None

    def open(self, state):
        self.handle = open(self.path, "w")
        self.handle.write("$timescale 1ps $end\n$scope module valerian_amc $end\n")
        for outputs in self.by_code.values():
            for code, _, _, _, pin in outputs:
                self.handle.write(f"$var wire 1 {code} {pin_reference(pin)} $end\n")
        self.handle.write("$upscope $end\n$enddefinitions $end\n#0\n$dumpvars\n")
        for source, outputs in self.by_code.items():
            value = state.get(source, "x")
            for code, position, width, inverted, _ in outputs:
                bit = bit_of(value, position, width, inverted) if value != "x" else "x"
                self.written[code] = bit
                self.handle.write(f"{bit}{code}\n")
        self.handle.write("$end\n")
        self.last_time = 0

    def change(self, time, source, value):
        for code, position, width, inverted, _ in self.by_code.get(source, ()):
            bit = bit_of(value, position, width, inverted)
            if self.written[code] == bit:
                continue
            stamp = int(round(time - self.start))
            if stamp != self.last_time:
                self.handle.write(f"#{stamp}\n")
                self.last_time = stamp
            self.handle.write(f"{bit}{code}\n")
            self.written[code] = bit

    def close(self):
        self.handle.write(f"#{int(round(self.end - self.start))}\n")
        self.handle.close()
        self.handle = None


def cut_windows(vcd_path, windows, netlist, out_dir):
    """Writes NAME.vcd for each window; returns their paths, the pin signals and the undumped nets."""
    if not os.path.exists(vcd_path):
        raise MeasureError(f"no dump {vcd_path}")
    paths = {}
    with open(vcd_path) as handle:
        unit_ps, nets = parse_header(handle)
        signals, missing = pin_signals(nets, netlist)
        writers = []
        for name, (start_ns, end_ns) in windows.items():
            paths[name] = os.path.join(out_dir, f"{name}.vcd")
            writers.append(WindowWriter(paths[name], start_ns * 1e3, end_ns * 1e3, unit_ps, signals))
        final_time = stream_changes(handle, nets, writers)
    for name, (start_ns, end_ns) in windows.items():
        if final_time * unit_ps < end_ns * 1e3:
            raise MeasureError(f"the dump ends at {final_time * unit_ps / 1e3:.0f} ns, "
                               f"before the {name} window's end {end_ns:.0f} ns")
    return paths, signals, missing


def stream_changes(handle, nets, writers):
    """Feeds every change to the windows that hold it; returns the last time."""
    state = {}
    time = 0
    pending = list(writers)
    active = []
    for line in handle:
        head = line[:1]
        if head == "#":
            time = int(line[1:])
            active = open_windows(time, state, pending, active)
            continue
        code, value = split_change(line, head)
        if code is None or code not in nets:
            continue
        state[code] = value
        for writer in active:
            writer.change(time, code, value)
    for writer in pending + active:
        if writer.handle is None:
            writer.open(state)
        writer.close()
    return time


def open_windows(time, state, pending, active):
    """Opens windows whose start has come and closes those that have ended."""
    still_active = []
    for writer in active:
        if time > writer.end:
            writer.close()
        else:
            still_active.append(writer)
    still_pending = []
    for writer in pending:
        if time >= writer.start:
            writer.open(state)
            still_active.append(writer)
        else:
            still_pending.append(writer)
    pending[:] = still_pending
    return still_active


def split_change(line, head):
    if head in "01xzXZ":
        return line[1:].strip(), head.lower()
    if head in "bB":
        parts = line[1:].split()
        if len(parts) == 2:
            return parts[1], parts[0].lower()
    return None, None


# ==========================================================================
# Netlist: instances, their nets and the driver of each net
# ==========================================================================
class Netlist:
    """Flat netlist: instance cells, pin-to-net maps and net drivers."""

    def __init__(self, cells, pins, inputs):
        self.cells = cells
        self.pins = pins
        self.inputs = inputs
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return name


def connection_nets(text):
    """Nets of one connection, most significant bit first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        return [unescape(part) for part in text[1:-1].split(",")]
    return [unescape(text)]


def read_netlist(path):
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    inputs = read_input_ports(text)
    instance = re.compile(r"^\s+(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)")
    cells = {}
    pins = {}
    for match in instance.finditer(text):
        name = unescape(match.group(2))
        cells[name] = match.group(1)
        pins[name] = {}
        for pin, value in connection.findall(match.group(3)):
            nets = connection_nets(value)
            for index, net in enumerate(nets):
                key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                pins[name][key] = net
    if not cells:
        raise MeasureError(f"no instances read from {path}")
    return Netlist(cells, pins, inputs)


def read_input_ports(text):
    """Bits of the top's input ports, as net names."""
    bits = []
    for msb, lsb, names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                bits += [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            else:
                bits.append(name)
    return bits


def output_pins(lib_paths):
    """Output pin names of each cell of the Liberty files."""
    outputs = collections.defaultdict(set)
    cell_line = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_line = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)')
    for path in lib_paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = cell_line.match(line)
                if found:
                    cell = found.group(1)
                    continue
                found = pin_line.match(line)
                if found:
                    pin = found.group(1)
                    continue
                if cell and pin and re.match(r"^\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def connect(netlist, outputs):
    """Fills the drivers and loads of every net; returns unknown cells."""
    unknown = set()
    for port in netlist.inputs:
        netlist.drivers[port].append(port)
    for name, cell in netlist.cells.items():
        if cell not in outputs:
            unknown.add(cell)
            continue
        for pin, net in netlist.pins[name].items():
            base = pin.split("[")[0]
            if base in outputs[cell]:
                netlist.drivers[net].append(f"{name}/{pin}")
            else:
                netlist.loads[net].append((name, pin))
    return unknown


def liberty_files():
    """Typical-corner Liberty of the cells, then the SRAMs' copies in build/kit."""
    if "PDK_ROOT" not in os.environ:
        raise MeasureError("PDK_ROOT is not set")
    cells = os.path.join(os.environ["PDK_ROOT"],
                         "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
    if not os.path.exists(cells):
        raise MeasureError(f"no Liberty {cells}")
    kit = os.path.join(ROOT, "build", "kit")
    srams = []
    if os.path.isdir(kit):
        srams = [os.path.join(kit, name) for name in sorted(os.listdir(kit))
                 if name.endswith("_TT_1p8V_25C.lib")]
    if len(srams) < 2:
        raise MeasureError("no SRAM Liberty in build/kit (make kit-views)")
    return [cells] + srams


# ==========================================================================
# Clock trees and units of the instances
# ==========================================================================
TREE_CELL = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf\w*|buf|inv|bufbuf|bufinv|"
                       r"dlygate\w*|sdlclkp)_\d+$")


def clock_trees(netlist, outputs):
    """Root clock of every buffer, inverter and gate of the clock trees."""
    roots = {}
    for root in CLOCK_PORTS:
        frontier = [root]
        while frontier:
            net = frontier.pop()
            for name, pin in netlist.loads.get(net, []):
                cell = netlist.cells[name]
                if name in roots or not TREE_CELL.match(cell):
                    continue
                if "sdlclkp" in cell and pin != "CLK":
                    continue
                roots[name] = root
                for out_pin in outputs[cell]:
                    if out_pin in netlist.pins[name]:
                        frontier.append(netlist.pins[name][out_pin])
    return roots


def register_clocks(netlist, trees):
    """Root clock of each register and macro, from the net at its clock pins."""
    net_root = {}
    for name, root in trees.items():
        for pin, net in netlist.pins[name].items():
            if pin in ("X", "Y", "GCLK"):
                net_root[net] = root
    for root in CLOCK_PORTS:
        net_root[root] = root
    clocks = {}
    for name, pins in netlist.pins.items():
        if name in trees:
            continue
        for pin in ("CLK", "clk0", "clk1"):
            if pins.get(pin) in net_root:
                clocks[name] = net_root[pins[pin]]
                break
    return clocks


def unit_of_name(name):
    """Unit named by an instance path: u_ch0.u_sched, u_rb, ...; None for added cells."""
    match = re.match(r"^(u_ch\d\.u_[a-z]+|u_[a-z_]+?)(?=[.\[]|$)", name)
    if match:
        return match.group(1)
    match = re.match(r"^clone_\d+_(u_ch\d)_(u_[a-z]+)_", name)
    if match:
        return f"{match.group(1)}.{match.group(2)}"
    match = re.match(r"^clone_\d+_(u_[a-z]+)_", name)
    if match:
        return match.group(1)
    return None


def spread_to_drivers(netlist, outputs, labels):
    """Labels each unlabelled cell with the label most of its loads carry."""
    changed = True
    while changed:
        changed = False
        for name, cell in netlist.cells.items():
            if name in labels or cell not in outputs:
                continue
            votes = collections.Counter()
            for out_pin in outputs[cell]:
                for load, _ in netlist.loads.get(netlist.pins[name].get(out_pin), []):
                    if load in labels:
                        votes[labels[load]] += 1
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed = True


def attribute(netlist, outputs):
    """Group (unit or clock tree) and clock domain of every instance."""
    trees = clock_trees(netlist, outputs)
    domains = register_clocks(netlist, trees)
    domains.update(trees)
    spread_to_drivers(netlist, outputs, domains)
    groups = {}
    for name in netlist.cells:
        if name in trees:
            groups[name] = f"clock tree {trees[name]}"
        elif unit_of_name(name):
            groups[name] = unit_of_name(name)
    spread_to_drivers(netlist, outputs, groups)
    return groups, domains


# ==========================================================================
# Power of each window
# ==========================================================================
def run_router(def_path, vcd_paths, out_dir, extract):
    """Runs flow/power_ratio.tcl for each window, side by side."""
    jobs = {}
    for name, vcd in vcd_paths.items():
        environment = dict(os.environ, POWER_DEF=os.path.join(ROOT, def_path), POWER_VCD=vcd,
                           POWER_OUT=os.path.join(out_dir, f"power_{name}"),
                           POWER_EXTRACT="1" if extract else "0",
                           POWER_THREADS=str(THREADS // len(vcd_paths)))
        handle = open(os.path.join(out_dir, f"power_{name}.log"), "w")
        command = ["openroad", "-no_init", "-exit", os.path.join(ROOT, "flow/power_ratio.tcl")]
        jobs[name] = (subprocess.Popen(command, cwd=ROOT, env=environment, stdout=handle,
                                       stderr=subprocess.STDOUT), handle)
    for name, (process, handle) in jobs.items():
        status = process.wait()
        handle.close()
        if status != 0:
            raise MeasureError(f"the router failed on the {name} window, "
                               f"see {out_dir}/power_{name}.log")


def read_instance_power(path, cells):
    """Total power in W of each standard cell of the netlist, macros left out."""
    if not os.path.exists(path):
        raise MeasureError(f"no instance power {path}")
    power = {}
    with open(path) as handle:
        header = handle.readline().split("\t")
        if header[0] != "instance":
            raise MeasureError(f"unread instance power {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise MeasureError(f"unread line in {path}: {line.strip()}")
            name, cell = fields[0], fields[1]
            if cell.startswith(MACRO_PREFIX) or cell.startswith(PHYSICAL_ONLY):
                continue
            if name not in cells:
                raise MeasureError(f"{path} names {name}, which the netlist lacks")
            power[name] = float(fields[5])
    return power


def read_macro_power(path):
    total = 0.0
    with open(path) as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[1].startswith(MACRO_PREFIX):
                total += float(fields[5])
    return total


def estimated_pins(path, dumped):
    """Driver pins that neither the dump nor a clock's rate gives activity."""
    if not os.path.exists(path):
        raise MeasureError(f"no activity origins {path}")
    count = 0
    with open(path) as handle:
        for line in handle:
            pin, origin = line.rsplit(None, 1)
            if origin != "clock" and pin not in dumped:
                count += 1
    return count


def read_annotation(path):
    """Driver pins by the origin of their activity in the router."""
    counts = collections.Counter()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "driver_pins":
                counts[words[1]] = int(words[2])
    if not counts:
        raise MeasureError(f"unread annotation counts in {path}")
    return counts


# ==========================================================================
# Summary
# ==========================================================================
def sum_by(power, labels, default):
    totals = collections.Counter()
    for name, watts in power.items():
        totals[labels.get(name, default)] += watts
    return totals


def mw(watts):
    return f"{watts * 1e3:8.3f} mW"


REGISTER_CELL = re.compile(r"__(s?e?df|dl[xr])\w*_\d+$")


def unit_table(idle, full, groups, cells):
    idle_by = sum_by(idle, groups, "top level")
    full_by = sum_by(full, groups, "top level")
    registers = collections.Counter(groups.get(name, "top level") for name in idle
                                    if REGISTER_CELL.search(cells[name]))
    idle_total = sum(idle.values())
    lines = ["Idle standard-cell power by unit (clock trees apart, clock gates in them):",
             f"  {'unit':<20} {'idle':>11} {'of idle':>8} {'full load':>11} {'registers':>10}"]
    for group, watts in idle_by.most_common():
        share = 100.0 * watts / idle_total if idle_total else 0.0
        lines.append(f"  {group:<20} {mw(watts):>11} {share:7.1f}% {mw(full_by[group]):>11} "
                     f"{registers[group]:>10}")
    return lines


def domain_table(idle, groups, domains, count):
    pairs = {name: f"{groups.get(name, 'top level')} ({domains.get(name, 'no clock')})" for name in idle}
    idle_by = sum_by(idle, pairs, "")
    idle_total = sum(idle.values())
    lines = [f"Idle standard-cell power by unit and clock domain, largest {count}:"]
    for label, watts in idle_by.most_common(count):
        lines.append(f"  {label:<32} {mw(watts):>11} {100.0 * watts / idle_total:6.1f}%")
    return lines


def kind_table(idle, cells):
    kinds = {}
    for name in idle:
        cell = cells[name]
        if REGISTER_CELL.search(cell):
            kinds[name] = "registers and latches"
        elif TREE_CELL.match(cell) and ("clk" in cell or "sdlclkp" in cell):
            kinds[name] = "clock buffers and gates"
        else:
            kinds[name] = "other logic and buffers"
    by_kind = sum_by(idle, kinds, "")
    idle_total = sum(idle.values())
    lines = ["Idle standard-cell power by cell kind:"]
    for kind, watts in by_kind.most_common():
        lines.append(f"  {kind:<32} {mw(watts):>11} {100.0 * watts / idle_total:6.1f}%")
    return lines


def summarize(context, out_dir):
    """Writes power_ratio.txt; returns the failures."""
    netlist = context["netlist"]
    full = read_instance_power(os.path.join(out_dir, "power_full.tsv"), netlist.cells)
    idle = read_instance_power(os.path.join(out_dir, "power_idle.tsv"), netlist.cells)
    full_total = sum(full.values())
    idle_total = sum(idle.values())
    if full_total <= 0.0:
        raise MeasureError("full-load standard-cell power is zero")
    ratio = 100.0 * idle_total / full_total
    failures = []
    lines = []
    for name, (start, end) in context["windows"].items():
        lines.append(f"POWER window {name:<4} {start:9.0f} to {end:9.0f} ns ({end - start:.0f} ns)")
    lines.append(f"POWER netlist {context['netlist_path']}, bench {context['verdict']} on it")
    lines.append(f"POWER corner tt_025C_1v80, SRAM typical view, parasitics {context['parasitics']}")
    for name in WINDOWS:
        counts = read_annotation(os.path.join(out_dir, f"power_{name}.summary"))
        total = sum(counts.values())
        estimated = estimated_pins(os.path.join(out_dir, f"power_{name}.origins"), context["dumped"])
        origins = ", ".join(f"{origin} {count}" for origin, count in sorted(counts.items()))
        lines.append(f"POWER {name} driver pins {total} ({origins}), {estimated} estimated")
        if estimated > ESTIMATED_PINS_PCT / 100.0 * total:
            failures.append(f"{estimated} of {total} driver pins have estimated activity in {name}")
    driven = len(context["netlist"].drivers)
    lines.append(f"POWER nets left out of the dump {len(context['missing'])} of {driven}")
    if len(context["missing"]) > ESTIMATED_PINS_PCT / 100.0 * driven:
        failures.append(f"the dump leaves out {len(context['missing'])} of {driven} nets")
    for name, power in (("full", full), ("idle", idle)):
        macros = read_macro_power(os.path.join(out_dir, f"power_{name}.tsv"))
        lines.append(f"POWER {name} standard cells {mw(sum(power.values()))}  (SRAM macros {mw(macros)}, left out)")
    lines.append(f"POWER idle / full {ratio:.1f} % (limit {LIMIT_PCT:.0f} %)")
    lines.append("")
    lines += unit_table(idle, full, context["groups"], netlist.cells)
    lines.append("")
    lines += domain_table(idle, context["groups"], context["domains"], 16)
    lines.append("")
    lines += kind_table(idle, netlist.cells)
    if context["verdict"] != "PASS":
        failures.append(f"the workload run on the netlist ends with BENCH {context['verdict']}")
    if ratio > LIMIT_PCT:
        failures.append(f"idle is {ratio:.1f} % of full load, over {LIMIT_PCT:.0f} %")
    lines.append("")
    lines.append(verdict_line(failures))
    with open(os.path.join(out_dir, "power_ratio.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    log("\n".join(lines))
    return failures


def verdict_line(failures):
    if failures:
        return "POWER RATIO FAIL: " + "; ".join(failures)
    return "POWER RATIO PASS"


# ==========================================================================
# Run
# ==========================================================================
def routed(def_path):
    """True when the DEF's signal nets carry routed wires, which extraction needs.

    The power grid's special nets are routed in a placed DEF too, so only
    the NETS section counts.
    """
    in_nets = False
    with open(os.path.join(ROOT, def_path)) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                return False
            elif in_nets and "+ ROUTED" in line:
                return True
    return False


def measure(args):
    out_dir = os.path.join(ROOT, args.out)
    sim_dir = os.path.join(ROOT, args.sim)
    os.makedirs(sim_dir, exist_ok=True)
    started = time.time()
    if not args.reuse:
        netlist_path, def_path = layout_views(args)
        log(f"POWER simulating the workload run on {netlist_path}")
        keep_layout(sim_dir, netlist_path, def_path)
        build_simulation(sim_dir, os.path.relpath(os.path.join(sim_dir, "netlist.v"), ROOT), args.bench)
        run_simulation(sim_dir)
    netlist_path, def_path, source = kept_layout(sim_dir)
    log(f"POWER simulation {time.time() - started:.0f} s")

    figures = args.figures or os.path.join(sim_dir, "workload.log")
    windows, verdict = read_windows(figures)
    if args.figures:
        _, verdict = read_windows(os.path.join(sim_dir, "workload.log"))

    started = time.time()
    netlist = read_netlist(netlist_path)
    outputs = output_pins(liberty_files())
    unknown = connect(netlist, outputs)
    unknown = [cell for cell in unknown if not cell.startswith(PHYSICAL_ONLY)]
    if unknown:
        raise MeasureError(f"cells with no Liberty: {' '.join(sorted(unknown))}")
    groups, domains = attribute(netlist, outputs)
    paths, signals, missing = cut_windows(os.path.join(sim_dir, "workload.vcd"), windows, netlist, out_dir)
    log(f"POWER windows cut {time.time() - started:.0f} s")

    started = time.time()
    extract = routed(def_path)
    run_router(def_path, paths, out_dir, extract)
    log(f"POWER router {time.time() - started:.0f} s")

    dumped = {signal[-1] for signal in signals}
    context = {"netlist": netlist, "netlist_path": source, "windows": windows, "dumped": dumped,
               "verdict": verdict, "groups": groups, "domains": domains, "missing": missing,
               "parasitics": "extracted from the routed DEF (nominal rules)" if extract
               else "none (placed DEF, pin capacitance only)"}
    return summarize(context, out_dir)


def main():
    parser = argparse.ArgumentParser(description="Idle to full-load standard-cell power ratio")
    parser.add_argument("--netlist", help="layout netlist (default build/pnr/final.v)")
    parser.add_argument("--def", dest="def_path", help="its DEF (default: the netlist's name, .def)")
    parser.add_argument("--out", default="build/power", help="output folder")
    parser.add_argument("--sim", default="build/power/sim", help="simulation folder")
    parser.add_argument("--reuse", action="store_true", help="measure the last simulation's dump")
    parser.add_argument("--figures", help="bench log to take the windows from")
    parser.add_argument("--bench", default="tb", help="folder of the bench's sources (an ECO's patched copy)")
    args = parser.parse_args()
    try:
        failures = measure(args)
    except MeasureError as error:
        log(verdict_line([str(error)]))
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
