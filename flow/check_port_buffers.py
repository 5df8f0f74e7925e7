import argparse
import re
import sys

# the lane's clock pins feed the tree and its supplies the grid, so they take no port buffer
EXEMPT = {"core_clk", "ring_clk"}


def read_components(lines):
    masters = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            return masters
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                masters[match.group(1)] = match.group(2)
    sys.exit("no COMPONENTS section")


def read_port_nets(lines):
    nets = {}
    inside = False
    current = None
    for line in lines:
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            return nets
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)(.*)", line)
        if match:
            current = []
            nets[match.group(1)] = current
            line = match.group(2)
        if current is None:
            continue

        # connections come first, then the routing after the first '+'
        connections = line.split("+")[0]
        current.extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
        if "+" in line:
            current = None
    sys.exit("no NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--buffers", default="BUF*,HB*")
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.read().splitlines()
    masters = read_components(lines)
    nets = read_port_nets(lines)
    pattern = re.compile("^(" + "|".join(name.replace("*", ".*") for name in args.buffers.split(",")) + ")$")

    checked = 0
    faults = []
    for name, pins in nets.items():
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if not ports or ports[0].replace("\\", "") in EXEMPT or ports[0].startswith("VDD") or ports[0].startswith("VSS"):
            continue
        checked += 1
        cells = [(instance, pin) for instance, pin in pins if instance != "PIN"]
        if len(cells) != 1 or not pattern.match(masters.get(cells[0][0], "")):
            found = ", ".join(f"{masters.get(instance, '?')} {instance}/{pin}" for instance, pin in cells) or "nothing"
            faults.append(f"{ports[0]}: {found}")

    lines = [f"{checked} signal ports, {len(faults)} without a lone buffer at the pin"]
    lines += [f"  {fault}" for fault in faults[:20]]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if checked == 0:
        sys.exit("no signal ports found")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
