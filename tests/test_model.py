import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import records as rec                                               # noqa: E402
from model.binarize import (BYPASS, CONTEXT, RecordError, binarize, exp_golomb, next_rice,  # noqa: E402
                            rice_level, truncated_unary)
from model.coder import ArithmeticDecoder, ArithmeticEncoder, ByteEncoder    # noqa: E402
from model.cycles import INIT_CYCLES, predict                                 # noqa: E402
from model.engine import (SliceEngine, emulation_prevention, init_contexts, init_state,  # noqa: E402
                          word_hex)
from model.rate import RateController, Settings, log2q                        # noqa: E402
from model.tables import NEXT_LPS, RANGE_LPS                                  # noqa: E402

CASES = ROOT / "tests" / "cases"


def bits(text):
    return [int(character) for character in text]


def bin_values(word, rice=0):
    return [value for _, value, _ in binarize(word, rice)[0]]


def random_table(rng):
    return [rng.getrandbits(64) for _ in range(256)]


# RANDOM RECORDS
def random_se(rng, contexts):
    binarization = rng.choice((rec.FL, rec.TU, rec.EGK, rec.UEGK, rec.UEGK_SIGNED, rec.TERM, rec.TABLE))
    ctx0, ctx1 = rng.choice(contexts), rng.choice(contexts)
    shift, cap = rng.randrange(4), rng.randrange(8)
    if binarization == rec.FL:
        count = rng.randint(1, 16)
        return rec.se(rec.FL, rng.getrandbits(16), ctx0, ctx1, shift, cap, cmax=count, bypass=rng.randrange(2))
    if binarization == rec.TU:
        bypass = rng.randrange(2)
        cmax = rng.randint(1, 32 if bypass else 255)
        value = rng.choice((0, cmax, rng.randint(0, cmax), rng.randint(0, min(cmax, 4))))
        return rec.se(rec.TU, value, ctx0, ctx1, shift, cap, cmax=cmax, bypass=bypass)
    if binarization == rec.EGK:
        return rec.se(rec.EGK, rng.choice((rng.getrandbits(16), rng.randrange(40))), k=rng.randrange(16))
    if binarization in (rec.UEGK, rec.UEGK_SIGNED):
        value = rng.choice((rng.getrandbits(16), rng.randrange(40), 0, 0x8000, 0xFFFF))
        return rec.se(binarization, value, ctx0, ctx1, shift, cap, k=rng.randrange(16), cmax=rng.randint(1, 255))
    if binarization == rec.TERM:
        return rec.se(rec.TERM, 0)
    table = rng.randrange(4)
    return rec.se(rec.TABLE, rng.randrange((5, 4, 3, 4)[table]), min(ctx0, 1020), k=table)


def random_levels(rng, first):
    pairs = [(rng.randint(1, 3), rng.choice((rng.randrange(12), rng.randrange(200), rng.getrandbits(16))))
             for _ in range(rng.randint(1, 3))]
    return rec.levels(pairs, first)


def random_stream(rng, slices=4, records=300, errors=False):
    contexts = list(range(1010))
    stream = []
    for _ in range(slices):
        stream.append(rec.slice_start(rng.randrange(2), rng.randrange(64), rng.randrange(4)))
        for _ in range(rng.randrange(4)):
            count = rng.randint(1, 32)
            stream.append(rec.raw(rng.getrandbits(count), count))
        first = True
        for index in range(records):
            choice = rng.random()
            if choice < 0.6:
                stream.append(random_se(rng, contexts))
            elif choice < 0.8:
                stream.append(random_levels(rng, int(first or rng.random() < 0.3)))
                first = False
            elif choice < 0.9:
                stream.append(rec.ctu_start(rng.randrange(34), rng.randrange(256), rng.randrange(2)))
            else:
                stream.append(rec.row_end(rng.randrange(34)))
            if errors and rng.random() < 0.05:
                stream.append(rng.choice((
                    rng.choice((0, 8, 9, 15)) << 60 | rng.getrandbits(60),
                    rec.raw(1, 1),
                    rec.se(rec.TERM, 1),
                    rec.se(rec.TABLE, 5, 10, k=1),
                    rec.se(rec.TABLE, 0, 10, k=4),
                    rec.se(rec.FL, 3, cmax=0),
                    rec.se(rec.TU, 9, cmax=8),
                    rec.se(rec.TU, 40, cmax=40, bypass=1),
                    7 << 57 | rec.SE << 60,
                    rec.LEVELS << 60,
                )))
        stream.append(rec.slice_end())
        if rng.random() < 0.5:
            stream.append(rec.row_end(rng.randrange(34)))
    return stream


