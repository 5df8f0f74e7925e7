import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from scan_chains import Design  # noqa: E402


def statement(text, instance):
    name = re.escape("\\" + instance) + r"\s" if re.search(r"[^\w]", instance) else re.escape(instance) + r"\s*\("
    match = re.search(r"^\s*\w+\s+" + name, text, re.M)
    if not match:
        sys.exit("bad_inputs: instance %s not found" % instance)
    return match.start(), text.index(";", match.end())


def reconnect(text, instance, pin, net):
    start, end = statement(text, instance)
    body, count = re.subn(r"\.%s\(\s*[^()]*?\s*\)" % pin, ".%s(%s)" % (pin, escape(net)), text[start:end])
    if count != 1:
        sys.exit("bad_inputs: %s has no single pin %s" % (instance, pin))
    return text[:start] + body + text[end:]


def escape(net):
    return net if net.startswith("1'b") or re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else "\\" + net + " "


def chain_flop(design, module, chain, position):
    flops = design.chain(module, "scan_out[%d]" % chain, 100000)["flops"]
    if position >= len(flops):
        sys.exit("bad_inputs: chain %d has only %d flops" % (chain, len(flops)))
    return flops[position]


def swap(design, module, text, args):
    first = chain_flop(design, module, args.chain, args.position)
    second = chain_flop(design, module, args.other_chain, args.position)
    first_net = module.pins[first]["SI"]
    second_net = module.pins[second]["SI"]
    text = reconnect(text, first, "SI", second_net)
    return reconnect(text, second, "SI", first_net), "SI of %s and %s swapped" % (first, second)


def scan_enable(design, module, text, args):
    flop = chain_flop(design, module, args.chain, args.position)
    return reconnect(text, flop, "SE", "1'b0"), "SE of %s tied to 0" % flop


def hold(design, module, text, args):
    # the flop nearest to the output loads its own state, as if its reset and load were cut
    frontier = [args.output]
    seen = set(frontier)
    while frontier:
        net = frontier.pop(0)
        if net not in module.drivers:
            continue
        instance, pin = module.drivers[net]
        kind = design.kind(module.instances[instance][0])
        if kind["scan"]:
            output_net = module.pins[instance][kind["scan"]["output"]]
            return reconnect(text, instance, "D", output_net), "D of %s tied to its own %s" % (
                instance, kind["scan"]["output"])
        for input_pin, input_net in module.pins[instance].items():
            if input_pin not in kind["outputs"] and input_net not in seen:
                seen.add(input_net)
                frontier.append(input_net)
    sys.exit("bad_inputs: no flop drives %s" % args.output)


def optimistic_models(args):
    with open(args.models) as handle:
        text = handle.read()
    text, count = re.subn(r"(always @\(posedge \w+\) (\w+) <= )(.*);", r"\1((\3) === 1'b1);", text)
    with open(args.out, "w") as out:
        out.write(text)
    print("bad_inputs: %d flop models made two-state" % count)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["swap", "scan-enable", "hold", "optimistic-models"])
    parser.add_argument("--netlist")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--top")
    parser.add_argument("--chain", type=int, default=2)
    parser.add_argument("--other-chain", type=int, default=5)
    parser.add_argument("--position", type=int, default=100)
    parser.add_argument("--output")
    parser.add_argument("--models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.case == "optimistic-models":
        optimistic_models(args)
        return
    design = Design([args.netlist], args.liberty)
    module = design.modules[args.top]
    with open(args.netlist) as handle:
        text = handle.read()
    edit = {"swap": swap, "scan-enable": scan_enable, "hold": hold}[args.case]
    text, change = edit(design, module, text, args)
    with open(args.out, "w") as out:
        out.write(text)
    print("bad_inputs: %s" % change)


if __name__ == "__main__":
    main()
