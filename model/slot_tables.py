"""Gap, wait and buffer figures of every pair and of the listed triples, for both releases."""

import argparse
import itertools
import multiprocessing

from vrf_model import (Command, OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS, OP_LOAD, OP_STORE,
                       GROUP_BYTES)
from slot_schedule import RELEASES, Schedule, row_latencies, schedule
import make_cases

GATHER_INDEX = make_cases.GATHER_INDEX
DESTINATION = (40, 41, 42)
SOURCE = (1, 2, 3)
MASK = (9, 11, 13)
SLIDE_GROUPS = (0, 1, 2, 31)
MASKS = ("all", "none", "some", "bad first", "bad last")

# each table gives the newest release and, in parentheses, the one before
NEW, OLD = RELEASES[-1], RELEASES[-2]
NAMES = {OP_SLIDE_UP: "slide up", OP_SLIDE_DOWN: "slide down", OP_GATHER: "gather", OP_COMPRESS: "compress",
         OP_LOAD: "load", OP_STORE: "store"}


def mask_bytes(name):
    some = make_cases.permute_registers()[9]
    if name == "all":
        return [0xFF] * 1024
    if name == "none":
        return [0] * 1024
    return some


class Variant:
    def __init__(self, op, eew, groups=0, mask="some"):
        self.op, self.eew, self.groups, self.mask = op, eew, groups, mask

    def label(self):
        if self.op in (OP_LOAD, OP_STORE):
            return NAMES[self.op]
        text = "%s %d-bit" % (NAMES[self.op], 8 << self.eew)
        if self.op in (OP_SLIDE_UP, OP_SLIDE_DOWN):
            text += " k=%d" % self.groups
        if self.op == OP_COMPRESS:
            text += " (%s)" % self.mask
        return text

    def kind(self):
        if self.op == OP_SLIDE_DOWN:
            return "slide down odd k" if self.groups % 2 else "slide down even k"
        if self.op == OP_SLIDE_UP:
            return "slide up"
        return NAMES[self.op]

    def command(self, position, shift=0):
        vd, vs1, mask = DESTINATION[position] + 4 * position + shift, SOURCE[position], MASK[position]
        if self.op == OP_LOAD:
            return Command(self.op, vd=vd)
        if self.op == OP_STORE:
            return Command(self.op, vs1=vs1)
        if self.op == OP_GATHER:
            return Command(self.op, vd=vd, vs1=vs1, vs2=GATHER_INDEX[self.eew], eew=self.eew)
        if self.op == OP_COMPRESS:
            return Command(self.op, vd=vd, vs1=vs1, vs2=mask, eew=self.eew)
        amount = ((GROUP_BYTES * self.groups) >> self.eew) + 1
        return Command(self.op, vd=vd, vs1=vs1, eew=self.eew, amount=amount)


def variants():
    out = []
    for eew in range(4):
        for op in (OP_SLIDE_UP, OP_SLIDE_DOWN):
            out += [Variant(op, eew, groups) for groups in SLIDE_GROUPS]
        out.append(Variant(OP_GATHER, eew))
        out += [Variant(OP_COMPRESS, eew, mask=name) for name in MASKS]

    # load and store with their ports always ready
    return out + [Variant(OP_LOAD, 0), Variant(OP_STORE, 0)]


def sequences():
    every = variants()
    gathers = [v for v in every if v.op == OP_GATHER]
    compresses = [v for v in every if v.op == OP_COMPRESS]
    odd_slides = [v for v in every if v.op == OP_SLIDE_DOWN and v.groups % 2]
    # every bank offset of each destination against the sources that follow it
    pairs = [("pair", chain, shift) for chain in itertools.product(every, every)
             for shift in itertools.product(range(4), range(4))]
    triples = [("gather, compress, any", t) for t in itertools.product(gathers, compresses, every)]
    triples += [("gather, odd slide down, any", t) for t in itertools.product(gathers, odd_slides, every)]
    triples += [("compress, gather, compress", t) for t in itertools.product(compresses, gathers, compresses)]
    return pairs + [(family, chain, (shift, shift, shift)) for family, chain in triples for shift in range(4)]


def idle_rows(variant):
    """Worst cycles from the last source read to the write over the rows of one command on
    an idle block, at every bank offset, for rows with a source byte and for fill rows."""
    out = {}
    for release in RELEASES[-2:]:
        data = fill = 0
        for shift in range(4):
            registers = make_cases.permute_registers()
            if variant.op == OP_COMPRESS:
                registers[MASK[0]] = mask_bytes(variant.mask)
            plan = Schedule(release, registers)
            plan.run([variant.command(0, shift)])
            latency = row_latencies(plan, 0)
            data = max([data] + list(latency["data"].values()))
            fill = max([fill] + list(latency["fill"].values()))
        out[release] = (data, fill)
    return variant, out


