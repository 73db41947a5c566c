# ==========================================================================
# sctx_model.py
# Bit-exact datapath model of Passaic-SCTX
# ==========================================================================

import numpy as np

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

CODES = 128
TAPS = 24
TAIL_CHIPS = TAPS - 1
TAP_SETS = 10

# bits per symbol, I bits, Q bits
MODULATIONS = {
    0: (2, 1, 1),
    1: (3, 2, 1),
    2: (4, 2, 2),
    3: (5, 3, 2),
    4: (6, 3, 3),
    5: (7, 4, 3),
}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# --------------------------------------------------------------------------
# GF(256) and Reed-Solomon
# --------------------------------------------------------------------------

GF_POLY = 0x11D
GF_EXP = [0] * 510
GF_LOG = [0] * 256

_value = 1
for _power in range(255):
    GF_EXP[_power] = _value
    GF_LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= GF_POLY
for _power in range(255, 510):
    GF_EXP[_power] = GF_EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return GF_EXP[GF_LOG[a] + GF_LOG[b]]


def rs_generator(t):
    """Coefficients g[0] .. g[2T-1] below the leading 1."""
    poly = [1]
    for i in range(2 * t):
        root = GF_EXP[i]
        product = [0] * (len(poly) + 1)
        for j, coeff in enumerate(poly):
            product[j + 1] ^= coeff
            product[j] ^= gf_mul(coeff, root)
        poly = product
    return poly[:-1]


# --------------------------------------------------------------------------
# Profiles
# --------------------------------------------------------------------------

class Profile:
    def __init__(self, word_a=0, word_b=0):
        self.mod = word_a & 7
        self.tcm = (word_a >> 3) & 1
        self.t = (word_a >> 4) & 0x1F
        self.kbytes = (word_a >> 16) & 0xFF
        self.seed = word_b & 0x7FFF
        self.gain = (word_b >> 16) & 0xFF

    @property
    def bits(self):
        return MODULATIONS[self.mod][0]

    @property
    def group_bits(self):
        return self.bits - 1 if self.tcm else self.bits

    def __repr__(self):
        return ("Profile(mod=%d tcm=%d t=%d kbytes=%d seed=%04x gain=%d)"
                % (self.mod, self.tcm, self.t, self.kbytes, self.seed, self.gain))


def profile_words(mod, tcm, t, kbytes, seed, gain):
    word_a = (mod & 7) | (tcm & 1) << 3 | (t & 0x1F) << 4 | (kbytes & 0xFF) << 16
    word_b = (seed & 0x7FFF) | (gain & 0xFF) << 16
    return word_a, word_b


# --------------------------------------------------------------------------
# Encoder chain
# --------------------------------------------------------------------------

def scramble_byte(state, byte):
    out = 0
    for bit in range(7, -1, -1):
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        out |= (((byte >> bit) & 1) ^ feedback) << bit
        state = ((state << 1) & 0x7FFF) | feedback
    return state, out


def gray_to_level(gray):
    return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3)


def map_symbol(bits_value, mod):
    _, bits_i, bits_q = MODULATIONS[mod]
    level_i = gray_to_level(bits_value >> bits_q)
    level_q = gray_to_level(bits_value & ((1 << bits_q) - 1))
    return (level_i << 4) | level_q


