import random
import sys
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import nne_model as nne  # noqa: E402


# straightforward reference, written from the arithmetic table with plain integers

def reference_slice(word, k, bank, t1, t2, shifts, thresh, hidden):
    def field(value, position, bits):
        raw = (value >> position) & ((1 << bits) - 1)
        return raw - (1 << bits) if raw >> (bits - 1) else raw

    def clamp(value, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))

    x = [field(word, 6 * (k + i), 6) for i in range(9)]
    m1, a1 = [], []
    for j in range(hidden):
        s1 = bank[0x30 + j]
        for i in range(9):
            s1 += bank[9 * j + i] * x[i]
        assert -32768 <= s1 <= 32767
        m1.append(clamp(s1 >> shifts[0], 6) + 32)
        a1.append(t1[m1[-1]])
    m2, a2 = [], []
    for kk in range(4):
        s2 = bank[0x50 + kk]
        for j in range(hidden):
            s2 += bank[0x38 + 5 * kk + j] * a1[j]
        assert -32768 <= s2 <= 32767
        m2.append(clamp(s2 >> shifts[1], 6) + 32)
        a2.append(t2[m2[-1]])
    s3 = bank[0x5C]
    for kk in range(4):
        s3 += bank[0x58 + kk] * a2[kk]
    y = clamp(s3 >> shifts[2], 7)
    level = 0
    for value in thresh:
        if y >= value:
            level += 1
    return y, level, m1, m2


def random_bank(rng, hidden):
    bank = np.zeros(nne.PARAMETERS, dtype=np.int64)
    for index in nne.used_indices(hidden):
        bits = nne.parameter_bits(index)
        bank[index] = rng.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    return bank


@pytest.mark.parametrize("hidden", [3, 4, 5])
def test_forward_matches_reference(hidden):
    rng = random.Random(hidden)
    for trial in range(4):
        bank = random_bank(rng, hidden)
        t1 = [rng.randint(-32, 31) for _ in range(64)]
        t2 = [rng.randint(-32, 31) for _ in range(64)]
        shifts = [rng.randint(0, 15) if trial else rng.randint(4, 8) for _ in range(3)]
        thresh = [rng.randint(-64, 63) for _ in range(6)]
        config = nne.Config(np.array(t1), np.array(t2), *shifts, np.array(thresh))
        packed = [rng.getrandbits(72) for _ in range(100)]
        words = np.array([nne.unpack_word(word) for word in packed])
        result = nne.forward(words, nne.unpack_bank(bank, hidden), config)
        for n, word in enumerate(packed):
            for k in range(4):
                y, level, m1, m2 = reference_slice(word, k, [int(v) for v in bank],
                                                   t1, t2, shifts, thresh, hidden)
                assert result.y[n, k] == y
                assert result.level[n, k] == level
                assert result.m1[n, k].tolist() == m1
                assert result.m2[n, k].tolist() == m2


def test_sums_fit_16_bits_at_every_width():
    worst = 9 * 32 * 32 + 2048
    assert worst <= 32767
    assert nne.MAX_HIDDEN1 * 32 * 32 + 2048 <= 32767


def test_saturation_and_shift():
    assert nne.sat(32768, 16) == 32767
    assert nne.sat(-32769, 16) == -32768
    assert nne.sat(-33, 6) == -32
    assert nne.sat(31, 6) == 31
    assert (-1) >> 4 == -1
    assert (-17) >> 4 == -2
    assert nne.signed(0x20, 6) == -32
    assert nne.signed(0x1F, 6) == 31
    assert nne.unsigned(-1, 14) == 0x3FFF


@pytest.mark.parametrize("master, weight", [
    (-129, -1), (-128, 0), (127, 0), (128, 1), (7935, 31), (7936, 31),
    (8064, 31), (32767, 31), (-8320, -32), (-8321, -32), (-32768, -32),
])
def test_weight_rounding(master, weight):
    assert nne.round_master(0x00, master) == weight


@pytest.mark.parametrize("master, bias", [
    (-9, -1), (-8, 0), (7, 0), (8, 1), (32760, 2047), (32767, 2047), (-32768, -2048),
])
def test_bias_rounding(master, bias):
    assert nne.round_master(nne.B3_INDEX, master) == bias


