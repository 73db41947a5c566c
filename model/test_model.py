# ==========================================================================
# test_model.py
# Self-test of the reference model's building blocks
# ==========================================================================

import os
import sys

import glob

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import sctx_case  # noqa: E402
import sctx_model as model  # noqa: E402


# --------------------------------------------------------------------------
# Independent GF(256) arithmetic
# --------------------------------------------------------------------------

def peasant_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


def peasant_pow(a, n):
    result = 1
    for _ in range(n):
        result = peasant_mul(result, a)
    return result


def poly_mul(p, q):
    """Polynomials as coefficient lists, highest degree first."""
    out = [0] * (len(p) + len(q) - 1)
    for i, a in enumerate(p):
        for j, b in enumerate(q):
            out[i + j] ^= peasant_mul(a, b)
    return out


def parity_by_division(message, t):
    generator = [1]
    for i in range(2 * t):
        generator = poly_mul(generator, [1, peasant_pow(2, i)])
    remainder = list(message) + [0] * (2 * t)
    for i in range(len(message)):
        factor = remainder[i]
        if factor:
            for j, coeff in enumerate(generator):
                remainder[i + j] ^= peasant_mul(coeff, factor)
    return remainder[-2 * t:]


def poly_eval(coeffs, x):
    value = 0
    for coeff in coeffs:
        value = peasant_mul(value, x) ^ coeff
    return value


# --------------------------------------------------------------------------
# Tests
# --------------------------------------------------------------------------

def rs_encode(message, t, kbytes, close=True):
    profile = model.Profile(*model.profile_words(2, 0, t, kbytes, 0, 0))
    context = model.EncoderContext()
    return context._rs_bytes(message, profile, close)


def test_rs_parity_short_message():
    message = [0x10, 0x20, 0x30, 0x40, 0x55, 0xAA]
    for t in (1, 2, 8, 16):
        coded = rs_encode(message, t, kbytes=len(message))
        assert coded[:len(message)] == message
        parity = coded[len(message):]
        assert parity == parity_by_division(message, t)
        for i in range(2 * t):
            assert poly_eval(message + parity, peasant_pow(2, i)) == 0


def test_rs_shortened_last_codeword():
    message = list(range(1, 13))
    coded = rs_encode(message, 2, kbytes=8)
    assert coded[:8] == message[:8]
    assert coded[8:12] == parity_by_division(message[:8], 2)
    assert coded[12:16] == message[8:]
    assert coded[16:] == parity_by_division(message[8:], 2)


def test_scrambler_first_bits():
    # seed 0x4000: feedback 1, then thirteen 0, then 1 1 once the bit reaches s[13]
    state, first = model.scramble_byte(0x4000, 0x00)
    state, second = model.scramble_byte(state, 0x00)
    assert (first, second) == (0x80, 0x03)
    state, third = model.scramble_byte(0x4000, 0xFF)
    assert third == 0x7F


def test_base_sequence_first_bits():
    bits = "".join(str(b) for b in model.base_sequence()[:16])
    assert bits == "1111111000000100"
    assert len(model.base_sequence()) == 127
    assert sum(model.base_sequence()) == 64


def test_codes():
    codes = model.CODE_MATRIX
    assert (codes[0] == 1).all()
    assert (codes[:, 127] == 1).all()
    base = model.base_sequence()
    assert codes[1, 0] == (1 if base[0] == 0 else -1) == -1
    assert codes[5, 2] == (1 if base[6] == 0 else -1)
    gram = codes @ codes.T
    assert (np.diag(gram) == 128).all()
    assert (gram[1:, 1:][~np.eye(127, dtype=bool)] == 0).all()


def test_hop_mapping():
    physical = model.physical_codes(5)
    assert physical[0] == 0
    assert physical[1] == 6
    assert physical[122] == 127
    assert physical[123] == 1


def test_spreading_against_direct_sum():
    rng = np.random.default_rng(11)
    k = 2
    values_i = rng.integers(-127, 128, (model.CODES, k))
    values_q = rng.integers(-127, 128, (model.CODES, k))
    base = model.base_sequence()

    def chip(p, t):
        if p == 0 or t == 127:
            return 1
        return 1 if base[(t + p - 1) % 127] == 0 else -1

    frame_index, seed = 1000, 120
    chips_i, chips_q = model.spread_frame(values_i, values_q, k, frame_index, seed, 1)
    for j in range(k):
        h = (frame_index * k + j + seed) % 127
        for t in (0, 1, 63, 126, 127):
            total_i = total_q = 0
            for c in range(model.CODES):
                p = c if c == 0 else ((c - 1 + h) % 127) + 1
                total_i += int(values_i[c, j]) * chip(p, t)
                total_q += int(values_q[c, j]) * chip(p, t)
            assert chips_i[j * 128 + t] == total_i >> 3
            assert chips_q[j * 128 + t] == total_q >> 3


