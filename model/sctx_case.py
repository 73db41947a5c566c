# ==========================================================================
# sctx_case.py
# Test-case files and their expected results
# ==========================================================================

import math
import sys

import numpy as np

import sctx_model as model

# --------------------------------------------------------------------------
# Clocks, in chip slots of 8 sym_clk cycles
# --------------------------------------------------------------------------

SYM_NS = 1e3 / 40.96
CORE_NS = 1e3 / 75.0
AXI_NS = 2 * CORE_NS
CHIP_NS = 8 * SYM_NS
CORE_PER_CHIP = CHIP_NS / CORE_NS

COMMIT_LEAD = 64
SYNC_CHIPS = 0.5

# A strobe this many sym_clk edges or fewer after sym_rst_n rises is free in
# its order, and one later in the same chip slot is taken.
FREE_EDGES = 4

# Guard bands around events whose cycle timing the frame-level model does not
# follow. A case that lands inside one is refused rather than guessed.
COMMIT_GUARD = 6.0
TAKEN_MARGIN = 8.0
RESET_GUARD = 1.0
AXI_GUARD = 2.0
AXI_OP_LO = 0.3
AXI_OP_HI = 1.0
RESYNC_CHIPS = 8.0

# A tap window access waits while the loader copies a set for each channel,
# about 30 core_clk cycles each, so the first one in a copy window may be late
# by this much.
COPY_WAIT = 2 * 40 / CORE_PER_CHIP

# With production idle, the first copy after a commit starts between the two
# COPY_START bounds, in chip slots after the commit point, and reads one word
# per core_clk cycle. A window write is answered within ANSWER_CYCLES of
# reaching the SRAM.
COPY_START = (0.75, 1.25)
ANSWER_CYCLES = 8

# Tap word whose write may or may not have landed at a given time
UNSETTLED = object()


class TwoWords:
    """Tap word after a write with two outcomes: the new word if the write
    answered OKAY, the old one if it answered SLVERR. A loose word can be read
    either way, whatever the write answered."""

    def __init__(self, new, old):
        self.new = new
        self.old = old
        self.loose = False

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------

ID_VALUE = 0x53435458
OKAY, SLVERR, DECERR = 0, 2, 3

ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_FRAME = 0x008
ADDR_CH_CFG = (0x00C, 0x010)
ADDR_PROFILE = 0x020
ADDR_STAT_LATE = 0x060
ADDR_STAT_ERR = 0x064
ADDR_STATE = 0x068
ADDR_TAP = 0x800

FRAME_RESET = 0x204

WRITE_MASKS = {ADDR_CTRL: 0x00000001, ADDR_FRAME: 0x0000073F,
               ADDR_CH_CFG[0]: 0x007F010F, ADDR_CH_CFG[1]: 0x007F010F}
for _p in range(8):
    WRITE_MASKS[ADDR_PROFILE + 8 * _p] = 0x00FF01FF
    WRITE_MASKS[ADDR_PROFILE + 8 * _p + 4] = 0x00FF7FFF
READ_ONLY = (ADDR_STAT_LATE, ADDR_STAT_ERR, ADDR_STATE)


def register_kind(addr):
    if addr == ADDR_ID:
        return "id"
    if addr in WRITE_MASKS:
        return "config"
    if addr in READ_ONLY:
        return "status"
    if ADDR_TAP <= addr < ADDR_TAP + 4 * 256 and addr % 4 == 0:
        return "tap"
    return "unmapped"


def strobe_mask(strobe):
    mask = 0
    for byte in range(4):
        if strobe >> byte & 1:
            mask |= 0xFF << (8 * byte)
    return mask


class ScenarioError(Exception):
    pass


# --------------------------------------------------------------------------
# Case file records
# --------------------------------------------------------------------------

class Event:
    def __init__(self, frame, position, kind, **fields):
        self.frame = frame
        self.position = position
        self.kind = kind
        self.__dict__.update(fields)


class Case:
    def __init__(self, name, k, codes_log2, minislot0, frames):
        self.name = name
        self.k = k
        self.codes_log2 = codes_log2
        self.minislot0 = minislot0
        self.frames = frames
        self.setup = []
        self.events = []
        self.expects = []
        self.header = []
        self.second = 0

    @property
    def slots(self):
        return model.CODES >> self.codes_log2

    @property
    def length(self):
        return self.k * model.CODES

    def number(self, frame):
        return (self.minislot0 + frame * self.slots) & 0xFFFF

    def time(self, frame, position):
        return frame * self.length + position


def parse(text):
    case = None
    pending = []
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        if line.startswith("#"):
            if case is None:
                pending.append(line)
            continue
        tokens = line.split()
        try:
            head = tokens[0]
            if head == "case":
                name = tokens[1]
            elif head == "timebase":
                case = Case(name, int(tokens[1]), int(tokens[2]), int(tokens[3], 16),
                            int(tokens[4]))
                case.header = pending
            elif head == "setup":
                case.setup.append((int(tokens[1], 16), int(tokens[2], 16)))
            elif head == "second":
                case.second = int(tokens[1])
            elif head == "at":
                case.events.append(_parse_event(tokens))
            elif head == "expect":
                count = int(tokens[4])
                chips = [int(v) for v in tokens[5:]]
                if len(chips) != 2 * count:
                    raise ValueError("chip count")
                case.expects.append((int(tokens[1]), int(tokens[2]), tokens[3], count,
                                     chips))
            else:
                raise ValueError("unknown record")
        except (IndexError, ValueError) as error:
            raise ScenarioError("line %d: %s: %s" % (number, error, line))
    return case


def _choices(text):
    """One hexadecimal value, or a tuple of the outcomes that a '/' separates."""
    values = tuple(int(word, 16) for word in text.split("/"))
    if len(values) > 2:
        raise ValueError("more than two outcomes")
    return values[0] if len(values) == 1 else values


def _choice_text(value, width):
    values = value if isinstance(value, tuple) else (value,)
    return "/".join("%0*x" % (width, v) for v in values)


