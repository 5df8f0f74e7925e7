import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "gate"))
from cell_models import evaluate, parse, read_cells  # noqa: E402

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBdDhHoO][\w]+|\d+)|(.)", re.S)
ASSIGN = "assign"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif other is not None:
            yield ("op", other)


def bits(name, index_range):
    if index_range is None:
        return [name]
    msb, lsb = index_range
    step = -1 if msb >= lsb else 1
    return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None or (expected is not None and item[1] != expected):
            raise ValueError("%s: expected %s, found %r" % (self.path, expected, item[1]))
        self.position += 1
        return item[1]

    def index_range(self):
        if self.peek() != ("op", "["):
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return (msb, lsb)

    def modules(self):
        while self.peek()[0] is not None:
            if self.take() == "module":
                yield self.module()

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                index_range = self.index_range()
                while True:
                    name = self.take()
                    module.ranges[name] = index_range
                    if word != "wire":
                        module.ports[name] = (word, bits(name, index_range))
                    if self.take() == ";":
                        break
            elif word == "assign":
                targets = self.expression(module)
                self.take("=")
                sources = self.expression(module)
                self.take(";")
                if len(targets) != len(sources):
                    raise ValueError("%s: assign of %d bits from %d" % (self.path, len(targets), len(sources)))
                for target, source in zip(targets, sources):
                    module.instances["assign %s" % target] = (ASSIGN, {"Y": [target], "A": [source]})
            else:
                instance = self.take()
                module.instances[instance] = (word, self.connections(module))

    def connections(self, module):
        pins = {}
        self.take("(")
        while self.peek() != ("op", ")"):
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ("op", ")") else []
            self.take(")")
            if self.peek() == ("op", ","):
                self.take(",")
        self.take(")")
        self.take(";")
        return pins

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result += self.expression(module)
                if self.take() == "}":
                    return result
        if kind == "number":
            self.take()
            return ["const:" + value]
        name = self.take()
        if self.peek() == ("op", "["):
            self.take("[")
            index = int(self.take())
            self.take("]")
            return ["%s[%d]" % (name, index)]
        return bits(name, module.ranges.get(name))


