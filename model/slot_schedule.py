"""Cycle-level schedule of permute-class commands queued back to back on an idle block."""

from collections import namedtuple

from vrf_model import (GROUPS, LANES, GROUP_BYTES, OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER,
                       OP_COMPRESS, OP_LOAD, OP_STORE, bank, lane_of_row, local_row, slide_skip, compress_selection)

RELEASES = ("1.0", "1.1", "1.2")
SLOT_CYCLES = 32
FIRST_WRITE = 9
LOAD_WRITE = 10
AFTER_LOAD = 3
BUFFER_ROWS = 2
REPORT_TO_OPERAND = 5

# the bench takes a permute's slot start as its dependent read's first operand less 45
MEASURE_OFFSET = 45

# 1.2: row 0 taken from the spine's capture register, element count at the crossbar stage
MASK_FORWARD = 3
COUNT_LATE = 1
SLIDE_UP_EARLY = "odd"

Read = namedtuple("Read", "edge lane reg local owner what")
Row = namedtuple("Row", "lane bank edge owner group")


def group_reads(edge, group, reg, owner, what):
    return [Read(edge, lane_of_row(row), reg, local_row(row), owner, what) for row in (2 * group, 2 * group + 1)]


def group_rows(edge, group, reg, owner):
    return [Row(lane_of_row(row), bank(reg, local_row(row)), edge, owner, group) for row in (2 * group, 2 * group + 1)]


def source_reads(cmd, start, owner, release):
    reads = []
    if cmd.op == OP_SLIDE_UP:
        skip = slide_skip(cmd)
        for c in range(max(0, GROUPS - skip)):
            reads += group_reads(start + skip + c, c, cmd.vs1, owner, "data")
    elif cmd.op == OP_SLIDE_DOWN:
        skip = slide_skip(cmd)
        order = [(skip + c, start + c) for c in range(max(0, GROUPS - skip))]

        # odd group count in 1.1: group k + 1 first on lane pair 0, and again beside group k
        if release != "1.0" and skip < GROUPS and skip % 2 == 1:
            if skip == GROUPS - 1:
                order = [(skip, start + 1)]
            else:
                order[0:2] = [(skip + 1, start), (skip, start + 1), (skip + 1, start + 1)]
        for group, edge in order:
            reads += group_reads(edge, group, cmd.vs1, owner, "data")
    elif cmd.op == OP_GATHER:
        for g in range(GROUPS):
            reads += group_reads(start + g, g, cmd.vs2, owner, "index")
            reads += group_reads(start + g + 1, g, cmd.vs1, owner, "data")
    elif cmd.op in (OP_COMPRESS, OP_STORE):
        for g in range(GROUPS):
            reads += group_reads(start + g, g, cmd.vs1, owner, "data")
    return reads


def early_slide_up(cmd):
    """A slide up whose groups are formed from the current and older windows, a cycle
    early, with destination group 0 (all zero) in the slot's last cycle."""
    skip = slide_skip(cmd)
    if not 1 <= skip < GROUPS:
        return False
    return SLIDE_UP_EARLY == "all" or skip % 2 == 1


def mask_row_count(eew):
    return max(1, 8 >> eew)


