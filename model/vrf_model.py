"""Reference model of the Bistort-VRF register file, its code and its commands."""

NUM_REGS = 64
ROWS = 64
LANES = 4
LOCAL_ROWS = 16
REG_BYTES = 1024
GROUP_BYTES = 32
GROUPS = 32

OP_READ, OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS, OP_LOAD, OP_STORE = range(7)
PERMUTE_OPS = (OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS)

# hop of each ring node: top, lane 0, lane 1, lane 2, lane 3
TOP_HOP = 0
LANE_HOP = (1, 2, 4, 3)

H = [c for c in range(128) if bin(c).count("1") == 3][:32]
CHECK_MASK = 0x7F

CLEAN, CORRECTED, UNCORRECTABLE = range(3)


def parity8(value):
    return bin(value & 0xFF).count("1") & 1


def encode(data):
    check = 0
    for j in range(32):
        if (data >> j) & 1:
            check ^= H[j]
    return check


def poison(data):
    return encode(data) ^ CHECK_MASK


def decode(data, check):
    """Return (delivered data, status, syndrome) of one stored word."""
    syndrome = check ^ encode(data)
    if syndrome == 0:
        return data, CLEAN, 0
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED, syndrome
    if syndrome in H:
        return data ^ (1 << H.index(syndrome)), CORRECTED, syndrome
    return data, UNCORRECTABLE, syndrome


def lane_of_row(row):
    return row % LANES


def local_row(row):
    return row // LANES


def bank(reg, local):
    return (reg + local) % 4


def sram_address(reg, local):
    return 4 * reg + local // 4


def group_of_row(row):
    return row // 2


def lane_of_group(group, upper):
    return (group % 2) * 2 + (1 if upper else 0)


# permute slot timing (interface, Permute timing)

SLOT_CYCLES = 32

# Behind a gather a compress reads mask row 0 in lane 0 at the gather's S + 32, the first
# edge that lane is free, and its slot starts once the row is in the capture register (F0 + 3).
COMPRESS_AFTER_GATHER = 35

# a compress's first mask read is at A + 4 and its slot starts 3 edges later
COMPRESS_IDLE_START = 7
IDLE_START = 3


def slide_skip(cmd):
    """Whole groups a slide moves by (32 or more reads no source)."""
    return (cmd.amount << cmd.eew) // GROUP_BYTES


def first_slot(cmd, accepted):
    """Slot start of a permute-class command accepted in cycle `accepted` on an idle block."""
    if cmd.op == OP_COMPRESS:
        return accepted + COMPRESS_IDLE_START
    return accepted + IDLE_START


def slot_gap(previous, cmd):
    """Cycles from the slot start of `previous` to that of `cmd` queued right behind it,
    or None where the interface gives the start by the load or store port instead."""
    if previous.op in (OP_LOAD, OP_STORE):
        return None
    if previous.op == OP_GATHER and cmd.op == OP_COMPRESS:
        return COMPRESS_AFTER_GATHER
    return SLOT_CYCLES


def slot_start(cmd, accepted, previous=None, previous_slot=None):
    """Slot start of `cmd` accepted in cycle `accepted`, on an idle block or behind `previous`
    whose slot started in `previous_slot`."""
    earliest = first_slot(cmd, accepted)
    if previous is None:
        return earliest
    gap = slot_gap(previous, cmd)
    if gap is None:
        return None
    return max(previous_slot + gap, earliest)