class Design:
    def __init__(self, netlists, liberty):
        self.cells = {}
        for path in liberty:
            self.cells.update(read_cells(path))
        self.modules = {}
        for path in netlists:
            with open(path) as handle:
                for module in Parser(handle.read(), path).modules():
                    self.modules[module.name] = module
        self.kinds = {}
        self.unknown = set()
        for module in self.modules.values():
            self.connect(module)
        self.chain_cache = {}
        self.clock_cache = {}

    def kind(self, cell_name):
        if cell_name in self.kinds:
            return self.kinds[cell_name]
        cell = self.cells.get(cell_name)
        kind = {"outputs": set(), "through": {}, "clock": {}, "scan": None}
        if cell_name == ASSIGN:
            kind.update(outputs={"Y"}, through={"Y": ("A", 0)}, clock={"Y": ("A", 0)})
        elif cell_name in self.modules:
            kind["outputs"] = {bit for direction, port_bits in self.modules[cell_name].ports.values()
                               if direction == "output" for bit in port_bits}
        elif cell:
            inputs = [pin["name"] for pin in cell["pins"] if pin.get("direction") == "input"]
            outputs = [pin for pin in cell["pins"] if pin.get("direction") == "output"]
            kind["outputs"] = {pin["name"] for pin in outputs}
            gate_clock = [pin["name"] for pin in cell["pins"] if pin.get("clock_gate_clock_pin") == "true"]
            for pin in outputs:
                if pin.get("clock_gate_out_pin") == "true" and gate_clock:
                    kind["clock"][pin["name"]] = (gate_clock[0], 0)
                elif "function" in pin and not cell["ff"]:
                    tree = parse(pin["function"])
                    if tree[0] == "name" and tree[1] in inputs:
                        kind["through"][pin["name"]] = (tree[1], 0)
                    elif tree[0] == "not" and tree[1][0] == "name" and tree[1][1] in inputs:
                        kind["through"][pin["name"]] = (tree[1][1], 1)
            kind["clock"].update(kind["through"])
            kind["scan"] = self.scan_flop(cell, inputs, outputs)
        else:
            self.unknown.add(cell_name)
        self.kinds[cell_name] = kind
        return kind

    def scan_flop(self, cell, inputs, outputs):
        flop = cell["ff"]
        if not flop or not {"SI", "SE"} <= set(inputs) or len(outputs) != 1:
            return None
        next_state = parse(flop["next_state"])
        output = parse(outputs[0]["function"])
        seen = {}
        for data in (0, 1):
            for scan_in in (0, 1):
                values = {pin: 0 for pin in inputs}
                values.update({"D": data, "SE": 1, "SI": scan_in})
                state = evaluate(next_state, values)
                seen[(data, scan_in)] = evaluate(output, {flop["state"]: state, flop["inverse"]: 1 - state})
        if seen[(0, 0)] != seen[(1, 0)] or seen[(0, 1)] != seen[(1, 1)] or seen[(0, 0)] == seen[(0, 1)]:
            return None
        clock = parse(flop["clocked_on"])
        return {"output": outputs[0]["name"], "inverts": seen[(0, 1)] == 0,
                "clock": clock[1] if clock[0] == "name" else None}

    def connect(self, module):
        module.drivers = {}
        module.pins = {}
        for instance, (cell_name, pins) in module.instances.items():
            kind = self.kind(cell_name)
            flat = {}
            for pin, nets in pins.items():
                if cell_name in self.modules and pin in self.modules[cell_name].ports:
                    flat.update(zip(self.modules[cell_name].ports[pin][1], nets))
                elif len(nets) == 1:
                    flat[pin] = nets[0]
                else:
                    flat.update(zip(bits(pin, (len(nets) - 1, 0)), nets))
            module.pins[instance] = flat
            for pin, net in flat.items():
                if pin in kind["outputs"] and not net.startswith("const:"):
                    module.drivers[net] = (instance, pin)

    def scan_flops(self, module):
        return {name for name, (cell_name, _) in module.instances.items() if self.kind(cell_name)["scan"]}

    def clock_of(self, module, net):
        key = (module.name, net)
        if key in self.clock_cache:
            return self.clock_cache[key]
        seen = set()
        root = None
        while root is None:
            if net in seen:
                root = "loop at %s" % net
            seen.add(net)
            port = [name for name, (direction, port_bits) in module.ports.items()
                    if direction == "input" and net in port_bits]
            if port:
                root = net
            elif net not in module.drivers:
                root = "undriven net %s" % net
            else:
                instance, pin = module.drivers[net]
                kind = self.kind(module.instances[instance][0])
                if pin not in kind["clock"]:
                    root = "%s of %s" % (pin, instance)
                else:
                    net = module.pins[instance].get(kind["clock"][pin][0], "")
        self.clock_cache[key] = root
        return root

    def chain(self, module, port_bit, limit):
        # walk back from an output port bit to the input port bit that feeds it
        key = (module.name, port_bit)
        if key in self.chain_cache:
            return self.chain_cache[key]
        result = {"start": None, "flops": [], "segments": [], "inversions": 0, "clocks": set(),
                  "error": None}
        net = port_bit
        seen = set()
        inputs = {bit for direction, port_bits in module.ports.values() if direction == "input"
                  for bit in port_bits}
        while True:
            if net in inputs:
                result["start"] = net
                break
            if net in seen:
                result["error"] = "loops at net %s" % net
                break
            if len(result["flops"]) > limit:
                result["error"] = "reaches no input within %d flops" % limit
                break
            seen.add(net)
            if net not in module.drivers:
                result["error"] = "net %s has no driver" % net
                break
            instance, pin = module.drivers[net]
            cell_name = module.instances[instance][0]
            kind = self.kind(cell_name)
            pins = module.pins[instance]
            if pin in kind["through"]:
                source, inverts = kind["through"][pin]
                result["inversions"] += inverts
                net = pins.get(source, "")
            elif kind["scan"] and pin == kind["scan"]["output"]:
                result["flops"].append(instance)
                result["inversions"] += kind["scan"]["inverts"]
                result["clocks"].add(self.clock_of(module, pins.get(kind["scan"]["clock"], "")))
                net = pins.get("SI", "")
            elif cell_name in self.modules:
                inner = self.chain(self.modules[cell_name], pin, limit)
                if inner["error"]:
                    result["error"] = "%s %s: %s" % (instance, pin, inner["error"])
                    break
                result["segments"].append((instance, pin, inner))
                result["flops"] += ["%s/%s" % (instance, flop) for flop in inner["flops"]]
                result["inversions"] += inner["inversions"]
                for clock in inner["clocks"]:
                    result["clocks"].add(self.clock_of(module, pins.get(clock, "")))
                net = pins.get(inner["start"], "")
            else:
                result["error"] = "passes through %s (%s) pin %s" % (instance, cell_name, pin)
                break
        result["flops"].reverse()
        result["segments"].reverse()
        self.chain_cache[key] = result
        return result