def test_equalizer_against_direct_sum():
    rng = np.random.default_rng(12)
    words = [int(w) for w in rng.integers(0, 1 << 32, model.TAPS, dtype=np.uint64)]
    x_i = [int(v) for v in rng.integers(-2032, 2033, 60)]
    x_q = [int(v) for v in rng.integers(-2032, 2033, 60)]
    equalizer = model.Equalizer()
    first = equalizer.run(words, x_i[:40], x_q[:40])
    second = equalizer.run(words, x_i[40:], x_q[40:])
    out_i = list(first[0]) + list(second[0])
    out_q = list(first[1]) + list(second[1])
    tap_i = [model.signed(w >> 16, 12) for w in words]
    tap_q = [model.signed(w, 12) for w in words]
    for n in range(60):
        sum_i = sum_q = 0
        for k in range(model.TAPS):
            if n - k >= 0:
                sum_i += tap_i[k] * x_i[n - k] - tap_q[k] * x_q[n - k]
                sum_q += tap_i[k] * x_q[n - k] + tap_q[k] * x_i[n - k]
        assert out_i[n] == max(-2048, min(2047, sum_i >> 11))
        assert out_q[n] == max(-2048, min(2047, sum_q >> 11))


def test_gray_mapping():
    assert [model.gray_to_level(g) for g in range(8)] == [0, 1, 3, 2, 7, 6, 4, 5]
    # 16QAM: bits 1 0 | 1 1 -> I gray 2 (level 3), Q gray 3 (level 2)
    assert model.map_symbol(0b1011, 2) == 0x32


def test_trellis_and_padding():
    profile = model.Profile(*model.profile_words(0, 1, 0, 10, 0, 0))
    context = model.EncoderContext()
    context.open(profile)
    # QPSK with TCM takes one bit per symbol; scrambler seed 0 leaves 0xA0 as is
    symbols = context.encode([0xA0], profile, close=True)
    assert len(symbols) == 8
    # u = 1 0 1 0 0 0 0 0, y = t[0] before each step from state 0
    expected_y = []
    state = 0
    for u in (1, 0, 1, 0, 0, 0, 0, 0):
        expected_y.append(state & 1)
        t0, t1, t2 = state & 1, state >> 1 & 1, state >> 2 & 1
        state = t1 | (t2 ^ u) << 1 | t0 << 2
    got = [((s >> 4) & 1, s & 1) for s in symbols]
    assert [g[0] for g in got] == [1, 0, 1, 0, 0, 0, 0, 0]
    assert [g[1] for g in got] == expected_y
    # 64QAM without TCM: 8 bits pad to 12, two symbols
    profile = model.Profile(*model.profile_words(4, 0, 0, 10, 0, 0))
    context.open(profile)
    symbols = context.encode([0xFF], profile, close=True)
    assert symbols == [model.map_symbol(0b111111, 4), model.map_symbol(0b110000, 4)]


def test_gain_and_clamp():
    profile = model.Profile(*model.profile_words(5, 0, 0, 10, 0, 200))
    # I level 15 of 16 -> 15*200 >> 4 = 187 -> 127, Q level 7 of 8 -> 87
    assert model.symbol_values(0xF7, profile) == (127, 87)
    # level 0 of 16 -> -15 -> -187 -> -127; Q level 0 of 8 -> -7*200>>4 = -88
    assert model.symbol_values(0x00, profile) == (-127, -88)
    profile = model.Profile(*model.profile_words(0, 0, 0, 10, 0, 17))
    assert model.symbol_values(0x01, profile) == (-2, 1)


def test_equalizer_chip_by_hand():
    words = [0] * model.TAPS
    words[0] = 1024 << 16
    words[1] = 512
    words[2] = (0x800 << 16) | 0xF000
    equalizer = model.Equalizer()
    out_i, out_q = equalizer.run(words, [100, 200, 0], [-50, 30, 0])
    # chip 1: I = (1024*200 - 512*(-50)) >> 11 = 230400 >> 11 = 112
    #         Q = (1024*30 + 512*100) >> 11 = 81920 >> 11 = 40
    assert (out_i[1], out_q[1]) == (112, 40)
    # chip 2: I = (512*(-30) - 2048*100) >> 11 = -220160 >> 11 = -108 (floor)
    #         Q = (512*200 - 2048*(-50)) >> 11 = 204800 >> 11 = 100
    assert (out_i[2], out_q[2]) == (-108, 100)


