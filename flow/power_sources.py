import argparse
import math
import os
import sys

from check_layout import ORIENTS, LayoutError, lane_size, read_def, to_master

NETS = ("VDD", "VSS")
# VSS bump columns start on the first strap pair, VDD columns half a column pitch later
COLUMN_PHASE = {"VSS": 0.0, "VDD": 0.5}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--instance", required=True)
    parser.add_argument("--lane-layer", required=True)
    parser.add_argument("--top-layer", required=True)
    parser.add_argument("--bump-layer", required=True)
    parser.add_argument("--bump-pitch", type=float, required=True)
    parser.add_argument("--bump-pad", type=float, default=0.0)
    parser.add_argument("--bump-columns", type=float, required=True)
    parser.add_argument("--lane-out", required=True)
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--summary", required=True)
    return parser.parse_args()


def near(a, b):
    return abs(a - b) < 5e-4


def inside(point, box):
    x, y = point
    return box[0] - 5e-4 <= x <= box[2] + 5e-4 and box[1] - 5e-4 <= y <= box[3] + 5e-4


def straps(design, net, layer):
    return [box for wire_layer, box in design["wires"][net] if wire_layer == layer]


def crossing(strap, other):
    box = (max(strap[0], other[0]), max(strap[1], other[1]), min(strap[2], other[2]), min(strap[3], other[3]))
    if box[0] > box[2] or box[1] > box[3]:
        return None
    # only a full cross takes a via, not a strap that overlaps the end of the other
    for full in ((other[0], strap[1], other[2], strap[3]), (strap[0], other[1], strap[2], other[3])):
        if all(near(a, b) for a, b in zip(box, full)):
            return round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3)
    return None


def lane_points(lane, top, instance, lane_layer, top_layer):
    if instance not in top["components"] or top["components"][instance][1] is None:
        raise LayoutError(f"{top['path']}: no placed {instance}")
    place = top["components"][instance][1]
    size = lane_size(lane)
    outline = (0.0, 0.0, size[0], size[1])
    points = {}
    faults = []
    for net in NETS:
        lane_straps = straps(lane, net, lane_layer)
        if not lane_straps:
            raise LayoutError(f"{lane['path']}: no {lane_layer} wires on {net}")
        top_straps = []
        for box in straps(top, net, top_layer):
            corners = [to_master(point, place, size) for point in ((box[0], box[1]), (box[2], box[3]))]
            local = (min(c[0] for c in corners), min(c[1] for c in corners),
                     max(c[0] for c in corners), max(c[1] for c in corners))
            if local[0] < size[0] and local[2] > 0 and local[1] < size[1] and local[3] > 0:
                top_straps.append(local)
        if not top_straps:
            raise LayoutError(f"{top['path']}: no {top_layer} strap on {net} over {instance}")
        crossings = set()
        for strap in lane_straps:
            for other in top_straps:
                point = crossing(strap, other)
                if point and inside(point, outline):
                    crossings.add(point)

        # the top's own vias between the two layers say where a strap really lands
        landed = set()
        for via, x, y in top["vias"][net]:
            if top["via_layers"][via] != (lane_layer, top_layer):
                continue
            point = tuple(round(v, 3) for v in to_master((x, y), place, size))
            if inside(point, outline):
                landed.add(point)
        for point in sorted(landed):
            if not any(inside(point, box) for box in lane_straps):
                faults.append(f"{net} via of the top at {point} in {instance} lies on no {lane_layer} wire of {net}")
        for point in sorted(crossings - landed):
            faults.append(f"{net} strap crossing at {point} in {instance} has no via in the top")
        points[net] = sorted(crossings, key=lambda p: (p[1], p[0]))
        if not points[net]:
            faults.append(f"no {net} points over {instance}")
    summary = {net: (len(points[net]), len(straps(lane, net, lane_layer)),
                     len({p[0] for p in points[net]})) for net in NETS}
    return points, faults, summary