def words_to_slices(words):
    slices, current = [], bytearray()
    for value, last, count in words:
        current += value.to_bytes(4, "big")[:count + 1]
        if last:
            slices.append(bytes(current))
            current = bytearray()
    assert not current
    return slices


def remove_emulation_prevention(data):
    out = bytearray()
    zeros = 0
    for byte in data:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def decode_slice(table, info, data):
    payload = remove_emulation_prevention(data)
    stream_bits = [(byte >> (7 - index)) & 1 for byte in payload for index in range(8)]
    decoder = ArithmeticDecoder(stream_bits, info["raw_bits"])
    states = init_contexts(table, info["slice_qp"])
    decoded = []
    for kind, _, context in info["bins"]:
        if kind == CONTEXT:
            value, states[context] = decoder.decision(states[context])
        elif kind == BYPASS:
            value = decoder.bypass()
        else:
            value = decoder.terminate()
        decoded.append(value)
    stop = decoder.position
    return decoded, stream_bits, stop


def check_round_trip(table, stream):
    engine = SliceEngine(table, trace=True)
    for word in stream:
        engine.push(word)
    slices = words_to_slices(engine.words)
    assert len(slices) == len(engine.slices)
    for info, data in zip(engine.slices, slices):
        assert data == info["data"]
        decoded, stream_bits, stop = decode_slice(table, info, data)
        assert decoded == [value for _, value, _ in info["bins"]]
        assert stream_bits[stop - 1] == 1
        assert not any(stream_bits[stop:]) and len(stream_bits) - stop < 8
        assert stream_bits[:info["raw_bits"]] == info["bits"][:info["raw_bits"]]
    return engine


def test_round_trip_random_records():
    rng = random.Random(11)
    for _ in range(6):
        table = random_table(rng)
        engine = check_round_trip(table, random_stream(rng))
        assert not engine.errors and engine.total_bins > 1000


def test_round_trip_case_files():
    for case in ("mixed", "adjacent", "init_phase"):
        table = read_hex(CASES / case / "init_table.hex")
        for engine_index in range(4):
            check_round_trip(table, read_hex(CASES / case / ("se%d.hex" % engine_index)))


def test_record_errors_are_dropped():
    rng = random.Random(5)
    table = random_table(rng)
    stream = random_stream(rng, slices=3, records=200, errors=True)
    clean = [word for word in stream if not is_error_candidate(word)]
    with_errors = SliceEngine(table)
    for word in stream:
        with_errors.push(word)
    reference = SliceEngine(table)
    for word in clean:
        reference.push(word)
    assert len(with_errors.errors) == len(stream) - len(clean) > 20
    assert with_errors.words == reference.words and with_errors.events == reference.events


def is_error_candidate(word):
    kind = rec.kind_of(word)
    if kind not in range(1, 8):
        return True
    if word in (rec.raw(1, 1), rec.se(rec.TERM, 1), rec.se(rec.TABLE, 5, 10, k=1), rec.se(rec.TABLE, 0, 10, k=4),
                rec.se(rec.FL, 3, cmax=0), rec.se(rec.TU, 9, cmax=8), rec.se(rec.TU, 40, cmax=40, bypass=1),
                7 << 57 | rec.SE << 60, rec.LEVELS << 60):
        return True
    return False


