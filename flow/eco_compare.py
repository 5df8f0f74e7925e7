import argparse
import re
import sys

PLACE = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s(.*)$")
STATUS = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    # cells with master, place and whether the filler placed them; nets with their pins and wires
    cells = {}
    nets = {}
    section = None
    name = None
    body = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "cells"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "cells":
                match = PLACE.match(line)
                if match:
                    place = STATUS.search(match.group(3))
                    fill = "SOURCE DIST" in match.group(3) or match.group(1).startswith("FILLER_")
                    cells[match.group(1)] = (match.group(2), place.groups() if place else None, fill)
            elif section == "nets":
                if line.startswith("    - "):
                    name = line.split()[1]
                    body = [line]
                else:
                    body.append(line)
                if line.rstrip().endswith(";") and name is not None:
                    nets[name] = "".join(body)
                    name = None
    return cells, nets


def wiring(text):
    # the routed part of a net, without its pin list
    index = text.find("+ ROUTED")
    return text[index:] if index >= 0 else ""


def pins(text):
    head = text.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def ceilings(patch_path, summary_path):
    # The timing eco may put one hold cell before each endpoint that the patch
    # makes or changes: a changed register's data pin, and a new flop's data pin,
    # its own scan input and that of the flop after it. Each hold cell adds a net
    # and reroutes the one it splits. The router also reroutes untouched nets
    # around the touched ones (7 beside 92 touched in ECO 1), allowed at 15%.
    kinds = {}
    with open(patch_path) as handle:
        for line in handle:
            fields = line.split()
            kinds.setdefault(fields[0], []).append(fields)
    changed = sum(1 for fields in kinds.get("register", []) if fields[-1] == "changed")
    flops = len(kinds.get("flop", []))
    endpoints = changed + 3 * flops
    cells = len(kinds.get("cell", []))
    dead = len(kinds.get("dead", []))
    with open(summary_path) as handle:
        touched = int(re.search(r"nets rerouted (\d+)", handle.read()).group(1))
    return {
        "cells_added": (cells + endpoints, "%d patch cells, %d endpoints" % (cells, endpoints)),
        "cells_removed": (dead, "%d dead cells" % dead),
        "nets_rerouted": (touched + dead + 2 * endpoints + -(-15 * touched // 100),
                          "%d touched nets, %d gone, %d for hold cells, %d around" % (
                              touched, dead, 2 * endpoints, -(-15 * touched // 100))),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="final DEF of the release")
    parser.add_argument("--final", required=True, help="final DEF of the ECO")
    parser.add_argument("--patch", required=True, help="the patch, for the ceilings")
    parser.add_argument("--stage-summary", required=True, help="summary of the stage that applied the patch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_cells, start_nets = read_def(args.start)
    final_cells, final_nets = read_def(args.final)
    start = {name: cell for name, cell in start_cells.items() if not cell[2]}
    final = {name: cell for name, cell in final_cells.items() if not cell[2]}
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final)
                   if start[name][1] is None or final[name][1] is None
                   or start[name][1][1:] != final[name][1][1:])
    restatused = sorted(name for name in set(start) & set(final) if name not in moved
                        and start[name][1][0] != final[name][1][0])
    # a net that is gone counts as rerouted, as in the frozen check
    rerouted = sorted(name for name in final_nets if name not in start_nets
                      or wiring(final_nets[name]) != wiring(start_nets[name]))
    rerouted += sorted(set(start_nets) - set(final_nets))
    repinned = sorted(name for name in final_nets if name in start_nets
                      and pins(final_nets[name]) != pins(start_nets[name]))
    gone = sorted(set(start_nets) - set(final_nets))
    fill = (sum(1 for cell in start_cells.values() if cell[2]), sum(1 for cell in final_cells.values() if cell[2]))

    lines = [
        "cells_added %d" % len(added),
        "cells_removed %d" % len(removed),
        "cells_resized %d" % len(resized),
        "cells_moved %d" % len(moved),
        "nets_rerouted %d" % len(rerouted),
        "nets with other pins %d, nets gone %d, new nets %d" % (
            len(repinned), len(gone), len(set(final_nets) - set(start_nets))),
        "placement status changed %d" % len(restatused),
        "fill cells %d in the start, %d in the ECO" % fill,
    ]
    figures = {"cells_added": len(added), "cells_removed": len(removed), "nets_rerouted": len(rerouted)}
    over = []
    for figure, (ceiling, reason) in ceilings(args.patch, args.stage_summary).items():
        lines.append("ceiling %s %d (%s)" % (figure, ceiling, reason))
        if figures[figure] > ceiling:
            over.append(figure)
    masters = {}
    for name in added:
        masters[final[name][0]] = masters.get(final[name][0], 0) + 1
    lines.append("added " + " ".join("%s:%d" % item for item in sorted(masters.items())))
    lines += ["moved %s" % name for name in moved[:20]]
    lines += ["status %s %s to %s" % (name, start[name][1][0], final[name][1][0]) for name in restatused[:20]]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:11]))
    if moved or restatused:
        print("eco_compare: %d start cells moved, %d changed their placement status" % (len(moved), len(restatused)))
    if over:
        print("eco_compare: over the ceiling: %s" % ", ".join(over))
    if moved or restatused or over:
        sys.exit(1)


if __name__ == "__main__":
    main()