def run(item):
    family, chain, shifts = item
    registers = make_cases.permute_registers()
    commands = []
    for position, variant in enumerate(chain):
        if variant.op == OP_COMPRESS:
            # bad mask bytes change poison only, so the schedule sees the clean mask
            registers[MASK[position]] = mask_bytes(variant.mask)
        commands.append(variant.command(position, shifts[position]))
    return family, chain, {release: schedule(commands, release, registers) for release in RELEASES}


def release_delay(chain, result, position):
    if chain[position].op == OP_STORE:
        return 0
    return result[position]["measured"] - result[position]["start"]


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule, ""])


def worst(results, pick):
    figures = {}
    for family, chain, by_release in results:
        for release, result in by_release.items():
            for label, value in pick(family, chain, result):
                figures.setdefault(label, {}).setdefault(release, value)
                figures[label][release] = max(figures[label][release], value)
    return figures


def pair_gaps(family, chain, result):
    if family == "pair":
        a, b = chain
        yield (b.kind(), "%d-bit" % (8 << b.eew), a.kind()), result[1]["gap"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    items = sequences()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run, items, chunksize=64)
    print("sequences: %d pairs, %d triples" % (sum(f == "pair" for f, _, _ in items), sum(f != "pair" for f, _, _ in items)))

    # rows on an idle block, every bank offset
    with multiprocessing.Pool(args.jobs) as pool:
        idle = pool.map(idle_rows, [v for v in variants() if v.op not in (OP_LOAD, OP_STORE)])
    rows = [[v.label(), "%d (%d)" % (out[NEW][0], out[OLD][0]), "%d (%d)" % (out[NEW][1], out[OLD][1])]
            for v, out in idle]
    print(table(["command", "row cycles", "fill row cycles"], rows))

    # worst gap by next kind and width, against each previous kind
    gaps = worst(results, pair_gaps)
    kinds = ["slide up", "slide down even k", "slide down odd k", "gather", "compress"]
    previous_kinds = kinds + ["load", "store"]
    rows = []
    for kind in kinds:
        for width in ("8-bit", "16-bit", "32-bit", "64-bit"):
            row = [kind, width]
            for previous in previous_kinds:
                figure = gaps.get((kind, width, previous))
                row.append("%d (%d)" % (figure[NEW], figure[OLD]))
            rows.append(row)
    print(table(["next", "width"] + ["after " + k for k in previous_kinds], rows))

    # where two commands meet
    meets = {}
    for family, chain, by_release in results:
        if family != "pair":
            continue
        key = (chain[0].kind(), chain[1].kind())
        for release, result in by_release.items():
            figure = (max(r["wait"] for r in result), max(r["buffer"] for r in result),
                      max(r["pending"] for r in result), sum(len(r["violations"]) for r in result),
                      release_delay(chain, result, 0), release_delay(chain, result, 1) + result[1]["gap"])
            old = meets.setdefault(key, {}).get(release, (0,) * 6)
            meets[key][release] = tuple(max(x, y) for x, y in zip(old, figure))
    rows = []
    for key in sorted(meets):
        new, old = meets[key][NEW], meets[key][OLD]
        rows.append([key[0], key[1]] + ["%d (%d)" % (n, o) for n, o in zip(new, old)])
    print(table(["first", "second", "wait", "buffer", "pending", "violations", "late release", "bench gap"], rows))

    # triples: gaps against the pair rule, and any cost pushed onward
    pair_gap = {}
    for family, chain, by_release in results:
        if family == "pair":
            for release, result in by_release.items():
                pair_gap[(release, chain[0].label(), chain[1].label())] = result[1]["gap"]
    rows = []
    for family in ("gather, compress, any", "gather, odd slide down, any", "compress, gather, compress"):
        for release in (NEW, OLD):
            picked = [(chain, by_release[release]) for f, chain, by_release in results if f == family]
            second = max(r[1]["gap"] for _, r in picked)
            third = max(r[2]["gap"] for _, r in picked)
            pushed = sum(1 for chain, r in picked
                         if r[1]["gap"] != pair_gap[(release, chain[0].label(), chain[1].label())]
                         or r[2]["gap"] != pair_gap[(release, chain[1].label(), chain[2].label())])
            late = "/".join(str(max(release_delay(chain, r, j) for chain, r in picked)) for j in range(3))
            bench = "/".join(str(max(release_delay(chain, r, j) + r[j]["gap"] for chain, r in picked)) for j in (1, 2))
            waits = max(r[j]["wait"] for _, r in picked for j in range(3))
            buffers = max(r[j]["buffer"] for _, r in picked for j in range(3))
            pending = max(r[j]["pending"] for _, r in picked for j in range(3))
            violations = sum(len(r[j]["violations"]) for _, r in picked for j in range(3))
            rows.append([family, release, len(picked), second, third, pushed, bench, late, waits, buffers, pending, violations])
    print(table(["triple", "rules", "runs", "second gap", "third gap", "off pair gap", "bench gaps", "late release",
                 "wait", "buffer", "pending", "violations"], rows))


if __name__ == "__main__":
    main()