def test_records_outside_a_slice():
    table = [0] * 256
    engine = SliceEngine(table)
    for word in (rec.ctu_start(0, 0), rec.se(rec.FL, 1, cmax=1), rec.raw(1, 1), rec.slice_end(),
                 rec.levels([(1, 1)], 1), rec.row_end(0)):
        engine.push(word)
    assert len(engine.errors) == 6 and not engine.words and not engine.events
    engine.push(rec.slice_start(0, 30, 2))
    engine.push(rec.slice_end())
    engine.push(rec.row_end(7))
    assert len(engine.errors) == 6 and engine.events[-1][:3] == ("row", 2, 7)
    engine.reset()
    engine.push(rec.row_end(8))
    assert len(engine.errors) == 7 and engine.events[-1][:3] == ("row", 2, 7)


# KNOWN ANSWERS FROM THE STANDARDS
def test_exp_golomb():
    assert exp_golomb(0, 0) == bits("0")
    assert exp_golomb(1, 0) == bits("100")
    assert exp_golomb(2, 0) == bits("101")
    assert exp_golomb(7, 0) == bits("1110000")
    assert exp_golomb(0, 1) == bits("00")
    assert exp_golomb(2, 1) == bits("1000")
    assert exp_golomb(5, 1) == bits("1011")
    assert exp_golomb(6, 1) == bits("110000")
    assert exp_golomb(7, 3) == bits("0111")
    assert exp_golomb(8, 3) == bits("100000")
    assert exp_golomb(65535, 15) == bits("10" + "0" + "1" * 15)


def test_uegk():
    # coeff_abs_level_minus1: UEG0 with uCoff 14 (ITU-T H.264 clause 9.3.2.3)
    assert bin_values(rec.se(rec.UEGK, 13, 1, 2, cmax=14)) == bits("1" * 13 + "0")
    assert bin_values(rec.se(rec.UEGK, 14, 1, 2, cmax=14)) == bits("1" * 14 + "0")
    assert bin_values(rec.se(rec.UEGK, 16, 1, 2, cmax=14)) == bits("1" * 14 + "101")
    # mvd: UEG3 signed with uCoff 9
    assert bin_values(rec.se(rec.UEGK_SIGNED, 0, 1, 2, k=3, cmax=9)) == bits("0")
    assert bin_values(rec.se(rec.UEGK_SIGNED, -1, 1, 2, k=3, cmax=9)) == bits("101")
    assert bin_values(rec.se(rec.UEGK_SIGNED, 9, 1, 2, k=3, cmax=9)) == bits("1" * 9 + "0000" + "0")
    assert bin_values(rec.se(rec.UEGK_SIGNED, -17, 1, 2, k=3, cmax=9)) == bits("1" * 9 + "100000" + "1")
    assert bin_values(rec.se(rec.UEGK_SIGNED, -32768, 1, 2, k=15, cmax=255)) == (
        bits("1" * 255) + exp_golomb(32768 - 255, 15) + [1])


def test_context_selection():
    # mvd_l0[][][0]: ctxIdx 40 + inc for bin 0, then 43, 44, 45, 46, 46 (ITU-T H.264 Table 9-39)
    word = rec.se(rec.UEGK_SIGNED, 7, 41, 42, 0, 4, k=3, cmax=9)
    contexts = [context for kind, _, context in binarize(word, 0)[0] if kind == CONTEXT]
    assert contexts == [41, 43, 44, 45, 46, 46, 46, 46]
    # ref_idx: bin 1 uses ctxIdx 58, bins 2 and up 59
    word = rec.se(rec.TU, 4, 55, 58, 1, 1, cmax=32)
    assert [context for _, _, context in binarize(word, 0)[0]] == [55, 58, 59, 59, 59]
    # last_sig_coeff_x_prefix, 32x32 luma: ctxOffset 10, ctxShift 1 (ITU-T H.265 clause 9.3.4.2.3)
    word = rec.se(rec.TU, 6, 10, 10, 1, 7, cmax=9)
    assert [context for _, _, context in binarize(word, 0)[0]] == [10, 10, 11, 11, 12, 12, 13]
    word = rec.se(rec.TABLE, 1, 14, k=0)
    assert [(value, context) for _, value, context in binarize(word, 0)[0]] == [(0, 14), (1, 15), (1, 17)]