class EncoderContext:
    """Per-channel state carried from segment to segment."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.position = 0
        self.parity = []
        self.scrambler = 0
        self.trellis = 0
        self.leftover = []

    def open(self, profile):
        self.clear()
        self.scrambler = profile.seed

    def _rs_bytes(self, payload, profile, close):
        t2 = 2 * profile.t
        generator = rs_generator(profile.t) if t2 else []
        if len(self.parity) != t2:
            self.parity = [0] * t2
        out = []

        def flush():
            out.extend(reversed(self.parity))
            self.parity = [0] * t2
            self.position = 0

        for data in payload:
            out.append(data)
            if t2:
                feedback = data ^ self.parity[t2 - 1]
                for j in range(t2 - 1, 0, -1):
                    self.parity[j] = self.parity[j - 1] ^ gf_mul(feedback, generator[j])
                self.parity[0] = gf_mul(feedback, generator[0])
            self.position += 1
            if self.position == profile.kbytes:
                if t2:
                    flush()
                self.position = 0
        if close and t2 and self.position:
            flush()
        return out

    def encode(self, payload, profile, close):
        """Symbol bytes of one segment, {I level, Q level} each."""
        coded = self._rs_bytes(payload, profile, close)
        bits = self.leftover
        for byte in coded:
            self.scrambler, byte = scramble_byte(self.scrambler, byte)
            bits.extend((byte >> b) & 1 for b in range(7, -1, -1))
        group = profile.group_bits
        if close and len(bits) % group:
            bits.extend([0] * (group - len(bits) % group))
        whole = len(bits) - len(bits) % group
        symbols = []
        for start in range(0, whole, group):
            u = 0
            for bit in bits[start:start + group]:
                u = (u << 1) | bit
            if profile.tcm:
                t0 = self.trellis & 1
                t1 = (self.trellis >> 1) & 1
                t2 = (self.trellis >> 2) & 1
                value = (u << 1) | t0
                self.trellis = t1 | (t2 ^ (u & 1)) << 1 | t0 << 2
            else:
                value = u
            symbols.append(map_symbol(value, profile.mod))
        self.leftover = bits[whole:]
        if close:
            self.leftover = []
        return symbols


class CountContext:
    """Symbol-count view of an encoder context, as the MAC sizes segments."""

    def __init__(self):
        self.position = 0
        self.leftover = 0

    def open(self):
        self.position = 0
        self.leftover = 0

    def _advance(self, nbytes, profile, close):
        total = self.position + nbytes
        words = total // profile.kbytes
        position = total % profile.kbytes
        bits = self.leftover + 8 * nbytes + 16 * profile.t * words
        if close and profile.t and position:
            bits += 16 * profile.t
            position = 0
        group = profile.group_bits
        if close:
            return -(-bits // group), position, 0
        return bits // group, position, bits % group

    def symbols(self, nbytes, profile, close):
        return self._advance(nbytes, profile, close)[0]

    def largest(self, capacity, profile, close, limit=4095):
        best = None
        for nbytes in range(limit + 1):
            if self.symbols(nbytes, profile, close) > capacity:
                break
            best = nbytes
        return best

    def commit(self, nbytes, profile, close):
        _, self.position, self.leftover = self._advance(nbytes, profile, close)
        if close:
            self.position = 0
            self.leftover = 0


# --------------------------------------------------------------------------
# Codes and spreading
# --------------------------------------------------------------------------

def base_sequence():
    register = 0x7F
    out = []
    for _ in range(127):
        out.append((register >> 6) & 1)
        register = ((register << 1) & 0x7F) | (((register >> 6) ^ (register >> 5)) & 1)
    return out


def code_matrix():
    """Row p holds the 128 chips (+1/-1) of physical code p."""
    base = base_sequence()
    matrix = np.ones((CODES, CODES), dtype=np.int64)
    for p in range(1, CODES):
        for t in range(127):
            matrix[p, t] = 1 if base[(t + p - 1) % 127] == 0 else -1
    return matrix


CODE_MATRIX = code_matrix()


def physical_codes(hop):
    physical = np.arange(CODES)
    physical[1:] = ((np.arange(1, CODES) - 1 + hop) % 127) + 1
    return physical


def hop_phase(frame_index, k, interval, seed, enabled):
    if not enabled:
        return 0
    return (frame_index * k + interval + seed) % 127


def symbol_values(symbol, profile):
    _, bits_i, bits_q = MODULATIONS[profile.mod]
    level_i = (symbol >> 4) & 0xF
    level_q = symbol & 0xF
    amp_i = 2 * level_i - ((1 << bits_i) - 1)
    amp_q = 2 * level_q - ((1 << bits_q) - 1)
    value_i = max(-127, min(127, (amp_i * profile.gain) >> 4))
    value_q = max(-127, min(127, (amp_q * profile.gain) >> 4))
    return value_i, value_q


def spread_frame(values_i, values_q, k, frame_index, hop_seed, hop_enabled):
    """values_*: (128 codes, K intervals). Returns K*128 chips after >>3."""
    chips_i = np.zeros(k * CODES, dtype=np.int64)
    chips_q = np.zeros(k * CODES, dtype=np.int64)
    for interval in range(k):
        hop = hop_phase(frame_index, k, interval, hop_seed, hop_enabled)
        rows = CODE_MATRIX[physical_codes(hop)]
        span = slice(interval * CODES, (interval + 1) * CODES)
        chips_i[span] = values_i[:, interval] @ rows
        chips_q[span] = values_q[:, interval] @ rows
    return chips_i >> 3, chips_q >> 3


# --------------------------------------------------------------------------
# Pre-equalizer
# --------------------------------------------------------------------------

def tap_coefficients(words):
    tap_i = np.array([signed(w >> 16, 12) for w in words], dtype=np.int64)
    tap_q = np.array([signed(w, 12) for w in words], dtype=np.int64)
    return tap_i, tap_q


class Equalizer:
    def __init__(self):
        self.clear()

    def clear(self):
        self.line_i = np.zeros(TAIL_CHIPS, dtype=np.int64)
        self.line_q = np.zeros(TAIL_CHIPS, dtype=np.int64)

    def run(self, tap_words, chips_i, chips_q):
        tap_i, tap_q = tap_coefficients(tap_words)
        count = len(chips_i)
        x_i = np.concatenate([self.line_i, np.asarray(chips_i, dtype=np.int64)])
        x_q = np.concatenate([self.line_q, np.asarray(chips_q, dtype=np.int64)])
        span = slice(TAIL_CHIPS, TAIL_CHIPS + count)
        sum_i = np.convolve(x_i, tap_i)[span] - np.convolve(x_q, tap_q)[span]
        sum_q = np.convolve(x_q, tap_i)[span] + np.convolve(x_i, tap_q)[span]
        self.line_i = x_i[-TAIL_CHIPS:]
        self.line_q = x_q[-TAIL_CHIPS:]
        out_i = np.clip(sum_i >> 11, -2048, 2047)
        out_q = np.clip(sum_q >> 11, -2048, 2047)
        return out_i, out_q

    def tail(self, tap_words):
        zeros = np.zeros(TAIL_CHIPS, dtype=np.int64)
        return self.run(tap_words, zeros, zeros)


# --------------------------------------------------------------------------
# Frame contents
# --------------------------------------------------------------------------

class FrameBuffer:
    """Symbols and mini-slot table of one channel's frame."""

    def __init__(self, k, codes_log2):
        self.k = k
        self.per_slot = 1 << codes_log2
        self.slots = CODES >> codes_log2
        self.symbols = np.zeros((CODES, k), dtype=np.int64)
        self.granted = [False] * self.slots
        self.profile = [0] * self.slots

    def write_segment(self, first, count, profile_number, symbols):
        """Returns True when symbols were dropped for lack of room."""
        capacity = count * self.per_slot * self.k
        overflow = len(symbols) > capacity
        stream = list(symbols[:capacity]) + [0] * max(0, capacity - len(symbols))
        per_slot = self.per_slot * self.k
        for index, symbol in enumerate(stream):
            slot = first + index // per_slot
            within = index % per_slot
            code = slot * self.per_slot + within % self.per_slot
            self.symbols[code, within // self.per_slot] = symbol
        for slot in range(first, first + count):
            self.granted[slot] = True
            self.profile[slot] = profile_number
        return overflow

    def macro_words(self):
        """Words 0 .. K*16-1 of macros A (codes 0-63) and B (codes 64-127)."""
        macros = ([0] * (self.k * 16), [0] * (self.k * 16))
        for code in range(CODES):
            for interval in range(self.k):
                word = interval * 16 + (code % 64) // 4
                byte = int(self.symbols[code, interval]) << (8 * (code % 4))
                macros[code // 64][word] |= byte
        return macros

    @property
    def active(self):
        return any(self.granted)

    def values(self, profiles):
        values_i = np.zeros((CODES, self.k), dtype=np.int64)
        values_q = np.zeros((CODES, self.k), dtype=np.int64)
        for code in range(CODES):
            slot = code // self.per_slot
            if not self.granted[slot]:
                continue
            profile = profiles[self.profile[slot]]
            for interval in range(self.k):
                values_i[code, interval], values_q[code, interval] = symbol_values(
                    int(self.symbols[code, interval]), profile)
        return values_i, values_q
