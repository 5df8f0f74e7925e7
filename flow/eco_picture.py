import argparse
import re

import klayout.db as kdb
import klayout.lay as klay

FILL = ("FILLER", "DECAP", "TAPCELL")


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path):
    units = 1000
    cells = {}
    inside = False
    pending = None
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            text = line.strip()
            if text.startswith("- "):
                pending = text
            elif pending is not None:
                pending += " " + text
            if pending is not None and pending.endswith(";"):
                match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", pending)
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units, orient)
                pending = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--layer-props", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--layers", nargs="+", default=["M2", "M3", "M4", "M5"])
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    final = read_components(args.def_file)
    start = read_components(args.start_def)
    # fill and decap cells are placed again around the new cells and are not marked
    added = sorted(name for name in final if name not in start and not final[name][0].startswith(FILL))
    moved = sorted(name for name in final if name in start and start[name][1:3] != final[name][1:3])
    if not final or not start:
        raise SystemExit("eco_picture: no components read")

    view = klay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layer_props)
    view.max_hier()
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        words = node.name.split()
        node.visible = len(words) >= 4 and words[3] in args.layers and words[4:] == ["drawing"]
        layer.next()
    view.zoom_fit()
    markers = []
    for name in added:
        master, x, y, orient = final[name]
        width, height = sizes.get(master, (0.5, 0.27))
        # small cells are drawn at least 2 um wide, so that each shows at the picture's scale
        x -= max(0.0, 2.0 - width) / 2
        y -= max(0.0, 2.0 - height) / 2
        width, height = max(width, 2.0), max(height, 2.0)
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        marker = klay.Marker(view)
        marker.set(kdb.DBox(x, y, x + width, y + height))
        marker.color = 0xFF2020
        marker.frame_color = 0xFF2020
        marker.line_width = 3
        marker.dither_pattern = 0
        markers.append(marker)
    box = view.box()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"eco_picture: {len(added)} cells added and marked (fill and decap left out), {len(moved)} start cells moved, {args.out}")


if __name__ == "__main__":
    main()
