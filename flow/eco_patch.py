import argparse
import gzip
import hashlib
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Parser, bits  # noqa: E402
from cell_models import parse, read_cells  # noqa: E402

# synthesis names a register by its signal and the kind of flop it became, which may change with its logic
KIND_SUFFIX = re.compile(r"\$_[A-Z0-9]+(?:_[A-Z0-9]+)*_$")
LIBERTY_GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
HOLD_CELL = re.compile(r"^HB\d")
SCAN_PORTS = ("scan_out",)
# scan is off in every pattern, test_mode is low in the first half of the patterns and high in the second
HELD_LOW = ("scan_en",)
SPLIT = "test_mode"


def register_key(name):
    return KIND_SUFFIX.sub("", name)


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def compile_function(tree):
    kind, value = tree
    if kind == "name":
        return "v[%r]" % value
    if kind == "const":
        return "m" if value else "0"
    if kind == "not":
        return "(m ^ %s)" % compile_function(value)
    join = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + join.join(compile_function(term) for term in value) + ")"


def function(text):
    return eval("lambda v, m: " + compile_function(parse(text)))


def macro_directions(path):
    # bus and pin directions of the macros, which the cell reader leaves out
    directions = {}
    stack = []
    cell = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for line in handle:
            group = LIBERTY_GROUP.match(line)
            if group:
                stack.append((group.group(1), group.group(2).strip().strip('"')))
                if group.group(1) == "cell":
                    cell = stack[-1][1]
            else:
                direction = LIBERTY_DIRECTION.match(line)
                if direction and len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] in ("bus", "pin"):
                    directions.setdefault(cell, {})[stack[2][1]] = direction.group(1)
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return directions


class Library:
    def __init__(self, paths):
        self.cells = {}
        self.directions = {}
        for path in paths:
            cells = read_cells(path)
            self.cells.update(cells)
            if any(cell["unsupported"] == "bus" for cell in cells.values()):
                self.directions.update(macro_directions(path))
        self.kinds = {}

    def kind(self, name):
        if name in self.kinds:
            return self.kinds[name]
        cell = self.cells.get(name)
        if cell is None:
            kind = {"type": "unknown"}
        elif name in self.directions:
            kind = {"type": "macro", "directions": self.directions[name]}
        else:
            pins = {pin["name"]: pin for pin in cell["pins"]}
            inputs = [pin for pin, item in pins.items() if item.get("direction") == "input"]
            outputs = [pin for pin, item in pins.items() if item.get("direction") == "output"]
            gate_clock = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
            if any(pins[pin].get("clock_gate_out_pin") == "true" for pin in outputs):
                kind = {"type": "gate", "clock": gate_clock[0], "outputs": outputs,
                        "inputs": [pin for pin in inputs if pin not in gate_clock]}
            elif cell["ff"]:
                flop = cell["ff"]
                clock = parse(flop["clocked_on"])
                kind = {"type": "flop", "state": flop["state"], "inverse": flop["inverse"],
                        "next": function(flop["next_state"]), "clock": clock[1] if clock[0] == "name" else None,
                        "outputs": {pin: function(pins[pin]["function"]) for pin in outputs}}
                # asynchronous set and clear are no part of the next state
                controls = flop.get("clear", "") + " " + flop.get("preset", "")
                kind["inputs"] = [pin for pin in inputs if pin != kind["clock"]
                                  and not re.search(r"\b%s\b" % pin, controls)]
            else:
                trees = {pin: parse(pins[pin]["function"]) for pin in outputs}
                kind = {"type": "tie" if not inputs else "comb", "inputs": inputs, "through": None,
                        "outputs": {pin: function(pins[pin]["function"]) for pin in outputs}}
                if len(inputs) == 1 and len(outputs) == 1 and trees[outputs[0]] in (
                        ("name", inputs[0]), ("not", ("name", inputs[0]))):
                    kind["through"] = inputs[0]
        self.kinds[name] = kind
        return kind


