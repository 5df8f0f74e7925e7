import random

import pytest

from vrf_model import (Command, VrfModel, H, encode, decode, poison, bank, sram_address,
                       lane_of_row, local_row, parity8, CLEAN, CORRECTED, UNCORRECTABLE,
                       OP_READ, OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS, OP_LOAD,
                       OP_STORE, LANE_HOP, REG_BYTES, slot_gap, slot_start, first_slot)
import make_cases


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


KINDS = (OP_SLIDE_UP, OP_SLIDE_DOWN, OP_GATHER, OP_COMPRESS)


@pytest.mark.parametrize("eew", range(4))
@pytest.mark.parametrize("first", KINDS)
@pytest.mark.parametrize("second", KINDS)
def test_slot_gap(first, second, eew):
    previous = Command(first, vd=40, vs1=1, vs2=3, eew=eew, amount=1)
    cmd = Command(second, vd=41, vs1=2, vs2=9, eew=eew, amount=1)
    gap = slot_gap(previous, cmd)
    if first == OP_GATHER and second == OP_COMPRESS:
        # the gather holds every lane's up bus for 33 cycles, so the mask follows it
        assert gap == (39, 38, 37, 37)[eew]
    else:
        assert gap == 32


@pytest.mark.parametrize("eew", range(4))
def test_slide_down_after_gather(eew):
    gather = Command(OP_GATHER, vd=40, vs1=1, vs2=3, eew=eew)
    for groups, gap in ((0, 32), (1, 33), (2, 32), (3, 33), (32, 32)):
        amount = (32 * groups >> eew) + (1 if groups < 32 else 0)
        assert slot_gap(gather, Command(OP_SLIDE_DOWN, vd=41, vs1=2, eew=eew, amount=amount)) == gap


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
    assert first_slot(Command(OP_COMPRESS, vd=1, vs1=2, vs2=3, eew=0), 50) == 60
    assert first_slot(Command(OP_COMPRESS, vd=1, vs1=2, vs2=3, eew=2), 50) == 59
    late = Command(OP_COMPRESS, vd=1, vs1=2, vs2=3, eew=0)
    assert slot_start(late, 200, Command(OP_SLIDE_UP, vd=4, vs1=5), 100) == 210
    assert slot_gap(Command(OP_LOAD, vd=4), late) is None
    assert slot_start(late, 101, Command(OP_STORE, vs1=4), 100) is None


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