def index_list(text):
    result = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        result += range(int(first), int(last or first) + 1)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-length", type=int, default=350)
    parser.add_argument("--clock", action="append", default=[],
                        help="CLOCK:INDICES, the chains that the clock must drive")
    parser.add_argument("--through", action="append", default=[],
                        help="INSTANCE:FIRST, chain FIRST+j must contain that instance's chain j")
    parser.add_argument("--chains", required=True, help="table of index, length and inversion")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        design = Design(args.netlist, args.liberty)
    except (OSError, ValueError) as error:
        sys.exit("scan_chains: %s" % error)
    if args.top not in design.modules:
        sys.exit("scan_chains: no module %s in %s" % (args.top, " ".join(args.netlist)))
    top = design.modules[args.top]
    if "scan_out" not in top.ports or "scan_in" not in top.ports:
        sys.exit("scan_chains: %s has no scan_in or scan_out" % args.top)
    count = len(top.ports["scan_out"][1])

    expected_clock = {}
    for spec in args.clock:
        clock, _, indices = spec.partition(":")
        for index in index_list(indices):
            expected_clock[index] = clock
    through = {}
    expected_segments = {}
    for spec in args.through:
        instance, _, first = spec.partition(":")
        if instance not in top.instances or top.instances[instance][0] not in design.modules:
            sys.exit("scan_chains: %s is no instance of a module read" % instance)
        through[instance] = int(first)
        inner_ports = design.modules[top.instances[instance][0]].ports
        for inner in range(len(inner_ports["scan_out"][1])):
            expected_segments[int(first) + inner] = ["%s scan_out[%d]" % (instance, inner)]

    failures = []
    if design.unknown:
        failures.append("no Liberty view or module for %s" % ", ".join(sorted(design.unknown)))
    rows = []
    owner = {}
    for index in range(count):
        chain = design.chain(top, "scan_out[%d]" % index, args.max_length * 4)
        name = "chain %d" % index
        if chain["error"]:
            failures.append("%s %s" % (name, chain["error"]))
            continue
        length = len(chain["flops"])
        clocks = sorted(chain["clocks"])
        if chain["start"] != "scan_in[%d]" % index:
            failures.append("%s runs from %s to scan_out[%d]" % (name, chain["start"], index))
        if length == 0:
            failures.append("%s holds no flop" % name)
        if length > args.max_length:
            failures.append("%s holds %d flops, more than %d" % (name, length, args.max_length))
        if len(clocks) != 1:
            failures.append("%s has flops of %d clocks: %s" % (name, len(clocks), ", ".join(clocks)))
        elif index in expected_clock and clocks[0] != expected_clock[index]:
            failures.append("%s is on %s, not %s" % (name, clocks[0], expected_clock[index]))
        for flop in chain["flops"]:
            if flop in owner:
                failures.append("%s shares %s with chain %d" % (name, flop, owner[flop]))
            owner[flop] = index
        segments = ["%s %s" % (instance, pin) for instance, pin, _ in chain["segments"]]
        wanted = expected_segments.get(index, [])
        if through and segments != wanted:
            failures.append("%s passes through %s, not %s" % (
                name, ", ".join(segments) or "no instance", ", ".join(wanted) or "none"))
        rows.append((index, length, chain["inversions"] % 2, "/".join(clocks), ", ".join(segments)))

    scan_flops = {flop for flop in design.scan_flops(top)}
    for instance, (cell_name, _) in top.instances.items():
        if cell_name in design.modules:
            scan_flops |= {"%s/%s" % (instance, flop) for flop in design.scan_flops(design.modules[cell_name])}
    missing = sorted(scan_flops - set(owner))
    if missing:
        failures.append("%d scan flops are on no chain, first %s" % (len(missing), missing[0]))

    lengths = [row[1] for row in rows]
    lines = ["%-6s %-7s %-9s %-10s %s" % ("chain", "length", "inverts", "clock", "through")]
    for index, length, inverts, clocks, via in rows:
        lines.append("%-6d %-7d %-9s %-10s %s" % (index, length, "yes" if inverts else "no", clocks, via))
    lines.append("")
    lines.append("%s: %d of %d chains traced, %d flops on chains, %d scan flops in the netlist, "
                 "longest %d, shortest %d" % (args.top, len(rows), count, len(owner), len(scan_flops),
                                              max(lengths, default=0), min(lengths, default=0)))
    lines += ["FAIL " + failure for failure in failures]
    lines.append("scan chains %s" % ("FAIL" if failures else "PASS"))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[-2 - len(failures):]))

    with open(args.chains, "w") as table:
        for index, length, inverts, _, _ in rows:
            table.write("%d %d %d\n" % (index, length, inverts))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