class Netlist:
    def __init__(self, path, top, library):
        with open(path) as handle:
            modules = {module.name: module for module in Parser(handle.read(), path).modules()}
        if top not in modules:
            sys.exit("eco_patch: no module %s in %s" % (top, path))
        module = modules[top]
        self.top = top
        self.module = module
        self.path = path
        self.library = library
        self.inputs = [bit for direction, port_bits in module.ports.values() if direction == "input" for bit in port_bits]
        self.outputs = [bit for direction, port_bits in module.ports.values() if direction == "output"
                        for bit in port_bits]
        self.ports = set(self.inputs) | set(self.outputs)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        unknown = set()
        for instance, (master, pins) in module.instances.items():
            if master == "assign":
                sys.exit("eco_patch: %s holds assignments, which the patch does not follow" % path)
            kind = library.kind(master)
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    flat[pin] = nets[0]
                elif nets:
                    flat.update(zip(bits(pin, (len(nets) - 1, 0)), nets))
            if kind["type"] == "unknown":
                if flat:
                    unknown.add(master)
                continue
            self.cells[instance] = (master, flat)
            for pin, net in flat.items():
                if net.startswith("const:"):
                    continue
                if self.is_output(kind, pin):
                    if net in self.driver:
                        sys.exit("eco_patch: %s: net %s has two drivers" % (path, net))
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        if unknown:
            sys.exit("eco_patch: %s: no Liberty view for %s" % (path, ", ".join(sorted(unknown))))
        for bit in self.inputs:
            self.driver[bit] = (None, bit)
        self.flops = {}
        for instance, (master, _) in self.cells.items():
            if library.kind(master)["type"] == "flop":
                key = register_key(instance)
                if key in self.flops:
                    sys.exit("eco_patch: %s: registers %s and %s share a name" % (path, self.flops[key], instance))
                self.flops[key] = instance
        self.gates = [instance for instance, (master, _) in self.cells.items() if library.kind(master)["type"] == "gate"]

    @staticmethod
    def is_output(kind, pin):
        if kind["type"] == "macro":
            return kind["directions"].get(pin.split("[")[0]) == "output"
        return pin in kind.get("outputs", ())

    def kind(self, instance):
        return self.library.kind(self.cells[instance][0])

    def clock(self, net):
        # clock root port and the gates on the way to it, nearest first
        gates = []
        for _ in range(64):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return (net if pin else "undriven %s" % net), gates
            kind = self.kind(instance)
            pins = self.cells[instance][1]
            if kind["type"] == "gate":
                gates.append(instance)
                net = pins.get(kind["clock"], "")
            elif kind["type"] == "comb" and kind["through"]:
                net = pins.get(kind["through"], "")
            else:
                return "%s of %s" % (pin, instance), gates
        return "loop at %s" % net, gates

    def clock_network(self):
        # nets from the clock pins of registers, gates and macros back to their ports
        nets = set()
        for instance, (master, pins) in self.cells.items():
            kind = self.library.kind(master)
            clock = {"flop": kind.get("clock"), "gate": kind.get("clock"), "macro": "clk"}.get(kind["type"])
            net = pins.get(clock) if clock else None
            while net and net not in nets:
                nets.add(net)
                driver = self.driver.get(net, (None, None))[0]
                if driver is None:
                    break
                driver_kind = self.kind(driver)
                if driver_kind["type"] == "gate":
                    net = self.cells[driver][1].get(driver_kind["clock"])
                elif driver_kind["type"] == "comb" and driver_kind["through"]:
                    net = self.cells[driver][1].get(driver_kind["through"])
                else:
                    break
        return nets

    def sinks(self):
        # what the patch must keep: next states, output ports, macro inputs, clock gate enables
        clock_nets = self.clock_network()
        result = {}
        for key, instance in self.flops.items():
            kind = self.kind(instance)
            pins = self.cells[instance][1]
            result["register " + key] = (kind["next"], {pin: pins.get(pin) for pin in kind["inputs"]})
        for bit in self.outputs:
            if not bit.startswith(SCAN_PORTS):
                result["port " + bit] = (None, {"A": bit})
        for instance, (master, pins) in self.cells.items():
            kind = self.library.kind(master)
            if kind["type"] == "macro":
                for pin, net in pins.items():
                    if not self.is_output(kind, pin) and not net.startswith("const:") and net not in clock_nets:
                        result["macro %s/%s" % (instance, pin)] = (None, {"A": net})
            elif kind["type"] == "gate":
                for pin in kind["inputs"]:
                    result["gate %s/%s" % (instance, pin)] = (None, {"A": pins.get(pin)})
        return result


