# ============================================================
# gate_logic.py  Clock gates, gated flops and enable cones
# ============================================================

import itertools
import re

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
PRIMITIVE = re.compile(r"^\s*(and|or|nand|nor|xor|xnor|buf|not)\s*\(([^;]*)\)\s*;", re.M)
ENUMERATION_LIMIT = 12
SEARCH_TRIES = 4096


class LogicError(Exception):
    pass


# ============================================================
# Cell functions
# ============================================================
class CellFunction:
    def __init__(self, name, pins, gates, sequential):
        self.name = name
        self.pins = pins
        self.gates = gates
        self.sequential = sequential

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    # Three-valued: 0, 1 or None for unknown
    def evaluate(self, output, values):
        known = dict(values)

        def wire(name):
            if name == "1'b1":
                return 1
            if name == "1'b0":
                return 0
            if name not in known:
                if name not in self.gates:
                    raise LogicError(f"{self.name}: {name} has no driver")
                kind, operands = self.gates[name]
                known[name] = apply(kind, [wire(operand) for operand in operands])
            return known[name]

        return wire(output)

    # Two-valued over many assignments at once: each value is a word with
    # one bit for each assignment, and full has every bit set.
    def evaluate_words(self, output, values, full):
        known = dict(values)

        def wire(name):
            if name == "1'b1":
                return full
            if name == "1'b0":
                return 0
            if name not in known:
                kind, operands = self.gates[name]
                known[name] = apply_words(kind, [wire(operand) for operand in operands], full)
            return known[name]

        return wire(output)


def apply_words(kind, operands, full):
    if kind in ("buf", "not"):
        value = operands[0]
    elif kind in ("and", "nand"):
        value = full
        for operand in operands:
            value &= operand
    elif kind in ("or", "nor"):
        value = 0
        for operand in operands:
            value |= operand
    else:
        value = 0
        for operand in operands:
            value ^= operand
    if kind in ("not", "nand", "nor", "xnor"):
        value ^= full
    return value


def apply(kind, operands):
    if kind in ("buf", "not"):
        value = operands[0]
        return value if kind == "buf" or value is None else 1 - value
    if kind in ("and", "nand"):
        value = 0 if 0 in operands else None if None in operands else 1
    elif kind in ("or", "nor"):
        value = 1 if 1 in operands else None if None in operands else 0
    else:
        value = None if None in operands else sum(operands) % 2
    if kind in ("nand", "nor", "xnor") and value is not None:
        value = 1 - value
    return value


def read_cell_functions(paths):
    functions = {}
    for path in paths:
        with open(path) as handle:
            text = netlist.strip_comments(handle.read())
        for match in netlist.CELL_MODULE.finditer(text):
            body = match.group(3)
            pins = {}
            for direction, names in netlist.CELL_PORT.findall(body):
                for name in names.split(","):
                    pins[name.strip()] = direction
            gates = {}
            for kind, operands in PRIMITIVE.findall(body):
                names = [operand.strip() for operand in operands.split(",")]
                gates.setdefault(names[0], (kind, names[1:]))
            sequential = netlist.CELL_UDP.search(body) is not None
            functions[match.group(1)] = CellFunction(match.group(1), pins, gates, sequential)
    return functions