def test_tables():
    expected = {
        0: {0: "000", 1: "011", 2: "010", 3: "001", 4: "1"},
        1: {0: "1", 1: "00", 2: "011", 3: "010"},
        2: {0: "1", 1: "01", 2: "00"},
        3: {0: "1", 1: "01", 2: "001", 3: "000"},
    }
    for table, entries in expected.items():
        for value, text in entries.items():
            assert bin_values(rec.se(rec.TABLE, value, 100, k=table)) == bits(text)
        with pytest.raises(RecordError):
            binarize(rec.se(rec.TABLE, len(entries), 100, k=table), 0)


def test_truncated_unary_and_fixed_length():
    assert truncated_unary(3, 5) == bits("1110")
    assert truncated_unary(5, 5) == bits("11111")
    assert bin_values(rec.se(rec.FL, 5, cmax=3)) == bits("101")
    assert bin_values(rec.se(rec.FL, 0x1234, cmax=16, bypass=1)) == bits("0001001000110100")


def test_levels_and_rice_update():
    # coeff_abs_level_remaining (ITU-T H.265 clause 9.3.3.11)
    assert rice_level(0, 0) == bits("0")
    assert rice_level(3, 0) == bits("1110")
    assert rice_level(4, 0) == bits("111100")
    assert rice_level(9, 0) == bits("11111011")
    assert rice_level(5, 1) == bits("1101")
    assert rice_level(7, 1) == bits("1111")[:3] + bits("01")
    assert rice_level(8, 1) == bits("1111") + bits("000")
    assert rice_level(35, 2) == bits("1111") + exp_golomb(19, 3)
    assert next_rice(0, 1, 3) == 1 and next_rice(0, 1, 2) == 0
    assert next_rice(1, 2, 5) == 2 and next_rice(1, 1, 5) == 1
    assert next_rice(4, 3, 60000) == 4
    first = rec.levels([(1, 3), (1, 6), (3, 0)], 1)
    bins, rice = binarize(first, 3)
    assert [value for _, value, _ in bins] == bits("1110") + bits("11100") + bits("000")
    assert rice == 2
    bins, rice = binarize(rec.levels([(1, 13)], 0), rice)
    assert [value for _, value, _ in bins] == bits("1110") + bits("01") and rice == 3
    bins, rice = binarize(rec.levels([(1, 13)], 1), rice)
    assert [value for _, value, _ in bins] == bits("1111") + exp_golomb(9, 1) and rice == 1


def test_emulation_prevention():
    assert emulation_prevention(bytes([0, 0, 0])) == bytes([0, 0, 3, 0])
    assert emulation_prevention(bytes([0, 0, 1])) == bytes([0, 0, 3, 1])
    assert emulation_prevention(bytes([0, 0, 2, 0, 0, 3])) == bytes([0, 0, 3, 2, 0, 0, 3, 3])
    assert emulation_prevention(bytes([0, 0, 4, 0, 0])) == bytes([0, 0, 4, 0, 0])
    assert emulation_prevention(bytes([0, 0, 0, 0, 0, 0])) == bytes([0, 0, 3, 0, 0, 3, 0, 0])
    assert emulation_prevention(bytes([5, 0, 0, 0x80, 0, 0])) == bytes([5, 0, 0, 0x80, 0, 0])


def test_words_of_a_slice():
    engine = SliceEngine([0] * 256)
    for word in (rec.slice_start(0, 26, 0), rec.raw(0x0000, 16), rec.raw(0x01, 8), rec.raw(0x25, 8),
                 rec.slice_end()):
        engine.push(word)
    assert engine.words == [(0x00000301, 0, 3), (0x25FE8000, 1, 2)]
    assert engine.events == [("extra", 0, 56 - 7)]
    assert word_hex((0x12345678, 1, 2)) == 0x612345678


