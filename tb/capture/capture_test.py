# ============================================================
# capture_test.py  Scan capture test of the clock-gate enables
# ============================================================

import argparse
import concurrent.futures
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
REPOSITORY = HERE.parent.parent
sys.path.insert(1, str(REPOSITORY / "tb" / "scan"))

import cell_models  # noqa: E402
import gate_logic  # noqa: E402
import netlist  # noqa: E402
import trace_chains  # noqa: E402

BENCH = HERE / "capture_tb.sv"
SEEDS = (1, 2)
MODULES = {"tile": "lku_tile", "top": "lku"}
LINE = re.compile(r"^(GATE|FAULT) (\d+) (.*)$")
END = re.compile(r"^END patterns (\d+) jobs (\d+) repeats (\d+) errors (\d+)")
FIELDS = re.compile(r"(\w+) (-?\d+)")

# Input ports in the bench's order, most significant first, with the value
# held in capture, or None for a random one. rst_n stays high, as in the
# shift test: the reset reaches the logic through its scan-loaded registers.
PORTS = {
    "tile": (("rst_n", 1, 1), ("row_valid", 1, None), ("row_last", 1, None), ("term_ready", 1, None),
             ("row_kind", 3, None), ("row_data", 124, None)),
    "top":  (("rst_n", 1, 1), ("s_axis_tvalid", 1, None), ("s_axis_tlast", 1, None), ("m_axis_tready", 1, None),
             ("s_axis_tdata", 128, None)),
}

# ------------------------------------------------------------
# Enable kinds
# ------------------------------------------------------------
# From the specification's tables of clock gates (sections 3.8 and 4.9):
# the kind of each gate's own enable, and whether the reset is ORed in at
# the gate rather than in its enable register. Each kind is closed by loading the enable's sources so that
# the enable is low: a reset term with its reset register released, a
# stall with the enable register at freeze, a unit enable with no beat on
# its pin and no valid or request in its register.
GATE_KINDS = (
    ("tile", r"u_row_gate",               "unit enable", False),
    ("tile", r"u_input_gate",             "unit enable", True),
    ("tile", r"u_output_gate",            "unit enable", True),
    ("tile", r"u_datapath_gate",          "stall",       False),
    ("tile", r"u_challenge_gate",         "unit enable", False),
    ("top",  r"u_histogram",              "unit enable", True),
    ("top",  r"u_collector",              "stall",       True),
    ("top",  r"u_spine_\d\.u_row_gate",   "unit enable", True),
    ("top",  r"u_spine_\d\.u_term_gate",  "unit enable", True),
)
RESET_REGISTER = re.compile(r"(^|[./])(rst_n\w*|\w*reset\w*)(\[\d+\])?\$")


