import argparse
import os
import re
import sys

ROW = re.compile(r"^(\d+)\s+(\d+)\s+(yes|no)\s+(\S+)\s*(.*)$")
TOTAL = re.compile(r"^(\S+): (\d+) of (\d+) chains traced, (\d+) flops on chains, (\d+) scan flops")
SEGMENT = re.compile(r"^(u_\w+) scan_out\[(\d+)\]$")


class ChainError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="chains.txt of the scan simulation")
    parser.add_argument("--report", required=True, help="chains.rpt beside it")
    parser.add_argument("--count", type=int, required=True, help="scan_in and scan_out width of the block")
    parser.add_argument("--run", required=True, help="run that traced the chains, named in the output")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_report(path, count):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "length", "inverts", "clock", "through"]:
        raise ChainError(f"{path}: no chain table header")
    if lines[-1] != "scan chains PASS":
        raise ChainError(f"{path}: the trace did not pass ({lines[-1] if lines else 'empty'})")

    chains = {}
    total = None
    for line in lines[1:-1]:
        if not line.strip():
            continue
        row = ROW.match(line)
        if row:
            index, length, inverts, clock, through = row.groups()
            if int(index) in chains:
                raise ChainError(f"{path}: chain {index} listed twice")
            if "/" in clock:
                raise ChainError(f"{path}: chain {index} has flops of {clock}")
            level, inner = "top", None
            if through:
                segment = SEGMENT.match(through.strip())
                if not segment:
                    raise ChainError(f"{path}: chain {index} passes through {through.strip()}")
                level, inner = segment.group(1), int(segment.group(2))
            chains[int(index)] = {"length": int(length), "inverts": inverts == "yes", "clock": clock,
                                  "level": level, "inner": inner}
            continue
        summary = TOTAL.match(line)
        if summary:
            total = summary
            continue
        raise ChainError(f"{path}: unread line: {line}")

    if total is None:
        raise ChainError(f"{path}: no summary line")
    traced, expected, on_chains, scan_flops = (int(value) for value in total.groups()[1:])
    if traced != count or expected != count:
        raise ChainError(f"{path}: {traced} of {expected} chains traced, {count} expected")
    if on_chains != scan_flops:
        raise ChainError(f"{path}: {on_chains} flops on chains, {scan_flops} scan flops")
    if sorted(chains) != list(range(count)):
        missing = sorted(set(range(count)) - set(chains))
        raise ChainError(f"{path}: chains {', '.join(map(str, missing[:5])) or 'beyond ' + str(count - 1)} "
                         "missing or out of range")
    if sum(chain["length"] for chain in chains.values()) != on_chains:
        raise ChainError(f"{path}: chain lengths add up to other than {on_chains} flops")
    return total.group(1), chains


def check_simulated(path, chains):
    # the simulator shifted the chains of chains.txt, so both files must agree
    seen = set()
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or not all(field.isdigit() for field in fields):
                raise ChainError(f"{path}: unread line: {line.rstrip()}")
            index, length, inverts = (int(field) for field in fields)
            if index not in chains:
                raise ChainError(f"{path}: chain {index} is not in the trace report")
            if (length, bool(inverts)) != (chains[index]["length"], chains[index]["inverts"]):
                raise ChainError(f"{path}: chain {index} has {length} flops, inversion {inverts}, "
                                 f"the report {chains[index]['length']}, {int(chains[index]['inverts'])}")
            seen.add(index)
    if seen != set(chains):
        raise ChainError(f"{path}: {len(seen)} chains, the report {len(chains)}")


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", "   " + rule,
             "   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(),
             "   " + rule]
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += ["   " + rule, ""]
    return lines


def main():
    args = parse_args()
    try:
        top, chains = read_report(args.report, args.count)
        check_simulated(args.chains, chains)
    except (OSError, ChainError) as error:
        sys.exit(f"chain_table: {error}")

    source = "/".join(os.path.normpath(args.report).split(os.sep)[-2:])
    lines = [f".. Generated by flow/chain_table.py from {source} and chains.txt of run {args.run}; "
             "change the generator or the netlists, not this file.", ""]

    # one line for each level and clock
    groups = {}
    for index, chain in sorted(chains.items()):
        groups.setdefault((chain["level"], chain["clock"]), []).append(index)
    summary = []
    for (level, clock), indices in sorted(groups.items(), key=lambda item: item[1][0]):
        lengths = [chains[index]["length"] for index in indices]
        first, last = indices[0], indices[-1]
        numbers = str(first) if first == last else f"{first} to {last}"
        if indices != list(range(first, last + 1)):
            numbers = ", ".join(map(str, indices))
        summary.append([level, numbers, clock, len(indices), f"{sum(lengths):,}",
                        f"{min(lengths)} to {max(lengths)}" if min(lengths) != max(lengths) else str(min(lengths))])
    lengths = [chain["length"] for chain in chains.values()]
    summary.append(["all", f"0 to {args.count - 1}", "", args.count, f"{sum(lengths):,}",
                    f"{min(lengths)} to {max(lengths)}"])
    lines += table(f"Scan chains of {top} by level (run {args.run})",
                   ["level", "chains", "clock", "count", "flops", "length"], summary)

    rows = []
    for index, chain in sorted(chains.items()):
        level = chain["level"] if chain["inner"] is None else f"{chain['level']}, lane chain {chain['inner']}"
        rows.append([index, f"``scan_in[{index}]``, ``scan_out[{index}]``", level, chain["clock"],
                     chain["length"], "yes" if chain["inverts"] else "no"])
    lines += table(f"Scan chains of {top} (run {args.run})",
                   ["chain", "ports", "level", "clock", "length", "inverted"], rows)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    print(f"chain_table: {len(chains)} chains of {top}, {sum(lengths)} flops, written {args.out}")


if __name__ == "__main__":
    main()