def bump_points(top, layer, pitch, pad, column_pitch):
    points = {}
    faults = []
    for net in NETS:
        rails = sorted(straps(top, net, layer), key=lambda box: (box[0] + box[2]) / 2)
        if len(rails) < 2:
            raise LayoutError(f"{top['path']}: {len(rails)} {layer} straps on {net}")
        points[net] = []
        strap_pitch = ((rails[-1][0] + rails[-1][2]) - (rails[0][0] + rails[0][2])) / 2 / (len(rails) - 1)
        stride = round(column_pitch / strap_pitch)
        if stride < 2 or stride % 2 or abs(stride * strap_pitch - column_pitch) > 0.01:
            raise LayoutError(f"{net} {layer} straps at {strap_pitch:.3f} um do not give bump columns every {column_pitch:g} um")
        for box in rails[round(COLUMN_PHASE[net] * stride)::stride]:
            vertical = box[3] - box[1] > box[2] - box[0]
            low, high = (box[1], box[3]) if vertical else (box[0], box[2])
            centre = (box[0] + box[2]) / 2 if vertical else (box[1] + box[3]) / 2
            count = math.floor((high - low) / pitch + 1e-9) + 1
            start = (low + high) / 2 - (count - 1) * pitch / 2
            # a bump feeds the strap over its pad's length, not at one point
            offsets = [0.0] if pad <= 0 else [step * pad / 4 for step in range(-2, 3)]
            for index in range(count):
                for offset in offsets:
                    along = round(start + index * pitch + offset, 3)
                    if not low <= along <= high:
                        continue
                    points[net].append((round(centre, 3), along) if vertical else (along, round(centre, 3)))
        for point in points[net]:
            if not any(inside(point, box) for box in straps(top, net, layer)):
                faults.append(f"{net} bump {point} lies on no {layer} wire of {net}")
            for other in NETS:
                if other != net and any(inside(point, box) for box in straps(top, other, layer)):
                    faults.append(f"{net} bump {point} lies on a {layer} wire of {other}")
        points[net].sort()
    return points, faults


def write_sources(path, layer, points, origin):
    with open(path, "w") as handle:
        handle.write(f"# made by flow/power_sources.py from {origin}\n")
        for net in NETS:
            handle.write(f"sources.{net} = [\n")
            entries = [f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points[net]]
            for start in range(0, len(entries), 5):
                handle.write("  " + ", ".join(entries[start:start + 5]) + ",\n")
            handle.write("]\n")


def main():
    args = parse_args()
    for path in (args.lane_out, args.top_out):
        if os.path.exists(path):
            os.remove(path)
    lines = []
    faults = []
    try:
        lane = read_def(args.lane_def)
        top = read_def(args.top_def)
        points, lane_faults, counts = lane_points(lane, top, args.instance, args.lane_layer, args.top_layer)
        faults += lane_faults
        for net in NETS:
            total, lane_straps, columns = counts[net]
            lines.append(f"lane {net}: {total} points, {columns} {args.top_layer} straps of the top "
                         f"on {lane_straps} {args.lane_layer} straps of {args.instance}")
        xs = {net: sorted({p[0] for p in points[net]}) for net in NETS}
        lines.append("lane x: " + ", ".join(f"{net} {xs[net][0]:.3f} to {xs[net][-1]:.3f}" for net in NETS))

        # the other copies, for the comment beside the list
        for name, (master, place) in sorted(top["components"].items()):
            if master != lane["name"] or name == args.instance:
                continue
            copy, copy_faults, _ = lane_points(lane, top, name, args.lane_layer, args.top_layer)
            faults += copy_faults
            if all(copy[net] == points[net] for net in NETS):
                lines.append(f"{name} ({ORIENTS[place[2]]}): the same points")
                continue
            xs = {net: sorted({p[0] for p in copy[net]}) for net in NETS}
            lines.append(f"{name} ({ORIENTS[place[2]]}): other points, " +
                         ", ".join(f"{net} x {xs[net][0]:.3f} to {xs[net][-1]:.3f}" for net in NETS))
        bumps, bump_faults = bump_points(top, args.bump_layer, args.bump_pitch, args.bump_pad,
                                          args.bump_columns)
        faults += bump_faults
        for net in NETS:
            columns = sorted({p[0] for p in bumps[net]})
            rows = sorted({p[1] for p in bumps[net]})
            lines.append(f"top {net}: {len(bumps[net])} points on {len(columns)} {args.bump_layer} straps, "
                         f"bumps every {args.bump_pitch:g} um along and {args.bump_columns:g} um across, "
                         f"{args.bump_pad:g} um pads, "
                         f"points from {rows[0]:.3f} to {rows[-1]:.3f}")
    except (LayoutError, KeyError, OSError, ValueError) as error:
        lines.append(f"cannot make the source points: {error}")
        faults.append(str(error))
        points = bumps = None

    if points and bumps and not faults:
        write_sources(args.lane_out, args.lane_layer, points,
                      f"{args.lane_def} and {args.top_def} ({args.instance})")
        write_sources(args.top_out, args.bump_layer, bumps, args.top_def)
        lines.append(f"written {args.lane_out} and {args.top_out}")
    for fault in faults[:20]:
        lines.append(f"FAIL  {fault}")
    if faults:
        lines.append(f"{len(faults)} faults, no source points written")
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