class Failure(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            handle.write(f"\ntimed out after {timeout} s\n")
            return -1


def last_lines(path, count=4):
    with open(path, errors="replace") as handle:
        return [line.rstrip() for line in handle.readlines()[-count:]]


def plain(name):
    return gate_logic.plain(name)


def register_of(flop):
    return plain(flop).split("$")[0]


def gate_label(instance):
    return re.sub(r"(\.u_clock_gate)?\.u_icg$", "", plain(instance))


# ============================================================
# Trace
# ============================================================
def trace(level, netlists, models, arguments, work):
    command = [sys.executable, str(REPOSITORY / "tb" / "scan" / "trace_chains.py"), "--level", level,
               "--netlist", *netlists, "--cells", *models, "--rtl", arguments.rtl,
               "--max-length", str(arguments.max_length),
               "--out", str(work / f"{level}_trace.json"), "--table", str(work / f"{level}_chains.mem")]
    if level == "top":
        command += ["--macros", arguments.sram_model, "--tile-trace", str(work / "tile_trace.json")]
    log = work / f"{level}_trace.log"
    status = run(command, log, 600)
    for line in last_lines(log, 4):
        print(line)
    if status != 0:
        raise Failure(f"{level} trace, log {log}")
    with open(work / f"{level}_trace.json") as handle:
        return {int(index): chain for index, chain in json.load(handle)["chains"].items()}


# ============================================================
# Level
# ============================================================
class Gate:
    def __init__(self, instance, kind, reset_at_gate):
        self.instance = instance
        self.label = gate_label(instance)
        self.kind = kind
        self.reset_at_gate = reset_at_gate
        self.flops = []
        self.others = []
        self.sources = []
        self.enable_registers = []


class Fault:
    def __init__(self, gate, kind, instance, pin, stuck):
        self.gate = gate
        self.kind = kind
        self.instance = instance
        self.pin = pin
        self.stuck = stuck
        self.connection = None
        self.opening = None

    def place(self):
        return f"{plain(self.instance)}.{self.pin}"


class Level:
    def __init__(self, name, design, chains, lengths, parities):
        self.name = name
        self.design = design
        self.chains = chains
        self.lengths = lengths
        self.parities = parities
        self.positions = {}
        self.gates = []
        self.faults = []
        self.ignored = set()
        self.port_nets = {}
        self.dropped_targets = 0


# Each flop's place in its chain: the unload bit that carries it, and the
# parity from that load bit to the flop's QN.
def chain_positions(level):
    connectivity = level.design.connectivity
    interfaces = level.design.interfaces
    for index, chain in level.chains.items():
        net = connectivity.port_net("scan_in", index)
        parity = 0
        flops = []
        while True:
            stops = trace_chains.scan_stops(connectivity, interfaces, net)
            kind, item, link = stops[0]
            parity ^= link
            if kind == "port":
                break
            if kind == "tile":
                flops = None
                break
            parity ^= 1
            flops.append((item, parity))
            net = connectivity.net_of(item, "QN")
        if flops is None:
            continue
        if [plain(flop) for flop, _ in flops] != chain["flops"]:
            raise Failure(f"{level.name} chain {index} walks differently from its trace")
        if parity != level.parities[index]:
            raise Failure(f"{level.name} chain {index} parity {parity}, the trace has {level.parities[index]}")
        length = len(flops)
        for position, (flop, flop_parity) in enumerate(flops):
            level.positions[flop] = (index, length - 1 - position, flop_parity)


def analyse(name, paths, models, macros, chains, table):
    design = gate_logic.Design(paths, MODULES[name], models, macros)
    lengths = {}
    parities = {}
    with open(table) as handle:
        for index, line in enumerate(handle):
            word = int(line, 16)
            lengths[index] = word & 0xFFFF
            parities[index] = word >> 16
    level = Level(name, design, chains, lengths, parities)
    chain_positions(level)

    # Ports the bench drives at random in capture
    position = 0
    for port, width, held in reversed(PORTS[name]):
        for bit in range(width):
            net = design.connectivity.port_net(port, bit if width > 1 else None)
            level.port_nets[net] = (position + bit, held)
        position += width

    # Gates and their enables
    for instance in design.clock_gates():
        label = gate_label(instance)
        matches = [(kind, reset) for where, pattern, kind, reset in GATE_KINDS
                   if where == name and re.fullmatch(pattern, label)]
        if len(matches) != 1:
            raise Failure(f"{name} gate {label} is not in the table of enable kinds")
        gate = Gate(instance, *matches[0])
        gate.flops, gate.others = design.clocked_by(design.connectivity.net_of(instance, "GCLK"))
        missing = [flop for flop in gate.flops if flop not in level.positions]
        if missing:
            raise Failure(f"{name} gate {label} clocks {plain(missing[0])}, which is on no chain")
        enable = design.connectivity.net_of(instance, "ENA")
        gate.sources, cells = design.cone(enable)
        for source in gate.sources:
            driver = design.single_driver(source)[0]
            gate.enable_registers.append(plain(source) if driver == "port" else register_of(driver))
        level.gates.append(gate)

        # Faults: the enable pin, and each pin where a reset register enters
        # the enable's own logic
        level.faults.append(Fault(len(level.gates) - 1, gate.kind, instance, "ENA", 1))
        resets = [source for source in gate.sources
                  if design.single_driver(source)[0] != "port"
                  and RESET_REGISTER.search(plain(design.single_driver(source)[0]))]
        if bool(resets) != gate.reset_at_gate:
            found = "a reset register" if resets else "no reset register"
            raise Failure(f"{name} gate {label}: its enable logic has {found} at the gate, "
                          "unlike the specification's table")
        for source in resets:
            for cell, pin, _ in design.buffered_loads(source):
                if cell in cells:
                    fault = Fault(len(level.gates) - 1, "reset term", cell, pin, None)
                    fault.stuck = opening_value(level, fault)
                    reaches_only_gate(design, cell, cells, instance)
                    level.faults.append(fault)
    search_openings(level)
    return level


# A fault inside the enable's logic must reach nothing but the gate, or a
# netlist whose gates are all open in capture would still show it.
def reaches_only_gate(design, cell, cells, gate):
    pending = [cell]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for output in design.output_pins(current):
            for load, pin, _ in design.connectivity.net_loads(design.connectivity.net_of(current, output)):
                if (load, pin) == (gate, "ENA"):
                    continue
                if load not in cells:
                    raise Failure(f"{plain(cell)} in the enable of {gate_label(gate)} also drives "
                                  f"{plain(load)}.{pin}")
                pending.append(load)


# ------------------------------------------------------------
# Patterns
# ------------------------------------------------------------
def controllable(level, net):
    driver, pin, _ = level.design.single_driver(net)
    if driver == "port":
        return net in level.port_nets and level.port_nets[net][1] is None
    return pin == "QN" and driver in level.positions


# Every gate closed at once: random chains and ports, a target state if
# given, then each gate's enable sources set to values that drive its
# enable low.
def make_pattern(level, generator, target=None):
    words = {index: generator.getrandbits(level.lengths[index]) for index in level.lengths}
    ports = generator.getrandbits(sum(width for _, width, _ in PORTS[level.name]))
    for net, (bit, held) in level.port_nets.items():
        if held is not None:
            ports = ports & ~(1 << bit) | (held << bit)
    fixed = dict(target or {})
    for gate in level.gates:
        enable = level.design.connectivity.net_of(gate.instance, "ENA")
        free = {source for source in gate.sources if controllable(level, source)}
        values = gate_logic.closing_values(level.design, enable, gate.sources, free, fixed, generator)
        if values is None:
            return None
        fixed.update(values)
    for net, value in fixed.items():
        driver = level.design.single_driver(net)[0]
        if driver == "port":
            bit, held = level.port_nets[net]
            if held is not None and held != value:
                return None
            ports = ports & ~(1 << bit) | (value << bit)
        else:
            chain, position, parity = level.positions[driver]
            words[chain] = words[chain] & ~(1 << position) | ((value ^ parity) << position)
    return words, ports


# The stuck value of a reset-term pin is the one that can open its gate.
def opening_value(level, fault):
    design = level.design
    gate = level.gates[fault.gate]
    enable = design.connectivity.net_of(gate.instance, "ENA")
    words, full = gate_logic.variable_words(len(gate.sources))
    values = dict(zip(gate.sources, words))
    closed = design.evaluate_words(enable, values, full) ^ full
    opening = [value for value in (0, 1)
               if closed & design.evaluate_words(enable, values, full, {(fault.instance, fault.pin): value})]
    if len(opening) != 1:
        raise Failure(f"{level.name} gate {gate.label}: {fault.place()} does not open it alone")
    return opening[0]


# For each fault, a state in which it opens its gate and a flop behind it
# takes a new bit, found by exhaustive search over small cones, or the
# proof that no such state exists.
def search_openings(level):
    held = {net: value for net, (_, value) in level.port_nets.items() if value is not None}
    generator = random.Random(f"{level.name}-search")
    for fault in level.faults:
        gate = level.gates[fault.gate]
        fault.opening = gate_logic.opening_state(level.design, gate.instance, (fault.instance, fault.pin),
                                                 fault.stuck, gate.flops, lambda net: controllable(level, net),
                                                 held, lambda state: closes_every_gate(level, state), generator)


# A target state is only of use if every gate can still be closed with it.
def closes_every_gate(level, state):
    fixed = dict(state)
    generator = random.Random(0)
    for gate in level.gates:
        enable = level.design.connectivity.net_of(gate.instance, "ENA")
        free = {source for source in gate.sources if controllable(level, source)}
        values = gate_logic.closing_values(level.design, enable, gate.sources, free, fixed, generator)
        if values is None:
            return False
        fixed.update(values)
    return True


def write_patterns(level, seed, count, folder):
    generator = random.Random(f"{level.name}-{seed}")
    length = max(level.lengths.values())
    digits = (length + 3) // 4
    port_digits = (sum(width for _, width, _ in PORTS[level.name]) + 3) // 4
    targets = [fault.opening.state for fault in level.faults if fault.opening.state is not None]
    loads = []
    ports = []
    while len(ports) < count:
        target = targets.pop(0) if targets else None
        pattern = make_pattern(level, generator, target)
        if pattern is None and target is None:
            raise Failure(f"{level.name}: no load closes every gate at once")
        if pattern is None:
            level.dropped_targets += 1
            continue
        words, port_word = pattern
        loads += [f"{words[index]:0{digits}x}" for index in sorted(words)]
        ports.append(f"{port_word:0{port_digits}x}")
    (folder / f"patterns_seed{seed}.mem").write_text("\n".join(loads) + "\n")
    (folder / f"ports_seed{seed}.mem").write_text("\n".join(ports) + "\n")


def write_masks(level, folder):
    if len(level.gates) > 127:
        raise Failure(f"{level.name}: {len(level.gates)} gates, more than a mask byte can name")
    length = max(level.lengths.values())
    codes = [0] * (len(level.lengths) * length)
    for number, gate in enumerate(level.gates):
        for flop in gate.flops:
            chain, position, _ = level.positions[flop]
            codes[chain * length + position] |= number + 1
    for flop in level.ignored:
        if flop in level.positions:
            chain, position, _ = level.positions[flop]
            codes[chain * length + position] |= 0x80
    (folder / "masks.mem").write_text("\n".join(f"{code:02x}" for code in codes) + "\n")


# ------------------------------------------------------------
# Netlist copy with fault sites
# ------------------------------------------------------------
# Each fault's pin is moved onto a wire of its own, driven from the pin's
# net, so that a force reaches that pin alone and not the rest of the net.
def instance_span(text, master, name):
    match = re.search(rf"\b{re.escape(master)}\s+{re.escape(name)}\s*\(", text)
    if not match:
        raise Failure(f"instance {plain(name)} not found in the netlist text")
    return match.start(), text.index(");", match.end()) + 2


def write_netlist_copy(level, source, target):
    text = pathlib.Path(source).read_text()
    for number, fault in enumerate(level.faults):
        master = level.design.masters[fault.instance]
        start, end = instance_span(text, master, fault.instance)
        statement = text[start:end]
        match = re.search(rf"\.{fault.pin}\(\s*([^()]*?)\s*\)", statement)
        if not match:
            raise Failure(f"{fault.place()} not found in the netlist text")
        fault.connection = match.group(1) + (" " if match.group(1).startswith("\\") else "")
        statement = statement[:match.start()] + f".{fault.pin}(capture_site_{number})" + statement[match.end():]
        text = text[:start] + statement + text[end:]

    header = re.search(rf"\bmodule\s+{MODULES[level.name]}\s*\(.*?\);", text, re.S)
    if not header:
        raise Failure(f"no module {MODULES[level.name]} in {source}")
    wires = "".join(f"\n wire capture_site_{number};" for number in range(len(level.faults)))
    text = text[:header.end()] + wires + text[header.end():]
    closing = text.index("endmodule", header.end())
    assigns = "".join(f" assign capture_site_{number} = {fault.connection};\n"
                      for number, fault in enumerate(level.faults))
    text = text[:closing] + assigns + text[closing:]
    pathlib.Path(target).write_text(text)


def connection_of(level, instance, pin, text):
    master = level.design.masters[instance]
    start, end = instance_span(text, master, instance)
    match = re.search(rf"\.{pin}\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        raise Failure(f"{plain(instance)}.{pin} not found in the netlist text")
    return match.group(1) + (" " if match.group(1).startswith("\\") else "")


def write_sites(level, netlist_text, target):
    gates = level.gates
    faults = level.faults
    site_of_gate = [next(number for number, fault in enumerate(faults) if fault.gate == index and fault.pin == "ENA"
                         and fault.instance == gate.instance) for index, gate in enumerate(gates)]
    lines = [f"localparam int GATES  = {len(gates)};",
             f"localparam int FAULTS = {len(faults)};",
             "localparam int gate_site [GATES] = '{" + ", ".join(map(str, site_of_gate)) + "};",
             "localparam bit fault_value [FAULTS] = '{" + ", ".join(f"1'b{fault.stuck}" for fault in faults) + "};",
             ""]

    def selector(kind, name, argument, cases):
        body = [f"{kind} automatic {'logic ' if kind == 'function' else ''}{name}(input int {argument});",
                f"    case ({argument})"]
        body += [f"        {number}: {case}" for number, case in cases]
        if kind == "function":
            body.append("        default: return 1'bx;")
        body += ["    endcase", f"end{kind}", ""]
        return body

    lines += selector("function", "site_value", "index",
                      [(number, f"return u_dut.capture_site_{number};") for number in range(len(faults))])
    lines += selector("function", "site_driver", "index",
                      [(number, f"return u_dut.{fault.connection};") for number, fault in enumerate(faults)])
    lines += selector("function", "test_enable", "gate",
                      [(number, f"return u_dut.{connection_of(level, gate.instance, 'SE', netlist_text)};")
                       for number, gate in enumerate(gates)])
    lines += selector("task", "force_site", "index",
                      [(number, f"force u_dut.capture_site_{number} = 1'b{fault.stuck};")
                       for number, fault in enumerate(faults)])
    lines += selector("task", "release_site", "index",
                      [(number, f"release u_dut.capture_site_{number};") for number in range(len(faults))])
    pathlib.Path(target).write_text("\n".join(lines))


# ============================================================
# Verilator
# ============================================================
def build(level, folder, sources, patterns, jobs, timeout):
    obj = folder / "obj"
    shutil.rmtree(obj, ignore_errors=True)
    length = max(level.lengths.values())
    command = ["verilator", "--binary", "--timing", "--verilate-jobs", str(max(1, jobs)), "--threads", "1",
               "--top-module", "capture_tb", "--timescale", "1ns/1ps",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
               f"-DCAPTURE_{level.name.upper()}", f"-DCAPTURE_CHAINS={len(level.lengths)}",
               f"-DCAPTURE_LENGTH={length}", f"-DCAPTURE_PATTERNS={patterns}", f"+incdir+{folder}",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-Mdir", str(obj), "-o", "capture"]
    # The tile is its own block at the top. Its library and the top are
    # then built one job at a time: with more, the top's build compiles the
    # tile's objects again beside the library's own build, and the two
    # corrupt each other's files.
    if level.name == "top":
        config = folder / "capture.vlt"
        config.write_text('`verilator_config\nhier_block -module "lku_tile"\n')
        command += ["--hierarchical", "--build-jobs", "1", str(config)]
    else:
        command += ["--build-jobs", str(max(1, jobs))]
    command += [str(BENCH), *sources]
    log = folder / "build.log"
    started = time.time()
    if run(command, log, timeout) != 0:
        raise Failure(f"{level.name} Verilator build, log {log}\n" + "\n".join(last_lines(log)))
    return time.time() - started


def simulate(level, folder, seed, count, timeout):
    log = folder / f"capture_seed{seed}.log"
    command = [str(folder / "obj" / "capture"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
               f"+patterns={folder / f'patterns_seed{seed}.mem'}", f"+ports={folder / f'ports_seed{seed}.mem'}",
               f"+masks={folder / 'masks.mem'}", f"+table={folder / 'chains.mem'}", f"+count={count}"]
    started = time.time()
    status = run(command, log, timeout)
    elapsed = time.time() - started
    gates = {}
    faults = {}
    end = None
    errors = []
    with open(log, errors="replace") as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                fields = {key: int(value) for key, value in FIELDS.findall(match.group(3))}
                (gates if match.group(1) == "GATE" else faults)[int(match.group(2))] = fields
            elif END.match(line):
                end = END.match(line)
            elif line.startswith("ERROR") or "%Error" in line or "$fatal" in line.lower():
                errors.append(line.rstrip())
    if status != 0 or end is None or len(gates) != len(level.gates) or len(faults) != len(level.faults):
        raise Failure(f"{level.name} seed {seed} exited {status} without a full report, log {log}")
    if errors or int(end.group(4)) != 0 or int(end.group(3)) == 0:
        raise Failure(f"{level.name} seed {seed}: " + "; ".join(errors[:3] or ["bench errors"]) + f", log {log}")
    return {"patterns": int(end.group(1)), "jobs": int(end.group(2)), "repeats": int(end.group(3)), "gates": gates,
            "faults": faults, "seconds": elapsed}


# ============================================================
# Verdict
# ============================================================
def verdict(level, runs, expect_undetected):
    problems = []
    kept = 0
    detected = 0
    undetected = 0
    for number, gate in enumerate(level.gates):
        closed = all(run["gates"][number]["closed"] == run["patterns"] for run in runs.values())
        kept_all = all(run["gates"][number]["kept"] == run["patterns"] for run in runs.values())
        open_test = sum(run["gates"][number]["test_enable_high"] for run in runs.values())
        summary = ", ".join(f"seed {seed} kept {run['gates'][number]['kept']} of {run['patterns']}"
                            + (f" ({run['gates'][number]['mismatched']} bits changed)"
                               if run["gates"][number]["mismatched"] else "")
                            for seed, run in runs.items())
        registers = " ".join(sorted(set(gate.enable_registers)))
        others = f" and {len(gate.others)} other clock pins" if gate.others else ""
        print(f"{level.name} gate {gate.label:<22} {gate.kind:<12} {len(gate.flops):>5} flops{others}, "
              f"enable from {registers}: {summary}"
              + (f", test enable high in {open_test} captures" if open_test else ""))
        if not closed:
            problems.append(f"gate {gate.label} not closed in every pattern")
        kept += kept_all
    redundant = 0
    for number, fault in enumerate(level.faults):
        gate = level.gates[fault.gate]
        opening = fault.opening
        excited = all(run["faults"][number]["excited"] == run["faults"][number]["tried"] for run in runs.values())
        hits = {seed: run["faults"][number] for seed, run in runs.items()}
        found = all(hit["detected"] > 0 for hit in hits.values())
        missed = all(hit["detected"] == 0 for hit in hits.values())
        summary = ", ".join(f"seed {seed} " + (f"detected by pattern {hit['first']} ({hit['bits']} bits)"
                                                if hit["detected"] else f"undetected in {hit['tried']} patterns")
                            for seed, hit in hits.items())
        if opening.state is not None:
            origin = f"target {plain(opening.flop)}"
        elif opening.redundant():
            origin = f"redundant: no state opens the gate onto a new bit at any of {opening.searched} flops"
        else:
            origin = "no target that a load can set"
        print(f"{level.name} fault {gate.label:<22} {fault.kind:<12} {fault.place()} stuck-at-{fault.stuck}: "
              f"{summary}; {origin}")
        if not excited:
            problems.append(f"fault at {fault.place()} not excited in every pattern")
        if opening.redundant() and not missed:
            problems.append(f"fault at {fault.place()} detected, though the search found it redundant")
        detected += found
        undetected += missed
        redundant += opening.redundant() and missed

    if level.dropped_targets:
        print(f"{level.name}: {level.dropped_targets // len(SEEDS)} target states could not be loaded with "
              "every gate closed, and those faults rest on random patterns")

    gates = len(level.gates)
    faults = len(level.faults)
    passed = not problems and kept == gates and detected + redundant == faults
    print(f"RESULT {level.name} {'PASS' if passed else 'FAIL'} gates {gates} kept {kept} "
          f"detected {detected} of {faults}" + (f" redundant {redundant}" if redundant else ""))
    for problem in problems:
        print(f"ERROR {level.name} {problem}")
    if expect_undetected:
        return not problems and undetected == faults and kept < gates
    return passed


# ============================================================
# Main
# ============================================================
def prepare(level_name, level, netlist_path, arguments, work, count):
    folder = work / level_name
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copy(work / f"{level_name}_chains.mem", folder / "chains.mem")
    for seed in SEEDS:
        write_patterns(level, seed, count, folder)
    write_masks(level, folder)
    copy = folder / f"{MODULES[level_name]}_sites.v"
    write_netlist_copy(level, netlist_path, copy)
    write_sites(level, pathlib.Path(netlist_path).read_text(), folder / "capture_sites.svh")
    return folder, copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", help="the top's netlist; the tile alone without it")
    parser.add_argument("--rtl", default=str(REPOSITORY / "rtl"), help="RTL folder for the chain counts")
    parser.add_argument("--sram-model", default=str(REPOSITORY / "tb" / "models" / "fakeregfile_128x64.sv"))
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--work", required=True)
    parser.add_argument("--max-length", type=int, default=300)
    parser.add_argument("--patterns", type=int, default=64, help="most patterns a seed")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each Verilator build")
    parser.add_argument("--expect-undetected", action="store_true",
                        help="pass only if every fault goes undetected and a gate loses bits")
    parser.add_argument("--name", default="capture-test")
    arguments = parser.parse_args()

    started = time.time()
    work = pathlib.Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    levels = ["tile"] if arguments.top_netlist is None else ["tile", "top"]
    netlists = {"tile": arguments.tile_netlist, "top": arguments.top_netlist}
    outcome = {}
    try:
        for level_name in levels:
            if not os.path.isfile(netlists[level_name]):
                raise Failure(f"no netlist {netlists[level_name]}")
        if shutil.which("verilator") is None:
            raise Failure("no verilator on PATH")

        # Cell models
        stdcell = pathlib.Path(arguments.platform) / "verilog" / "stdcell"
        try:
            behavioural = [str(path) for path in cell_models.write_models(stdcell, work / "models", True)]
            platform = [str(path) for path in cell_models.write_models(stdcell, work / "platform_models", False)]
        except (OSError, ValueError) as error:
            raise Failure(f"cell models: {error}")

        # Trace and analysis
        chains = {"tile": trace("tile", [arguments.tile_netlist], platform, arguments, work)}
        if "top" in levels:
            chains["top"] = trace("top", [arguments.top_netlist, arguments.tile_netlist], platform, arguments, work)
        analysed = {}
        for level_name in levels:
            paths = [netlists[level_name]] + ([arguments.tile_netlist] if level_name == "top" else [])
            macros = [arguments.sram_model] if level_name == "top" else []
            try:
                level = analyse(level_name, paths, platform, macros, chains[level_name],
                                work / f"{level_name}_chains.mem")
            except (netlist.NetlistError, gate_logic.LogicError) as error:
                raise Failure(f"{level_name} netlist: {error}")

            # The SRAM is clocked in every shift cycle, so what it holds at
            # a capture depends on the jobs before; flops that read it are
            # left out of the fault comparison.
            if level.design.macros:
                sequential, blocks = level.design.reached_from(level.design.macro_outputs())
                if blocks:
                    raise Failure(f"{level_name}: SRAM data reaches {sorted(blocks)[0]} without a register")
                level.ignored = {flop for flop in sequential if flop in level.positions}
            analysed[level_name] = level
            print(f"{level_name}: {len(level.gates)} gates, {len(level.faults)} faults, "
                  f"{sum(len(gate.flops) for gate in level.gates)} gated flops, "
                  f"{len(level.positions)} flops placed on chains, {len(level.ignored)} left out of the comparison",
                  flush=True)

        # Bench inputs and builds
        folders = {}
        for level_name in levels:
            folders[level_name] = prepare(level_name, analysed[level_name], netlists[level_name], arguments, work,
                                          arguments.patterns)
        build_jobs = max(1, arguments.jobs // len(levels))
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(levels)) as pool:
            builds = {}
            for level_name in levels:
                folder, copy = folders[level_name]
                sources = [str(copy), *behavioural]
                if level_name == "top":
                    sources += [arguments.tile_netlist, arguments.sram_model]
                builds[level_name] = pool.submit(build, analysed[level_name], folder, sources, arguments.patterns,
                                                 build_jobs, arguments.timeout)
            for level_name, future in builds.items():
                print(f"{level_name} build {future.result():.0f} s", flush=True)

        # Runs
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            futures = {(level_name, seed): pool.submit(simulate, analysed[level_name], folders[level_name][0], seed,
                                                       arguments.patterns, 3600)
                       for level_name in levels for seed in SEEDS}
            results = {key: future.result() for key, future in futures.items()}
        for (level_name, seed), result in results.items():
            print(f"{level_name} seed {seed}: {result['patterns']} patterns, {result['jobs']} captures "
                  f"({result['repeats']} repeated without a fault), {result['seconds']:.0f} s", flush=True)
        for level_name in levels:
            outcome[level_name] = verdict(analysed[level_name],
                                          {seed: results[(level_name, seed)] for seed in SEEDS},
                                          arguments.expect_undetected)
    except Failure as failure:
        print(f"{arguments.name}: FAIL {failure}")
        return 1

    elapsed = time.time() - started
    failed = [level_name for level_name, passed in outcome.items() if not passed]
    if arguments.expect_undetected:
        if failed:
            print(f"{arguments.name}: FAIL {' and '.join(failed)} did not fail as expected (every fault "
                  f"undetected and a gate not keeping its bits), {elapsed:.0f} s")
            return 1
        print(f"{arguments.name}: PASS the test fails as expected at {' and '.join(levels)}: every fault "
              f"undetected and gated registers not keeping their bits, {elapsed:.0f} s")
        return 0
    if failed:
        print(f"{arguments.name}: FAIL at {' and '.join(failed)}, {elapsed:.0f} s")
        return 1
    print(f"{arguments.name}: PASS at {' and '.join(levels)}, seeds {' '.join(map(str, SEEDS))}, {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