def test_slicer_levels():
    thresh = np.array([-40, -24, -8, 8, 24, 40])
    y = np.array([-64, -41, -40, -9, -8, 7, 8, 39, 40, 63])
    assert nne.slicer(y, thresh).tolist() == [0, 0, 1, 2, 3, 3, 4, 5, 6, 6]
    # a count, not a search, so unordered thresholds still count every pass
    assert nne.slicer(np.array([0, 63]), np.array([63, -64, 10, -10, 0, -64])).tolist() == [4, 6]


def test_gradient_terms_by_hand():
    hidden = 3
    bank = np.zeros(nne.PARAMETERS, dtype=np.int64)
    bank[nne.w3_index(0)] = 2
    bank[nne.w2_index(0, 0)] = 3
    weights = nne.unpack_bank(bank, hidden)
    ramp = list(range(-32, 32))
    x = [0, 0, 20, 0, 0, 0, 0, 0, 0]
    record = nne.Record(x=x, level=5, m1=[50, 32, 32], m2=[40, 32, 32, 32], y=10)

    terms = nne.gradient_terms(record, weights, ramp, ramp, target=16)
    # e3 = 10 - 2*16 = -22, e2 = -44 >>> 4 = -3, u = -9 >>> 4 = -1, e1 = -1 >>> 4 = -1
    assert terms[nne.B3_INDEX] == -22
    assert terms[nne.w3_index(0)] == -22 * 8
    assert terms[nne.b2_index(0)] == -3
    assert terms[nne.w2_index(0, 0)] == (-3 * 18) >> 4 == -4
    assert terms[nne.b1_index(0)] == -1
    assert terms[nne.w1_index(0, 2)] == -2
    assert terms[nne.w1_index(0, 0)] == 0


def test_table_step_at_the_top_entry():
    table = list(range(64))
    table[63] = 10
    assert nne.table_step(table, 62) == 10 - 62
    assert nne.table_step(table, 63) == 10 - 62


def test_gradient_sum_and_master_saturate():
    hidden = 3
    words = [0] * nne.WEIGHT_WORDS
    for m in range(64):
        words[nne.T1_WORD + m] = 31
        words[nne.T2_WORD + m] = 31
    # every record adds e3 = 252 to b3 and e3 * 31 = 7812 to w3[k], which clamps
    window = nne.window_record([0] * 9, 0)
    hidden_word = nne.hidden_record([32] * 3, [32] * 4, 63, 0)
    batch = [window, hidden_word] * 128
    new, messages = nne.engine_update(words, batch, target=63, step=0x7FFF, hidden=hidden)
    assert nne.gradient_of(new[nne.B3_INDEX]) == 128 * 252
    assert nne.gradient_of(new[nne.w3_index(2)]) == 32767
    assert nne.master_of(new[nne.w3_index(2)]) == -32768
    assert nne.master_of(new[nne.B3_INDEX]) == -32768
    assert messages[-1] == nne.SWAP_MESSAGE
    assert len(messages) == len(nne.used_indices(hidden)) + 1


def test_update_rounds_toward_minus_infinity():
    hidden = 3
    words = [0] * nne.WEIGHT_WORDS
    words[nne.B3_INDEX] = nne.weight_word(0, 100)
    window = nne.window_record([0] * 9, 3)
    hidden_word = nne.hidden_record([32] * 3, [32] * 4, -1, 3)
    new, _ = nne.engine_update(words, [window, hidden_word], target=16, step=1, hidden=hidden)
    # G = -1, so (G * STEP) >>> 12 = -1 and the master rises by one
    assert nne.gradient_of(new[nne.B3_INDEX]) == -1
    assert nne.master_of(new[nne.B3_INDEX]) == 101


def test_parameter_messages():
    assert nne.parameter_message(nne.B1_BASE, -1) == 0x0C3FFF
    assert nne.parameter_message(0x00, 31) == 0x00001F
    assert nne.parameter_message(nne.B3_INDEX, -2048) == 0x173800
    assert nne.SWAP_MESSAGE == 0x400000


