import argparse
import fnmatch
import re

from settings import read_settings, words

TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048


# how each orientation maps an edge of the lane in R0
FLIPS = {
    "MX": {"north": "south", "south": "north"},
    "MY": {"east": "west", "west": "east"},
    "R180": {"north": "south", "south": "north", "east": "west", "west": "east"},
}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports")
    parser.add_argument("--width", type=float)
    parser.add_argument("--height", type=float)
    parser.add_argument("--def", dest="def_file",
                        help="placed lane: ports and outline from it, and every pin checked against the order")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out")
    parser.add_argument("--order", help="pin order file, in R0 and as read in MX, MY and R180")
    args = parser.parse_args()
    if args.def_file is None and (args.ports is None or args.width is None or args.height is None):
        parser.error("give --def, or --ports with --width and --height")
    if args.out is None and args.order is None and args.def_file is None:
        parser.error("nothing to do")
    return args


# signal pins as {name: (layer, x, y, width, height)} in um, at the shape's centre, and the die's size
def read_def(path):
    pins = {}
    units = 1000.0
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match:
        units = float(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise SystemExit(f"{path}: no DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    width, height = (x1 - x0) / units, (y1 - y0) / units
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        use = re.search(r"\+ USE (\w+)", entry)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        name = head.group(1).replace("\\", "")
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shape or not place:
            raise SystemExit(f"{path}: pin {name} has no placed shape")
        if place.group(3) != "N":
            raise SystemExit(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        sx0, sy0, sx1, sy1 = (int(value) for value in shape.groups()[1:])
        x = int(place.group(1)) + (sx0 + sx1) / 2 - x0
        y = int(place.group(2)) + (sy0 + sy1) / 2 - y0
        pins[name] = (shape.group(1), x / units, y / units, (sx1 - sx0) / units, (sy1 - sy0) / units)
    return pins, width, height


def bit_key(name):
    match = re.match(r"(.*?)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, -1


def side_of(name, settings):
    bus = bit_key(name)[0]
    for pattern in words(settings, "exec_ports"):
        if fnmatch.fnmatchcase(bus, pattern):
            return "exec"
    for pattern in words(settings, "spine_ports"):
        if fnmatch.fnmatchcase(bus, pattern):
            return "spine"
    raise SystemExit(f"port {name} matches neither edge")


def group_order(names, patterns):
    def rank(name):
        bus, bit = bit_key(name)
        for index, pattern in enumerate(patterns):
            if fnmatch.fnmatchcase(bus, pattern):
                return index, bus, bit
        return len(patterns), bus, bit
    return sorted(names, key=rank)


def tracks(count, height, margin):
    first = int((margin - TRACK_OFFSET) / TRACK_PITCH) + 1
    last = int((height - margin - TRACK_OFFSET) / TRACK_PITCH)
    span = last - first
    if count > span + 1:
        raise SystemExit(f"{count} pins do not fit in {span + 1} tracks")
    step = span / max(count - 1, 1)
    return [round(TRACK_OFFSET + TRACK_PITCH * (first + round(i * step)), 3)
            for i in range(count)]


# (name, edge, layer, x, y) in R0, exec edge first, each edge from south to north
def placement(names, width, height, settings):
    layer = settings["pin_layer"]
    length = float(settings["pin_length"])
    margin = float(settings["core_margin"])
    clock = settings["clock_port"]

    exec_side = [n for n in names if side_of(n, settings) == "exec"]
    spine_side = [n for n in names if side_of(n, settings) == "spine" and n != clock]

    exec_side = group_order(exec_side, words(settings, "exec_ports"))
    spine_side = group_order(spine_side, words(settings, "spine_ports"))

    # the clock takes the northmost track of the spine edge
    spine_side.append(clock)

    x_of = {"west": length / 2, "east": width - length / 2}
    placed = []
    for edge, group in ((settings["exec_edge"], exec_side), (settings["spine_edge"], spine_side)):
        for name, y in zip(group, tracks(len(group), height, margin)):
            placed.append((name, edge, layer, x_of[edge], y))
    return placed


# edge and offset along it from the lower-left corner of the lane as placed
def oriented(edge, x, y, width, height, orientation):
    if orientation in ("MY", "R180"):
        x = width - x
    if orientation in ("MX", "R180"):
        y = height - y
    edge = FLIPS[orientation].get(edge, edge)
    return edge, (y if edge in ("west", "east") else x)


def check_def(placed, pins, size):
    faults = []
    for name, _, layer, x, y in placed:
        found = pins[name]
        expected = (layer, x, y) + size
        if found[0] != layer or any(abs(a - b) > 5e-4 for a, b in zip(found[1:], expected[1:])):
            faults.append(f"{name}: {found[0]} at {found[1]:.3f} {found[2]:.3f}, {found[3]:.3f} x {found[4]:.3f} in the DEF, "
                          f"{layer} at {x:.3f} {y:.3f}, {size[0]:.3f} x {size[1]:.3f} in the order")
    return faults


def main():
    args = parse_args()
    settings = read_settings(args.settings)
    length = float(settings["pin_length"])

    if args.def_file:
        pins, width, height = read_def(args.def_file)
        names = sorted(pins)
    else:
        width, height = args.width, args.height
        names = [line.split()[0] for line in open(args.ports) if line.strip()]
    placed = placement(names, width, height, settings)

    if args.out:
        lines = [f"place_pin -pin_name {{{name}}} -layer {layer} "
                 f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{length} 0.024}}"
                 for name, edge, layer, x, y in placed]
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    if args.order:
        columns = ["name", "edge", "layer", "x_um", "y_um"]
        for orientation in FLIPS:
            columns += [f"{orientation.lower()}_edge", f"{orientation.lower()}_offset_um"]
        rows = ["# " + " ".join(columns)]
        for name, edge, layer, x, y in placed:
            row = [name, edge, layer, f"{x:.3f}", f"{y:.3f}"]
            for orientation in FLIPS:
                side, offset = oriented(edge, x, y, width, height, orientation)
                row += [side, f"{offset:.3f}"]
            rows.append(" ".join(row))
        with open(args.order, "w") as handle:
            handle.write("\n".join(rows) + "\n")

    if args.def_file:
        faults = check_def(placed, pins, (length, 0.024))
        for fault in faults[:20]:
            print(fault)
        if faults:
            raise SystemExit(f"{len(faults)} pins of {args.def_file} lie off the order")
        print(f"{len(placed)} pins of {args.def_file} lie where the order puts them")


if __name__ == "__main__":
    main()
