import random

import pytest

from vrf_model import (Command, VrfModel, H, encode, decode, poison, bank, sram_address,
                       lane_of_row, local_row, parity8, CLEAN, CORRECTED, UNCORRECTABLE,
                       OP_READ, OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS, OP_LOAD,
                       OP_STORE, LANE_HOP, REG_BYTES, slot_gap, slot_start, first_slot)
import make_cases
from slot_schedule import (Read, Row, Schedule, compress_row_writes, compress_writes, row_latencies,
                           schedule)


def random_register(rng):
    return [rng.randrange(256) for _ in range(REG_BYTES)]


def values(model, reg):
    return list(model.value(reg))


def test_columns():
    assert len(H) == 32
    assert len(set(H)) == 32
    assert all(bin(c).count("1") == 3 for c in H)
    assert H[:4] == [0x07, 0x0B, 0x0D, 0x0E]
    assert H[-2:] == [0x61, 0x62]


@pytest.mark.parametrize("bit", range(39))
def test_single_error_corrected(bit):
    data = 0xA5C3_0F96
    check = encode(data)
    if bit < 32:
        out, state, syndrome = decode(data ^ (1 << bit), check)
        assert syndrome == H[bit]
    else:
        out, state, syndrome = decode(data, check ^ (1 << (bit - 32)))
        assert syndrome == 1 << (bit - 32)
    assert (out, state) == (data, CORRECTED)


@pytest.mark.parametrize("bit", range(39))
def test_poison_stays_uncorrectable(bit):
    data = 0x1234_5678
    check = poison(data)
    assert decode(data, check)[1:] == (UNCORRECTABLE, 0x7F)
    if bit < 32:
        flipped = decode(data ^ (1 << bit), check)
    else:
        flipped = decode(data, check ^ (1 << (bit - 32)))
    assert flipped[1] == UNCORRECTABLE


def test_double_errors_detected():
    rng = random.Random(1)
    for _ in range(500):
        data = rng.getrandbits(32)
        a, b = rng.sample(range(39), 2)
        word = data | (encode(data) << 32)
        word ^= (1 << a) | (1 << b)
        assert decode(word & 0xFFFFFFFF, word >> 32)[1] == UNCORRECTABLE


def test_layout():
    assert lane_of_row(6) == 2 and local_row(6) == 1
    assert bank(5, 3) == 0
    assert sram_address(5, 7) == 21
    assert [bank(0, i) for i in range(4)] == [0, 1, 2, 3]
    assert {bank(1, 0), bank(2, 0), bank(3, 0), bank(0, 0)} == {0, 1, 2, 3}


def test_command_fields():
    cmd = Command(OP_GATHER, vd=33, vs1=2, vs2=63, vs3=7, src_en=5, wb=1, eew=3, amount=1023, tag=9)
    word = cmd.encode()
    assert word & 0xF == 3
    assert (word >> 4) & 0x3F == 33
    assert (word >> 34) & 0x3FF == 1023
    assert (word >> 44) & 0xF == 9
    assert Command.decode(word).__dict__ == cmd.__dict__


def test_read_beats():
    rng = random.Random(2)
    model = VrfModel()
    regs = {r: random_register(rng) for r in (1, 2, 3)}
    for reg, data in regs.items():
        model.fill(reg, data)
    beats = model.execute(Command(OP_READ, vs1=1, vs2=2, vs3=3, src_en=0b101))
    for lane in range(4):
        for local in range(16):
            row = 4 * local + lane
            assert beats[lane][local][1] is None
            assert beats[lane][local][0][0] == regs[1][16 * row:16 * row + 16]
            assert beats[lane][local][2][0] == regs[3][16 * row:16 * row + 16]
            assert beats[lane][local][0][1] == [parity8(v) for v in regs[1][16 * row:16 * row + 16]]