def test_used_indices():
    assert len(nne.used_indices(3)) == 27 + 3 + 12 + 4 + 4 + 1
    assert len(nne.used_indices(5)) == 45 + 5 + 20 + 9
    assert max(nne.used_indices(5)) == nne.B3_INDEX
    assert 0x2D not in nne.used_indices(5)
    assert 0x4C not in nne.used_indices(5)
    assert 0x3B not in nne.used_indices(3)


def test_capture_takes_every_dth_valid_word():
    hidden = 3
    cluster = nne.Cluster(hidden)
    assert cluster.write(nne.BATCH, 2)
    assert cluster.write(nne.DECIM, 3)
    assert cluster.write(nne.COMMAND, nne.COMMAND_ARM)
    assert cluster.read(nne.STATUS) == (True, nne.STATUS_ARMED)

    rng = np.random.default_rng(5)
    words = rng.integers(-32, 32, (10, 12))
    valid = np.array([0, 1, 1, 0, 1, 1, 1, 1, 0, 1], dtype=bool)
    result = cluster.stream(words, valid)
    assert cluster.read(nne.STATUS) == (True, nne.STATUS_DONE)

    for s in range(4):
        recorded = [nne.decode_record(w, h, hidden) for w, h in cluster.records[s]]
        assert [r.x for r in recorded] == [result.x[4, s].tolist(), result.x[7, s].tolist()]
        assert [r.y for r in recorded] == [result.y[4, s], result.y[7, s]]
        assert [r.level for r in recorded] == [result.level[4, s], result.level[7, s]]

    batch = nne.merge(cluster.records)
    assert len(batch) == 2 * 4 * 2
    assert batch[2 * 3] == cluster.records[1][1][0]


def test_hidden_record_layout():
    word = nne.hidden_record([1, 2, 3], [4, 5, 6, 7], -1, 6)
    assert word & 0x3FFFF == 1 | (2 << 6) | (3 << 12)
    assert (word >> 18) & 0xFFF == 0
    assert (word >> 30) & 0xFFFFFF == 4 | (5 << 6) | (6 << 12) | (7 << 18)
    assert (word >> 54) & 0x7F == 0x7F
    assert word >> 61 == 6


def test_swap_word_splits_the_stream():
    hidden = 4
    rng = random.Random(9)
    old, new = random_bank(rng, hidden), random_bank(rng, hidden)
    cluster = nne.Cluster(hidden)
    cluster.active = old.copy()
    for index in nne.used_indices(hidden):
        assert cluster.write(nne.SHADOW_BASE + 4 * index, nne.unsigned(new[index], 14))
    assert cluster.write(nne.COMMAND, nne.COMMAND_SWAP)
    assert not cluster.write(nne.SHADOW_BASE, 1)
    assert not cluster.write(nne.COMMAND, nne.COMMAND_SWAP)

    words = np.array([[rng.randint(-32, 31) for _ in range(12)] for _ in range(20)])
    valid = np.ones(20, dtype=bool)
    config = cluster.config()
    result = cluster.stream(words, valid, swap_word=7)
    before = nne.forward(words, nne.unpack_bank(old, hidden), config)
    after = nne.forward(words, nne.unpack_bank(new, hidden), config)
    assert np.array_equal(result.y[:7], before.y[:7])
    assert np.array_equal(result.y[7:], after.y[7:])
    assert not cluster.swap_pending


def test_follower_chain():
    cluster = nne.Cluster(3)
    cluster.chain_in(nne.parameter_message(nne.B1_BASE, -5))
    assert cluster.shadow[nne.B1_BASE] == -5
    cluster.chain_in(nne.SWAP_MESSAGE)
    cluster.chain_in(nne.parameter_message(nne.B1_BASE, 7))
    assert cluster.shadow[nne.B1_BASE] == -5
    assert cluster.read(nne.STATUS)[1] & nne.STATUS_CHAIN_DROP
    cluster.chain_in(3 << 22 | 0x123)
    assert cluster.chain_out[-1] == 3 << 22 | 0x123
    assert len(cluster.chain_out) == 4
    assert cluster.write(nne.COMMAND, nne.COMMAND_CLEAR_DROP)
    assert not cluster.read(nne.STATUS)[1] & nne.STATUS_CHAIN_DROP


