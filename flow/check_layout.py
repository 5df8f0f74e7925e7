import argparse
import os
import re
import sys
from collections import defaultdict

from settings import read_settings, words

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
SKIPPED = ("NETS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "PROPERTYDEFINITIONS",
           "SCANCHAINS", "STYLES", "PINPROPERTIES")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
ORIENTS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"


class LayoutError(Exception):
    pass


# def reading

def read_def(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path}: no such file")
    design = {
        "path": path, "name": None, "units": None, "die": None, "tracks": defaultdict(list), "via_layers": {},
        "components": {}, "pins": {}, "wires": defaultdict(list), "vias": defaultdict(list),
        "sections": set(),
    }
    section = None
    pending = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section in SKIPPED:
                if stripped.startswith("END " + section):
                    section = None
                continue
            if section and stripped.startswith("END " + section):
                if pending.strip():
                    raise LayoutError(f"{path}:{number}: statement without an end in {section}")
                section = None
                continue
            if not section:
                keyword = stripped.split(" ", 1)[0]
                if keyword in SECTIONS or keyword in SKIPPED:
                    section = keyword
                    design["sections"].add(keyword)
                    continue
            pending += " " + stripped
            while ";" in pending:
                statement, pending = pending.split(";", 1)
                try:
                    read_statement(design, section, statement.strip())
                except (LayoutError, ValueError, IndexError) as error:
                    raise LayoutError(f"{path}:{number}: {error}: {statement.strip()[:100]}")
    if section:
        raise LayoutError(f"{path}: section {section} does not end")
    for needed in ("name", "units", "die"):
        if design[needed] is None:
            raise LayoutError(f"{path}: no {needed.upper()} statement")
    for needed in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if needed not in design["sections"]:
            raise LayoutError(f"{path}: no {needed} section")
    return design


def lane_size(lane):
    llx, lly, urx, ury = lane["die"]
    if llx != 0 or lly != 0:
        raise LayoutError(f"{lane['path']}: die does not start at the origin")
    return urx, ury


def read_statement(design, section, statement):
    if not statement:
        return
    tokens = statement.split()
    if section is None:
        units = design["units"]
        if tokens[0] == "DESIGN":
            design["name"] = tokens[1]
        elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["units"] = float(tokens[3])
        elif tokens[0] == "DIEAREA":
            values = [float(v) / units for v in re.findall(r"-?\d+", statement)]
            if len(values) != 4:
                raise LayoutError("die area is not a rectangle")
            design["die"] = values
        elif tokens[0] == "TRACKS":
            axis, start, _, count, _, step = tokens[1:7]
            for layer in tokens[8:]:
                design["tracks"][(layer, axis)].append((float(start) / units, float(step) / units, int(count)))
    elif section == "VIAS":
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
        if layers:
            design["via_layers"][tokens[1]] = (layers.group(1), layers.group(2))
        else:
            metals = sorted({m for m in re.findall(r"\+ RECT (\S+)", statement) if m.startswith("M")})
            design["via_layers"][tokens[1]] = tuple(metals)
    elif section == "COMPONENTS":
        read_component(design, tokens, statement)
    elif section == "PINS":
        read_pin(design, tokens, statement)
    elif section == "SPECIALNETS":
        read_special_net(design, tokens, statement)


def read_component(design, tokens, statement):
    if tokens[0] != "-":
        raise LayoutError("component not understood")
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) " + POINT + r" (\S+)", statement)
    location = None
    if placed:
        units = design["units"]
        location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
    design["components"][tokens[1]] = (tokens[2], location)


