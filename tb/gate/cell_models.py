import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
PIN_KEYS = ("direction", "function", "clock_gate_clock_pin", "clock_gate_out_pin")


def read_cells(path):
    cells = {}
    stack = []
    for line in read_text(path).splitlines():
        group = GROUP.match(line)
        if group:
            kind, name = group.group(1), group.group(2).strip().strip('"')
            stack.append(kind)
            if kind == "cell":
                cell = {"name": name, "pins": [], "ff": None, "unsupported": None}
                cells[name] = cell
            elif kind == "pin" and stack[-2] == "cell":
                cell["pins"].append({"name": name})
            elif kind == "ff" and stack[-2] == "cell":
                state, inverse = [part.strip() for part in name.split(",")]
                cell["ff"] = {"state": state, "inverse": inverse}
            elif kind in ("latch", "statetable", "bus", "bundle") and stack[-2] == "cell":
                cell["unsupported"] = kind
        else:
            attribute = ATTRIBUTE.match(line)
            if attribute and len(stack) == 3 and stack[1] == "cell":
                key, value = attribute.groups()
                if stack[-1] == "pin" and key in PIN_KEYS:
                    cell["pins"][-1][key] = value.strip()
                elif stack[-1] == "ff":
                    cell["ff"][key] = value.strip()
        for _ in range(line.count("}")):
            stack.pop()
    return cells


TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


class Expression:
    # tree of ("name", pin), ("const", bit), ("not", tree) and (operator, [tree, ...])

    def __init__(self, text):
        self.tokens = []
        for name, constant, other in TOKEN.findall(text.strip()):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", int(constant)))
            elif other.strip():
                self.tokens.append(("op", other))
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError("cannot parse %r" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif not (kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!"))):
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_unary(self):
        if self.peek() == ("op", "!"):
            self.take()
            return ("not", self.parse_unary())
        kind, value = self.take()
        if kind in ("name", "const"):
            result = (kind, value)
        elif (kind, value) == ("op", "("):
            result = self.parse_or()
            if self.take() != ("op", ")"):
                raise ValueError("unbalanced bracket")
        else:
            raise ValueError("unexpected %r" % value)
        while self.peek() == ("op", "'"):
            self.take()
            result = ("not", result)
        return result


JOIN = {"and": " & ", "or": " | ", "xor": " ^ "}


def verilog(tree):
    kind, value = tree
    if kind == "name":
        return value
    if kind == "const":
        return "1'b%d" % value
    if kind == "not":
        return "~" + verilog(value)
    return "(" + JOIN[kind].join(verilog(term) for term in value) + ")"


def evaluate(tree, values):
    kind, value = tree
    if kind == "name":
        return values[value]
    if kind == "const":
        return value
    if kind == "not":
        return 1 - evaluate(value, values)
    results = [evaluate(term, values) for term in value]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2


def names(tree):
    kind, value = tree
    if kind == "name":
        return {value}
    if kind == "const":
        return set()
    if kind == "not":
        return names(value)
    return set().union(*(names(term) for term in value))


def parse(text):
    return Expression(text).tree


def cell_module(cell):
    pins = [pin for pin in cell["pins"] if pin.get("direction") in ("input", "output")]
    outputs = [pin for pin in pins if pin["direction"] == "output"]
    lines = ["module %s (%s);" % (cell["name"], ", ".join(pin["name"] for pin in pins))]
    for pin in pins:
        lines.append("  %s %s;" % (pin["direction"], pin["name"]))

    flop = cell["ff"]
    if flop:
        state = flop["state"]
        lines.append("  reg %s;" % state)
        used = set().union(*(names(parse(pin["function"])) for pin in outputs if "function" in pin))
        if flop["inverse"] in used:
            lines.append("  wire %s = ~%s;" % (flop["inverse"], state))
        clock = verilog(parse(flop["clocked_on"]))
        if not re.fullmatch(r"\w+", clock):
            lines.append("  wire sample_clock = %s;" % clock)
            clock = "sample_clock"

        # the state takes no delay, because every clock edge settles through the clock tree
        # before any nonblocking update, and zero-delay netlists then shift without races
        next_state = verilog(parse(flop["next_state"]))
        if "clear" in flop or "preset" in flop:
            both = {"L": "1'b0", "H": "1'b1"}.get(flop.get("clear_preset_var1", ""), "1'bx")
            lines.append("  wire async_clear = %s;" % verilog(parse(flop.get("clear", "0"))))
            lines.append("  wire async_preset = %s;" % verilog(parse(flop.get("preset", "0"))))
            lines.append("  wire forced = (async_clear & async_preset) ? %s : "
                         "(async_clear ? 1'b0 : (async_preset ? 1'b1 : 1'bx));" % both)
            lines.append("  always @(posedge %s)" % clock)
            lines.append("    if (async_clear === 1'b0 && async_preset === 1'b0) %s <= %s;"
                         % (state, next_state))
            lines.append("    else %s <= forced;" % state)
            lines.append("  always @(async_clear or async_preset)")
            lines.append("    if (async_clear !== 1'b0 || async_preset !== 1'b0) %s <= forced;" % state)
        else:
            lines.append("  always @(posedge %s) %s <= %s;" % (clock, state, next_state))

    for pin in outputs:
        if "function" not in pin:
            raise ValueError("output %s has no function" % pin["name"])
        lines.append("  assign %s = %s;" % (pin["name"], verilog(parse(pin["function"]))))
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = []
    skipped = []
    for path in args.liberty:
        for name, cell in sorted(read_cells(path).items()):
            if cell["unsupported"]:
                skipped.append("%s (%s)" % (name, cell["unsupported"]))
                continue
            try:
                modules.append(cell_module(cell))
            except (ValueError, KeyError) as error:
                sys.exit("cell_models: %s: %s" % (name, error))

    with open(args.out, "w") as out:
        out.write("// generated by tb/gate/cell_models.py from %d Liberty files\n" % len(args.liberty))
        out.write("// left out: %s\n" % (", ".join(skipped) or "none"))
        out.write("\n\n".join(modules) + "\n")
    print("cell_models: %d cells written, %d left out" % (len(modules), len(skipped)))


if __name__ == "__main__":
    main()