def test_register_write_rules():
    cluster = nne.Cluster(4)
    assert cluster.read(nne.ID) == (True, 0x4E4E0004)
    assert cluster.read(nne.BATCH) == (True, 32)
    assert cluster.read(nne.TARGET) == (True, 16)
    assert not cluster.write(nne.BATCH, 0)
    assert not cluster.write(nne.BATCH, 33)
    assert cluster.write(nne.BATCH, 32)
    assert not cluster.write(nne.DECIM, 0)
    assert not cluster.write(nne.DECIM, 65536)
    assert not cluster.write(nne.STATUS, 0)
    assert not cluster.write(nne.ID, 0)
    assert not cluster.write(0x030, 0)
    assert cluster.read(0x030) == (False, 0)
    assert cluster.read(nne.SHADOW_BASE + 4) == (True, 0)
    assert not cluster.write(nne.CTRL + 2, 1)

    # START needs the leader and a complete batch, and ARM first clears the done bits
    assert not cluster.write(nne.COMMAND, nne.COMMAND_START)
    assert cluster.write(nne.CTRL, 1)
    cluster.done = True
    assert not cluster.write(nne.COMMAND, nne.COMMAND_ARM | nne.COMMAND_START)
    assert cluster.done

    assert cluster.write(nne.T1_BASE + 4 * 5, 0xFFFFFFE0)
    assert cluster.t1[5] == -32
    assert cluster.read(nne.T1_BASE + 4 * 5) == (True, 0x20)
    assert cluster.read(nne.WEIGHTS_BASE + 4 * (nne.T1_WORD + 5)) == (True, 0x20)


def test_hidden1_from_package(tmp_path):
    package = tmp_path / "nne_pkg.sv"
    package.write_text("package nne_pkg;\n  parameter int HIDDEN1 = 5;\nendpackage\n")
    assert nne.hidden1(package) == 5
    package.write_text("package nne_pkg;\n  parameter int HIDDEN1 = 7;\nendpackage\n")
    with pytest.raises(ValueError):
        nne.hidden1(package)
    package.write_text("package nne_pkg;\nendpackage\n")
    with pytest.raises(ValueError):
        nne.hidden1(package)
    assert 3 <= nne.hidden1() <= 5


# committed vectors, read back with their own parser

CASES = Path(__file__).resolve().parent / "cases"


def vector_lines(name):
    lines = (CASES / name).read_text().splitlines()
    assert lines[0] == "// generated by model/gen_cases.py, do not edit"
    return [int(line, 16) for line in lines[1:]]


def script_ops(name):
    return [(line >> 44, (line >> 32) & 0xFFF, line & 0xFFFFFFFF) for line in vector_lines(name)]