def test_init_state():
    assert init_state(0, 64, 30) == 0x40
    assert init_state(0, 63, 30) == 0x00
    assert init_state(127, 127, 51) == 0x40 | 62
    assert init_state(-128, -128, 51) == 62
    assert init_state(-46, 127, 26) == 63 - 52
    table = [0x7F7F_8080_0040_FF41] * 256
    assert init_contexts(table, 63) == init_contexts(table, 51)


def test_state_tables():
    for column in range(4):
        values = [RANGE_LPS[state][column] for state in range(63)]
        assert values == sorted(values, reverse=True)
    for state in range(64):
        assert list(RANGE_LPS[state]) == sorted(RANGE_LPS[state])
    assert all(NEXT_LPS[state] <= state for state in range(63))


# BIT WRITER
def test_bit_writer_against_byte_formulation():
    rng = random.Random(3)
    for trial in range(300):
        serial, byte_coder = [], ByteEncoder()
        coder = ArithmeticEncoder(serial)
        states = [rng.randrange(128) for _ in range(6)]
        second = list(states)
        for _ in range(rng.randrange(2000)):
            choice = rng.random()
            if choice < 0.5:
                index = rng.randrange(6)
                value = states[index] >> 6 if rng.random() < 0.85 else 1 - (states[index] >> 6)
                states[index], _ = coder.decision(states[index], value)
                second[index] = byte_coder.decision(second[index], value)
            elif choice < 0.97:
                value = rng.randrange(2) if trial % 3 else 1
                coder.bypass(value)
                byte_coder.bypass(value)
            else:
                coder.terminate(0)
                byte_coder.terminate(0)
        coder.terminate(1)
        byte_coder.terminate(1)
        assert serial == byte_coder.finish()


def test_row_bits_and_extra_bits():
    rng = random.Random(8)
    table = random_table(rng)
    engine = SliceEngine(table, trace=True)
    for word in random_stream(rng, slices=5, records=250):
        engine.push(word)
    extras = [event[2] for event in engine.events if event[0] == "extra"]
    coded = 0
    for info, extra in zip(engine.slices, extras):
        counted = len(info["bits"]) - info["raw_bits"] - 2
        padding = -len(info["bits"]) % 8
        inserted = len(info["data"]) - (len(info["bits"]) + padding) // 8
        assert extra == info["raw_bits"] + 2 + padding + 8 * inserted
        coded += counted
    row_bits = sum(event[3] for event in engine.events if event[0] == "row")
    assert row_bits + engine.row_bits == coded


# RATE CONTROL
def test_log2q():
    assert [log2q(value) for value in (0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 15)] == [0, 0, 8, 12, 16, 18, 20, 22, 24, 25,
                                                                                 31]
    assert log2q((1 << 24) - 1) == 8 * 23 + 7


def closed_loop(report_extra, frames=60, rows=17):
    rng = random.Random(21)
    target = 24000
    settings = Settings(target, target * rows, rows, 30 | 10 << 8 | 51 << 16, 2400)
    controller = RateController()
    controller.write_settings(0, settings)
    profile = [rng.uniform(0.5, 1.5) for _ in range(rows)]
    channel = 0
    peak = 0
    qp = None
    for frame in range(frames):
        scene = 3.0 if 20 <= frame < 30 else 0.4 if 40 <= frame < 45 else 1.0
        for row in range(rows):
            complexity = int(2.0e5 * profile[row] * scene * rng.uniform(0.8, 1.25))
            controller.complexity(0, row, complexity)
            result = controller.results[0][-1]
            assert (result >> 10) & 63 == row
            qp = (result >> 4) & 63
            offset = result & 15
            offset = offset - 16 if offset & 8 else offset
            bits = int(complexity * 4.0 * 2 ** (-qp / 6))
            refresh_bits = int(0.1 * bits * 2 ** (-offset / 6))
            extra = 0
            if row == rows - 1:
                extra = int(0.04 * target * rows)
                if report_extra:
                    controller.extra_bits(0, extra)
            controller.row_bits(0, row, bits + refresh_bits, refresh_bits)
            channel = max(0, channel + bits + refresh_bits + extra - target)
            peak = max(peak, channel)
    return controller, settings, channel, peak, qp