def read_pin(design, tokens, statement):
    if tokens[0] != "-" or statement.count("+ PORT") > 1:
        raise LayoutError("pin not understood")
    units = design["units"]
    use = re.search(r"\+ USE (\S+)", statement)
    placed = re.search(r"\+ (PLACED|FIXED|COVER) " + POINT + r" (\S+)", statement)
    shapes = []
    for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* " + POINT + " " + POINT, statement):
        if not placed:
            shapes.append((layer, None))
            continue
        x, y, orient = float(placed.group(2)), float(placed.group(3)), placed.group(4)
        dx, dy = rotate((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2, orient)
        shapes.append((layer, ((x + dx) / units, (y + dy) / units)))
    design["pins"][tokens[1]] = {"special": "+ SPECIAL" in statement, "use": use.group(1) if use else "SIGNAL",
                                 "shapes": shapes}


def rotate(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
             "E": (-y, x), "W": (y, -x), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turns:
        raise LayoutError(f"orientation {orient}")
    return turns[orient]


def to_parent(point, place, size):
    x, y = point
    origin_x, origin_y, orient = place
    width, height = size
    if orient not in ("N", "S", "FN", "FS"):
        raise LayoutError(f"orientation {orient}")
    if orient in ("S", "FN"):
        x = width - x
    if orient in ("S", "FS"):
        y = height - y
    return origin_x + x, origin_y + y


def to_master(point, place, size):
    x, y = point
    origin_x, origin_y, orient = place
    return to_parent((x - origin_x, y - origin_y), (0.0, 0.0, orient), size)


def read_special_net(design, tokens, statement):
    if tokens[0] != "-":
        raise LayoutError("special net not understood")
    net = tokens[1]
    units = design["units"]
    chunks = re.split(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW)\s+", statement)
    for chunk in chunks[1:]:
        chunk = re.sub(r"\s\+ (USE|WEIGHT|SOURCE|ORIGINAL|PATTERN|ESTCAP|VOLTAGE|PROPERTY)\b.*$", "", chunk)
        match = re.match(r"(\S+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*) (.*)$", chunk.strip())
        if not match:
            raise LayoutError(f"special wiring not understood: {chunk[:60]}")
        layer, width, rest = match.group(1), float(match.group(2)) / units, match.group(4)
        points = []
        for token in re.findall(POINT + r"|(\S+)", rest):
            x, y, via = token
            if via:
                if via.startswith("MASK") or via.isdigit():
                    continue
                if via not in design["via_layers"]:
                    raise LayoutError(f"via {via} not in VIAS")
                if not points:
                    raise LayoutError(f"via {via} without a point")
                design["vias"][net].append((via, points[-1][0], points[-1][1]))
                continue
            last = points[-1] if points else None
            x = last[0] if x == "*" else float(x) / units
            y = last[1] if y == "*" else float(y) / units
            points.append((x, y))
        if not points:
            raise LayoutError(f"special wiring without points: {chunk[:60]}")
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                raise LayoutError("diagonal special wire")
            half = width / 2
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            design["wires"][net].append((layer, box))
    for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) " + POINT + " " + POINT, statement):
        box = (float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units)
        design["wires"][net].append((layer, box))
    if "POLYGON" in statement:
        raise LayoutError("special polygons are not read")


def read_lef(paths):
    macros = {}
    directions = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path}: no such file")
        macro = layer = pin = None
        for line in open(path):
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "MACRO":
                macro = tokens[1]
                macros[macro] = {"size": None, "pins": {}}
            elif tokens[0] == "LAYER" and macro is None and len(tokens) == 2:
                layer = tokens[1]
            elif tokens[0] == "DIRECTION" and macro is None and layer:
                directions[layer] = tokens[1]
            elif tokens[0] == "SIZE" and macro:
                macros[macro]["size"] = (float(tokens[1]), float(tokens[3]))
            elif tokens[0] == "PIN" and macro:
                pin = tokens[1]
                macros[macro]["pins"][pin] = {"use": "SIGNAL", "shapes": []}
            elif tokens[0] == "USE" and pin:
                macros[macro]["pins"][pin]["use"] = tokens[1].rstrip(";")
            elif tokens[0] == "LAYER" and pin:
                layer = tokens[1]
            elif tokens[0] == "RECT" and pin:
                x1, y1, x2, y2 = (float(v) for v in re.findall(r"-?[\d.]+", line)[-4:])
                macros[macro]["pins"][pin]["shapes"].append((layer, (x1, y1, x2, y2)))
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == pin:
                pin = None
            elif tokens[0] == "END" and len(tokens) > 1 and tokens[1] == macro:
                macro = None
    return macros, directions


# checks

class Checker:
    def __init__(self):
        self.lines = []
        self.failures = 0
        self.passes = 0

    def check(self, ok, message):
        if ok:
            self.passes += 1
        else:
            self.failures += 1
        self.say(f"{'pass' if ok else 'FAIL'}  {message}")

    def say(self, message):
        self.lines.append(message)
        print(message)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--top-settings", action="append", required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--channel-limit", type=float, required=True)
    parser.add_argument("--summary", required=True)
    return parser.parse_args()


def merged_settings(paths):
    settings = {}
    for path in paths:
        if not os.path.isfile(path):
            raise LayoutError(f"{path}: no such file")
        settings.update(read_settings(path))
    return settings


def vt_of(master):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", master)
    return match.group(1) if match else None