def test_workload_vectors_match_reference():
    hidden = nne.hidden1()
    t1, t2, bank = [0] * 64, [0] * 64, [0] * nne.PARAMETERS
    registers = {}
    ops = script_ops("workload_setup.hex")
    assert ops[-1] == (0, 0, 0)
    for op, address, data in ops:
        if op != 1:
            continue
        if 0x800 <= address < 0x900:
            t1[(address - 0x800) >> 2] = nne.signed(data, 6)
        elif 0x900 <= address < 0xA00:
            t2[(address - 0x900) >> 2] = nne.signed(data, 6)
        elif address >= 0xC00:
            index = (address - 0xC00) >> 2
            bank[index] = nne.signed(data, nne.parameter_bits(index))
        else:
            registers[address] = data
    shifts = [(registers[0x018] >> (8 * n)) & 0xF for n in range(3)]
    thresh = [nne.signed(registers[0x01C + 4 * (m // 3)] >> (8 * (m % 3)), 7) for m in range(6)]

    inputs = vector_lines("workload_in.hex")
    outputs = vector_lines("workload_out.hex")
    assert len(inputs) == len(outputs) == 2000
    for word, output in zip(inputs[:300], outputs[:300]):
        assert word >> 72 == 1 and output >> 28 == 1
        for k in range(4):
            y = reference_slice(word, k, bank, t1, t2, shifts, thresh, hidden)[0]
            assert (output >> (7 * k)) & 0x7F == y & 0x7F


@pytest.mark.parametrize("case", ["update", "update_full", "update_stress"])
def test_chain_carries_the_rounded_masters(case):
    used = nne.used_indices(nne.hidden1())
    chain = vector_lines(f"{case}_chain.hex")
    assert chain[0] == len(chain) - 1 == len(used) + 1
    assert chain[-1] == 0x400000
    reads = [op for op in script_ops(f"{case}_check.hex") if op[0] == 2]
    assert [address for _, address, _ in reads[:-1]] == [0x400 + 4 * p for p in used]
    assert reads[-1][1:] == (0x004, 0x3C)
    for message, (_, address, data), index in zip(chain[1:], reads, used):
        value = nne.round_master(index, nne.signed(data, 16))
        assert message == (index << 14) | (value & 0x3FFF)


def test_arm_batch_candidates_carry_their_masters():
    # the first batch, then eight consecutive valid words from each word after the gap
    used = nne.used_indices(nne.hidden1())
    chain = vector_lines("arm_batch_chain.hex")
    firsts, blocks = [], []
    while chain:
        firsts.append(chain[0])
        blocks.append(tuple(chain[2:2 + chain[1]]))
        chain = chain[2 + chain[1]:]
    scripts = [[]]
    for op in script_ops("arm_batch_check.hex"):
        if op[0]:
            scripts[-1].append(op)
        else:
            scripts.append([])
    assert scripts.pop() == []
    assert firsts == [0] + list(range(7, len(vector_lines("arm_batch_in.hex")) - 7))
    assert len(set(blocks)) == len(blocks) == len(scripts)
    for block, reads in zip(blocks, scripts):
        assert len(block) == len(used) + 1 and block[-1] == 0x400000
        assert [(op, address) for op, address, _ in reads] == [(2, 0x400 + 4 * p) for p in used]
        for message, (_, _, data), index in zip(block, reads, used):
            value = nne.round_master(index, nne.signed(data, 16))
            assert message == (index << 14) | (value & 0x3FFF)


def test_lane_swaps_on_one_word():
    # cluster j sees the swap message 2j cycles after the leader and uses SWAP_DELAY = 48 - 2j
    first = {nne.first_new_cycle(100 + 2 * j, 48 - 2 * j) for j in range(25)}
    assert first == {148}


@pytest.mark.parametrize("case", ["update", "update_full", "update_stress"])
def test_update_vectors_match_reference(case):
    def clamp(value, bits):
        return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))

    def field(value, position, bits):
        raw = (value >> position) & ((1 << bits) - 1)
        return raw - (1 << bits) if raw >> (bits - 1) else raw

    hidden = nne.hidden1()
    registers, masters, bank = {}, {}, [0] * nne.PARAMETERS
    t1, t2 = [0] * 64, [0] * 64
    for op, address, data in script_ops(f"{case}_setup.hex"):
        if op != 1:
            continue
        if 0x400 <= address < 0x600:
            masters[(address - 0x400) >> 2] = field(data, 0, 16)
        elif 0x800 <= address < 0x900:
            t1[(address - 0x800) >> 2] = field(data, 0, 6)
        elif 0x900 <= address < 0xA00:
            t2[(address - 0x900) >> 2] = field(data, 0, 6)
        elif address >= 0xC00:
            index = (address - 0xC00) >> 2
            bank[index] = field(data, 0, 12 if index in (0x30, 0x31, 0x32, 0x33, 0x34,
                                                         0x50, 0x51, 0x52, 0x53, 0x5C) else 6)
        else:
            registers[address] = data
    batch, decim, step, target = (registers[a] for a in (0x008, 0x00C, 0x010, 0x024))
    shifts = [(registers[0x018] >> (8 * n)) & 0xF for n in range(3)]
    thresh = [field(registers[0x01C + 4 * (m // 3)], 8 * (m % 3), 7) for m in range(6)]

    stream = [word for word in vector_lines(f"{case}_in.hex") if word >> 72]
    chosen = stream[decim - 1::decim][:batch]
    assert len(chosen) == batch

    def weight(p):
        return clamp((masters[p] + 128) >> 8, 6)

    def step_of(table, m):
        return table[m + 1] - table[m] if m < 63 else table[63] - table[62]

    gradient = {p: 0 for p in masters}
    for s in range(4):
        for word in chosen:
            y, level, m1, m2 = reference_slice(word, s, bank, t1, t2, shifts, thresh, hidden)
            x = [field(word, 6 * (s + i), 6) for i in range(9)]
            e3 = y - (level - 3) * target
            e2 = [clamp((e3 * weight(0x58 + k) * step_of(t2, m2[k])) >> 4, 16) for k in range(4)]
            u = [clamp(sum(e2[k] * weight(0x38 + 5 * k + j) for k in range(4)) >> 4, 16)
                 for j in range(hidden)]
            e1 = [clamp((u[j] * step_of(t1, m1[j])) >> 4, 16) for j in range(hidden)]
            terms = {0x5C: e3}
            for k in range(4):
                terms[0x58 + k] = clamp(e3 * t2[m2[k]], 16)
                terms[0x50 + k] = e2[k]
                for j in range(hidden):
                    terms[0x38 + 5 * k + j] = clamp((e2[k] * t1[m1[j]]) >> 4, 16)
            for j in range(hidden):
                terms[0x30 + j] = e1[j]
                for i in range(9):
                    terms[9 * j + i] = clamp((e1[j] * x[i]) >> 4, 16)
            for p, term in terms.items():
                gradient[p] = clamp(gradient[p] + term, 16)

    reads = {(address - 0x400) >> 2: data for op, address, data
             in script_ops(f"{case}_check.hex") if op == 2 and address >= 0x400}
    assert sorted(reads) == sorted(masters)
    for p, data in reads.items():
        master = clamp(masters[p] - ((gradient[p] * step) >> 12), 16)
        assert data == ((gradient[p] & 0xFFFF) << 16) | (master & 0xFFFF), hex(p)


def replay(scripts, inputs, outputs, hidden, limit=None):
    # registers, tables and both banks followed through the scripts, streams checked against the reference
    t1, t2 = [0] * 64, [0] * 64
    shadow, active = [0] * nne.PARAMETERS, [0] * nne.PARAMETERS
    shift = 0
    word = 0
    checked = 0
    for name in scripts:
        for op, address, data in script_ops(name):
            if op == 1 and 0x800 <= address < 0x900:
                t1[(address - 0x800) >> 2] = nne.signed(data, 6)
            elif op == 1 and 0x900 <= address < 0xA00:
                t2[(address - 0x900) >> 2] = nne.signed(data, 6)
            elif op == 1 and address >= 0xC00:
                index = (address - 0xC00) >> 2
                shadow[index] = nne.signed(data, nne.parameter_bits(index))
            elif op == 1 and address == 0x018:
                shift = data
            elif op == 1 and address == 0x028 and data & 0x4:
                active = list(shadow)
            elif op == 6:
                shifts = [(shift >> (8 * n)) & 0xF for n in range(3)]
                for n in range(word, word + data):
                    if limit is None or n % limit == 0:
                        for k in range(4):
                            y = reference_slice(inputs[n], k, active, t1, t2, shifts, [0] * 6, hidden)[0]
                            assert (outputs[n] >> (7 * k)) & 0x7F == y & 0x7F, f"{name}, word {n}, slice {k}"
                        checked += 1
                word += data
    assert word == len(inputs) == len(outputs)
    return checked


def test_range_and_table_sweeps_match_reference():
    # both follow the workload setup; the shift sweep between them ends where it began
    hidden = nne.hidden1()
    inputs = vector_lines("ranges_in.hex") + vector_lines("tables_in.hex")
    outputs = vector_lines("ranges_out.hex") + vector_lines("tables_out.hex")
    scripts = ["workload_setup.hex", "ranges_sweep.hex", "tables_sweep.hex"]
    assert replay(scripts, inputs, outputs, hidden, limit=3) > 200


def test_reload_stages_match_reference():
    hidden = nne.hidden1()
    inputs = vector_lines("reload_in.hex")
    outputs = vector_lines("reload_out.hex")
    assert replay(["reload_setup.hex"], inputs, outputs, hidden) == len(inputs)
    # with no table written, every output is sat7(b3 >>> SHIFT3)
    first = {output for output in outputs[:24]}
    assert len(first) == 1


def test_blank_reads_a_zero_table_1():
    hidden = nne.hidden1()
    inputs = vector_lines("blank_in.hex")
    outputs = vector_lines("blank_out.hex")
    assert replay(["blank_setup.hex"], inputs, outputs, hidden) == len(inputs) == 64
    assert len(set(outputs)) == 1