def test_equalizer_saturates():
    words = [0] * model.TAPS
    words[0] = 2047 << 16
    words[1] = 2047 << 16
    equalizer = model.Equalizer()
    out_i, out_q = equalizer.run(words, [2000, 2000], [-2000, -2000])
    assert list(out_i) == [1999, 2047]
    assert list(out_q) == [-2000, -2048]


def test_tail_and_delay_line():
    words = [0] * model.TAPS
    words[23] = 1 << 27
    equalizer = model.Equalizer()
    equalizer.run(words, [4] * 10, [0] * 10)
    tail_i, _ = equalizer.tail(words)
    assert len(tail_i) == model.TAIL_CHIPS
    # w[23] = 0x800 sign-extends to -2048: tail chip n sees x[n + 10 - 23]
    assert list(tail_i[:13]) == [0] * 13
    assert list(tail_i[13:]) == [-4] * 10


def test_frame_buffer_order():
    buffer = model.FrameBuffer(k=2, codes_log2=2)
    buffer.write_segment(first=1, count=2, profile_number=3, symbols=list(range(1, 11)))
    # mini-slot 1: codes 4..7, symbol s -> code 4 + s % 4, interval s / 4
    assert buffer.symbols[4, 0] == 1 and buffer.symbols[7, 0] == 4
    assert buffer.symbols[4, 1] == 5 and buffer.symbols[7, 1] == 8
    assert buffer.symbols[8, 0] == 9 and buffer.symbols[9, 0] == 10
    assert buffer.symbols[10, 0] == 0 and buffer.symbols[11, 1] == 0
    assert buffer.granted[1] and buffer.granted[2] and not buffer.granted[3]
    # code c, interval j: byte c mod 4 of word j*16 + (c mod 64)/4
    macro_a, macro_b = buffer.macro_words()
    assert macro_a[1] == 0x04030201 and macro_a[17] == 0x08070605
    assert macro_a[2] == 0x00000A09 and macro_b == [0] * 32


def test_count_context_matches_encoder():
    rng = np.random.default_rng(5)
    for mod, tcm, t, kbytes in ((0, 0, 16, 200), (5, 1, 10, 120), (1, 0, 0, 30),
                                (3, 1, 4, 17)):
        profile = model.Profile(*model.profile_words(mod, tcm, t, kbytes, 0x1234, 64))
        context = model.EncoderContext()
        counter = model.CountContext()
        context.open(profile)
        counter.open()
        for size, close in ((57, False), (133, False), (21, True)):
            payload = [int(b) for b in rng.integers(0, 256, size)]
            expected = counter.symbols(size, profile, close)
            counter.commit(size, profile, close)
            assert len(context.encode(payload, profile, close)) == expected


def test_case_files_reproduce():
    paths = sorted(glob.glob(os.path.join(HERE, "..", "tests", "cases", "*.txt")))
    assert paths, "no case files"
    for path in paths:
        assert sctx_case.check_file(path) == [], path


def test_late_write_placement():
    path = os.path.join(HERE, "..", "tests", "cases", "hop_late.txt")
    with open(path) as handle:
        lines = handle.read().splitlines()
    late = [n for n, line in enumerate(lines) if line.endswith(" late")]
    assert len(late) == 2, "hop_late holds %d late writes" % len(late)
    tokens = lines[late[0]].split()

    # before the commit point, and with a new TAP_SET
    early = " ".join(tokens[:2] + ["40"] + tokens[3:])
    tap_change = " ".join(tokens[:5] + ["%08x" % (int(tokens[5], 16) ^ 1)] + tokens[6:])
    for bad in (early, tap_change):
        text = "\n".join(lines[:late[0]] + [bad] + lines[late[0] + 1:]) + "\n"
        try:
            sctx_case.Evaluation(sctx_case.parse(text))
        except sctx_case.ScenarioError as error:
            assert "late write" in str(error), str(error)
        else:
            raise AssertionError("late write accepted: %s" % bad)


def main():
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("pass  %s" % name)
            except Exception as error:
                failed += 1
                print("FAIL  %s %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