def cell_mix(design, macros, skip=()):
    mix = defaultdict(float)
    for name, (master, location) in design["components"].items():
        if master in skip:
            continue
        if master not in macros or macros[master]["size"] is None:
            raise LayoutError(f"{design['path']}: no LEF size for {master} ({name})")
        if location is None:
            raise LayoutError(f"{design['path']}: {name} is not placed")
        vt = vt_of(master)
        if vt is None:
            continue
        width, height = macros[master]["size"]
        groups = ["all"] if master.startswith(PHYSICAL) else ["all", "logic"]
        for group in groups:
            mix[(group, "count")] += 1
            mix[(group, "area")] += width * height
            if vt == "SL":
                mix[(group, "slvt count")] += 1
                mix[(group, "slvt area")] += width * height
    if not mix[("logic", "count")]:
        raise LayoutError(f"{design['path']}: no standard cells")
    return mix


def share(mix, group, measure):
    return mix[(group, "slvt " + measure)] / mix[(group, measure)]


# The limit counts logic cells only, because fill, decap and tap cells switch
# nothing. Their share is reported beside it.
def check_vt_mix(checker, lane, top, macros, lanes, limit):
    lane_mix = cell_mix(lane, macros)
    top_mix = cell_mix(top, macros, {lane["name"]})
    block_mix = {key: len(lanes) * lane_mix[key] + top_mix[key] for key in set(lane_mix) | set(top_mix)}
    for label, mix in (("lane", lane_mix), ("top's own", top_mix), (f"block with {len(lanes)} lanes", block_mix)):
        counted = share(mix, "logic", "count")
        checker.check(counted <= limit,
                      f"SLVT share, {label}: {100 * counted:.1f}% of {mix[('logic', 'count')]:,.0f} logic cells "
                      f"(area {100 * share(mix, 'logic', 'area'):.1f}%; with fill, decap and taps "
                      f"{100 * share(mix, 'all', 'count'):.1f}%, area {100 * share(mix, 'all', 'area'):.1f}%), "
                      f"limit {100 * limit:.0f}%")