def identity(values, mask):
    return values["A"]


# leaf values, the same in every netlist for the same name
# Each word of 64 patterns has a density of ones from 1/64 to 63/64, and in every
# other word each module draws its own. At an even density the lane's error events
# were never all quiet, which hid the change of last_corrected_q[19].
class Patterns:
    def __init__(self, width, seed, depth=6):
        self.width = width
        self.bits = 2 * width
        self.mask = (1 << self.bits) - 1
        self.seed = seed
        self.depth = depth
        self.fixed = {name: 0 for name in HELD_LOW}
        self.fixed[SPLIT] = self.mask ^ ((1 << width) - 1)
        self.classes = [0] + [sign * level for level in range(1, depth + 1) for sign in (1, -1)]
        self.scopes = {}

    def words(self, scope):
        if scope not in self.scopes:
            source = random.Random(hashlib.blake2b(("%s scope %s" % (self.seed, scope)).encode()).digest())
            words = {density: 0 for density in self.classes}
            for word in range(self.bits // 64):
                density = self.classes[word // 2 % len(self.classes)] if word % 2 else source.choice(self.classes)
                words[density] |= ((1 << 64) - 1) << (64 * word)
            self.scopes[scope] = words
        return self.scopes[scope]

    def value(self, name):
        _, _, path = name.partition(" ")
        scope = path.rsplit(".", 1)[0] if "." in path else path.split("[")[0]
        words = self.words(scope)
        source = random.Random(hashlib.blake2b(("%s %s" % (self.seed, name)).encode()).digest())
        first = source.getrandbits(self.bits)
        value = first & words[0]
        sparse = dense = first
        for level in range(1, self.depth + 1):
            other = source.getrandbits(self.bits)
            sparse &= other
            dense |= other
            value |= (sparse & words[level]) | (dense & words[-level])
        return value


def leaf_name(netlist, instance, pin):
    if instance is None:
        return "port " + pin
    kind = netlist.kind(instance)
    if kind["type"] == "flop":
        return "register " + register_key(instance)
    if kind["type"] == "macro":
        return "macro %s/%s" % (instance, pin)
    return "gate %s" % instance


def simulate(netlist, patterns):
    # values of every net
    mask = patterns.mask
    values = {}
    for bit in netlist.inputs:
        values[bit] = patterns.fixed[bit] if bit in patterns.fixed else patterns.value("port " + bit)
    pending = {}
    ready = []
    waiting = {}
    for instance, (master, pins) in netlist.cells.items():
        kind = netlist.library.kind(master)
        if kind["type"] == "flop":
            state = patterns.value(leaf_name(netlist, instance, None))
            inner = {kind["state"]: state, kind["inverse"]: mask ^ state}
            for pin, evaluate in kind["outputs"].items():
                if pin in pins:
                    values[pins[pin]] = evaluate(inner, mask)
        elif kind["type"] in ("macro", "gate"):
            for pin, net in pins.items():
                if netlist.is_output(kind, pin):
                    values[net] = patterns.value(leaf_name(netlist, instance, pin))
        else:
            inputs = [pins[pin] for pin in kind["inputs"] if pin in pins and not pins[pin].startswith("const:")]
            pending[instance] = len(inputs)
            for net in inputs:
                waiting.setdefault(net, []).append(instance)
            if not inputs:
                ready.append(instance)
    undriven = [net for net in waiting if net not in netlist.driver]
    for net in undriven:
        values[net] = 0
    for net in list(values):
        for instance in waiting.get(net, ()):
            pending[instance] -= 1
            if pending[instance] == 0:
                ready.append(instance)
    while ready:
        instance = ready.pop()
        master, pins = netlist.cells[instance]
        kind = netlist.library.kind(master)
        inputs = {pin: constant(pins.get(pin), mask) if constant(pins.get(pin), mask) is not None else values[pins[pin]]
                  for pin in kind["inputs"]}
        for pin, evaluate in kind["outputs"].items():
            net = pins.get(pin)
            if net is None:
                continue
            values[net] = evaluate(inputs, mask)
            for other in waiting.get(net, ()):
                pending[other] -= 1
                if pending[other] == 0:
                    ready.append(other)
    stuck = [instance for instance, count in pending.items() if count > 0]
    if stuck:
        sys.exit("eco_patch: %s: %d cells on a loop or behind one, first %s" % (netlist.path, len(stuck), stuck[0]))
    return values, undriven


def constant(net, mask):
    if net is None:
        return 0
    if net.startswith("const:"):
        return mask if net.endswith("1") else 0
    return None


def sink_value(root, values, mask):
    evaluate, pins = root
    inputs = {pin: constant(net, mask) if constant(net, mask) is not None else values.get(net, 0)
              for pin, net in pins.items()}
    return (evaluate or identity)(inputs, mask)


def verilog_name(name, ranges):
    base, _, index = name.partition("[")
    if index and ranges.get(base) is not None:
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def verilog_net(net, ranges):
    if net.startswith("const:"):
        return net[6:]
    return verilog_name(net, ranges)


def write_netlist(netlist, cells, path, drop_ports=SCAN_PORTS):
    # a flat netlist of the cells given, for the equivalence check
    module = netlist.module
    ports = [name for name in module.ports if not name.startswith(drop_ports)]
    ranges = {name: module.ranges.get(name) for name in ports}
    port_bits = {bit for name in ports for bit in module.ports[name][1]}
    dropped = {bit for name in module.ports if name.startswith(drop_ports) for bit in module.ports[name][1]}
    lines = ["module %s (%s);" % (netlist.top, ", ".join(verilog_name(name, {}) for name in ports))]
    for name in ports:
        direction = module.ports[name][0]
        index_range = ranges[name]
        width = " [%d:%d]" % index_range if index_range else ""
        lines.append("  %s%s %s;" % (direction, width, verilog_name(name, {})))
    nets = set()
    for master, pins in cells.values():
        nets.update(net for net in pins.values() if not net.startswith("const:") and net not in dropped)
    for net in sorted(nets - port_bits):
        lines.append("  wire %s;" % verilog_name(net, {}))
    for instance, (master, pins) in cells.items():
        grouped = {}
        for pin, net in pins.items():
            if net in dropped:
                continue
            base, _, index = pin.partition("[")
            if index:
                grouped.setdefault(base, {})[int(index[:-1])] = net
            else:
                grouped[base] = net
        connections = []
        for pin, net in grouped.items():
            if isinstance(net, dict):
                bus = [verilog_net(net.get(index, "const:1'b0"), ranges) for index in range(max(net), -1, -1)]
                connections.append(".%s({%s})" % (pin, ", ".join(bus)))
            else:
                connections.append(".%s(%s)" % (pin, verilog_net(net, ranges)))
        lines.append("  %s %s (%s);" % (master, verilog_name(instance, {}), ", ".join(connections)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


class Overflow(Exception):
    pass


# reduced ordered decision diagrams
class Diagrams:
    def __init__(self, budget):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.cache = {}
        self.budget = budget
        self.zero = Edge(self, 0)
        self.one = Edge(self, 1)
        self.levels = {}

    def variable(self, name):
        if name not in self.levels:
            self.levels[name] = Edge(self, self.node(len(self.levels), 0, 1))
        return self.levels[name]

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) > self.budget:
                raise Overflow()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def apply(self, operator, first, second):
        if operator == "and":
            if first == 0 or second == 0:
                return 0
            if first == 1:
                return second
            if second == 1 or first == second:
                return first
        elif operator == "or":
            if first == 1 or second == 1:
                return 1
            if first == 0:
                return second
            if second == 0 or first == second:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
            if second == 0:
                return first
        if first > second:
            first, second = second, first
        key = (operator, first, second)
        found = self.cache.get(key)
        if found is not None:
            return found
        level_first, low_first, high_first = self.nodes[first]
        level_second, low_second, high_second = self.nodes[second]
        level = min(level_first, level_second)
        if level_first != level:
            low_first = high_first = first
        if level_second != level:
            low_second = high_second = second
        found = self.node(level, self.apply(operator, low_first, low_second),
                          self.apply(operator, high_first, high_second))
        self.cache[key] = found
        return found


class Edge:
    __slots__ = ("diagrams", "index")

    def __init__(self, diagrams, index):
        self.diagrams = diagrams
        self.index = index

    def combine(self, operator, value):
        other = value.index if isinstance(value, Edge) else (1 if value else 0)
        return Edge(self.diagrams, self.diagrams.apply(operator, self.index, other))

    def __and__(self, value):
        return self.combine("and", value)

    def __or__(self, value):
        return self.combine("or", value)

    def __xor__(self, value):
        return self.combine("xor", value)

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


# functions over the leaves, so that a routed net is shared only where it is proven equal
class Prover:
    def __init__(self, netlists, budget, cell_limit):
        self.netlists = netlists
        self.budget = budget
        self.cell_limit = cell_limit
        self.reset()

    def reset(self):
        self.diagrams = Diagrams(self.budget)
        self.memo = [{} for _ in self.netlists]

    def function(self, side, net):
        netlist = self.netlists[side]
        memo = self.memo[side]
        diagrams = self.diagrams
        stack = [net]
        visited = 0
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current.startswith("const:"):
                memo[current] = diagrams.one if current.endswith("1") else diagrams.zero
                continue
            instance, pin = netlist.driver.get(current, (None, None))
            if instance is None:
                if pin is None:
                    memo[current] = diagrams.zero
                elif pin in HELD_LOW:
                    memo[current] = diagrams.zero
                else:
                    memo[current] = diagrams.variable("port " + pin)
                continue
            kind = netlist.kind(instance)
            pins = netlist.cells[instance][1]
            if kind["type"] == "flop":
                value = diagrams.variable(leaf_name(netlist, instance, pin))
                state = {kind["state"]: value, kind["inverse"]: value ^ diagrams.one}
                memo[current] = kind["outputs"][pin](state, diagrams.one)
                continue
            if kind["type"] not in ("comb", "tie"):
                memo[current] = diagrams.variable(leaf_name(netlist, instance, pin))
                continue
            waiting = [pins[name] for name in kind["inputs"] if name in pins and pins[name] not in memo]
            if waiting:
                visited += 1
                if visited > self.cell_limit:
                    raise Overflow()
                stack.extend(waiting)
                continue
            inputs = {name: memo[pins[name]] if name in pins else diagrams.zero for name in kind["inputs"]}
            memo[current] = kind["outputs"][pin](inputs, diagrams.one)
        return memo[net]

    def equal(self, first, second):
        # nets of the two netlists, equal for every value of the leaves
        if len(self.diagrams.nodes) > self.budget // 2:
            self.reset()
        try:
            return self.function(0, first).index == self.function(1, second).index
        except Overflow:
            self.reset()
            return False


def read_locations(path):
    locations = {}
    inside = False
    place = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = place.match(line)
                if match:
                    name = match.group(1).replace("\\[", "[").replace("\\]", "]")
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    return locations


def compare_sinks(first_sinks, second_sinks, first_values, second_values, mask):
    # names that differ on the patterns, and names that one side lacks
    differ = [name for name in sorted(set(first_sinks) & set(second_sinks))
              if sink_value(first_sinks[name], first_values, mask) != sink_value(second_sinks[name], second_values, mask)]
    return differ, sorted(set(first_sinks) - set(second_sinks)), sorted(set(second_sinks) - set(first_sinks))


class Patch:
    def __init__(self, eco, routed, eco_values, routed_values, locations, prefix, prover):
        self.prover = prover
        self.refused = 0
        self.eco = eco
        self.routed = routed
        self.eco_values = eco_values
        self.locations = locations
        self.prefix = prefix
        self.realized = {}
        self.cells = {}
        self.nets = []
        self.connections = []
        self.reconnected = []
        self.shared = set()
        clock_nets = routed.clock_network()
        self.candidates = {}
        for net, value in routed_values.items():
            if net in routed.driver and net not in clock_nets:
                self.candidates.setdefault(value, []).append(net)

    def choose(self, net, anchor, mask):
        # a routed net of the same values: not a port's own net, not behind a hold cell, then the nearest
        # Constant nets are never shared: the held scan enable would pass for one.
        value = self.eco_values.get(net)
        if value in (None, 0, mask) or value not in self.candidates:
            return None

        def rank(other):
            instance = self.routed.driver[other][0]
            master = self.routed.cells[instance][0] if instance else ""
            place = self.locations.get(instance) if instance else None
            distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1]) if place else 0
            return (other in self.routed.ports, bool(HOLD_CELL.match(master)), distance, other)
        # equal values on the patterns propose a net, and only a proof over the leaves lets it serve
        for other in sorted(self.candidates[value], key=rank):
            if self.prover.equal(other, net):
                return other
            self.refused += 1
        return None

    def new_net(self):
        name = "%s_net_%d" % (self.prefix, len(self.nets))
        self.nets.append(name)
        return name

    def realize(self, net, anchor, mask):
        if net in self.realized:
            return self.realized[net]
        chosen = self.choose(net, anchor, mask)
        if chosen is not None:
            self.shared.add(chosen)
            self.realized[net] = chosen
            return chosen
        instance, pin = self.eco.driver.get(net, (None, None))
        if instance is None:
            sys.exit("eco_patch: %s has no equal in the routed netlist" % (net if pin else "undriven net " + net))
        master, pins = self.eco.cells[instance]
        kind = self.eco.kind(instance)
        if kind["type"] in ("macro", "gate"):
            sys.exit("eco_patch: %s/%s has no equal in the routed netlist" % (instance, pin))
        output = self.new_net()
        self.realized[net] = output
        if kind["type"] == "flop":
            key = register_key(instance)
            if key in self.routed.flops:
                sys.exit("eco_patch: register %s has no output of the same function in the routed netlist" % key)
            self.add_cell(instance, master, anchor, register=key)
            self.connections.append((instance, pin, output))
            return output
        name = self.add_cell(instance, master, anchor)
        self.connections.append((name, pin, output))
        for input_pin in kind["inputs"]:
            input_net = pins.get(input_pin)
            if input_net is None:
                continue
            if input_net.startswith("const:"):
                sys.exit("eco_patch: %s/%s is tied to a constant" % (instance, input_pin))
            self.connections.append((name, input_pin, self.realize(input_net, anchor, mask)))
        return output

    def add_cell(self, instance, master, anchor, register=None):
        if instance not in self.cells:
            name = instance if register else "%s_cell_%d" % (self.prefix, len(self.cells))
            self.cells[instance] = {"name": name, "master": master, "anchor": anchor, "register": register}
        return self.cells[instance]["name"]


def anchor_of(netlist, locations, key, fallback):
    instance = netlist.flops.get(key)
    if instance in locations:
        return locations[instance]
    # a new register goes beside the registers of its own module
    scope = key.rsplit(".", 1)[0] + "."
    places = [locations[other] for name, other in netlist.flops.items() if name.startswith(scope) and other in locations]
    places = places or fallback
    return (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))