def _parse_event(tokens):
    frame, position, kind = int(tokens[1]), int(tokens[2]), tokens[3]
    args = tokens[4:]
    if kind == "seg":
        count = int(args[0], 16)
        words = [int(w, 16) for w in args[1:]]
        if len(words) != count:
            raise ValueError("word count")
        return Event(frame, position, kind, words=words)
    if kind == "axiw":
        late = args[-1] == "late"
        if late:
            args = args[:-1]
        if len(args) not in (3, 4):
            raise ValueError("axiw record length")
        strobe = int(args[3], 16) if len(args) > 3 else 0xF
        return Event(frame, position, kind, addr=int(args[0], 16), data=int(args[1], 16),
                     resp=_choices(args[2]), strobe=strobe, late=late)
    if kind == "axir":
        pairing = args[3] if len(args) == 4 else None
        if pairing not in (None, "with", "ahead"):
            raise ValueError("read pairing")
        data = None if args[1] == "x" else _choices(args[1])
        resp = _choices(args[2])
        if isinstance(data, tuple) and isinstance(resp, tuple) and len(data) != len(resp):
            raise ValueError("outcome count")
        return Event(frame, position, kind, addr=int(args[0], 16), data=data,
                     resp=resp, pairing=pairing)
    if kind in ("reset", "stop"):
        if len(args) not in (2, 3):
            raise ValueError("%s record length" % kind)
        shift = int(args[2]) if len(args) == 3 else 0
        if not 0 <= shift < 8:
            raise ValueError("cycle shift")
        if kind == "reset":
            return Event(frame, position, kind, domain=args[0], cycles=int(args[1]), shift=shift)
        return Event(frame, position, kind, domain=args[0], ns=int(args[1]), shift=shift)
    if kind == "strobe_shift":
        return Event(frame, position, kind, cycles=int(args[0], 16))
    if kind == "minislot_skip":
        return Event(frame, position, kind)
    raise ValueError("unknown event")


def format_event(event):
    head = "at %d %d %s" % (event.frame, event.position, event.kind)
    if event.kind == "seg":
        return head + " %x " % len(event.words) + " ".join("%08x" % w for w in event.words)
    if event.kind == "axiw":
        text = head + " %03x %08x %s" % (event.addr, event.data, _choice_text(event.resp, 1))
        if event.strobe != 0xF:
            text += " %x" % event.strobe
        if getattr(event, "late", False):
            text += " late"
        return text
    if event.kind == "axir":
        data = "x" if event.data is None else _choice_text(event.data, 8)
        text = head + " %03x %s %s" % (event.addr, data, _choice_text(event.resp, 1))
        pairing = getattr(event, "pairing", None)
        return text + " " + pairing if pairing else text
    shift = " %d" % event.shift if getattr(event, "shift", 0) else ""
    if event.kind == "reset":
        return head + " %s %d" % (event.domain, event.cycles) + shift
    if event.kind == "stop":
        return head + " %s %d" % (event.domain, event.ns) + shift
    if event.kind == "strobe_shift":
        return head + " %x" % event.cycles
    return head


def format_expect(expect):
    frame, channel, mode, count, chips = expect
    text = "expect %d %d %s %d" % (frame, channel, mode, count)
    if count:
        text += " " + " ".join(str(v) for v in chips)
    return text


def format_case(case):
    lines = list(case.header)
    lines.append("case %s" % case.name)
    lines.append("timebase %d %d %04x %d" % (case.k, case.codes_log2, case.minislot0,
                                             case.frames))
    lines += ["setup %03x %08x" % (addr, data) for addr, data in case.setup]
    if case.second:
        lines.append("second %d" % case.second)
    lines += [format_event(e) for e in case.events]
    lines += [format_expect(e) for e in case.expects]
    return "\n".join(lines) + "\n"


# --------------------------------------------------------------------------
# Segment descriptors
# --------------------------------------------------------------------------

def descriptor(frame_number, channel, opens, closes, profile, nbytes, count, first):
    word0 = (frame_number << 16 | channel << 15 | opens << 14 | closes << 13
             | profile << 10)
    word1 = nbytes << 20 | count << 6 | first
    return word0, word1


def segment_words(frame_number, channel, opens, closes, profile, payload, count, first):
    words = list(descriptor(frame_number, channel, opens, closes, profile, len(payload),
                            count, first))
    padded = list(payload) + [0] * (-len(payload) % 4)
    for i in range(0, len(padded), 4):
        words.append(padded[i] << 24 | padded[i + 1] << 16 | padded[i + 2] << 8
                     | padded[i + 3])
    return words


class Segment:
    def __init__(self, event):
        word0, word1 = event.words[0], event.words[1]
        self.event = event
        self.frame_number = word0 >> 16
        self.channel = word0 >> 15 & 1
        self.opens = word0 >> 14 & 1
        self.closes = word0 >> 13 & 1
        self.profile = word0 >> 10 & 7
        self.nbytes = word1 >> 20
        self.count = word1 >> 6 & 0x7F
        self.first = word1 & 0x3F
        payload = []
        for word in event.words[2:]:
            payload += [word >> 24 & 0xFF, word >> 16 & 0xFF, word >> 8 & 0xFF, word & 0xFF]
        self.payload = payload[:self.nbytes]
        self.words = len(event.words)
        self.outcome = None
        self.target = None
        self.symbols = []
        self.overflow = False


# --------------------------------------------------------------------------
# Evaluation
# --------------------------------------------------------------------------

class Disruption:
    def __init__(self, kind, start, end, first, last):
        self.kind = kind
        self.start = start
        self.end = end
        self.first = first
        self.last = last
        self.early = last
        self.near = None
        self.may = range(0)
        self.idle = range(0)