def test_rate_control_keeps_the_channel_buffer_within_a_frame():
    controller, settings, channel, peak, qp = closed_loop(True)
    assert peak <= settings.buffer
    assert not controller.overflow[0]
    assert controller.streams[0].v == channel
    assert peak > settings.buffer // 2


def test_rate_control_without_extra_bits_drifts():
    controller, settings, channel, peak, qp = closed_loop(False)
    assert peak > settings.buffer
    assert not controller.overflow[0]
    assert channel - controller.streams[0].v > settings.buffer // 4


def test_rc_rows_write_is_clamped():
    controller = RateController()
    for value in list(range(64)) + [0xFFFFFFC1]:
        controller.write_settings(value % 4, Settings(rows=value))
        assert controller.registers[value % 4].rows == min(max(value & 0x3F, 2), 34)


# Frames of two rows with RC_ROWS written as 0 and 1: the second frame takes the previous-frame correction.
@pytest.mark.parametrize("written", [0, 1])
def test_rc_rows_clamped_count_closes_the_frame(written):
    controller = RateController()
    controller.write_settings(0, Settings(1000, 0, written, 20 | 51 << 16, 0))
    for frame in range(2):
        for row in range(2):
            controller.complexity(0, row, 1000)
            controller.row_bits(0, row, 1000, 0)
    assert [(result >> 4) & 63 for result in controller.results[0]] == [28, 28, 36, 36]


def test_rate_control_first_rows_and_statistics():
    controller = RateController()
    settings = Settings(1000, 8000, 2, 32 | 20 << 8 | 40 << 16, 100)
    controller.write_settings(1, settings)
    controller.complexity(1, 0, 0)
    assert controller.results[1] == [1 << 16 | 0 << 10 | 30 << 4]
    controller.complexity(1, 1, 5000)
    assert len(controller.results[1]) == 1
    controller.extra_bits(1, 300)
    controller.row_bits(1, 0, 4000, 200)
    assert controller.streams[1].v == 3300 and controller.streams[1].x == 0
    assert controller.results[1][-1] == 1 << 16 | 1 << 10 | 32 << 4
    assert controller.stats[64 + 0] == 4000 | 200 << 24 | 30 << 48 | 0 << 54
    controller.complexity(1, 0, 2000)
    controller.row_bits(1, 1, 5000, 50)
    assert controller.streams[1].v == 7300
    d = log2q(4000) + log2q(2000) - 0 - log2q(1000)
    base = 30 + max(-4, min(4, (3 * d + 2) >> 2))
    offset = max(-4, min(7, (3 * (log2q(200) - log2q(100)) + 2) >> 2))
    assert controller.results[1][-1] == 1 << 16 | min(40, base + 8) << 4 | offset
    assert controller.stats[65] >> 54 == log2q(5000)



# BUFFER LEVEL LIMIT
# V is held at 2^26 - 1 rather than wrapping. Every figure below is written out by hand.
MAX_ROW_BITS = (1 << 24) - 1
LEVEL_LIMIT = (1 << 26) - 1


def code_rows(controller, stream, rows):
    levels, overflows = [], []
    for row, (bits, extra) in enumerate(rows):
        controller.complexity(stream, row, 1000)
        if extra:
            controller.extra_bits(stream, extra)
        controller.overflow[stream] = False
        controller.row_bits(stream, row, bits, 0)
        levels.append(controller.streams[stream].v)
        overflows.append(controller.overflow[stream])
    qps = [(result >> 4) & 63 for result in controller.results[stream]]
    return levels, overflows, qps