def compress_selection(mask, eew):
    """Elements of a compress with element width 1 << eew that the mask bytes select."""
    count = REG_BYTES >> eew
    return [element for element in range(count) if (mask[element // 8] >> (element % 8)) & 1]


class Command:
    FIELDS = (("op", 0, 4), ("vd", 4, 6), ("vs1", 10, 6), ("vs2", 16, 6), ("vs3", 22, 6),
              ("src_en", 28, 3), ("wb", 31, 1), ("eew", 32, 2), ("amount", 34, 10), ("tag", 44, 4))

    def __init__(self, op, vd=0, vs1=0, vs2=0, vs3=0, src_en=0, wb=0, eew=0, amount=0, tag=0):
        self.op, self.vd, self.vs1, self.vs2, self.vs3 = op, vd, vs1, vs2, vs3
        self.src_en, self.wb, self.eew, self.amount, self.tag = src_en, wb, eew, amount, tag

    def encode(self):
        word = 0
        for name, low, width in self.FIELDS:
            word |= (getattr(self, name) & ((1 << width) - 1)) << low
        return word

    @classmethod
    def decode(cls, word):
        values = {name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.FIELDS}
        return cls(**values)


class Byte:
    """A byte on the crossbar: its value and whether its parity is bad."""
    __slots__ = ("value", "bad")

    def __init__(self, value, bad=False):
        self.value = value & 0xFF
        self.bad = bad


class LaneCounters:
    def __init__(self):
        self.corrected = 0
        self.uncorrectable = 0
        self.wb_parity = 0
        self.down_mismatch = 0
        self.last_corrected = 0
        self.last_uncorrectable = 0


def last_record(reg, local, word, syndrome):
    return (1 << 31) | (reg << 13) | (local << 9) | (word << 7) | syndrome


class VrfModel:
    def __init__(self):
        self.data = [[[0] * 4 for _ in range(ROWS)] for _ in range(NUM_REGS)]
        self.check = [[[0] * 4 for _ in range(ROWS)] for _ in range(NUM_REGS)]
        self.lanes = [LaneCounters() for _ in range(LANES)]
        self.illegal = 0
        self.poisoned = 0
        self.inject = [(0, 0, 0, 0)] * LANES
        self.armed = [False] * LANES

    # storage

    def store_word(self, reg, row, word, data, check):
        self.data[reg][row][word] = data & 0xFFFFFFFF
        self.check[reg][row][word] = check & CHECK_MASK

    def write_row(self, reg, row, values, bad=None):
        """Write 16 byte values; a word with a bad byte is written poisoned."""
        bad = bad or [False] * 16
        for word in range(4):
            data = int.from_bytes(bytes(values[4 * word:4 * word + 4]), "little")
            if any(bad[4 * word:4 * word + 4]):
                self.store_word(reg, row, word, data, poison(data))
            else:
                self.store_word(reg, row, word, data, encode(data))

    def fill(self, reg, values):
        for row in range(ROWS):
            self.write_row(reg, row, values[16 * row:16 * row + 16])

    def read_row(self, reg, row, count=True):
        """Deliver a row as an operand or up-bus read does: (bytes, parity bits, statuses)."""
        lane = lane_of_row(row)
        values, parity, status = [], [], []
        for word in range(4):
            data, state, syndrome = decode(self.data[reg][row][word], self.check[reg][row][word])
            status.append(state)
            if count and state == CORRECTED:
                self.lanes[lane].corrected += 1
                self.lanes[lane].last_corrected = last_record(reg, local_row(row), word, syndrome)
            if count and state == UNCORRECTABLE:
                self.lanes[lane].uncorrectable += 1
                self.lanes[lane].last_uncorrectable = last_record(reg, local_row(row), word, syndrome)
            for byte in data.to_bytes(4, "little"):
                values.append(byte)
                parity.append(parity8(byte) ^ (state == UNCORRECTABLE))
        return values, parity, status

    def row_bytes(self, reg, row, count=True):
        values, parity, _ = self.read_row(reg, row, count)
        return [Byte(v, p != parity8(v)) for v, p in zip(values, parity)]

    def reg_bytes(self, reg, rows=range(ROWS), count=True):
        out = [Byte(0) for _ in range(REG_BYTES)]
        for row in rows:
            out[16 * row:16 * row + 16] = self.row_bytes(reg, row, count)
        return out

    def value(self, reg):
        """Register contents as stored, ignoring the code."""
        return bytes(b for row in range(ROWS) for w in range(4)
                     for b in self.data[reg][row][w].to_bytes(4, "little"))

    def write_reg_bytes(self, reg, out):
        """Down-bus write of a whole register. A word with a bad byte is poisoned and counted."""
        for row in range(ROWS):
            chunk = out[16 * row:16 * row + 16]
            bad = [b.bad for b in chunk]
            for word in range(4):
                if any(bad[4 * word:4 * word + 4]):
                    self.poisoned += 1
            self.write_row(reg, row, [b.value for b in chunk], bad)

    # writeback port

    def writeback(self, lane, reg, local, values, parity):
        row = 4 * local + lane
        inject_data, inject_check, inject_word, mode = self.inject[lane]
        for word in range(4):
            chunk = values[4 * word:4 * word + 4]
            data = int.from_bytes(bytes(chunk), "little")
            bad = any(parity[4 * word + i] != parity8(chunk[i]) for i in range(4))
            check = poison(data) if bad else encode(data)
            if bad:
                self.lanes[lane].wb_parity += 1
            if (mode == 2 or (mode == 1 and self.armed[lane])) and word == inject_word:
                data ^= inject_data
                check ^= inject_check
            self.store_word(reg, row, word, data, check)
        self.armed[lane] = False

    # commands

    def illegal_command(self, cmd):
        if cmd.op > OP_STORE:
            return True
        if cmd.op == OP_GATHER or cmd.op == OP_COMPRESS:
            return cmd.vd in (cmd.vs1, cmd.vs2)
        if cmd.op in (OP_SLIDE_UP, OP_SLIDE_DOWN):
            return cmd.vd == cmd.vs1
        return False

    def execute(self, cmd, load_groups=None):
        """Run one command; return operand beats of a read or the groups of a store."""
        if self.illegal_command(cmd):
            self.illegal += 1
            return None
        if cmd.op == OP_READ:
            return self.read(cmd)
        if cmd.op == OP_SLIDE_UP or cmd.op == OP_SLIDE_DOWN:
            self.write_reg_bytes(cmd.vd, self.slide(cmd))
        elif cmd.op == OP_GATHER:
            self.write_reg_bytes(cmd.vd, self.gather(cmd))
        elif cmd.op == OP_COMPRESS:
            self.write_reg_bytes(cmd.vd, self.compress(cmd))
        elif cmd.op == OP_LOAD:
            self.load(cmd, load_groups)
        elif cmd.op == OP_STORE:
            return self.store(cmd)
        return None

    def read(self, cmd):
        """Beats per lane: beats[lane][local] = [(bytes, parity) or None for each port]."""
        sources = (cmd.vs1, cmd.vs2, cmd.vs3)
        beats = [[[None] * 3 for _ in range(LOCAL_ROWS)] for _ in range(LANES)]
        for lane in range(LANES):
            for local in range(LOCAL_ROWS):
                for port in range(3):
                    if (cmd.src_en >> port) & 1:
                        values, parity, _ = self.read_row(sources[port], 4 * local + lane)
                        beats[lane][local][port] = (values, parity)
        return beats

    def slide(self, cmd):
        shift = cmd.amount << cmd.eew
        skip = shift // GROUP_BYTES
        if cmd.op == OP_SLIDE_UP:
            rows = range(0, max(0, 2 * (GROUPS - skip)))
        else:
            rows = range(min(ROWS, 2 * skip), ROWS)
        source = self.reg_bytes(cmd.vs1, rows)
        out = []
        for b in range(REG_BYTES):
            src = b - shift if cmd.op == OP_SLIDE_UP else b + shift
            out.append(source[src] if 0 <= src < REG_BYTES else Byte(0))
        return out

    def gather(self, cmd):
        size = 1 << cmd.eew
        count = GROUP_BYTES // size
        index = self.reg_bytes(cmd.vs2)
        source = self.reg_bytes(cmd.vs1)
        out = []
        for group in range(GROUPS):
            base = group * GROUP_BYTES
            for element in range(count):
                index_bytes = index[base + element * size:base + (element + 1) * size]
                selected = sum(b.value << (8 * i) for i, b in enumerate(index_bytes))
                poisoned = any(b.bad for b in index_bytes)
                for i in range(size):
                    if selected < count:
                        byte = source[base + selected * size + i]
                        byte = Byte(byte.value, byte.bad or poisoned)
                    else:
                        byte = Byte(0, poisoned)
                    out.append(byte)
        return out

    def mask_rows(self, eew):
        return max(1, 8 >> eew)

    def compress(self, cmd):
        size = 1 << cmd.eew
        count = REG_BYTES // size
        mask = self.reg_bytes(cmd.vs2, range(self.mask_rows(cmd.eew)))
        source = self.reg_bytes(cmd.vs1)
        out = []
        poison_from = REG_BYTES
        selected = set(compress_selection([b.value for b in mask], cmd.eew))
        for element in range(count):
            mask_byte = mask[element // 8]
            if mask_byte.bad and element % 8 == 0:
                poison_from = min(poison_from, len(out))
            if element in selected:
                out.extend(source[element * size:(element + 1) * size])
        out.extend(Byte(0) for _ in range(REG_BYTES - len(out)))
        return [Byte(b.value, b.bad or i >= poison_from) for i, b in enumerate(out)]

    def load(self, cmd, groups):
        """groups: 32 pairs of (32 byte values, 32 parity bits)."""
        out = []
        for values, parity in groups:
            out.extend(Byte(v, p != parity8(v)) for v, p in zip(values, parity))
        self.write_reg_bytes(cmd.vd, out)

    def store(self, cmd):
        groups = []
        for group in range(GROUPS):
            values, parity = [], []
            for row in (2 * group, 2 * group + 1):
                v, p, _ = self.read_row(cmd.vs1, row)
                values += v
                parity += p
            groups.append((values, parity))
        return groups

    # ring

    def ring_read(self, hop, address):
        if hop == TOP_HOP:
            if address == 0:
                return 2
            if address == 1:
                value, self.illegal = min(self.illegal, 0xFFFF), 0
                return value
            if address == 2:
                value, self.poisoned = min(self.poisoned, 0xFFFF), 0
                return value
            return 0
        lane = LANE_HOP.index(hop)
        counters = self.lanes[lane]
        names = {1: "corrected", 2: "uncorrectable", 3: "wb_parity", 4: "down_mismatch"}
        if address == 0:
            return 1
        if address in names:
            value = min(getattr(counters, names[address]), 0xFFFF)
            setattr(counters, names[address], 0)
            return value
        if address == 5:
            return counters.last_corrected
        if address == 6:
            return counters.last_uncorrectable
        if address == 7:
            return self.inject[lane][0]
        if address == 8:
            data, check, word, mode = self.inject[lane]
            return check | (word << 8) | (mode << 10)
        return 0

    def ring_write(self, hop, address, value):
        if hop == TOP_HOP or hop not in LANE_HOP:
            return
        lane = LANE_HOP.index(hop)
        data, check, word, mode = self.inject[lane]
        if address == 7:
            self.inject[lane] = (value, check, word, mode)
            self.armed[lane] = True
        elif address == 8:
            self.inject[lane] = (data, value & CHECK_MASK, (value >> 8) & 3, (value >> 10) & 3)
            self.armed[lane] = True
