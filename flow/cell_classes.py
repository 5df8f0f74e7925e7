import argparse
import re
import sys

CLASSES = ["logic", "scan flops", "clock tree", "setup repair", "hold cells", "port buffers", "ties"]
APART = ["fill and decap", "taps", "macros"]

# names the flow and its repair steps give to the cells they add
ADDED = [
    ("clock tree", re.compile(r"clkbuf_|clkload|clkinv")),
    ("hold cells", re.compile(r"(eco_)?hold\d+$")),
    ("port buffers", re.compile(r"(input|output|port_buffer|lane_input)\d+$|scan_out_buffer_\d+$")),
    ("setup repair", re.compile(r"(rebuffer|remap|split|clone|load_slew|max_length|max_cap|fanout|wire)\d+$")),
    ("logic", re.compile(r"eco\d+_cell_\d+$")),
]

# names that synthesis gives, as in the netlist
SYNTHESIZED = re.compile(r"_\d+_$|.*\$_|[A-Za-z_][\w\\\[\]]*\.")


def classify(name, master, blocks):
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "taps"
    if master in blocks or master.startswith("fakeram"):
        return "macros"
    if master.startswith(("TIEHI", "TIELO")):
        return "ties"
    for label, pattern in ADDED:
        if pattern.match(name):
            return label
    if master.startswith("SDF"):
        return "scan flops"
    if SYNTHESIZED.match(name):
        return "logic"
    return None


def components(path):
    found = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                found = True
                continue
            if line.startswith("END COMPONENTS"):
                return
            if found:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    yield match.group(1), match.group(2)
    if not found:
        raise ValueError(f"{path}: no COMPONENTS section")


def count(path, blocks):
    counts = dict.fromkeys(CLASSES + APART, 0)
    unknown = []
    for name, master in components(path):
        label = classify(name, master, blocks)
        if label is None:
            unknown.append(f"{name} ({master})")
            continue
        counts[label] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "DEF"),
                        help="level name, then its placed DEF, any later stages and its routed DEF last")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--lane", default="vrf_lane")
    parser.add_argument("--summary")
    args = parser.parse_args()

    blocks = {level[0] for level in args.level}
    lines = []
    failed = False
    totals = {}
    for level in args.level:
        name, defs = level[0], level[1:]
        if len(defs) < 2:
            parser.error(f"{name}: give the placed and the routed DEF")
        columns = []
        for path in defs:
            counts, unknown = count(path, blocks)
            for item in unknown[:20]:
                print(f"{name}: cannot classify {item} in {path}")
            if unknown:
                print(f"{name}: {len(unknown)} instances of {path} cannot be classified")
                failed = True
            columns.append(counts)
        stages = [re.sub(r"\.def$", "", path.split("/")[-1]) for path in defs]
        lines.append(f"{name}")
        lines.append("  " + f"{'class':16}" + "".join(f"{stage:>16}" for stage in stages))
        for label in CLASSES + APART:
            if label == APART[0]:
                lines.append("  " + f"{'cells':16}" + "".join(f"{sum(c[k] for k in CLASSES):>16,}" for c in columns))
            lines.append("  " + f"{label:16}" + "".join(f"{c[label]:>16,}" for c in columns))
        lines.append("")
        totals[name] = [sum(columns[0][k] for k in CLASSES), sum(columns[-1][k] for k in CLASSES)]

    lines.append(f"{'level':24}{'placed':>10}{'routed':>10}")
    for name, (placed, routed) in totals.items():
        lines.append(f"{name:24}{placed:>10,}{routed:>10,}")
    if args.lane in totals and len(totals) > 1:
        own = [sum(totals[name][i] for name in totals if name != args.lane) for i in range(2)]
        block = [own[i] + args.lanes * totals[args.lane][i] for i in range(2)]
        lines.append(f"{f'block ({args.lanes} lanes)':24}{block[0]:>10,}{block[1]:>10,}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
