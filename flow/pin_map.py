import argparse
import os
import re
import sys

EDGES = ("north", "east", "south", "west")
# a signal pin more than this far inside the outline sits on no edge
EDGE_REACH = 1.0
# a wider gap between neighbours starts a new run of pins along an edge
RUN_GAP = 2.0


class PinMapError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--run", required=True, help="run that wrote the DEF, named in the output")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (design and units and die and section):
        raise PinMapError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    outline = [int(value) / scale for value in die.groups()]
    if outline[:2] != [0.0, 0.0]:
        raise PinMapError(f"{path}: the outline does not start at the origin")

    signals = []
    supplies = []
    records = re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]
    if len(records) != int(section.group(1)):
        raise PinMapError(f"{path}: PINS gives {section.group(1)} pins, {len(records)} read")
    for record in records:
        name = record.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", record)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if not (direction and place and shapes):
            raise PinMapError(f"{path}: pin {name} has no direction, placement or shape")
        if place.group(3) != "N":
            raise PinMapError(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        boxes = [(layer, [int(value) / scale for value in corners]) for layer, *corners in shapes]
        if "+ SPECIAL" in record:
            supplies.append({"name": name, "x": x, "y": y, "boxes": boxes})
            continue
        layers = {layer for layer, _ in boxes}
        if len(layers) != 1:
            raise PinMapError(f"{path}: pin {name} has shapes on {', '.join(sorted(layers))}")
        signals.append({"name": name, "direction": direction.group(1).lower(), "layer": layers.pop(),
                        "x": x, "y": y})
    return design.group(1), outline[2], outline[3], signals, supplies


def edge_of(pin, width, height):
    distance = {"north": height - pin["y"], "east": width - pin["x"], "south": pin["y"], "west": pin["x"]}
    edge = min(EDGES, key=lambda name: distance[name])
    if distance[edge] > EDGE_REACH:
        raise PinMapError(f"pin {pin['name']} at ({pin['x']:.3f}, {pin['y']:.3f}) lies on no edge")
    return edge


def bus_of(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def along(pin, edge):
    return pin["x"] if edge in ("north", "south") else pin["y"]


def runs_along(pins, edge):
    # neighbouring pins of one bus or port make one group
    groups = []
    for pin in sorted(pins, key=lambda pin: along(pin, edge)):
        bus, _ = bus_of(pin["name"])
        if groups and groups[-1]["bus"] == bus:
            groups[-1]["pins"].append(pin)
        else:
            groups.append({"bus": bus, "pins": [pin]})
    return groups


def pattern(group):
    bits = [bus_of(pin["name"])[1] for pin in group["pins"]]
    if bits[0] is None:
        return group["bus"]
    if len(bits) == 1:
        return f"{group['bus']}[{bits[0]}]"
    steps = {b - a for a, b in zip(bits, bits[1:])}
    if steps in ({1}, {-1}):
        return f"{group['bus']}[{bits[0]}:{bits[-1]}]"
    return f"{group['bus']}[*]"


def number(value):
    return f"{value:.3f}"


def value_range(values):
    values = sorted(values)
    if not values:
        return "-"
    return number(values[0]) if values[0] == values[-1] else f"{number(values[0])} to {number(values[-1])}"


def pitch(pins, edge):
    layers = sorted({pin["layer"] for pin in pins})
    parts = []
    for layer in layers:
        places = [along(pin, edge) for pin in pins if pin["layer"] == layer]
        gaps = [round(b - a, 3) for a, b in zip(places, places[1:])]
        if gaps:
            parts.append(value_range(gaps) + (f" ({layer})" if len(layers) > 1 else ""))
    return ", ".join(parts) or "-"


def span(pins, edge):
    return value_range([along(pins[0], edge), along(pins[-1], edge)])


def clusters(pins, edge):
    result = [[pins[0]]]
    for before, pin in zip(pins, pins[1:]):
        if along(pin, edge) - along(before, edge) > RUN_GAP:
            result.append([])
        result[-1].append(pin)
    return result


def plural(count, word):
    return f"{count:,} {word}" + ("" if count == 1 else "s")


def layer_list(pins):
    return ", ".join(sorted({pin["layer"] for pin in pins}))


def directions(pins):
    return ", ".join(sorted({pin["direction"] for pin in pins}))


def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def supply_rows(supplies):
    rows = []
    for supply in supplies:
        layers = {layer for layer, _ in supply["boxes"]}
        if len(layers) != 1:
            raise PinMapError(f"supply {supply['name']} has shapes on {', '.join(sorted(layers))}")
        boxes = [[supply["x"] + box[0], supply["y"] + box[1], supply["x"] + box[2], supply["y"] + box[3]]
                 for _, box in supply["boxes"]]
        vertical = {box[3] - box[1] > box[2] - box[0] for box in boxes}
        if len(vertical) != 1:
            raise PinMapError(f"supply {supply['name']} has straps in both directions")
        vertical = vertical.pop()
        centres = sorted(round((box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2, 3) for box in boxes)
        widths = [round(box[2] - box[0] if vertical else box[3] - box[1], 3) for box in boxes]
        ends = (min(box[1] if vertical else box[0] for box in boxes), max(box[3] if vertical else box[2] for box in boxes))
        gaps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        across, length = ("x", "y") if vertical else ("y", "x")
        rows.append([supply["name"], layers.pop(), len(boxes), value_range(widths), value_range(gaps),
                     f"{across} {value_range(centres)}", f"{length} {value_range(ends)}"])
    return rows


def main():
    args = parse_args()
    try:
        design, width, height, signals, supplies = read_pins(args.def_path)
        if not signals:
            raise PinMapError(f"{args.def_path}: no signal pins")
        by_edge = {edge: [] for edge in EDGES}
        for pin in signals:
            by_edge[edge_of(pin, width, height)].append(pin)
        supply = supply_rows(supplies)
    except (OSError, PinMapError) as error:
        sys.exit(f"pin_map: {error}")

    source = "/".join(os.path.normpath(args.def_path).split(os.sep)[-2:])
    lines = [f".. Generated by flow/pin_map.py from {source} of run {args.run}; "
             "change the generator or the layout, not this file.", ""]

    line_of = {"north": f"y = {number(height)}", "east": f"x = {number(width)}", "south": "y = 0", "west": "x = 0"}
    summary = []
    for edge in EDGES:
        pins = sorted(by_edge[edge], key=lambda pin: along(pin, edge))
        if not pins:
            summary.append([edge, line_of[edge], 0, "-", "-", "-"])
            continue
        runs = clusters(pins, edge)
        gaps = {pitch(run, edge) for run in runs if len(run) > 1}
        summary.append([edge, line_of[edge], f"{len(pins):,}", layer_list(pins), ", ".join(sorted(gaps)) or "-",
                        ", ".join(span(run, edge) for run in runs)])
    lines += table(f"Signal pins of {design} by edge ({width:.3f} x {height:.3f} um, run {args.run})",
                   ["edge", "at", "pins", "layers", "pitch (um)", "span (um)"], summary)

    for edge in EDGES:
        if not by_edge[edge]:
            continue
        rows = []
        for group in runs_along(by_edge[edge], edge):
            pins = group["pins"]
            rows.append([f"``{pattern(group)}``", len(pins), directions(pins), layer_list(pins),
                         pitch(pins, edge), span(pins, edge)])
        coordinate = "x" if edge in ("north", "south") else "y"
        lines += table(f"{edge.capitalize()} edge, {plural(len(by_edge[edge]), 'pin')}, positions in {coordinate}",
                       ["pins", "count", "dir", "layer", "pitch (um)", "span (um)"], rows)

    if supply:
        lines += table(f"Supply pins of {design} (run {args.run})",
                       ["net", "layer", "straps", "width (um)", "pitch (um)", "centres (um)", "extent (um)"], supply)

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip("\n") + "\n")
    counts = ", ".join(f"{edge} {len(by_edge[edge])}" for edge in EDGES)
    print(f"pin_map: {len(signals)} signal pins ({counts}), {len(supplies)} supply pins, written {args.out}")


if __name__ == "__main__":
    main()
