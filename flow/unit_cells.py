import argparse
import gzip
import re
import sys
from collections import Counter

# spine units by top-level instance name, first match wins
UNITS = [
    ("spine crossbar", "vrf_spine_xbar", r"u_xbar\."),
    ("sequencer", "vrf_sequencer", r"u_sequencer\."),
    ("issue and hazard tables", "vrf_issue", r"u_issue\."),
    ("check-bit generation (2)", "vrf_check_gen", r"g_check\["),
    ("load and store port", "vrf_lsu_port", r"u_lsu_port\."),
    ("ring node", "vrf_ring_node", r"u_ring_node\."),
    ("block port logic", "vrf_top", r""),
]

# crossbar parts by the registers they load, first match wins
XBAR_PARTS = [
    ("mask buffers", r"u_xbar\.g_(take|row|buffer)\["),
    ("compress pipeline", r"u_xbar\.(row_|mask_|mask[13]_q|poison_bad|poison_first_bad|place_|zeros1_q|shift3_q"
                          r"|bad[13]_q|count3_q|packed4_|count4_q|carry_q|done_q|tail_q|buffer_|earlier_bad_q"
                          r"|tail_bad_q)"),
    ("select controls", r"u_xbar\.(src_q|sel_q|zero_q|poison_q|merge_q|fill_|cur_pair_q|acc_write_q"
                        r"|acc_from_x_q|valid[12]_q|group[12]_q|vd_q)"),
    ("window registers", r"u_xbar\.(up_|prev_|prev2_|beat)"),
    ("byte select, output", r"u_xbar\.(out_|acc_|u_acc_gate)"),
]

# lane input pins and top output ports by the unit that drives them in the rtl
LANE_INPUTS = [
    (r"opreq_", "vrf_issue"),
    (r"upreq_", "vrf_sequencer"),
    (r"down_", "vrf_check_gen"),
    (r"ring_in", "vrf_ring_node"),
]

TOP_OUTPUTS = [
    (r"issue_ready", "vrf_issue"),
    (r"store_", "vrf_lsu_port"),
]

FLOP_PREFIXES = ("DFF", "SDF", "ASYNC")


def read_liberty(paths):
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in re.finditer(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)|\bdirection\s*:\s*(\w+)', text):
            if match.group(1) == "cell":
                cell = match.group(2)
                outputs.setdefault(cell, set())
            elif match.group(1):
                pin = re.sub(r"\[.*", "", match.group(2))
            elif cell and pin and match.group(3) == "output":
                outputs[cell].add(pin)
    return outputs