# ============================================================
# Design of one level
# ============================================================
class Design:
    def __init__(self, paths, module_name, cell_paths, macro_paths=()):
        modules = netlist.read_modules(paths)
        if module_name not in modules:
            raise netlist.NetlistError(f"no module {module_name} in {' '.join(paths)}")
        self.module = modules[module_name]
        self.interfaces = netlist.read_cell_interfaces(cell_paths)
        macros = netlist.read_ansi_interfaces(macro_paths)
        self.interfaces.update(macros)
        self.macros = set(macros)
        for module in modules.values():
            self.interfaces[module.name] = netlist.module_interface(module)
        self.functions = read_cell_functions(cell_paths)
        self.connectivity = netlist.Connectivity(self.module, self.interfaces)
        self.masters = self.connectivity.masters

    def function(self, instance):
        return self.functions.get(self.masters[instance])

    def output_pins(self, instance):
        interface = self.interfaces[self.masters[instance]]
        return [pin for pin, (direction, _, _) in interface.pins.items() if direction == "output"]

    def single_driver(self, net):
        drivers = self.connectivity.net_drivers(net)
        if len(drivers) != 1:
            raise LogicError(f"net {plain(net)} has {len(drivers)} drivers")
        return drivers[0]

    def clock_gates(self):
        return sorted(name for name, master in self.masters.items() if CLOCK_GATE.match(master))

    # ------------------------------------------------------------
    # Gated flops
    # ------------------------------------------------------------
    # Follows a gated clock through buffers and inverters to its loads.
    def clocked_by(self, net):
        flops = []
        others = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin, bit in self.connectivity.net_loads(current):
                if instance == "port":
                    others.append(f"port {pin}")
                    continue
                master = self.masters[instance]
                kind = self.interfaces[master].function
                if kind in ("buffer", "inverter"):
                    following = self.connectivity.net_of(instance, self.output_pins(instance)[0])
                    if following is not None:
                        pending.append((following, parity ^ (kind == "inverter")))
                elif SCAN_FLOP.match(master) and pin == "CLK":
                    if parity:
                        raise LogicError(f"flop {plain(instance)} takes an inverted gated clock")
                    flops.append(instance)
                else:
                    others.append(f"{plain(instance)}.{pin}")
        return sorted(flops), sorted(others)

    # ------------------------------------------------------------
    # Combinational cones
    # ------------------------------------------------------------
    # A source is a flop or latch output, a port, a constant or the output
    # of a hardened block or macro; everything else is evaluated.
    def source_of(self, net):
        kind, instance, pin = self.single_driver(net)
        if kind == "constant":
            return ("constant", instance, None)
        if kind == "port":
            return ("port", instance, pin)
        function = self.function(kind)
        if function is None or function.sequential:
            return ("instance", kind, instance)
        return None

    def cone(self, net, limit=100000):
        sources = set()
        cells = set()
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.source_of(current)
            if source is not None:
                if source[0] != "constant":
                    sources.add(current)
                continue
            instance = self.single_driver(current)[0]
            cells.add(instance)
            if len(cells) > limit:
                raise LogicError(f"cone of {plain(net)} exceeds {limit} cells")
            for pin in self.function(instance).inputs():
                following = self.connectivity.net_of(instance, pin)
                if following is None:
                    raise LogicError(f"{plain(instance)}.{pin} is unconnected")
                pending.append(following)
        return sorted(sources), cells

    def evaluate(self, net, values):
        known = {}

        def value_of(current):
            if current in values:
                return values[current]
            if current in known:
                return known[current]
            source = self.source_of(current)
            if source is not None:
                if source[0] == "constant":
                    result = int(source[1][-1]) if source[1][-1] in "01" else None
                else:
                    result = None
            else:
                instance, pin, _ = self.single_driver(current)
                function = self.function(instance)
                inputs = {input_pin: value_of(self.connectivity.net_of(instance, input_pin))
                          for input_pin in function.inputs()}
                result = function.evaluate(pin, inputs)
            known[current] = result
            return result

        return value_of(net)

    def evaluate_words(self, net, words, full, forced=None):
        forced = forced or {}
        known = dict(words)

        def value_of(current):
            if current in known:
                return known[current]
            source = self.source_of(current)
            if source is not None:
                if source[0] != "constant" or source[1][-1] not in "01":
                    raise LogicError(f"net {plain(current)} is a source with no value")
                result = full if source[1][-1] == "1" else 0
            else:
                instance, pin, _ = self.single_driver(current)
                function = self.function(instance)
                inputs = {}
                for input_pin in function.inputs():
                    if (instance, input_pin) in forced:
                        inputs[input_pin] = full if forced[(instance, input_pin)] else 0
                    else:
                        inputs[input_pin] = value_of(self.connectivity.net_of(instance, input_pin))
                result = function.evaluate_words(pin, inputs, full)
            known[current] = result
            return result

        return value_of(net)

    # Sequential cells, and pins of blocks and macros, that a net reaches
    # through combinational cells
    def reached_from(self, nets):
        sequential = set()
        blocks = set()
        pending = list(nets)
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin, bit in self.connectivity.net_loads(current):
                if instance == "port":
                    continue
                function = self.function(instance)
                if function is None:
                    blocks.add(f"{plain(instance)}.{pin}")
                elif function.sequential:
                    sequential.add(instance)
                else:
                    for output in function.outputs():
                        following = self.connectivity.net_of(instance, output)
                        if following is not None:
                            pending.append(following)
        return sequential, blocks

    def macro_outputs(self):
        nets = []
        for instance, master in self.masters.items():
            if master in self.macros:
                for pin in self.output_pins(instance):
                    direction, msb, lsb = self.interfaces[master].pins[pin]
                    bits = [None] if msb is None else netlist.bit_range(msb, lsb)
                    nets += [net for net in (self.connectivity.net_of(instance, pin, bit) for bit in bits) if net]
        return nets

    # ------------------------------------------------------------
    # Paths through buffers and inverters
    # ------------------------------------------------------------
    # The pins that a source reaches through buffers and inverters alone,
    # each with the parity of the path.
    def buffered_loads(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin, bit in self.connectivity.net_loads(current):
                if instance == "port":
                    continue
                kind = self.interfaces[self.masters[instance]].function
                if kind in ("buffer", "inverter"):
                    following = self.connectivity.net_of(instance, self.output_pins(instance)[0])
                    if following is not None:
                        pending.append((following, parity ^ (kind == "inverter")))
                else:
                    found.append((instance, pin, parity))
        return found


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name


# ============================================================
# Closing assignments
# ============================================================
# Values for the free sources of an enable cone that drive the gate's
# enable low, given the sources already set. Small cones are enumerated
# and larger ones sampled.
def closing_values(design, enable_net, sources, controllable, fixed, generator):
    free = [source for source in sources if source in controllable and source not in fixed]
    known = {source: fixed.get(source) for source in sources if source not in free}
    if len(free) <= ENUMERATION_LIMIT:
        candidates = [dict(zip(free, bits)) for bits in itertools.product((0, 1), repeat=len(free))]
        generator.shuffle(candidates)
    else:
        candidates = ({source: generator.randint(0, 1) for source in free} for _ in range(SEARCH_TRIES))
    for candidate in candidates:
        if design.evaluate(enable_net, {**known, **candidate}) == 0:
            return candidate
    return None


# ============================================================
# Exhaustive search over small cones
# ============================================================
# One word for each source, with bit k set where source i is 1 in
# assignment k, over every assignment of the sources.
def variable_words(count):
    size = 1 << count
    words = []
    for index in range(count):
        run = 1 << index
        word = ((1 << run) - 1) << run
        length = run * 2
        while length < size:
            word |= word << length
            length *= 2
        words.append(word)
    return words, (1 << size) - 1


# States in which a stuck-at fault opens a closed gate and a flop behind
# it captures a new bit. For each flop the search takes its own QN, its D
# cone's sources and the enable's sources: every assignment of them where
# they are few (held ports free), else a sample of random ones (held
# ports at their values). A state that a pattern can load, and that the
# caller accepts, is returned for the first flop that has one. The fault is redundant when no flop has
# any such state and every flop was searched exhaustively; a cone too
# large to evaluate counts as sampled.
class Opening:
    def __init__(self):
        self.state = None
        self.flop = None
        self.searched = 0
        self.sampled = 0
        self.reachable = 0

    def redundant(self):
        return self.reachable == 0 and self.sampled == 0


def opening_state(design, gate, site, stuck, flops, controllable, held, acceptable, generator,
                  limit=20, cone_cells=20000, samples=4096, candidates=64):
    enable = design.connectivity.net_of(gate, "ENA")
    enable_sources, _ = design.cone(enable)
    result = Opening()
    for flop in flops:
        state = design.connectivity.net_of(flop, "QN")
        data = design.connectivity.net_of(flop, "D")
        try:
            data_sources, _ = design.cone(data, limit=cone_cells)
        except LogicError:
            result.sampled += 1
            continue
        sources = sorted(set(data_sources) | set(enable_sources) | {state})
        if len(sources) <= limit:
            result.searched += 1
            words, full = variable_words(len(sources))
            values = dict(zip(sources, words))
        else:
            result.sampled += 1
            full = (1 << samples) - 1
            values = {source: generator.getrandbits(samples) for source in sources}
            values.update({source: full if held[source] else 0 for source in sources if source in held})

        closed = design.evaluate_words(enable, values, full) ^ full
        if site == (gate, "ENA"):
            opened = full if stuck else 0
        else:
            opened = design.evaluate_words(enable, values, full, {site: stuck})
        changed = design.evaluate_words(data, values, full) ^ values[state] ^ full
        hits = closed & opened & changed
        if not hits:
            continue
        result.reachable += 1
        if not all(controllable(source) or source in held for source in sources):
            continue
        for source, value in held.items():
            if source in values:
                hits &= values[source] if value else values[source] ^ full
        for _ in range(candidates):
            if not hits:
                break
            index = (hits & -hits).bit_length() - 1
            hits &= hits - 1
            state = {source: (values[source] >> index) & 1 for source in sources}
            if acceptable(state):
                result.state = state
                result.flop = flop
                return result
    return result