# Clock tree and repair cells grow the lane after placement, so the final lane is
# held between the placed target's lower bound and the placement density.
def check_utilization(checker, lane, macros, settings):
    margin = float(settings["core_margin"])
    llx, lly, urx, ury = lane["die"]
    core = (urx - llx - 2 * margin) * (ury - lly - 2 * margin)
    used = 0.0
    for master, _ in lane["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = macros[master]["size"]
        used += width * height
    utilization = used / core
    low = float(settings["utilization"]) - float(settings["utilization_tolerance"])
    high = float(settings["place_density"])
    checker.check(low - 1e-9 <= utilization <= high + 1e-9,
                  f"lane utilization {100 * utilization:.1f}% ({used:,.0f} of {core:,.0f} um2 without fill and "
                  f"decaps), limits {100 * low:.0f}% (placed, less tolerance) and {100 * high:.0f}% (placement density)")


def lane_boxes(top, lane_name, size, top_settings):
    places = words(top_settings, "lane_places")
    lanes = {}
    for name, (master, location) in top["components"].items():
        if master != lane_name:
            continue
        if location is None:
            raise LayoutError(f"{top['path']}: {name} is not placed")
        x, y, orient = location
        width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
        lanes[name] = {"place": location, "box": (x, y, x + width, y + height)}
    planned = {}
    for index in range(0, len(places), 4):
        name, _, row, side = places[index:index + 4]
        planned[name] = (row, side)
    if sorted(planned) != sorted(lanes):
        raise LayoutError(f"{top['path']}: lanes {sorted(lanes)} against the settings' {sorted(planned)}")
    for name in lanes:
        lanes[name]["row"], lanes[name]["side"] = planned[name]
    return lanes


def check_channels(checker, lanes, top_settings, limit):
    def find(row, side):
        return [lane["box"] for lane in lanes.values() if lane["row"] == row and lane["side"] == side]

    planned = float(top_settings["lane_channel"])
    for side in ("west", "east"):
        south, north = find("south", side), find("north", side)
        if len(south) != 1 or len(north) != 1:
            raise LayoutError(f"{side} pair is not one south and one north lane")
        channel = north[0][1] - south[0][3]
        checker.check(channel <= limit + 1e-9 and abs(channel - planned) < 5e-4,
                      f"{side} channel between lanes {channel:.3f} um, planned {planned:.3f}, limit {limit:g}")
    least = float(top_settings["spine_least"])
    spines = []
    for row in ("south", "north"):
        west, east = find(row, "west"), find(row, "east")
        spines.append(east[0][0] - west[0][2])
    spine = min(spines)
    checker.check(spine >= least - 1e-9 and abs(spines[0] - spines[1]) < 5e-4,
                  f"spine between west and east lanes {spine:.3f} um (south {spines[0]:.3f}, north "
                  f"{spines[1]:.3f}), at least {least:g}")


def check_outline(checker, top, top_settings):
    llx, lly, urx, ury = top["die"]
    width, height = urx - llx, ury - lly
    ratio = width / height
    planned = float(top_settings["aspect_ratio"])
    # The spine width is rounded up to whole steps, so the ratio is held at the
    # plan's precision of two places.
    checker.check(round(ratio, 2) <= planned + 1e-9,
                  f"block outline {width:.3f} x {height:.3f} um, ratio {ratio:.4f}, at most {planned:.2f}")


def on_track(value, tracks):
    for start, step, count in tracks:
        index = (value - start) / step
        if abs(index - round(index)) < 1e-3 and 0 <= round(index) < count:
            return True
    return False


def pin_tracks(top, directions, layer):
    axis = {"HORIZONTAL": "Y", "VERTICAL": "X"}.get(directions.get(layer))
    if axis is None:
        raise LayoutError(f"no direction for layer {layer} in the technology LEF")
    tracks = top["tracks"].get((layer, axis))
    if not tracks:
        raise LayoutError(f"{top['path']}: no {axis} tracks on {layer}")
    return axis, tracks


def check_lane_pins(checker, top, lanes, abstract, size, directions, layer):
    axis, tracks = pin_tracks(top, directions, layer)
    pins = {name: pin for name, pin in abstract["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    if not pins:
        raise LayoutError("the lane abstract has no signal pins")
    for name in sorted(lanes):
        place = lanes[name]["place"]
        off, wrong = [], []
        for pin_name, pin in sorted(pins.items()):
            if not pin["shapes"]:
                wrong.append(pin_name)
            for shape_layer, (x1, y1, x2, y2) in pin["shapes"]:
                if shape_layer != layer:
                    wrong.append(pin_name)
                    continue
                x, y = to_parent(((x1 + x2) / 2, (y1 + y2) / 2), place, size)
                if not on_track(y if axis == "Y" else x, tracks):
                    off.append(pin_name)
        checker.check(not off and not wrong,
                      f"{name} ({ORIENTS[place[2]]}): {len(pins)} signal pins, {len(wrong)} not on {layer}, "
                      f"{len(off)} off the top's {layer} tracks" + (f" {off[:3]}" if off else ""))


def check_top_pins(checker, top, directions):
    layers = defaultdict(int)
    off, unplaced = [], []
    for name, pin in sorted(top["pins"].items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
        for layer, centre in pin["shapes"]:
            if centre is None:
                unplaced.append(name)
                continue
            axis, tracks = pin_tracks(top, directions, layer)
            layers[layer] += 1
            if not on_track(centre[1] if axis == "Y" else centre[0], tracks):
                off.append(name)
    counts = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    checker.check(not off and not unplaced and layers,
                  f"top pins {counts}, {len(off)} off their tracks, {len(unplaced)} unplaced"
                  + (f" {(off + unplaced)[:3]}" if off or unplaced else ""))


def main():
    args = parse_args()
    checker = Checker()
    try:
        settings = merged_settings(args.settings)
        top_settings = merged_settings(args.top_settings)
        macros, _ = read_lef(args.lef)
        _, directions = read_lef([args.tech_lef])
        abstracts, _ = read_lef([args.lane_lef])
        lane = read_def(args.lane_def)
        top = read_def(args.top_def)
        if lane["name"] not in abstracts:
            raise LayoutError(f"{args.lane_lef}: no macro {lane['name']}")
        abstract = abstracts[lane["name"]]
        size = lane_size(lane)
        if any(abs(a - b) > 5e-4 for a, b in zip(abstract["size"], size)):
            raise LayoutError(f"{args.lane_lef}: size {abstract['size']} differs from the lane's DEF {size}")
        lanes = lane_boxes(top, lane["name"], size, top_settings)
        checker.say(f"lane {size[0]:.3f} x {size[1]:.3f} um, {len(lane['components']):,} instances; "
                    f"top {len(top['components']):,} instances with {len(lanes)} lanes")

        check_vt_mix(checker, lane, top, macros, lanes, args.slvt_limit)
        check_utilization(checker, lane, macros, settings)
        check_channels(checker, lanes, top_settings, args.channel_limit)
        check_outline(checker, top, top_settings)
        check_lane_pins(checker, top, lanes, abstract, size, directions, settings["pin_layer"])
        check_top_pins(checker, top, directions)
    except (LayoutError, KeyError, IndexError, OSError, ValueError) as error:
        checker.check(False, f"cannot check the layouts: {error}")

    checker.say(f"{checker.passes} passed, {checker.failures} failed")
    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(checker.lines) + "\n")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