@pytest.mark.parametrize("op", [OP_SLIDE_UP, OP_SLIDE_DOWN])
@pytest.mark.parametrize("eew,amount", [(0, 0), (0, 1), (0, 33), (1, 17), (2, 300), (3, 127), (3, 1023)])
def test_slide(op, eew, amount):
    rng = random.Random(amount)
    model = VrfModel()
    source = random_register(rng)
    model.fill(4, source)
    model.execute(Command(op, vd=9, vs1=4, eew=eew, amount=amount))
    shift = amount << eew
    for b, value in enumerate(values(model, 9)):
        src = b - shift if op == OP_SLIDE_UP else b + shift
        assert value == (source[src] if 0 <= src < 1024 else 0)


@pytest.mark.parametrize("eew", range(4))
def test_gather(eew):
    rng = random.Random(eew)
    model = VrfModel()
    source = random_register(rng)
    index = make_cases.index_register(rng, eew)
    model.fill(1, source)
    model.fill(2, index)
    model.execute(Command(OP_GATHER, vd=3, vs1=1, vs2=2, eew=eew))
    size = 1 << eew
    out = values(model, 3)
    for e in range(1024 // size):
        group = e * size // 32
        selected = int.from_bytes(bytes(index[e * size:(e + 1) * size]), "little")
        for i in range(size):
            if selected < 32 // size:
                expected = source[group * 32 + selected * size + i]
            else:
                expected = 0
            assert out[e * size + i] == expected


@pytest.mark.parametrize("eew", range(4))
def test_compress(eew):
    rng = random.Random(10 + eew)
    model = VrfModel()
    source = random_register(rng)
    mask = random_register(rng)
    model.fill(1, source)
    model.fill(2, mask)
    model.execute(Command(OP_COMPRESS, vd=3, vs1=1, vs2=2, eew=eew))
    size = 1 << eew
    packed = []
    for e in range(1024 // size):
        if (mask[e // 8] >> (e % 8)) & 1:
            packed += source[e * size:(e + 1) * size]
    assert values(model, 3) == packed + [0] * (1024 - len(packed))


def test_illegal_not_executed():
    model = VrfModel()
    model.fill(5, [7] * 1024)
    model.execute(Command(OP_SLIDE_UP, vd=5, vs1=5, amount=1))
    model.execute(Command(OP_GATHER, vd=6, vs1=1, vs2=6))
    model.execute(Command(9, vd=7))
    assert model.illegal == 3
    assert values(model, 5) == [7] * 1024
    assert model.ring_read(0, 1) == 3
    assert model.ring_read(0, 1) == 0


def test_load_parity_error_poisons_word():
    model = VrfModel()
    groups = []
    for g in range(32):
        data = [(g * 32 + i) & 0xFF for i in range(32)]
        parity = [parity8(v) for v in data]
        if g == 3:
            parity[5] ^= 1
        groups.append((data, parity))
    model.execute(Command(OP_LOAD, vd=12), groups)
    assert model.poisoned == 1
    row, word = 6, 1
    assert decode(model.data[12][row][word], model.check[12][row][word])[1] == UNCORRECTABLE
    stored = model.execute(Command(OP_STORE, vs1=12))
    values_out, parity_out = stored[3]
    assert values_out == groups[3][0]
    flipped = [i for i in range(32) if parity_out[i] != parity8(values_out[i])]
    assert flipped == [4, 5, 6, 7]
    assert model.lanes[lane_of_row(row)].uncorrectable == 1


def test_poison_through_slide():
    model = VrfModel()
    model.fill(1, list(range(256)) * 4)
    model.data[1][0][0] ^= 0x3
    model.execute(Command(OP_SLIDE_UP, vd=2, vs1=1, eew=0, amount=2))
    states = [decode(model.data[2][0][w], model.check[2][0][w])[1] for w in range(4)]
    assert states == [UNCORRECTABLE, UNCORRECTABLE, CLEAN, CLEAN]
    assert model.poisoned == 2
    assert model.lanes[0].uncorrectable == 1


def test_poisoned_index_element():
    model = VrfModel()
    model.fill(1, list(range(256)) * 4)
    model.fill(2, [1] * 1024)
    model.data[2][2][1] ^= 0x101
    model.execute(Command(OP_GATHER, vd=3, vs1=1, vs2=2, eew=1))
    bad = [(r, w) for r in range(64) for w in range(4)
           if decode(model.data[3][r][w], model.check[3][r][w])[1] == UNCORRECTABLE]
    assert bad == [(2, 1)]


def test_poisoned_mask_byte():
    model = VrfModel()
    model.fill(1, list(range(256)) * 4)
    model.fill(2, [0x55] * 1024)
    model.data[2][1][0] ^= 0x11
    model.execute(Command(OP_COMPRESS, vd=3, vs1=1, vs2=2, eew=0))
    first = 16 * 4
    states = [decode(model.data[3][b // 16][(b % 16) // 4], model.check[3][b // 16][(b % 16) // 4])[1]
              for b in range(0, 1024, 4)]
    assert all(s == CLEAN for s in states[:first // 4])
    assert all(s == UNCORRECTABLE for s in states[first // 4:])


def test_injection_and_counters():
    model = VrfModel()
    lane = 2
    model.ring_write(LANE_HOP[lane], 7, 1 << 9)
    model.ring_write(LANE_HOP[lane], 8, (1 << 10) | (3 << 8))
    data = list(range(16))
    model.writeback(lane, 10, 0, data, [parity8(v) for v in data])
    model.writeback(lane, 10, 1, data, [parity8(v) for v in data])
    assert model.ring_read(LANE_HOP[lane], 8) == (1 << 10) | (3 << 8)
    model.execute(Command(OP_READ, vs1=10, src_en=1))
    assert model.ring_read(LANE_HOP[lane], 1) == 1
    assert model.ring_read(LANE_HOP[lane], 5) == (1 << 31) | (10 << 13) | (0 << 9) | (3 << 7) | H[9]
    assert model.ring_read(LANE_HOP[lane], 1) == 0


def test_writeback_parity_error():
    model = VrfModel()
    data = list(range(16))
    parity = [parity8(v) for v in data]
    parity[15] ^= 1
    model.writeback(1, 4, 2, data, parity)
    assert model.lanes[1].wb_parity == 1
    assert decode(model.data[4][9][3], model.check[4][9][3])[1] == UNCORRECTABLE


def test_cases_are_current():
    cases = make_cases.CASES
    model = VrfModel()
    for reg, data in make_cases.permute_registers().items():
        model.fill(reg, data)
    assert (cases / "permute_in.hex").read_text().splitlines()[1:] == make_cases.register_lines(model)
    for cmd in make_cases.permute_commands():
        model.execute(cmd)
    assert (cases / "permute_out.hex").read_text().splitlines()[1:] == make_cases.register_lines(model)
    assert (cases / "permute_pairs.hex").read_text().splitlines()[1:] == make_cases.pair_lines()
    assert (cases / "permute_triples.hex").read_text().splitlines()[1:] == make_cases.triple_lines()


KINDS = (OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS)


@pytest.mark.parametrize("eew", range(4))
@pytest.mark.parametrize("first", KINDS)
@pytest.mark.parametrize("second", KINDS)
def test_slot_gap(first, second, eew):
    previous = Command(first, vd=40, vs1=1, vs2=3, eew=eew, amount=1)
    cmd = Command(second, vd=41, vs1=2, vs2=9, eew=eew, amount=1)
    gap = slot_gap(previous, cmd)
    if first == OP_GATHER and second == OP_COMPRESS:
        # mask row 0 waits for lane 0, which the gather holds to its S + 31
        assert gap == 35
    else:
        assert gap == 32


@pytest.mark.parametrize("eew", range(4))
def test_slide_down_after_gather(eew):
    gather = Command(OP_GATHER, vd=40, vs1=1, vs2=3, eew=eew)
    for groups in (0, 1, 2, 3, 31, 32):
        amount = (32 * groups >> eew) + (1 if groups < 32 else 0)
        assert slot_gap(gather, Command(OP_SLIDE_DOWN, vd=41, vs1=2, eew=eew, amount=amount)) == 32


@pytest.mark.parametrize("first", range(4))
@pytest.mark.parametrize("second", range(4))
def test_compress_after_compress(first, second):
    # two mask buffers: the next mask is fetched while the running compress reads its own
    previous = Command(OP_COMPRESS, vd=40, vs1=1, vs2=9, eew=first)
    cmd = Command(OP_COMPRESS, vd=41, vs1=2, vs2=11, eew=second)
    assert slot_gap(previous, cmd) == 32
    assert slot_start(cmd, 101, previous, first_slot(previous, 100)) == first_slot(previous, 100) + 32


def test_slot_start_idle_and_ports():
    assert first_slot(Command(OP_SLIDE_UP, vd=1, vs1=2), 50) == 53
    assert first_slot(Command(OP_COMPRESS, vd=1, vs1=2, vs2=3, eew=0), 50) == 57
    assert first_slot(Command(OP_COMPRESS, vd=1, vs1=2, vs2=3, eew=2), 50) == 57
    late = Command(OP_COMPRESS, vd=1, vs1=2, vs2=3, eew=0)
    assert slot_start(late, 200, Command(OP_SLIDE_UP, vd=4, vs1=5), 100) == 207
    assert slot_gap(Command(OP_LOAD, vd=4), late) is None
    assert slot_start(late, 101, Command(OP_STORE, vs1=4), 100) is None


# schedule model

# gap column of tests/cases/permute_pairs.hex of release 1.0, as the bench measured it
RELEASE_10_PAIR_GAPS = bytes.fromhex(
    "20202020202020202020202720202020212020202020202020202020262020202021202020202020"
    "20202020202520202020212020202020202020202020252020202021202020202020202020202020")


def registers():
    return make_cases.permute_registers()


def test_release_10_pairs_reproduced():
    pairs = make_cases.permute_pairs()
    assert len(pairs) == len(RELEASE_10_PAIR_GAPS) == 80
    for (first, second), gap in zip(pairs, RELEASE_10_PAIR_GAPS):
        result = schedule([first, second], "1.0", registers())
        assert result[1]["gap"] == gap
        assert result[1]["measured"] - result[0]["start"] == gap


@pytest.mark.parametrize("release,eew,start", [("1.0", 0, 10), ("1.0", 1, 9), ("1.0", 3, 9),
                                               ("1.1", 0, 8), ("1.1", 1, 8), ("1.1", 3, 8),
                                               ("1.2", 0, 7), ("1.2", 1, 7), ("1.2", 3, 7)])
def test_idle_compress_start(release, eew, start):
    result = schedule([Command(OP_COMPRESS, vd=40, vs1=1, vs2=9, eew=eew)], release, registers())
    assert result[0]["start"] == start
    assert result[0]["mask"] == (4, 5 if eew == 0 else 4)


def test_idle_slide_reads_and_release():
    plan = Schedule("1.1", registers())
    result = plan.run([Command(OP_SLIDE_UP, vd=40, vs1=1, amount=1)])
    assert result[0]["start"] == 3
    assert result[0]["last_write"] == 43
    assert result[0]["measured"] == 3
    first = sorted((read.lane, read.local) for read in plan.reads.values() if read.edge == 3)
    assert first == [(0, 0), (1, 0)]


def test_gather_trailing_read():
    plan = Schedule("1.1", registers())
    plan.run([Command(OP_GATHER, vd=40, vs1=1, vs2=3)])
    last = [read for read in plan.reads.values() if read.edge == 3 + 32]
    assert sorted(read.lane for read in last) == [2, 3]
    assert all(read.what == "data" and read.reg == 1 and read.local == 15 for read in last)


@pytest.mark.parametrize("release,gap,lanes", [("1.0", 33, ({2, 3}, {0, 1})), ("1.1", 32, ({0, 1}, {0, 1, 2, 3}))])
def test_slide_down_odd_after_gather(release, gap, lanes):
    # 1.1 reads group k + 1 on pair 0 first, then group k beside group k + 1 again
    plan = Schedule(release, registers())
    slide = Command(OP_SLIDE_DOWN, vd=41, vs1=2, amount=33)
    result = plan.run([Command(OP_GATHER, vd=40, vs1=1, vs2=3), slide])
    assert result[1]["gap"] == gap
    start = result[1]["start"]
    for edge, expected in zip((start, start + 1), lanes):
        assert {read.lane for read in plan.reads.values() if read.owner == 1 and read.edge == edge} == expected


def last_reads(plan, owner, reg):
    last = {}
    for read in plan.reads.values():
        if read.owner == owner and read.reg == reg and read.what == "data":
            row = 4 * read.local + read.lane
            last[row] = max(last.get(row, read.edge), read.edge)
    return last


def slide_sources(op, shift, row):
    first = 16 * row - shift if op == OP_SLIDE_UP else 16 * row + shift
    needed = [b for b in range(first, first + 16) if 0 <= b < REG_BYTES]
    return sorted({b // 16 for b in needed})


@pytest.mark.parametrize("op", [OP_SLIDE_UP, OP_SLIDE_DOWN])
@pytest.mark.parametrize("vd", [40, 41, 42, 43])
@pytest.mark.parametrize("release", ["1.1", "1.2"])
def test_slide_row_bound(op, vd, release):
    # every destination row on an idle block, against the read of its last source row
    over = set()
    for groups in range(32):
        for offset in (0, 15, 16, 17, 31):
            cmd = Command(op, vd=vd, vs1=1, eew=0, amount=32 * groups + offset)
            plan = Schedule(release, registers())
            plan.run([cmd])
            last = last_reads(plan, 0, 1)
            for row in plan.rows:
                number = 2 * row.group + (row.lane % 2)
                sources = slide_sources(op, 32 * groups + offset, number)
                if not sources:
                    continue
                cycles = plan.result["written"][row] - max(last[r] for r in sources)
                assert cycles <= 11
                if cycles > 10:
                    over.add((number % 2, offset >= 16, groups % 2))

    # in 1.1 a slide up's lower row at a byte offset of 16 or more needs only the older
    # group, read a cycle earlier, and with an odd k a bank wait takes it to 11; 1.2 forms
    # an odd k's groups a cycle early
    assert over <= ({(0, True, 1)} if op == OP_SLIDE_UP and release == "1.1" else set())
    for cmd in [Command(op, vd=vd, vs1=1, eew=0, amount=32 * groups + offset)
                for groups in range(32) for offset in (0, 15, 16, 17, 31)]:
        plan = Schedule(release, registers())
        plan.run([cmd])
        assert max(row_latencies(plan, 0)["data"].values(), default=0) <= (11 if release == "1.1" else 10)


def test_mask_rows_after_gather():
    plan = Schedule("1.1", registers())
    result = plan.run([Command(OP_GATHER, vd=40, vs1=1, vs2=3), Command(OP_COMPRESS, vd=41, vs1=2, vs2=11)])
    masks = sorted((read.edge, read.lane, read.local) for read in plan.reads.values() if read.what == "mask")
    assert masks == [(35, 0, 0), (35, 1, 0), (36, 0, 1), (36, 1, 1), (36, 2, 0), (36, 3, 0), (37, 2, 1), (37, 3, 1)]
    assert result[1]["start"] == 3 + 36


def test_compress_writes():
    all_selected = [0xFF] * 128
    assert compress_writes(all_selected, 0) == [(g, g) for g in range(32)]
    assert compress_writes([0] * 128, 0) == [(g, g) for g in range(32)]

    # 16 bytes of group 0 and all of group 1: group 1 completes packed groups 0 and 1
    mask = [0xFF, 0xFF, 0, 0] + [0xFF] * 4 + [0] * 120
    writes = compress_writes(mask, 0)
    assert writes[:3] == [(0, 2), (1, 0), (1, 1)]
    assert len(writes) == 32 and sorted(group for _, group in writes) == list(range(32))
    assert 31 not in [cycle for cycle, _ in writes]


def test_down_bus_buffer_and_reports():
    # a row of the first command meets the second's reads on its bank
    plan = Schedule("1.1", registers())
    result = plan.run([Command(OP_GATHER, vd=40, vs1=1, vs2=3), Command(OP_COMPRESS, vd=41, vs1=2, vs2=11)])
    assert all(not r["violations"] for r in result)
    assert max(r["wait"] for r in result) <= 4
    assert max(r["buffer"] for r in result) <= 2
    assert max(r["pending"] for r in result) <= 1


def test_full_buffer_is_reported():
    plan = Schedule("1.1", registers())
    plan.commands = [Command(OP_SLIDE_UP, vd=40, vs1=1, amount=1)]
    plan.starts = [0]
    plan.rows = [Row(0, 0, edge, 0, edge) for edge in (10, 11, 12)]
    plan.reads = {(0, edge): Read(edge, 0, 0, 0, 0, "data") for edge in range(10, 14)}
    result = plan.down_bus()
    assert result["violations"][0] and "full buffer" in result["violations"][0][0]


def sequences():
    pairs = [list(pair) for pair in make_cases.permute_pairs()]
    return pairs + [list(triple) for triple in make_cases.permute_triples()]


def rule_gaps(commands):
    return [slot_gap(a, b) for a, b in zip(commands, commands[1:])]


def test_slot_functions_match_schedule():
    for commands in sequences():
        result = schedule(commands, "1.2", registers())
        assert [r["gap"] for r in result[1:]] == rule_gaps(commands)
        starts = [first_slot(commands[0], 0)]
        for j in range(1, len(commands)):
            starts.append(slot_start(commands[j], j, commands[j - 1], starts[-1]))
        assert [r["start"] for r in result] == starts


def test_bench_measures_slot_gaps():
    # the bench takes each slot from its dependent read, so no row of these may wait at the end
    for commands in sequences():
        result = schedule(commands, "1.2", registers())
        assert all(r["measured"] == r["start"] for r in result)
        assert all(not r["violations"] for r in result)


def test_mask_waits_for_an_open_entry():
    # the third command opens only at the first one's release, so a compress behind
    # compress and gather cannot fetch its mask in the first compress's slot
    commands = [Command(OP_COMPRESS, vd=40, vs1=1, vs2=9), Command(OP_GATHER, vd=41, vs1=2, vs2=3),
                Command(OP_COMPRESS, vd=42, vs1=3, vs2=13)]
    result = schedule(commands, "1.2", registers())
    assert result[2]["mask"][0] == result[1]["start"] + 32
    assert result[2]["gap"] == 35


def check_lines(lines, expected):
    for number, (line, want) in enumerate(zip(lines, expected)):
        assert line == want, "line %d: %s, model %s" % (number + 1, line, want)
    assert len(lines) == len(expected)


def test_wrong_gap_row_is_caught():
    lines = make_cases.triple_lines()
    check_lines(lines, lines)
    wrong = list(lines)
    wrong[3] = "21" + wrong[3][2:]
    with pytest.raises(AssertionError, match="line 4"):
        check_lines(wrong, lines)


def test_triples_file():
    lines = (make_cases.CASES / "permute_triples.hex").read_text().splitlines()[1:]
    assert len(lines) <= 48
    check_lines(lines, make_cases.triple_lines())
    for line, commands in zip(lines, make_cases.permute_triples()):
        assert len(line) == 52
        assert [int(line[:2], 16), int(line[2:4], 16)] == rule_gaps(commands)[::-1]


def test_injection_modes():
    model = VrfModel()
    lane = 1
    data = list(range(16))
    parity = [parity8(v) for v in data]

    def corrected_words(reg, local):
        row = 4 * local + lane
        return sum(decode(model.data[reg][row][w], model.check[reg][row][w])[1] == CORRECTED for w in range(4))

    model.ring_write(LANE_HOP[lane], 7, 1)
    model.ring_write(LANE_HOP[lane], 8, 3 << 10)
    model.writeback(lane, 5, 0, data, parity)
    assert corrected_words(5, 0) == 0

    model.ring_write(LANE_HOP[lane], 8, (1 << 10) | (2 << 8))
    model.writeback(lane, 5, 1, data, parity)
    model.writeback(lane, 5, 2, data, parity)
    model.ring_write(LANE_HOP[lane], 7, 1 << 7)
    model.writeback(lane, 5, 3, data, parity)
    model.writeback(lane, 5, 4, data, parity)
    assert [corrected_words(5, local) for local in range(1, 5)] == [1, 0, 1, 0]
    assert model.ring_read(LANE_HOP[lane], 8) == (1 << 10) | (2 << 8)


def compress_masks(eew):
    count = 1024 >> eew
    masks = {"all": [0xFF] * 128, "none": [0] * 128, "half": [0x55] * 128}
    for name, elements in (("last", [count - 1]), ("first", [0]), ("one a group", range(0, count, 32 >> eew))):
        mask = [0] * 128
        for element in elements:
            mask[element // 8] |= 1 << (element % 8)
        masks[name] = mask
    return masks


@pytest.mark.parametrize("eew", range(4))
@pytest.mark.parametrize("vd", [40, 41, 42, 43])
def test_compress_row_bound(eew, vd):
    # 1.1 writes a group when it completes, so its lower row can wait for the upper one
    worst = {}
    for release in ("1.1", "1.2"):
        for name, mask in compress_masks(eew).items():
            values = registers()
            values[9] = mask + [0] * 896
            plan = Schedule(release, values)
            result = plan.run([Command(OP_COMPRESS, vd=vd, vs1=1, vs2=9, eew=eew)])
            latency = max(row_latencies(plan, 0)["data"].values(), default=0)
            worst[release] = max(worst.get(release, 0), latency)
            last = 31 if release == "1.1" else max(cycle for cycle, _ in compress_row_writes(mask, eew))
            assert 0 <= result[0]["last_write"] - (result[0]["start"] + 9 + last) <= 1
            assert not result[0]["violations"]
            assert result[0]["measured"] == result[0]["start"]
    assert worst["1.2"] <= 10 < worst["1.1"]


def test_compress_row_writes():
    # 16 bytes of group 0 and all of group 1: row 0 at group 0, rows 1 and 2 at group 1,
    # fill rows from row 3 on in the free cycles of each lane
    mask = [0xFF, 0xFF, 0, 0] + [0xFF] * 4 + [0] * 120
    writes = compress_row_writes(mask, 0)
    assert writes[:4] == [(0, 0), (0, 3), (0, 5), (0, 6)]
    assert (1, 1) in writes and (1, 2) in writes
    assert sorted(row for _, row in writes) == list(range(64))
    lanes = {}
    for cycle, row in writes:
        assert (cycle, row % 4) not in lanes
        lanes[(cycle, row % 4)] = row

    # no element selected: every lane writes its 16 fill rows in the first 16 cycles
    assert max(cycle for cycle, _ in compress_row_writes([0] * 128, 0)) == 15


@pytest.mark.parametrize("gather_eew", range(4))
def test_compress_rows_behind_a_gather(gather_eew):
    # slot review 1.2, finding 2: a held fill row between two packed rows overflowed a
    # lane's buffer when the gather read their bank twice
    mask = [0] * 128
    for element in list(range(0, 224)) + list(range(928, 944)) + list(range(960, 1016)):
        mask[element // 8] |= 1 << (element % 8)
    values = registers()
    values[9] = mask + [0] * 896
    for vd in (40, 41, 42, 43):
        for index in (12, 13, 14, 15):
            for data in (5, 6, 7, 8):
                commands = [Command(OP_COMPRESS, vd=vd, vs1=1, vs2=9, eew=0),
                            Command(OP_GATHER, vd=45, vs1=data, vs2=index, eew=gather_eew)]
                result = schedule(commands, "1.2", values)
                assert not any(r["violations"] for r in result)
