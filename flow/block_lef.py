import argparse
import re
import sys
from collections import defaultdict

from check_layout import POINT, LayoutError, read_def, rotate
from power_sources import NETS, bump_points


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cover", nargs="+", required=True)
    parser.add_argument("--grid", nargs="+", required=True)
    parser.add_argument("--bump-layer", required=True)
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--bump-pad", type=float, required=True)
    parser.add_argument("--bump-columns", type=float, required=True)
    return parser.parse_args()


def read_pins(path, units):
    pins = {}
    pending = ""
    inside = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not inside:
                inside = stripped.startswith("PINS ")
                continue
            if stripped.startswith("END PINS"):
                break
            pending += " " + stripped
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                statement = statement.strip()
                if statement:
                    name, pin = read_pin(statement, units)
                    pins[name] = pin
    if not inside:
        raise LayoutError(f"{path}: no PINS section")
    return pins


def read_pin(statement, units):
    tokens = statement.split()
    if tokens[0] != "-":
        raise LayoutError(f"pin not understood: {statement[:80]}")
    direction = re.search(r"\+ DIRECTION (\S+)", statement)
    use = re.search(r"\+ USE (\S+)", statement)
    shapes = []
    for port in statement.split("+ PORT")[1:]:
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) " + POINT + r" (\S+)", port)
        if not placed:
            raise LayoutError(f"pin {tokens[1]} is not placed")
        x, y, orient = float(placed.group(1)), float(placed.group(2)), placed.group(3)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* " + POINT + " " + POINT, port):
            corners = [rotate(float(a), float(b), orient) for a, b in ((x1, y1), (x2, y2))]
            box = (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                   max(c[0] for c in corners) + x, max(c[1] for c in corners) + y)
            shapes.append((layer, tuple(value / units for value in box)))
    return tokens[1], {"direction": direction.group(1) if direction else "INOUT",
                       "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def overlap(box, other):
    cut = (max(box[0], other[0]), max(box[1], other[1]), min(box[2], other[2]), min(box[3], other[3]))
    return cut if cut[0] < cut[2] and cut[1] < cut[3] else None


def subtract(box, hole):
    cut = overlap(box, hole)
    if not cut:
        return [box]
    pieces = [(box[0], box[1], box[2], cut[1]), (box[0], cut[3], box[2], box[3]),
              (box[0], cut[1], cut[0], cut[3]), (cut[2], cut[1], box[2], cut[3])]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def pad_shapes(top, args):
    bumps, faults = bump_points(top, args.bump_layer, args.bump_pitch, 0.0, args.bump_columns)
    if faults:
        raise LayoutError(faults[0])
    half = args.bump_pad / 2
    shapes = {}
    for net in NETS:
        shapes[net] = []
        for x, y in bumps[net]:
            pad = (x - half, y - half, x + half, y + half)
            for layer, box in top["wires"][net]:
                cut = overlap(box, pad) if layer in args.grid else None
                # a strap only partly under the pad stays an obstruction
                if cut and (cut[0::2] == box[0::2] or cut[1::2] == box[1::2]):
                    shapes[net].append((layer, cut))
        if not any(layer == args.bump_layer for layer, _ in shapes[net]):
            raise LayoutError(f"no {net} pad lands on {args.bump_layer}")
    return bumps, shapes


def grid_obstructions(top, pins, layers):
    pieces = []
    for net, wires in top["wires"].items():
        holes = [(layer, box) for layer, box in pins.get(net, [])]
        for layer, box in wires:
            if layer not in layers:
                continue
            left = [box]
            for hole_layer, hole in holes:
                if hole_layer == layer:
                    left = [piece for part in left for piece in subtract(part, hole)]
            pieces += [(layer, piece) for piece in left]
    return pieces


def rect(box):
    return "        RECT  " + " ".join(f"{value:.4f}".rstrip("0").rstrip(".") for value in box) + " ;"


def pin_text(name, direction, use, shapes):
    lines = [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({layer for layer, _ in shapes}):
        lines.append(f"      LAYER {layer} ;")
        lines += [rect(box) for shape_layer, box in shapes if shape_layer == layer]
    lines += ["    END", f"  END {name}"]
    return lines


def main():
    args = parse_args()
    try:
        top = read_def(args.def_file)
        llx, lly, urx, ury = top["die"]
        if llx != 0 or lly != 0:
            raise LayoutError(f"{args.def_file}: die does not start at the origin")
        pins = read_pins(args.def_file, top["units"])
        bumps, power = pad_shapes(top, args)
    except (LayoutError, OSError, ValueError) as error:
        print(f"cannot write the abstract: {error}")
        sys.exit(1)

    name = top["name"]
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {name}", f"  FOREIGN {name} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {urx:g} BY {ury:g} ;"]
    layers = defaultdict(int)
    for pin_name in sorted(pins):
        pin = pins[pin_name]
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            print(f"cannot write the abstract: pin {pin_name} has no shape")
            sys.exit(1)
        lines += pin_text(pin_name, pin["direction"], pin["use"], pin["shapes"])
        for layer, _ in pin["shapes"]:
            layers[layer] += 1
    for net in NETS:
        lines += pin_text(net, "INOUT", "POWER" if net == "VDD" else "GROUND", power[net])

    # the router sees the block as full below the grid, and the grid's own
    # shapes outside the pads as obstructions
    obstructions = grid_obstructions(top, power, args.grid)
    lines.append("  OBS")
    for layer in args.cover:
        lines += [f"    LAYER {layer} ;", rect((0, 0, urx, ury))]
    for layer in args.grid:
        lines.append(f"    LAYER {layer} ;")
        lines += [rect(box) for shape_layer, box in obstructions if shape_layer == layer]
    lines += ["  END", f"END {name}", "", "END LIBRARY"]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"{name}: {urx:g} x {ury:g} um, {sum(layers.values())} signal pins, "
          + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))
    for net in NETS:
        counts = defaultdict(int)
        for layer, _ in power[net]:
            counts[layer] += 1
        print(f"{net}: {len(bumps[net])} bumps, pin shapes " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))
    counts = defaultdict(int)
    for layer, _ in obstructions:
        counts[layer] += 1
    print(f"obstructions: {' '.join(args.cover)} whole, grid " + ", ".join(f"{count} on {layer}" for layer, count in sorted(counts.items())))
    print(f"written {args.out}")


if __name__ == "__main__":
    main()