def compress_writes(mask, eew):
    """(data group, destination group) of every destination group of a compress, packed
    groups at the data group that completes them and tail groups in the free cycles."""
    size = 1 << eew
    per_group = [0] * GROUPS
    for element in compress_selection(mask, eew):
        per_group[element * size // GROUP_BYTES] += size
    last = max([g for g in range(GROUPS) if per_group[g]], default=-1)

    writes = []
    total = packed = 0
    for g in range(GROUPS):
        total += per_group[g]
        while total >= GROUP_BYTES * (packed + 1):
            writes.append((g, packed))
            packed += 1
        if g == last and total > GROUP_BYTES * packed:
            writes.append((g, packed))
            packed += 1

    busy = {g for g, _ in writes}
    free = [g for g in range(GROUPS) if g not in busy]
    writes += zip(free, range(packed, GROUPS))
    return sorted(writes)


def compress_row_writes(mask, eew):
    """(slot cycle, destination row) of every row of a compress that writes rows as they
    complete: a packed row at the data group that gives its last byte, the partial row at
    the group of the last selected element, and fill rows in increasing order on each lane
    in the cycles that lane takes no packed row."""
    size = 1 << eew
    per_group = [0] * GROUPS
    for element in compress_selection(mask, eew):
        per_group[element * size // GROUP_BYTES] += size
    total = sum(per_group)
    packed_rows = (total + 15) // 16

    writes = []
    busy = set()
    done = 0
    for g in range(GROUPS):
        done += per_group[g]
        rows = [r for r in range(packed_rows) if 16 * r < done and (16 * (r + 1) <= done or done == total)]
        for r in rows:
            if all(r != row for _, row in writes):
                writes.append((g, r))
                busy.add((g, r % LANES))
    for lane in range(LANES):
        fill = [r for r in range(packed_rows, 2 * GROUPS) if r % LANES == lane]
        for g in range(GROUPS):
            if not fill or (g, lane) in busy:
                continue
            writes.append((g, fill.pop(0)))
        assert not fill, "fill rows left over on lane %d" % lane
    return sorted(writes)


class Schedule:
    def __init__(self, release="1.2", registers=None):
        assert release in RELEASES
        self.release = release
        self.registers = registers or {}

    def mask_bytes(self, cmd):
        values = self.registers.get(cmd.vs2, [0] * 1024)
        return values[:16 * mask_row_count(cmd.eew)]

    def run(self, commands, accepted=None):
        if accepted is None:
            accepted = list(range(len(commands)))
        self.commands = commands
        self.reads = {}
        self.rows = []
        self.starts = []
        self.masks = []
        releases_seen = {}

        for j, cmd in enumerate(commands):
            # a third command opens only when the one two ahead has released its destination
            leave = accepted[j] + 1
            if j >= 2:
                release = self.down_bus()["release"][j - 2]
                releases_seen[j - 2] = release
                leave = max(leave, release + 1)

            floor = accepted[j] + 3
            if j > 0:
                floor = max(floor, self.starts[j - 1] + SLOT_CYCLES)

                # load and store ports always ready, groups taken at S + g
                if commands[j - 1].op == OP_LOAD:
                    floor = max(floor, self.starts[j - 1] + GROUPS - 1 + AFTER_LOAD)
            mask = None
            if cmd.op == OP_COMPRESS:
                mask = self.fetch_mask(j, cmd, leave + 3)
                first, last = mask
                if self.release == "1.0":
                    floor = max(floor, last + 5)
                elif self.release == "1.1":
                    floor = max(floor, first + 4, last + 2)
                else:
                    floor = max(floor, first + MASK_FORWARD, last + COUNT_LATE)
            self.masks.append(mask)

            # the gather's trailing read and any other lane still taken
            start = floor
            while any((r.lane, r.edge) in self.reads for r in source_reads(cmd, start, j, self.release)):
                start += 1
            self.starts.append(start)
            for read in source_reads(cmd, start, j, self.release):
                self.reads[(read.lane, read.edge)] = read
            self.rows += self.destination_rows(j, cmd, start)

        result = self.result = self.down_bus()
        for j, release in releases_seen.items():
            assert result["release"][j] == release, "a later read moved an earlier release"
        return self.summary(result)

    def fetch_mask(self, j, cmd, earliest):
        # 1.0 keeps one fetch buffer, freed as the compress before starts its slot
        if self.release == "1.0":
            for i in range(j - 1, -1, -1):
                if self.commands[i].op == OP_COMPRESS:
                    earliest = max(earliest, self.starts[i])
                    break
        waiting = {lane: [r for r in range(mask_row_count(cmd.eew)) if lane_of_row(r) == lane] for lane in range(LANES)}
        edges = {}
        edge = earliest
        while any(waiting.values()):
            for lane in range(LANES):
                if waiting[lane] and (lane, edge) not in self.reads:
                    row = waiting[lane].pop(0)
                    self.reads[(lane, edge)] = Read(edge, lane, cmd.vs2, local_row(row), j, "mask")
                    edges[row] = edge
            edge += 1
        return edges[0], max(edges.values())

    def destination_rows(self, j, cmd, start):
        if cmd.op == OP_STORE:
            return []
        if cmd.op == OP_LOAD:
            rows = []
            for g in range(GROUPS):
                rows += group_rows(start + LOAD_WRITE + g, g, cmd.vd, j)
            return rows
        if cmd.op == OP_COMPRESS and self.release == "1.2":
            rows = []
            for cycle, number in compress_row_writes(self.mask_bytes(cmd), cmd.eew):
                group = number // 2
                rows += [row for row in group_rows(start + FIRST_WRITE + cycle, group, cmd.vd, j)
                         if row.lane % 2 == number % 2]
            return rows
        if cmd.op == OP_COMPRESS:
            writes = compress_writes(self.mask_bytes(cmd), cmd.eew)
        elif cmd.op == OP_SLIDE_UP and self.release == "1.2" and early_slide_up(cmd):
            writes = [(c - 1, c) for c in range(1, GROUPS)] + [(GROUPS - 1, 0)]
        else:
            writes = [(c, c) for c in range(GROUPS)]
        rows = []
        for cycle, group in writes:
            rows += group_rows(start + FIRST_WRITE + cycle, group, cmd.vd, j)
        return rows

    def down_bus(self):
        count = len(self.starts)
        written = {}
        reports = {}
        buffer_peak = [0] * count
        pending_peak = [0] * count
        violations = [[] for _ in range(count)]

        for lane in range(LANES):
            arrivals = {}
            for row in self.rows:
                if row.lane == lane:
                    assert row.edge not in arrivals, "two rows reach one lane at one edge"
                    arrivals[row.edge] = row
            if not arrivals:
                continue

            # capture, check, then the SRAM edge or the buffer
            buffer = []
            order = []
            edge = min(arrivals)
            while edge <= max(arrivals) or buffer:
                read = self.reads.get((lane, edge))
                taken = read and bank(read.reg, read.local)
                banks = set()
                for row in list(buffer):
                    if row.bank != taken and row.bank not in banks:
                        buffer.remove(row)
                        written[row] = edge
                        order.append(row)
                    banks.add(row.bank)
                row = arrivals.get(edge)
                if row is not None:
                    # the two entries are the write data register too, so a row is taken
                    # only while one of two held rows leaves
                    if len(buffer) >= BUFFER_ROWS:
                        violations[row.owner].append("lane %d edge %d: row of group %d at a full buffer" % (lane, edge, row.group))
                    if row.bank != taken and row.bank not in banks:
                        written[row] = edge
                        order.append(row)
                    else:
                        buffer.append(row)
                for held in buffer:
                    buffer_peak[held.owner] = max(buffer_peak[held.owner], len(buffer))
                edge += 1

            # one report a cycle, in write order
            previous = None
            for row in order:
                report = written[row] if previous is None else max(written[row], previous + 1)
                reports[row] = report
                previous = report
            for edge in range(written[order[0]], reports[order[-1]] + 1):
                pending = [row for row in order if written[row] <= edge < reports[row]]
                for row in pending:
                    pending_peak[row.owner] = max(pending_peak[row.owner], len(pending))
                if len(pending) >= 2:
                    violations[pending[-1].owner].append("lane %d edge %d: two reports pending" % (lane, edge))

        # 16 reports from each lane for the oldest destination, a store's at its last read
        release = []
        writers = 0
        for j in range(count):
            if self.commands[j].op == OP_STORE:
                release.append(self.starts[j] + GROUPS - 1)
                continue
            writers += 1
            edges = []
            for lane in range(LANES):
                lane_reports = sorted(reports[row] for row in self.rows if row.lane == lane)
                if len(lane_reports) >= 16 * writers:
                    edges.append(lane_reports[16 * writers - 1])
            edge = max(edges) if len(edges) == LANES else None

            # 1.2 holds a compress's release to its slot's end, however early its last row
            if edge is not None and self.release == "1.2" and self.commands[j].op == OP_COMPRESS:
                edge = max(edge, self.starts[j] + FIRST_WRITE + GROUPS - 1)
            release.append(edge)
        return {"written": written, "reports": reports, "buffer": buffer_peak, "pending": pending_peak,
                "violations": violations, "release": release}

    def summary(self, result):
        out = []
        for j, start in enumerate(self.starts):
            rows = [row for row in self.rows if row.owner == j]
            waits = [result["written"][row] - row.edge for row in rows] or [0]
            release = result["release"][j]
            out.append({
                "start": start,
                "gap": start - self.starts[j - 1] if j else None,
                "mask": self.masks[j],
                "last_write": max([result["written"][row] for row in rows], default=None),
                "release": release,
                "operand": release + REPORT_TO_OPERAND,
                "measured": release + REPORT_TO_OPERAND - MEASURE_OFFSET,
                "wait": max(waits),
                "buffer": result["buffer"][j],
                "pending": result["pending"][j],
                "violations": result["violations"][j],
            })
        return out


def row_needs(cmd, registers, number):
    """Source rows (register, row) that destination row `number` takes bytes from or is
    decided by, and whether it takes no byte from a source row (a fill row)."""
    size = 1 << cmd.eew
    data, control = set(), set()
    if cmd.op in (OP_SLIDE_UP, OP_SLIDE_DOWN):
        shift = cmd.amount << cmd.eew
        for b in range(16 * number, 16 * number + 16):
            src = b - shift if cmd.op == OP_SLIDE_UP else b + shift
            if 0 <= src < 1024:
                data.add((cmd.vs1, src // 16))
    elif cmd.op == OP_GATHER:
        index = registers.get(cmd.vs2, [0] * 1024)
        group = number // 2
        control.add((cmd.vs2, number))
        for b in range(16 * number, 16 * number + 16, size):
            value = sum(index[b + i] << (8 * i) for i in range(size))
            if value < GROUP_BYTES // size:
                data.add((cmd.vs1, 2 * group + (value * size) // 16))
    elif cmd.op == OP_COMPRESS:
        mask = registers.get(cmd.vs2, [0] * 1024)
        selected = compress_selection(mask, cmd.eew)
        rows = mask_row_count(cmd.eew)
        fill = False
        for b in range(16 * number, 16 * number + 16, size):
            position = b // size
            if position < len(selected):
                element = selected[position]
                data.add((cmd.vs1, element * size // 16))
                control.update((cmd.vs2, r) for r in range(element // 128 + 1))
            else:
                fill = True
        if fill:
            # fill bytes follow the element count and take poison from any mask byte
            control.update((cmd.vs2, r) for r in range(rows))
    return data, control


def row_latencies(plan, owner):
    """Cycles from the read of the last source row each destination row of `owner` needs
    to its write, for rows that take a byte from a source row and for fill rows."""
    cmd = plan.commands[owner]
    last = {}
    for read in plan.reads.values():
        if read.owner == owner:
            last.setdefault((read.reg, 4 * read.local + read.lane, read.what), []).append(read.edge)
    out = {"data": {}, "fill": {}}
    for row in plan.rows:
        if row.owner != owner:
            continue
        number = 2 * row.group + row.lane % 2
        written = plan.result["written"][row]
        data, control = row_needs(cmd, plan.registers, number)
        edges = []
        for reg, source in sorted(data | control):
            what = [w for w in ("data", "index", "mask") if (reg, source, w) in last]
            candidates = [e for w in what for e in last[(reg, source, w)] if e <= written]
            assert candidates, "row %d of owner %d needs row %d of v%d, never read" % (number, owner, source, reg)
            edges.append(max(candidates))
        if data:
            out["data"][number] = written - max(edges)
        elif edges:
            out["fill"][number] = written - max(edges)
    return out


def schedule(commands, release="1.2", registers=None, accepted=None):
    return Schedule(release, registers).run(commands, accepted)