def dead_cells(routed, patch):
    # cells of the layout that lose their last load, found again after each removal
    loads = {net: set(items) for net, items in routed.loads.items()}
    for instance, pin, old, new in patch.reconnected:
        loads.get(old, set()).discard((instance, pin))
    dead = []
    queue = [old for _, _, old, _ in patch.reconnected]
    used = {net for _, _, net in patch.connections} | {new for _, _, _, new in patch.reconnected}
    while queue:
        net = queue.pop()
        if loads.get(net) or net in used or net in routed.ports or net not in routed.driver:
            continue
        instance = routed.driver[net][0]
        if instance is None or instance in dead:
            continue
        kind = routed.kind(instance)
        if kind["type"] not in ("comb", "tie"):
            continue
        pins = routed.cells[instance][1]
        outputs = [pins[pin] for pin in kind["outputs"] if pin in pins]
        if any(loads.get(output) or output in used or output in routed.ports for output in outputs):
            continue
        dead.append(instance)
        for pin in kind["inputs"]:
            source = pins.get(pin)
            if source and not source.startswith("const:"):
                loads.get(source, set()).discard((instance, pin))
                queue.append(source)
    return dead


def places(patch, locations, reconnected):
    # each new cell midway between the cells that it joins, new ones included
    spots = {cell["name"]: cell["anchor"] for cell in patch.cells.values()}
    on_net = {}
    for name, _, net in patch.connections:
        on_net.setdefault(net, []).append(name)
    fixed = {}
    for net in on_net:
        found = []
        if net in patch.routed.driver and patch.routed.driver[net][0] in locations:
            found.append(locations[patch.routed.driver[net][0]])
        found += [locations[instance] for instance, _ in patch.routed.loads.get(net, ()) if instance in locations]
        fixed[net] = found
    for instance, _, _, new in reconnected:
        if instance in locations:
            fixed.setdefault(new, []).append(locations[instance])
    for _ in range(40):
        for name in spots:
            points = []
            for net, names in on_net.items():
                if name in names:
                    points += [spots[other] for other in names if other != name] + fixed.get(net, [])
            if points:
                spots[name] = (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
    return spots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="the release's synthesized netlist")
    parser.add_argument("--eco", required=True, help="the ECO's synthesized netlist")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout, for places")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--width", type=int, default=8192)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--budget", type=int, default=500000, help="decision diagram nodes for one proof")
    parser.add_argument("--cell-limit", type=int, default=20000, help="cells in the cones of one proof")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patched", help="routed netlist with the patch, for the equivalence check")
    parser.add_argument("--reference", help="the ECO's netlist without scan outputs, for the equivalence check")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    patterns = Patterns(args.width, args.seed)
    mask = patterns.mask
    labels = (("release", args.release), ("eco", args.eco), ("routed", args.routed))
    netlists = {}
    values = {}
    lines = []
    for label, path in labels:
        netlist = Netlist(path, args.top, library)
        values[label], undriven = simulate(netlist, patterns)
        netlists[label] = netlist
        lines.append("%s: %s, %d cells, %d registers, %d nets undriven" % (
            label, path, len(netlist.cells), len(netlist.flops), len(undriven)))
    sinks = {label: netlist.sinks() for label, netlist in netlists.items()}
    clocks = {label: {key: netlist.clock(netlist.cells[instance][1].get(netlist.kind(instance)["clock"], ""))
                      for key, instance in netlist.flops.items()} for label, netlist in netlists.items()}

    failures = []
    # the routed layout must still be the release
    differ, missing, extra = compare_sinks(sinks["release"], sinks["routed"], values["release"], values["routed"], mask)
    if differ or missing or extra:
        failures.append("the routed netlist is not the release's: %d sinks differ, %d missing, %d extra; first %s" % (
            len(differ), len(missing), len(extra), (differ + missing + extra)[0]))

    # what the ECO changes, against the release and against the layout
    changed, removed, added = compare_sinks(sinks["release"], sinks["eco"], values["release"], values["eco"], mask)
    routed_changed, _, routed_added = compare_sinks(sinks["routed"], sinks["eco"], values["routed"], values["eco"], mask)
    if changed != routed_changed or added != routed_added:
        failures.append("the ECO changes %d sinks of the release and %d of the routed netlist" % (
            len(changed + added), len(routed_changed + routed_added)))
    if removed:
        failures.append("%d sinks of the release are gone from the ECO, first %s" % (len(removed), removed[0]))
    for name in changed + added:
        if not name.startswith("register "):
            failures.append("%s changes, and only registers are patched" % name)
        elif name in changed and clocks["release"][name[9:]] != clocks["eco"][name[9:]]:
            failures.append("%s changes its clock or clock gate" % name)
    if not changed and not added:
        failures.append("the ECO changes no register")
    if failures:
        for failure in failures[:20]:
            print("eco_patch: " + failure)
        if len(failures) > 20:
            print("eco_patch: %d more" % (len(failures) - 20))
        sys.exit(1)

    routed = netlists["routed"]
    eco = netlists["eco"]
    locations = read_locations(args.def_file)
    prover = Prover((routed, eco), args.budget, args.cell_limit)
    patch = Patch(eco, routed, values["eco"], values["routed"], locations, args.prefix, prover)
    changed_keys = [name[9:] for name in changed]
    added_keys = [name[9:] for name in added]
    fallback = [locations[routed.flops[key]] for key in changed_keys if routed.flops[key] in locations] or [(0, 0)]

    # new logic from the ECO's cones, down to nets that the layout already has
    for key in changed_keys + added_keys:
        instance = eco.flops[key]
        master, pins = eco.cells[instance]
        anchor = anchor_of(routed, locations, key, fallback)
        if key in added_keys:
            patch.add_cell(instance, master, anchor, register=key)
        for pin in library.kind(master)["inputs"]:
            if pin not in pins:
                continue
            net = patch.realize(pins[pin], anchor, mask)
            if key in added_keys:
                patch.connections.append((instance, pin, net))
            else:
                routed_instance = routed.flops[key]
                old = routed.cells[routed_instance][1].get(pin)
                if old != net:
                    patch.reconnected.append((routed_instance, pin, old, net))
    dead = dead_cells(routed, patch)
    spots = places(patch, locations, patch.reconnected)

    # patch file
    out = []
    for key in changed_keys:
        out.append("register %s changed" % database_name(routed.flops[key]))
    for key in added_keys:
        out.append("register %s new" % database_name(eco.flops[key]))
    for net in patch.nets:
        out.append("net %s" % net)
    for instance, cell in patch.cells.items():
        x, y = spots[cell["name"]]
        out.append("cell %s %s %d %d" % (database_name(cell["name"]), cell["master"], x, y))
        if cell["register"]:
            root, gates = clocks["eco"][cell["register"]]
            out.append("flop %s %s %s" % (database_name(cell["name"]), root, database_name(gates[0]) if gates else "-"))
    for name, pin, net in patch.connections:
        out.append("connect %s %s %s" % (database_name(name), pin, database_name(net)))
    for instance, pin, old, new in patch.reconnected:
        out.append("reconnect %s %s %s %s" % (database_name(instance), pin, database_name(old), database_name(new)))
    for instance in dead:
        out.append("dead %s" % database_name(instance))
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")

    # the routed netlist with the patch, and the ECO's, for the equivalence check
    if args.patched:
        cells = {instance: (master, dict(pins)) for instance, (master, pins) in routed.cells.items() if instance not in dead}
        for instance, pin, old, new in patch.reconnected:
            cells[instance][1][pin] = new
        for instance, cell in patch.cells.items():
            pins = {}
            if cell["register"]:
                kind = library.kind(cell["master"])
                root, gates = clocks["eco"][cell["register"]]
                clock = root
                if gates:
                    gate_pins = routed.cells[gates[0]][1]
                    clock = [net for pin, net in gate_pins.items() if pin in routed.kind(gates[0])["outputs"]][0]
                pins[kind["clock"]] = clock
            cells[cell["name"]] = (cell["master"], pins)
        for name, pin, net in patch.connections:
            cells[name][1][pin] = net
        write_netlist(routed, cells, args.patched)
    if args.reference:
        # registers under the routed names, which may end in another flop kind, so that the check pairs them
        names = {instance: routed.flops.get(key, instance) for key, instance in eco.flops.items()}
        write_netlist(eco, {names.get(instance, instance): cell for instance, cell in eco.cells.items()}, args.reference)

    masters = {}
    for cell in patch.cells.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    dead_masters = {}
    for instance in dead:
        dead_masters[routed.cells[instance][0]] = dead_masters.get(routed.cells[instance][0], 0) + 1
    lines.append("changed registers %d, new registers %d" % (len(changed_keys), len(added_keys)))
    lines += ["  changed %s" % key for key in changed_keys]
    lines += ["  new %s" % key for key in added_keys]
    lines.append("patch: %d cells (%d registers), %d nets, %d pins reconnected, %d cells dead, %d routed nets shared, "
                 "%d equal on the patterns only" % (len(patch.cells), len(added_keys), len(patch.nets), len(patch.reconnected),
                                                    len(dead), len(patch.shared), patch.refused))
    lines.append("  cells added " + " ".join("%s:%d" % item for item in sorted(masters.items())))
    lines.append("  cells dead " + " ".join("%s:%d" % item for item in sorted(dead_masters.items())))
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("  changed ", "  new "))))


if __name__ == "__main__":
    main()
