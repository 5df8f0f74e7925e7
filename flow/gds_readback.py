import argparse
import re
import sys

import klayout.db as db


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", nargs=3, action="append", required=True, metavar=("CELL", "GDS", "LEF"))
    parser.add_argument("--copies", nargs=3, action="append", default=[], metavar=("PARENT", "CELL", "COUNT"))
    parser.add_argument("--summary", required=True)
    return parser.parse_args()


def lef_size(path, cell):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path}: no macro {cell}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", macro.group(1), re.M)
    if not size:
        raise ValueError(f"{path}: macro {cell} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    args = parse_args()
    lines = []
    faults = []
    layouts = {}
    rows = []
    for cell, gds, lef in args.view:
        try:
            layout = db.Layout()
            layout.read(gds)
            width, height = lef_size(lef, cell)
        except (RuntimeError, OSError, ValueError) as error:
            faults.append(f"{gds}: {error}")
            continue
        tops = [top.name for top in layout.top_cells()]
        if tops != [cell]:
            faults.append(f"{gds}: top cells {', '.join(tops) or 'none'}, {cell} expected")
            continue
        layouts[cell] = layout
        box = layout.top_cell().dbbox()
        if max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)) > 0.001:
            faults.append(f"{gds}: bounding box {box.left:g} {box.bottom:g} {box.right:g} {box.top:g} "
                          f"against the LEF SIZE {width:g} BY {height:g}")
        layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
        rows.append((cell, gds, f"{box.left:g} {box.bottom:g} {box.right:g} {box.top:g}",
                     f"{width:g} x {height:g}", layout.cells(), layers))

    for parent, child, count in args.copies:
        if parent not in layouts:
            continue
        layout = layouts[parent]
        found = layout.cell(child)
        placed = sum(1 for inst in layout.top_cell().each_inst() if inst.cell.name == child)
        if found is None or found.is_empty() or found.child_cells() == 0 or placed != int(count):
            faults.append(f"{parent}: {placed} placements of {child} with "
                          f"{'no cell' if found is None else str(found.child_cells()) + ' child cells'}, {count} expected")
        else:
            lines.append(f"{parent}: {placed} placements of {child}, its layout merged ({found.child_cells()} child cells)")

    table = ["| top cell | file | bbox (um) | LEF SIZE (um) | cells | layers |", "|---|---|---|---|---|---|"]
    for cell, gds, box, size, cells, layers in rows:
        table.append(f"| {cell} | {gds} | {box} | {size} | {cells} | {len(layers)} |")
    for cell, gds, box, size, cells, layers in rows:
        lines.append(f"{cell} layers: " + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))
    lines = table + lines
    lines += [f"FAIL  {fault}" for fault in faults]
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