def test_buffer_level_saturates_and_recovers_from_the_limit():
    controller = RateController()
    controller.write_settings(2, Settings(1 << 16, MAX_ROW_BITS, 34, 20 | 10 << 8 | 51 << 16, 0))
    rows = [(MAX_ROW_BITS, 0)] * 6 + [(0, 0), (0, MAX_ROW_BITS), (0, 0)]
    levels, overflows, qps = code_rows(controller, 2, rows)
    assert levels == [16711679, 33423358, 50135037, 66846716, LEVEL_LIMIT, LEVEL_LIMIT,
                      LEVEL_LIMIT - (1 << 16), LEVEL_LIMIT, LEVEL_LIMIT - (1 << 16)]
    assert overflows == [False] + [True] * 8
    assert qps == [18] + [28] * 8
    controller.restart(2)
    assert controller.streams[2].v == 0


def test_buffer_level_reaches_the_limit_exactly():
    controller = RateController()
    controller.write_settings(0, Settings(0, MAX_ROW_BITS, 34, 20 | 10 << 8 | 24 << 16, 0))
    rows = [(MAX_ROW_BITS, 0)] * 4 + [(3, 0), (1, 0), (0, 0)]
    levels, overflows, qps = code_rows(controller, 0, rows)
    assert levels == [16777215, 33554430, 50331645, 67108860, LEVEL_LIMIT, LEVEL_LIMIT, LEVEL_LIMIT]
    assert overflows == [False, True, True, True, True, True, True]
    assert qps == [18, 24, 24, 24, 24, 24, 24]


# CYCLE MODEL
def test_cycle_groups():
    cases = [
        (rec.slice_start(1, 30, 0), INIT_CYCLES, 0),
        (rec.ctu_start(0, 0), 1, 0),
        (rec.raw(5, 3), 1, 0),
        (rec.se(rec.TU, 5, 1, 2, cmax=9), 6, 6),
        (rec.se(rec.UEGK, 20, 1, 2, k=0, cmax=14), 15, 14 + 5),
        (rec.se(rec.UEGK_SIGNED, 9, 1, 2, k=3, cmax=9), 9 + 1, 9 + 4 + 1),
        (rec.se(rec.UEGK_SIGNED, 9, 1, 2, k=2, cmax=9), 9, 9 + 3 + 1),
        (rec.se(rec.FL, 0xFFFF, cmax=16, bypass=1), 4, 16),
        (rec.se(rec.FL, 5, cmax=3, bypass=1), 1, 3),
        (rec.se(rec.EGK, 65535, k=0), 9, 33),
        (rec.levels([(1, 3), (1, 2), (2, 1)], 1), 3, 4 + 3 + 2),
        (rec.levels([(1, 20)], 1), 3, 12),
        (rec.se(rec.TERM, 0), 1, 1),
        (rec.row_end(3), 1, 0),
        (rec.slice_end(), 1, 1),
    ]
    for word, cycles, bins in cases:
        model = predict([word])
        assert (model.cycles, model.bins) == (cycles, bins), hex(word)


def read_hex(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by tests/cases/generate.py")
    return [int(line, 16) for line in lines[1:]]


def test_case_bin_totals_match_the_engine():
    for case in ("workload", "mixed"):
        meta = read_hex(CASES / case / "meta.hex")
        table = read_hex(CASES / case / "init_table.hex")
        for engine_index in range(4):
            engine = SliceEngine(table)
            for word in read_hex(CASES / case / ("se%d.hex" % engine_index)):
                engine.push(word)
            assert meta[14 + engine_index] == engine.total_bins
            assert meta[19 + engine_index] == engine.bypass_bins
            assert [word_hex(word) for word in engine.words] == read_hex(CASES / case / ("bs%d.hex" % engine_index))


def test_workload_meets_the_specified_rate():
    figures = []
    for engine_index in range(4):
        model = predict(read_hex(CASES / "workload" / ("se%d.hex" % engine_index)))
        figures.append(model.bins_per_cycle())
    assert min(figures) >= 1.5