class Evaluation:
    """Frame-level reference of one case: AXI answers, segments, chips."""

    def __init__(self, case):
        self.case = case
        self.length = case.length
        self._disruptions()
        self._axi_times()
        self._config_history()
        self._windows()
        self._segments()
        self._frames()
        self._axi_reads()
        self._expects()

    # ---------------------------------------------------------------- timing

    def commit(self, frame):
        return frame * self.length - COMMIT_LEAD

    def _near_strobe(self, time, guard):
        nearest = round(time / self.length) * self.length
        return abs(time - nearest) < guard

    def _disruptions(self):
        case = self.case
        self.disruptions = []
        for event in case.events:
            start = case.time(event.frame, event.position) + getattr(event, "shift", 0) / 8
            if event.kind == "reset":
                per_cycle = {"core": 1 / CORE_PER_CHIP, "sym": 1 / 8,
                             "axi": AXI_NS / CHIP_NS}[event.domain]
                end = start + event.cycles * per_cycle + SYNC_CHIPS
                if event.domain == "axi":
                    self.disruptions.append(Disruption("reset axi", start, end, None, None))
                    continue
                if self._near_strobe(start, RESET_GUARD):
                    raise ScenarioError("%s reset edge too close to a strobe" % event.domain)
                strobe = math.floor(end / self.length) + 1
                d = Disruption("reset " + event.domain, start, end, event.frame, strobe)
                if event.domain == "sym":
                    # A release in the chip slot before a strobe is followed to the edge
                    rise = (event.frame * self.length + event.position) * 8 + event.shift \
                        + event.cycles
                    ahead = -rise % (8 * self.length)
                    if ahead < 8:
                        d.near = "free" if ahead <= FREE_EDGES else "taken"
                        d.early = (rise + ahead) // (8 * self.length)
                elif self._near_strobe(end, RESET_GUARD):
                    # The core cannot tell which side of the release the strobe fell
                    d.near = "core"
                    d.last = d.early = round(end / self.length) + 1
                self.disruptions.append(d)
            elif event.kind == "stop":
                end = start + event.ns / CHIP_NS
                if self._near_strobe(end, RESET_GUARD) or self._near_strobe(start, RESET_GUARD):
                    raise ScenarioError("clock stop edge too close to a strobe")
                spanned = math.floor(end / self.length) - math.floor(start / self.length)
                self.disruptions.append(Disruption("stop " + event.domain, start, end,
                                                   event.frame, event.frame + spanned + 1))
            elif event.kind in ("strobe_shift", "minislot_skip"):
                if event.position == 0:
                    raise ScenarioError("frame error must follow its frame's strobe")
                self.disruptions.append(Disruption(event.kind, start, start, event.frame,
                                                   event.frame + 2))
        self.windows = [d for d in self.disruptions if d.first is not None]

    def _windows(self):
        """Frames that may be dropped, and frames that must be idle, for each disruption."""
        self.may = set()
        for d in self.windows:
            if d.near == "free":
                # the frame after the free strobe is sent or dropped, the one after that
                # follows it and holds no segment of its own
                d.may = range(d.first, d.last + 2)
                d.idle = [f for f in range(d.first + 1, d.last + 2) if f != d.last]
            elif d.near == "taken":
                d.may = range(d.first, d.last + 1)
                d.idle = range(d.first + 1, d.last + 1)
            elif d.near == "core":
                gated = self._enable_strobe(d.end)
                settle = d.last + 1 if gated is None else max(d.last, gated)
                d.may = range(d.first, settle + 1)
                d.idle = range(d.first + 1, settle + 1)
            else:
                d.may = range(d.first, d.last + 2)
                d.idle = range(d.first + 1, d.last + 2)
            # A core stop over the commit and the strobe of the next frame drops
            # that frame in any design, so it may hold segments. So may a frame
            # committed before a core stop, sym stop or sym reset starts, because
            # its chips leave only until its FIFO runs dry, sym_clk stops or the
            # reset clears it.
            following = d.first + 1
            spans = d.start < self.commit(following) and d.end > following * self.length
            committed = d.start > self.commit(following) + COMMIT_GUARD
            if (d.kind == "stop core" and (spans or committed)) or (d.kind in ("reset sym", "stop sym") and committed):
                d.idle = [frame for frame in d.idle if frame != following]
            self.may.update(d.may)

    def _enable_strobe(self, after):
        """Strobe at which the first ENABLE rise after a time takes effect."""
        rises = [r for r in self._enable_rises() if r > after]
        if not rises:
            return None
        if self._near_strobe(rises[0], RESET_GUARD):
            raise ScenarioError("ENABLE rises too close to a strobe")
        return math.floor(rises[0] / self.length) + 1

    def _resets(self, domain):
        return [d for d in self.disruptions if d.kind == "reset " + domain]

    def _core_stopped(self, time):
        return any(d.kind == "stop core" and d.start - AXI_GUARD <= time <= d.end + AXI_GUARD
                   for d in self.disruptions)

    # ------------------------------------------------------------------ AXI

    def _axi_times(self):
        """Earliest and latest time of every AXI access, in file order."""
        low = high = -math.inf
        releases = sorted(d.end for d in self.disruptions if d.kind.startswith("reset"))
        accesses = [e for e in self.case.events if e.kind in ("axiw", "axir")]
        waited = set()
        for index, event in enumerate(accesses):
            # A paired read goes with the write just before it ("with") or
            # just after it ("ahead"), and accesses are served in file order.
            pairing = getattr(event, "pairing", None)
            if pairing:
                other = index - 1 if pairing == "with" else index + 1
                if not (0 <= other < len(accesses)) or accesses[other].kind != "axiw" or \
                        (accesses[other].frame, accesses[other].position) != \
                        (event.frame, event.position):
                    raise ScenarioError("read at %d %d is paired with no write"
                                        % (event.frame, event.position))
            at = self.case.time(event.frame, event.position)
            # the bench reads ID and CTRL after every reset release
            bench_reads = sum(2 * AXI_OP_HI for r in releases if high < r <= at)
            low = max(at, low + AXI_OP_LO)
            high = max(at, high + AXI_OP_HI) + bench_reads
            if register_kind(event.addr) == "tap":
                frame = math.floor((high + COMMIT_LEAD + RESET_GUARD) / self.length)
                if frame not in waited and self.commit(frame) - RESET_GUARD <= high \
                        and low <= frame * self.length + RESET_GUARD:
                    waited.add(frame)
                    high += COPY_WAIT
            event.time_lo, event.time_hi = low, high
            for d in self.disruptions:
                if d.kind == "reset axi" and d.start - AXI_GUARD <= high \
                        and low <= d.end + AXI_GUARD:
                    raise ScenarioError("AXI access at %d %d meets an AXI reset"
                                        % (event.frame, event.position))
            if self._core_stopped(low) or self._core_stopped(high):
                raise ScenarioError("AXI access at %d %d meets a core_clk stop"
                                    % (event.frame, event.position))

    def _core_reset_state(self, low, high, tap=False):
        """True inside a core reset, False outside. On an edge, "edge" for a tap
        window access and an error for any other."""
        state, _ = self._core_reset_at(low, high)
        if state == "edge" and not tap:
            raise ScenarioError("AXI access on the edge of a core reset")
        return state

    def _core_reset_at(self, low, high):
        for d in self._resets("core"):
            inside = d.start + RESET_GUARD <= low and high + RESET_GUARD <= d.end
            outside = high + RESET_GUARD <= d.start or d.end + AXI_GUARD <= low
            if inside:
                return True, d
            if not outside:
                return "edge", d
        return False, None

    def _selections(self, channel, start, end):
        """Tap sets that a channel selects at some time in a span, from the writes so far."""
        address = ADDR_CH_CFG[channel]
        current = 0
        sets = set()
        for kind, low, high, addr, value in self.writes:
            if kind == "tap" or (kind == "reg" and addr != address):
                continue
            value = 0 if kind == "reset" else value & 0xF
            if high < start:
                current = value
            elif low <= end:
                sets.add(value)
        return sets | {current}

    def _copy_sources(self, low, high):
        """Tap sets that a copy may be reading at some time in [low, high].

        A copy for frame F runs between the commit of F and its strobe, and reads
        the set selected when it starts."""
        sources = set()
        for frame in range(self.case.frames + 2):
            start = self.commit(frame) - RESET_GUARD
            end = frame * self.length + RESET_GUARD
            if start <= high and low <= end:
                for channel in range(2):
                    sources |= self._selections(channel, start, min(end, high))
        return sources

    def _config_history(self):
        """Applies every AXI write in order, fills in the write responses."""
        self.writes = []
        self.late = {}
        self.tap_ram = {}
        self.cut = []
        regs = self._reset_registers()
        for addr, data in self.case.setup:
            resp = self._write(regs, addr, data, 0xF, -math.inf, -math.inf, False)
            if resp != OKAY:
                raise ScenarioError("setup write %03x %08x refused" % (addr, data))
        pending = sorted(self._resets("core"), key=lambda d: d.start)

        def apply_reset(d):
            regs.clear()
            regs.update(self._reset_registers())
            self.writes.append(("reset", d.start, d.end, None, None))

        for event in self.case.events:
            if event.kind not in ("axiw", "axir"):
                continue
            while pending and pending[0].start < event.time_lo:
                apply_reset(pending.pop(0))
            if event.kind == "axir":
                # accesses are served in order, so a read sees every earlier write
                event.snapshot = (dict(regs), dict(self.tap_ram))
                continue
            in_reset = self._core_reset_state(event.time_lo, event.time_hi,
                                              register_kind(event.addr) == "tap")
            count = len(self.writes)
            event.expected_resp = self._write(regs, event.addr, event.data, event.strobe,
                                              event.time_lo, event.time_hi, in_reset)
            event.expected_data = None
            if getattr(event, "late", False):
                self._late_write(event, count)
        for d in pending:
            apply_reset(d)
        self._cut_writes()

    def _late_write(self, event, index):
        """Marks a CHn_CFG write that lands after production of the next frame starts.

        Such a write comes after the commit point of the next frame and before its
        strobe. Specification 2.7 allows that frame either setting, and the case
        takes the old one, so that frame is spread with the old HOP_EN and HOP_SEED
        and the write counts from the frame after it. The frame being read out when
        the write comes was produced before it."""
        if event.addr not in ADDR_CH_CFG or index == len(self.writes):
            raise ScenarioError("late write at %d %d is not an accepted CHn_CFG write"
                                % (event.frame, event.position))
        _, low, high, addr, value = self.writes[index]
        older = self._reset_registers()[addr]
        for kind, _, _, other, earlier in self.writes[:index]:
            if kind == "reset":
                older = self._reset_registers()[addr]
            elif kind == "reg" and other == addr:
                older = earlier
        if (older ^ value) & 0xF:
            raise ScenarioError("late write at %d %d changes TAP_SET"
                                % (event.frame, event.position))
        frame = math.floor((low + COMMIT_LEAD) / self.length)
        if not self.commit(frame) + COMMIT_GUARD < low or not high < frame * self.length:
            raise ScenarioError("late write at %d %d is not between a commit point and "
                                "its strobe" % (event.frame, event.position))
        self.late[index] = frame

    def _cut_writes(self):
        """Loosens the tap writes cut by a core reset that may have reached the SRAM.

        A write that reached the SRAM but was not answered when the reset started
        can answer SLVERR with its word written. The model follows the access only
        to within a chip slot or so, and can rule this out only while the loader
        surely holds port 0 from ANSWER_CYCLES before the reset to its start. A
        write cut there was still waiting and changes nothing if refused."""
        for word, low, high in self.cut:
            _, reset = self._core_reset_at(low, high)
            if low < reset.start + RESET_GUARD and not self._loader_holds(reset):
                word.loose = True

    def _loader_holds(self, reset):
        """True when the loader surely reads the tap SRAM for ANSWER_CYCLES
        before a core reset starts.

        Only the first commit after an earlier core reset is followed. Both loaded
        flags are then clear and production is idle, so the first copy starts
        within COPY_START of the commit point."""
        frame = math.floor((reset.start + COMMIT_LEAD) / self.length)
        offset = reset.start - self.commit(frame)
        busy = (COPY_START[1] + ANSWER_CYCLES / CORE_PER_CHIP,
                COPY_START[0] + model.TAPS / CORE_PER_CHIP)
        if not busy[0] <= offset <= busy[1]:
            return False

        earlier = [d for d in self._resets("core") if d.start < reset.start]
        if not earlier:
            return False
        last = max(earlier, key=lambda d: d.start)
        if not self.commit(frame - 1) + RESET_GUARD <= last.end \
                <= (frame - 1) * self.length - RESET_GUARD:
            return False
        for d in self.disruptions:
            if d is not last and d is not reset and d.kind != "reset axi" \
                    and d.start <= reset.start and d.end >= last.start:
                return False

        # a configuration write in flight at the commit leaves it unsure
        try:
            plain, gated = self._tracking_from(self.commit(frame))
        except ScenarioError:
            return False
        return max(plain, gated) <= frame - 1

    @staticmethod
    def _reset_registers():
        regs = {addr: 0 for addr in WRITE_MASKS}
        regs[ADDR_FRAME] = FRAME_RESET
        return regs

    def _registers_at(self, time, loose=(None, 0), ignore=()):
        """Configuration registers at a time, or error near a change. A change of
        only the loose bits of one register keeps the older value. The writes
        whose indices are in ignore are left out."""
        regs = self._reset_registers()
        taps = {}
        for index, (kind, low, high, addr, value) in enumerate(self.writes):
            if index in ignore:
                continue
            if high < time:
                if kind == "reset":
                    regs = self._reset_registers()
                elif kind == "reg":
                    regs[addr] = value
                else:
                    taps[addr] = value
            elif low <= time:
                if kind == "reset":
                    raise ScenarioError("configuration used during a core reset")
                if kind == "tap":
                    # only an error if a frame loads this word's set
                    if taps.get(addr) != value:
                        taps[addr] = UNSETTLED
                    continue
                if addr == loose[0] and not (regs[addr] ^ value) & ~loose[1]:
                    continue
                if regs[addr] != value:
                    raise ScenarioError("configuration %03x changes while it is used" % addr)
        return regs, taps

    def _enable_rises(self):
        """Times at which ENABLE goes from 0 to 1."""
        rises = []
        enabled = False
        for kind, low, high, addr, value in self.writes:
            if kind == "reset":
                enabled = False
            elif kind == "reg" and addr == ADDR_CTRL:
                if value & 1 and not enabled:
                    rises.append(high)
                enabled = bool(value & 1)
        return rises

    def _tracking_from(self, time):
        """First strobe from which the core surely tracks, for both readings
        of a disabled core: (ignoring ENABLE, waiting for ENABLE)."""
        since = self._last_core_reset(time)
        for d in self._resets("sym"):
            if d.end <= time:
                since = max(since, d.end)
        plain = max(0, math.floor(since / self.length) + 1) if since > -math.inf else 0
        for d in self._resets("core") + self._resets("sym"):
            if d.end == since:
                plain = max(plain, d.last)
        regs, _ = self._registers_at(time)
        rises = [r for r in self._enable_rises() if r <= time]
        if not regs[ADDR_CTRL] & 1 or not rises:
            return plain, math.inf
        rise = max(rises[-1], since)
        gated = max(0, math.floor(rise / self.length) + 1) if rise > -math.inf else 0
        return plain, gated

    def _check_enabled(self, segment, time, free=False):
        regs, _ = self._registers_at(time)
        plain, gated = self._tracking_from(time)
        if free:
            gated = -math.inf
        if not regs[ADDR_CTRL] & 1 or time < gated * self.length + SYNC_CHIPS:
            raise ScenarioError("segment at %d %d before the core is enabled and tracking"
                                % (segment.event.frame, segment.event.position))

    def _write(self, regs, addr, data, strobe, low, high, in_reset):
        kind = register_kind(addr)
        if kind == "unmapped":
            return DECERR
        if kind == "id":
            return OKAY
        if in_reset is True:
            return SLVERR
        if kind == "status":
            return OKAY
        mask = strobe_mask(strobe)
        if kind == "tap":
            word = (addr - ADDR_TAP) // 4
            tap_set = word // 24
            selected = {regs[a] & 0xF for a in ADDR_CH_CFG}
            if tap_set in selected:
                return SLVERR
            old = self.tap_ram.get(word)
            if (old is None or isinstance(old, TwoWords)) and mask != 0xFFFFFFFF:
                raise ScenarioError("partial write to an unknown tap word")
            value = (old & ~mask | data & mask) & 0xFFFFFFFF if mask != 0xFFFFFFFF else data
            decided = in_reset is False and tap_set not in self._copy_sources(low, high)
            if not decided:
                # Cut by a core reset or met by a copy of its set: refused and
                # unchanged, or accepted. _cut_writes loosens the pairing where the
                # write may have reached the SRAM before the reset.
                if old is None or isinstance(old, TwoWords):
                    raise ScenarioError("tap word %d written with two outcomes while "
                                        "unknown or undecided" % word)
                value = TwoWords(value, old)
                if in_reset == "edge":
                    self.cut.append((value, low, high))
            self.tap_ram[word] = value
            self.writes.append(("tap", low, high, word, value))
            return OKAY if decided else (OKAY, SLVERR)
        value = (regs[addr] & ~mask | data & mask) & WRITE_MASKS[addr]
        if not self._write_allowed(regs, addr, value):
            return SLVERR
        regs[addr] = value
        self.writes.append(("reg", low, high, addr, value))
        return OKAY

    @staticmethod
    def _write_allowed(regs, addr, value):
        if addr == ADDR_FRAME:
            if regs[ADDR_CTRL] & 1:
                return False
            return 1 <= value & 0x3F <= 32 and 1 <= value >> 8 & 7 <= 5
        if addr in ADDR_CH_CFG:
            return value & 0xF <= 9 and value >> 16 & 0x7F <= 126
        if ADDR_PROFILE <= addr < ADDR_PROFILE + 64 and addr % 8 == 0:
            t = value >> 4 & 0x1F
            kbytes = value >> 16 & 0xFF
            return value & 7 <= 5 and t <= 16 and kbytes != 0 and kbytes + 2 * t <= 255
        return True

    # -------------------------------------------------------------- segments

    def _unknown_fill(self, time, early=False):
        """Strobe time from which the fill frame is known again, or None. With
        early, a free strobe after a sym reset is taken as the first."""
        for d in self.disruptions:
            strobe = d.early if early else d.last
            if d.kind in ("reset core", "reset sym") and d.start <= time < strobe * self.length:
                return strobe * self.length
        if time < 0:
            return 0.0
        return None

    def _fill(self, time):
        fill = math.floor((time + COMMIT_LEAD) / self.length) + 1
        for edge in (self.commit(fill), self.commit(fill - 1)):
            if edge - 2 <= time <= edge + COMMIT_GUARD:
                raise ScenarioError("segment meets the commit of frame %d" % fill)
        return fill

    def _decide(self, segment, time, early=False):
        """Outcome of a segment whose descriptor reaches the framer at a time."""
        while True:
            known = self._unknown_fill(time, early)
            if known is not None:
                time = known + SYNC_CHIPS
            fill = self._fill(time)
            difference = (segment.frame_number - self.case.number(fill)) & 0xFFFF
            if difference >= 0x8000:
                difference -= 0x10000
            if difference % self.case.slots:
                raise ScenarioError("segment frame number off the frame grid")
            target = fill + difference // self.case.slots
            if difference < 0:
                return "late", target, time, time
            if difference == 0:
                free = (target - 1) * self.length + 2
                return "taken", target, time, max(time, free)
            time = (target - 1) * self.length + 2

    def _segment_duration(self, segment, profile):
        low = segment.words / CORE_PER_CHIP
        parity = 0
        if profile.t:
            parity = 2 * profile.t * (-(-len(segment.payload) // profile.kbytes) + 1)
        capacity = segment.count * (1 << self.case.codes_log2) * self.case.k
        high = (2 * (len(segment.payload) + parity) + 2 * capacity + 40) / CORE_PER_CHIP
        return low, high

    def _segments(self):
        case = self.case
        self.segments = []
        self.status = []
        contexts = [model.EncoderContext(), model.EncoderContext()]
        previous_low = previous_high = -math.inf
        cleared = set()
        free_channels = [False, False]
        for event in case.events:
            if event.kind != "seg":
                continue
            segment = Segment(event)
            self.segments.append(segment)
            at = case.time(event.frame, event.position)
            low = max(at, previous_low)
            high = max(at, previous_high)
            words_time = segment.words / CORE_PER_CHIP

            # core resets ahead of this segment
            cut = None
            for d in self._resets("core"):
                if id(d) in cleared:
                    continue
                if d.end + RESET_GUARD <= low:
                    pass
                elif high + RESET_GUARD <= d.start and d.start + RESET_GUARD <= low + words_time:
                    cut = d
                    continue
                elif d.start + RESET_GUARD <= low:
                    low, high = max(low, d.end), max(high, d.end)
                elif high + RESET_GUARD > d.start:
                    raise ScenarioError("segment at %d %d meets a core reset edge"
                                        % (event.frame, event.position))
                else:
                    continue
                if d.start <= low:
                    contexts = [model.EncoderContext(), model.EncoderContext()]
                    cleared.add(id(d))
            if cut is not None:
                segment.outcome = "cut"
                contexts = [model.EncoderContext(), model.EncoderContext()]
                cleared.add(id(cut))
                segment.end = (cut.end, cut.end + 2 * words_time + 1)
                previous_low, previous_high = segment.end
                continue

            outcome_low = self._decide(segment, low)
            outcome_high = self._decide(segment, high)
            if outcome_low[:2] != outcome_high[:2]:
                raise ScenarioError("segment at %d %d has a timing-dependent outcome"
                                    % (event.frame, event.position))

            # Behind a free strobe the segment is written, or late if the strobe was
            # ignored. The chips are those of the written segment, in may frames.
            free = False
            early_low = self._decide(segment, low, early=True)
            early_high = self._decide(segment, high, early=True)
            if early_low[:2] != outcome_low[:2]:
                if early_low[:2] != early_high[:2] or early_low[0] != "taken" \
                        or outcome_low[0] != "late":
                    raise ScenarioError("segment at %d %d has a timing-dependent outcome"
                                        % (event.frame, event.position))
                if not (segment.opens and segment.closes):
                    raise ScenarioError("segment at %d %d behind a free strobe is not a "
                                        "whole burst" % (event.frame, event.position))
                free = True
                late_end = outcome_high[3] + 2 * words_time + 1
                outcome_low, outcome_high = early_low, early_high
            if not segment.opens and free_channels[segment.channel]:
                raise ScenarioError("segment at %d %d continues a burst behind a free strobe"
                                    % (event.frame, event.position))
            free_channels[segment.channel] = free
            outcome, target = outcome_low[:2]
            start_low, start_high = outcome_low[2], outcome_high[3]
            segment.outcome = outcome
            segment.target = target
            segment.start = (start_low, start_high)
            regs, _ = self._registers_at(start_low)
            regs_high, _ = self._registers_at(start_high)
            profile_words = (regs[ADDR_PROFILE + 8 * segment.profile],
                             regs[ADDR_PROFILE + 8 * segment.profile + 4])
            if profile_words != (regs_high[ADDR_PROFILE + 8 * segment.profile],
                                 regs_high[ADDR_PROFILE + 8 * segment.profile + 4]):
                raise ScenarioError("profile changes under a segment")
            profile = model.Profile(*profile_words)

            if outcome == "late":
                end_low = start_low + words_time
                end_high = start_high + 2 * words_time + 1
                self.status.append(("late", segment.channel, start_low, start_high))
            else:
                bad = segment.count == 0 or segment.first + segment.count > case.slots
                duration_low, duration_high = self._segment_duration(segment, profile)
                end_low = start_low + duration_low
                end_high = start_high + duration_high
                if bad:
                    segment.outcome = "desc"
                    end_high = start_high + 2 * words_time + 1
                    self.status.append(("desc", None, start_low, end_high))
                else:
                    if end_high > self.commit(target) - TAKEN_MARGIN:
                        raise ScenarioError("segment at %d %d may miss its commit"
                                            % (event.frame, event.position))
                    if profile.mod > 5 or profile.kbytes == 0:
                        raise ScenarioError("segment uses an unset profile")
                    context = contexts[segment.channel]
                    if segment.opens:
                        context.open(profile)
                    segment.symbols = context.encode(segment.payload, profile,
                                                     segment.closes)
                    capacity = segment.count * (1 << case.codes_log2) * case.k
                    segment.overflow = len(segment.symbols) > capacity
                    if segment.overflow:
                        self.status.append(("overflow", None, start_low, end_high))
            segment.end = (end_low, end_high)
            self._check_unstable(segment, low, end_high)
            for d in self._resets("core"):
                if id(d) not in cleared and d.start <= end_high + RESET_GUARD:
                    raise ScenarioError("segment at %d %d meets a core reset"
                                        % (event.frame, event.position))
            self._check_enabled(segment, start_low, free)
            if free:
                segment.outcome = "free"
                self.status.append(("free", segment.channel, start_low, late_end))
            previous_low, previous_high = end_low, end_high

    def _check_unstable(self, segment, low, high):
        for d in self.windows:
            if d.kind == "reset core":
                continue
            if d.kind == "reset sym":
                span = (d.start - RESET_GUARD, d.start + RESET_GUARD)
            else:
                span = (d.start - RESET_GUARD, (d.last + 1) * self.length + SYNC_CHIPS)
            if low <= span[1] and span[0] <= high:
                raise ScenarioError("segment at %d %d is in flight during a %s"
                                    % (segment.event.frame, segment.event.position, d.kind))

    # ---------------------------------------------------------------- frames

    def _frames(self):
        case = self.case
        frames = case.frames
        self.buffers = [[model.FrameBuffer(case.k, case.codes_log2) for _ in range(frames)]
                        for _ in range(2)]
        for segment in self.segments:
            if segment.outcome not in ("taken", "free"):
                continue
            if not 0 <= segment.target < frames:
                raise ScenarioError("segment for frame %d outside the run" % segment.target)
            self.buffers[segment.channel][segment.target].write_segment(
                segment.first, segment.count, segment.profile, segment.symbols)

        self.kinds = [["idle"] * frames for _ in range(2)]
        self.chips = [[(np.zeros(0, np.int64), np.zeros(0, np.int64))] * frames
                      for _ in range(2)]
        self.tap_use = [[None] * frames for _ in range(2)]
        for channel in range(2):
            equalizer = model.Equalizer()
            previous = "idle"
            for frame in range(frames):
                buffer = self.buffers[channel][frame]
                if buffer.active:
                    kind = "active"
                elif previous == "active":
                    kind = "tail"
                else:
                    kind = "idle"
                self.kinds[channel][frame] = kind
                if kind != "idle":
                    self.chips[channel][frame] = self._frame_chips(
                        channel, frame, kind, previous, buffer, equalizer)
                previous = kind

    def _frame_settings(self, channel, frame):
        """Registers and taps in force for a produced frame."""
        begin = self.commit(frame)
        strobe = frame * self.length + 4
        loose = (ADDR_CH_CFG[channel], 0xF)
        regs, taps = self._registers_at(begin - 4, loose)
        tap_set = regs[ADDR_CH_CFG[channel]] & 0xF
        words = [taps.get(tap_set * 24 + k) for k in range(model.TAPS)]
        if frame not in self.may:
            # the tap set counts at the load, the rest while the frame is read out
            late = {index for index, target in self.late.items() if frame in (target - 1, target)}
            for time in (begin, strobe, (frame + 1) * self.length):
                later, _ = self._registers_at(time, loose, late)
                masks = [(ADDR_CTRL, ~0), (ADDR_FRAME, ~0), (ADDR_CH_CFG[channel], ~0xF)]
                masks += [(ADDR_PROFILE + 4 * i, ~0) for i in range(16)]
                for addr, mask in masks:
                    if (later[addr] ^ regs[addr]) & mask:
                        raise ScenarioError("configuration %03x changes during frame %d"
                                            % (addr, frame))
            frame_reg = self.case.k | self.case.codes_log2 << 8
            if regs[ADDR_FRAME] != frame_reg or not regs[ADDR_CTRL] & 1:
                raise ScenarioError("frame %d sent without the case's FRAME and ENABLE"
                                    % frame)

            # The copy reads the set selected when it starts, so every set selected
            # between the commit and the strobe must hold the same words.
            for other in self._selections(channel, begin - 4, strobe) - {tap_set}:
                if [taps.get(other * 24 + k) for k in range(model.TAPS)] != words:
                    raise ScenarioError("tap set changes from %d to %d while frame %d loads it"
                                        % (tap_set, other, frame))
                for kind, low, high, word, _ in self.writes:
                    if kind == "tap" and word // 24 == other and high >= begin - 4 \
                            and low <= strobe:
                        raise ScenarioError("tap set %d is written while frame %d may load it"
                                            % (other, frame))
        if any(isinstance(word, TwoWords) for word in words):
            raise ScenarioError("tap set %d is undecided when frame %d loads it"
                                % (tap_set, frame))
        if UNSETTLED in words:
            raise ScenarioError("tap set %d changes while frame %d loads it" % (tap_set, frame))
        if None in words:
            raise ScenarioError("tap set %d is used before it is written" % tap_set)
        self.tap_use[channel][frame] = tap_set
        return regs, words

    def _frame_chips(self, channel, frame, kind, previous, buffer, equalizer):
        case = self.case
        regs, tap_words = self._frame_settings(channel, frame)
        if kind == "tail":
            return equalizer.tail(tap_words)
        if previous != "active":
            equalizer.clear()
        profiles = [model.Profile(regs[ADDR_PROFILE + 8 * p], regs[ADDR_PROFILE + 8 * p + 4])
                    for p in range(8)]
        for slot, granted in enumerate(buffer.granted):
            if granted and profiles[buffer.profile[slot]].mod > 5:
                raise ScenarioError("frame %d reads an unset profile" % frame)
        values_i, values_q = buffer.values(profiles)
        config = regs[ADDR_CH_CFG[channel]]
        index = case.number(frame) >> (7 - case.codes_log2)
        chips_i, chips_q = model.spread_frame(values_i, values_q, case.k, index,
                                              config >> 16 & 0x7F, config >> 8 & 1)
        return equalizer.run(tap_words, chips_i, chips_q)

    # ----------------------------------------------------------- AXI reads

    def _count_status(self, kind, channel, low, high, since):
        count = 0
        for name, which, start, end in self.status:
            if name != kind or (channel is not None and which != channel) or end < since:
                continue
            if end < low:
                count += 1
            elif start <= high:
                raise ScenarioError("status read meets a counted event")
        return count

    def _axi_reads(self):
        for event in self.case.events:
            if event.kind != "axir":
                continue
            low, high = event.time_lo, event.time_hi
            kind = register_kind(event.addr)
            resp, data = OKAY, 0
            if kind == "unmapped":
                resp = DECERR
            elif kind == "id":
                data = ID_VALUE
            else:
                state = self._core_reset_state(low, high, kind == "tap")
                word = event.snapshot[1].get((event.addr - ADDR_TAP) // 4)
                if state == "edge":
                    # cut by the reset with SLVERR and data 0, or answered before it
                    if word is None or isinstance(word, TwoWords):
                        raise ScenarioError("tap read at %d %d on a core reset edge of a word "
                                            "that is unknown or undecided"
                                            % (event.frame, event.position))
                    resp, data = (OKAY, SLVERR), (word, 0)
                elif state:
                    resp = SLVERR
                elif kind == "config":
                    data = event.snapshot[0][event.addr]
                elif isinstance(word, TwoWords):
                    data = (word.new, word.old)
                    if word.loose:
                        resp = (OKAY, OKAY)
                elif kind == "tap":
                    data = word
                else:
                    data = self._status_value(event.addr, low, high)
            event.expected_resp = resp
            event.expected_data = data

    def _last_core_reset(self, time):
        ends = [d.end for d in self._resets("core") if d.end <= time]
        return max(ends) if ends else -math.inf

    def _status_value(self, addr, low, high):
        since = self._last_core_reset(low)
        if addr == ADDR_STAT_LATE:
            if any(name == "free" and end >= since and start <= high
                   for name, _, start, end in self.status):
                return None
            late = [min(0xFFFF, self._count_status("late", c, low, high, since))
                    for c in range(2)]
            return late[0] | late[1] << 16
        disturbed = any(d.start <= high and d.kind != "reset axi" and d.start >= since
                        for d in self.disruptions)
        if disturbed:
            return None
        plain, gated = self._tracking_from(low)
        for strobe in (plain, gated):
            edge = strobe * self.length if strobe < math.inf else math.inf
            if edge - AXI_GUARD <= high and low <= edge + RESYNC_CHIPS:
                raise ScenarioError("status read meets the first strobe")
        if addr == ADDR_STAT_ERR:
            if plain != gated or any(s.outcome == "cut" for s in self.segments):
                return None
            desc = self._count_status("desc", None, low, high, since)
            overflow = self._count_status("overflow", None, low, high, since)
            resync = 1 if low > plain * self.length else 0
            return min(desc, 255) | min(overflow, 255) << 16 | resync << 24
        values = set()
        for strobe in (plain, gated):
            if strobe == math.inf:
                values.add(None)
                continue
            value = 1 if low > strobe * self.length else 0
            for channel in range(2):
                value |= self._loaded(channel, low, high, since, strobe) << (1 + channel)
            values.add(value)
        return values.pop() if len(values) == 1 else None

    def _loaded(self, channel, low, high, since, first_strobe):
        cleared = since
        selection = 0
        for kind, start, end, addr, value in self.writes:
            if start > high:
                break
            if end >= low:
                if kind == "reg" and addr == ADDR_CH_CFG[channel] and value & 0xF != selection:
                    raise ScenarioError("STATE read meets a TAP_SET write")
                continue
            if kind == "reset":
                selection = 0
                cleared = max(cleared, end)
            elif kind == "reg" and addr == ADDR_CH_CFG[channel]:
                if value & 0xF != selection:
                    cleared = max(cleared, end)
                selection = value & 0xF
        loaded = False
        for frame in range(first_strobe + 1, self.case.frames + 2):
            begin, finish = self.commit(frame), frame * self.length + 2
            if begin <= cleared:
                continue
            if finish < low:
                loaded = True
            elif begin <= high and not loaded:
                raise ScenarioError("STATE read meets a tap load")
        return 1 if loaded else 0

    # ------------------------------------------------------------- expects

    def _expects(self):
        case = self.case
        may = self.may
        for d in self.windows:
            for frame in d.idle:
                for channel in range(2):
                    if 0 <= frame < case.frames and self.kinds[channel][frame] == "active":
                        raise ScenarioError("channel %d active in frame %d after a %s"
                                            % (channel, frame, d.kind))
            for channel in range(2):
                later = [s for s in self.segments if s.channel == channel
                         and s.outcome == "taken" and s.start[0] > d.start]
                if later and not later[0].opens:
                    raise ScenarioError("a burst of channel %d crosses a %s" % (channel, d.kind))
        self.expect_lines = []
        for frame in range(case.frames):
            for channel in range(2):
                chips_i, chips_q = self.chips[channel][frame]
                values = []
                for i, q in zip(chips_i.tolist(), chips_q.tolist()):
                    values += [i, q]
                mode = "may" if frame in may else "must"
                self.expect_lines.append((frame, channel, mode, len(chips_i), values))


# --------------------------------------------------------------------------
# Whole cases
# --------------------------------------------------------------------------

def evaluate(case):
    """Fills in the AXI answers and expect lines of a case."""
    result = Evaluation(case)
    for event in case.events:
        if event.kind in ("axiw", "axir"):
            event.resp = event.expected_resp
            if event.kind == "axir":
                event.data = event.expected_data
    case.expects = result.expect_lines
    return result


def recompute_expects(text):
    """Expect lines of a case file, recomputed from its stimulus."""
    case = parse(text)
    result = Evaluation(case)
    return [format_expect(e) for e in result.expect_lines]


def check_file(path):
    with open(path) as handle:
        text = handle.read()
    case = parse(text)
    given = [format_expect(e) for e in case.expects]
    result = Evaluation(case)
    problems = []
    for event in case.events:
        if event.kind in ("axiw", "axir"):
            where = "at %d %d %s %03x" % (event.frame, event.position, event.kind, event.addr)
            if event.resp != event.expected_resp:
                problems.append("%s: response %s, model %s" % (
                    where, _choice_text(event.resp, 1), _choice_text(event.expected_resp, 1)))
            if event.kind == "axir" and event.data != event.expected_data:
                given_data, model_data = ("x" if d is None else _choice_text(d, 8)
                                          for d in (event.data, event.expected_data))
                problems.append("%s: data %s, model %s" % (where, given_data, model_data))
    computed = [format_expect(e) for e in result.expect_lines]
    if computed != given:
        problems.append("expect lines differ from the model")
    return problems


def main(paths):
    if not paths:
        print("usage: python3 model/sctx_case.py CASE.txt ...")
        return 2
    failed = 0
    for path in paths:
        try:
            problems = check_file(path)
        except (ScenarioError, OSError) as error:
            problems = ["cannot evaluate: %s" % error]
        print("%-40s %s" % (path, "ok" if not problems else "FAIL"))
        for problem in problems:
            print("    " + problem)
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