def net_list(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [part.strip().lstrip("\\").strip() for part in text.split(",") if part.strip()]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\S+\s*\(.*?\);(.*?)\bendmodule", text, re.S).group(1)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("unit_cells: the netlist has assign statements, which the count does not follow")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in match.group(4).split(","):
            if match.group(2) is None:
                ports[name.strip()] = match.group(1)
                continue
            low, high = sorted((int(match.group(2)), int(match.group(3))))
            for bit in range(low, high + 1):
                ports[f"{name.strip()}[{bit}]"] = match.group(1)
    cells = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        kind, name = match.group(1), match.group(2).lstrip("\\")
        if kind in ("input", "output", "inout", "wire"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", match.group(3)):
            pins[pin.group(1)] = net_list(pin.group(2))
        cells.append((kind, name, pins))
    return ports, cells


def first_match(name, rules, default):
    for pattern, label in rules:
        if re.match(pattern, name):
            return label
    return default


UNIT_RULES = [(pattern, module) for _, module, pattern in UNITS]
PART_RULES = [(pattern, label) for label, pattern in XBAR_PARTS]


class Netlist:
    def __init__(self, ports, cells, outputs, macros):
        self.ports = ports
        self.cells = cells
        self.outputs = outputs
        self.macros = macros
        self.driver = {}
        self.loads = {}
        for index, (kind, name, pins) in enumerate(cells):
            if kind not in outputs:
                sys.exit(f"unit_cells: no Liberty cell {kind} for {name}")
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs.get(kind, ()):
                        self.driver[net] = index
                    else:
                        self.loads.setdefault(net, []).append(index)
        self.logic = [index for index, (kind, name, _) in enumerate(cells)
                      if kind not in macros and name.startswith("_")]
        self.logic_set = set(self.logic)
        self.order = self.sort_logic()

    def sort_logic(self):
        waiting = {}
        for index in self.logic:
            waiting[index] = sum(1 for _, net in self.pin_nets(index, False)
                                 if self.driver.get(net) in self.logic_set)
        ready = [index for index, count in waiting.items() if count == 0]
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for _, net in self.pin_nets(index, True):
                for other in self.loads.get(net, []):
                    if other in waiting:
                        waiting[other] -= 1
                        if waiting[other] == 0:
                            ready.append(other)
        if len(order) != len(self.logic):
            sys.exit(f"unit_cells: {len(self.logic) - len(order)} cells lie on combinational loops")
        return order

    def pin_nets(self, index, out):
        kind, _, pins = self.cells[index]
        for pin, nets in pins.items():
            if (pin in self.outputs.get(kind, ())) == out:
                for net in nets:
                    yield pin, net

    def owners(self, label):
        # label(name) gives the group of a named cell, None outside the count
        sinks = {}
        sources = {}
        for index, (kind, name, _) in enumerate(self.cells):
            if index in self.logic_set:
                continue
            if kind in self.macros:
                for pin, net in self.pin_nets(index, False):
                    group = label(first_match(pin, LANE_INPUTS, "vrf_top"), pin=True)
                    if group:
                        sinks.setdefault(net, set()).add(group)
                continue
            group = label(name)
            if group:
                for _, net in self.pin_nets(index, False):
                    sinks.setdefault(net, set()).add(group)
                for _, net in self.pin_nets(index, True):
                    sources.setdefault(net, set()).add(group)
        for port, direction in self.ports.items():
            if direction == "output":
                group = label(first_match(port, TOP_OUTPUTS, "vrf_top"), pin=True)
                if group:
                    sinks.setdefault(port, set()).add(group)

        # cones through unnamed logic, in both directions
        fanout = {}
        for index in reversed(self.order):
            found = set()
            for _, net in self.pin_nets(index, True):
                found |= sinks.get(net, set())
                for other in self.loads.get(net, []):
                    if other in self.logic_set:
                        found |= fanout[other]
            fanout[index] = found
        fanin = {}
        for index in self.order:
            found = set()
            for _, net in self.pin_nets(index, False):
                found |= sources.get(net, set())
                other = self.driver.get(net)
                if other in self.logic_set:
                    found |= fanin[other]
            fanin[index] = found

        # a cell between two groups goes to the group whose registers it loads
        result = {}
        for index in self.logic:
            feeds = fanout.get(index, set())
            fed = fanin.get(index, set())
            both = feeds & fed
            if len(both) == 1:
                result[index] = next(iter(both))
            elif len(feeds) == 1:
                result[index] = next(iter(feeds))
            elif len(fed) == 1 and not feeds:
                result[index] = next(iter(fed))
            elif feeds or fed:
                result[index] = "between"
            else:
                result[index] = "unconnected"
        return result


def part_label(name, pin=False):
    if pin or first_match(name, UNIT_RULES, "vrf_top") != "vrf_spine_xbar":
        return None
    return first_match(name, PART_RULES, "other")


def count_parts(netlist, parts, units):
    cells = Counter()
    flops = Counter()
    for index, (kind, name, _) in enumerate(netlist.cells):
        if kind in netlist.macros:
            continue
        if units is not None and units.get(index, "vrf_spine_xbar") != "vrf_spine_xbar":
            continue
        if index not in parts and part_label(name) is None:
            continue
        part = parts.get(index) or part_label(name)
        cells[part] += 1
        flops[part] += kind.startswith(FLOP_PREFIXES)
    return cells, flops


def report_counts(path):
    cells = 0
    flops = 0
    for line in open(path):
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not match or match.group(3) == "cells" or match.group(3).startswith(("fakeram", "vrf_")):
            continue
        cells += int(match.group(1))
        if match.group(3).startswith(FLOP_PREFIXES):
            flops += int(match.group(1))
    return cells, flops


def number(value):
    return "" if value is None else f"{value:,}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", nargs="*", default=["vrf_lane", "fakeram_256x128", "fakeram7_256x32"])
    parser.add_argument("--alone", nargs="*", default=[], metavar="MODULE=REPORT",
                        help="cell report of a unit synthesized on its own")
    parser.add_argument("--copies", nargs="*", default=["vrf_check_gen=2"], metavar="MODULE=N")
    parser.add_argument("--xbar-alone", help="netlist of the crossbar synthesized on its own, counted by part")
    parser.add_argument("--expect", help="the synthesis cell report of the netlist, whose count the sum must meet")
    parser.add_argument("--run", default="")
    args = parser.parse_args()

    outputs = read_liberty(args.liberty)
    ports, cells = read_netlist(args.netlist)
    netlist = Netlist(ports, cells, outputs, set(args.macro))

    def unit_label(name, pin=False):
        return name if pin else first_match(name, UNIT_RULES, "vrf_top")

    units = netlist.owners(unit_label)
    parts = netlist.owners(part_label)

    unit_cells = Counter()
    unit_flops = Counter()
    for index, (kind, name, _) in enumerate(cells):
        if kind in netlist.macros:
            continue
        unit = units.get(index) or unit_label(name)
        unit_cells[unit] += 1
        unit_flops[unit] += kind.startswith(FLOP_PREFIXES)
    part_cells, part_flops = count_parts(netlist, parts, units)

    part_alone = Counter()
    if args.xbar_alone:
        ports, cells = read_netlist(args.xbar_alone)
        cells = [(kind, name if name.startswith("_") else "u_xbar." + name, pins) for kind, name, pins in cells]
        alone_netlist = Netlist(ports, cells, outputs, set(args.macro))
        part_alone, _ = count_parts(alone_netlist, alone_netlist.owners(part_label), None)

    copies = dict(item.split("=") for item in args.copies)
    alone = {}
    for item in args.alone:
        module, path = item.split("=", 1)
        cells_alone, flops_alone = report_counts(path)
        alone[module] = (cells_alone * int(copies.get(module, 1)), flops_alone * int(copies.get(module, 1)))

    total = sum(unit_cells.values())
    if args.expect:
        expected, _ = report_counts(args.expect)
        if expected != total:
            sys.exit(f"unit_cells: the sum of {total:,} cells differs from the cell report's {expected:,}")
    print(f"top's own cells by unit, {args.netlist}{', run ' + args.run if args.run else ''}")
    print()
    print("flat: the netlist's registers by name and its logic by the registers it loads")
    print("alone: the unit synthesized on its own, the top's own logic with the units as boxes")
    print()
    print(f"{'unit':26} {'module':16} {'flops':>7} {'cells':>7} {'alone':>7} {'flops':>7}")
    print(f"{'':26} {'':16} {'flat':>7} {'flat':>7} {'cells':>7} {'alone':>7}")
    rows = [(label, module) for label, module, _ in UNITS] + [("between units", "between"),
                                                             ("unconnected", "unconnected")]
    alone_sum = 0
    for label, module in rows:
        if module in ("between", "unconnected") and not unit_cells[module]:
            continue
        cells_alone, flops_alone = alone.get(module, (None, None))
        alone_sum += cells_alone or 0
        print(f"{label:26} {module if module.startswith('vrf') else '':16} "
              f"{unit_flops[module]:7,} {unit_cells[module]:7,} {number(cells_alone):>7} {number(flops_alone):>7}")
    print(f"{'sum':26} {'':16} {sum(unit_flops.values()):7,} {total:7,} {number(alone_sum if alone else None):>7}")
    if alone:
        print()
        print(f"units synthesized on their own: {alone_sum:,} cells, "
              f"{100.0 * (alone_sum - total) / total:+.1f}% against {total:,} in the flat netlist")

    print()
    print("spine crossbar by the registers its cells load")
    print()
    for label in [label for label, _ in XBAR_PARTS] + ["other", "between"]:
        if part_cells[label] or part_alone[label]:
            print(f"{label:26} {'':16} {part_flops[label]:7,} {part_cells[label]:7,} "
                  f"{number(part_alone[label] if args.xbar_alone else None):>7}")


if __name__ == "__main__":
    main()
