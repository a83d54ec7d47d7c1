"""Gokyo-CLIC reference model

Bit-exact model of one enabled period of the block, by positions and words:

    from model.clic_model import run_enabled
    result = run_enabled(lanes, regs, rounds, ref_words, delays=None, holds=None)

``lanes`` is LANES (8 to 32). ``regs`` holds the operating values taken at the
enable: LEAD, D_NOM, SEARCH, ANT_SEL, MU_SHIFT, TRK_SHIFT and MU_INIT.
``rounds`` lists the rounds after the enable took effect, round 0 first, each
as eight 64-bit beats (antennas 0 to 7, packed as ``ul_data``). ``ref_words``
lists the reference words that the source presents after ``st_enabled`` rose.
The source has the next word queued at all times, except that a word listed
in ``delays`` ({index: J}) is presented only in cycle J counted from the cycle
in which ``ref_ready`` rose for it, the words after it following back to back.
A word listed in ``holds`` ({index: (round, cycles)}) is presented no earlier
than ``cycles`` core cycles after the tick of that round (before it when
negative), as when the source waits for an uplink beat.

The result is a dict whose keys can also be read as attributes: ``cleaned``
(shaped as ``rounds``), ``counters`` (LATE, SKIPPED, DISCARDED, PKT_ERR,
BLOCKS), ``flags``, ``d_offset``, ``mu``, ``best_lag`` (None without a
search), ``state``, ``taps`` (working taps h per antenna, as (I, Q) pairs),
and the diagnostics ``words`` (one entry per released word), ``accumulations``,
``sample_windows`` ({sample index: (word, order)}), ``stream`` (the fate
of every reference word that transferred, with its round and its cycle in
that round's window as seen with rounds of 16 cycles) and ``saturated`` (the
second updates of a word whose sum saturated, as (word, antenna, component,
sign)).

Inputs that the specification leaves open raise ``NotCovered``. Some of them
are found by timing: the stream is run twice, against rounds of 16 and of 17
core cycles (the two lengths of a round at the full uplink load) with the
stream starting 6 cycles or 0 cycles after the tick of round 0, and every
released word, counter and sample fate must agree. The figures of the
acceptance window stand together below.
"""

from collections import deque

from model.packets import MARKER, crc_of_words

FREE, LATE, SKIPPED, NEEDED, HELD = "free", "late", "skipped", "needed", "held"
EXPECT, PACKET, HUNT, BLOCK = "expect", "packet", "hunt", "block"

COUNTER_NAMES = ("LATE", "SKIPPED", "DISCARDED", "PKT_ERR", "BLOCKS")
COUNTER_MAX = 0xFFFF

# Acceptance window
# A window closes after WINDOW_CYCLES counted cycles, or at the latest in cycle
# FIR_BOUND (a word that the FIR uses) or SEARCH_BOUND (any other word) after
# its tick, and no sooner than CLOSE_SPACING cycles after the previous window.
# A window held by the previous one opens CATCH_UP cycles after that one
# closes. A block header adds a need to a window only if its CRC word
# transferred HEADER_CLOSE or more cycles before the tick, and ref_ready is low
# for HEADER_GAP cycles after that word.
WINDOW_CYCLES = 8
FIR_BOUND = 9
SEARCH_BOUND = 48
CLOSE_SPACING = 9
CATCH_UP = 3
HEADER_CLOSE = 4
HEADER_GAP = 2

ACCUMULATOR_BITS = 28
STEP_LIMIT = 64
SEARCH_SPAN = 1024

# Round lengths and stream starts of the two timing runs
TIMINGS = ((16, 6), (17, 0))


class NotCovered(ValueError):
    """The specification does not fix the outcome of this input."""


class Result(dict):
    def __getattr__(self, name):
        try:
            return self[name]
        except KeyError:
            raise AttributeError(name) from None


# Arithmetic

def sat16(value):
    return -32768 if value < -32768 else (32767 if value > 32767 else value)


def sat20(value):
    return -524288 if value < -524288 else (524287 if value > 524287 else value)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def signed32(value):
    value &= 0xFFFF_FFFF
    return value - 0x1_0000_0000 if value & 0x8000_0000 else value


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def sign(value):
    return 1 if value >= 0 else -1


def unpack_beat(beat):
    return (signed16(beat), signed16(beat >> 16), signed16(beat >> 32), signed16(beat >> 48))


def pack_beat(i0, q0, i1, q1):
    return (i0 & 0xFFFF) | ((q0 & 0xFFFF) << 16) | ((i1 & 0xFFFF) << 32) | ((q1 & 0xFFFF) << 48)


# Interpolator (Catmull-Rom, Farrow form)

def farrow(p0, p1, p2, p3, fraction):
    c0 = 2 * p1
    c1 = p2 - p0
    c2 = 2 * p0 - 5 * p1 + 4 * p2 - p3
    c3 = -p0 + 3 * p1 - 3 * p2 + p3
    value = c3
    value = ((value * fraction) >> 10) + c2
    value = ((value * fraction) >> 10) + c1
    value = ((value * fraction) >> 10) + c0
    return sat16((value + 1) >> 1)


# Reference decoder and pacer

class Block:
    __slots__ = ("serial", "parity", "m0", "end", "next")

    def __init__(self, serial, parity, m0, count):
        self.serial = serial
        self.parity = parity
        self.m0 = m0
        self.end = m0 + count
        self.next = m0


class Pacer:
    """Packet decoder, acceptance windows, history and interpolator.

    Time counts core cycles, with tick r at r * round_cycles and the window of
    that tick starting in the cycle after it, or CATCH_UP cycles after the
    previous window's last cycle while that one is still open at the tick.
    Every transfer takes one cycle. Where the specification leaves the window
    open to reading, the model takes these rules:

    - A window needs the samples t - 2 to t + 2 of the open block when either
      anchor (t or t + 1) lies in it, fixed at the tick. A header that arrives
      during the window, or in its last HEADER_CLOSE cycles before the tick,
      adds nothing to it. A header between the tick and a catch-up window's
      start is not covered.
    - Cycles in which a skipped sample transfers are not counted toward
      WINDOW_CYCLES, but every cycle counts toward the bound.
    - A window whose needs are in before CLOSE_SPACING cycles have passed
      since the previous close takes no more samples until it closes.
    - Samples below t - 2 are taken whenever they reach the head of the
      stream and enter the history. Late samples do not.
    - A position is empty when its anchor is not in the history as its window
      closes. Only a non-empty position whose anchor is sample N of its block
      header carries a last mark.
    """

    def __init__(self, words, delays, holds, first_anchor, round_cycles, start_cycle):
        self.words = words
        self.delays = delays
        self.holds = holds
        self.round_cycles = round_cycles
        self.first_anchor = first_anchor
        self.now = start_cycle
        self.tick = 0
        self.opened = 0
        self.round = 0
        self.index = 0
        self.head_ready = None
        self.head_class = None

        self.mode = EXPECT
        self.packet = []
        self.block = None
        self.header_cycle = None
        self.previous_end = None
        self.serial = 0
        self.parity = 0

        self.t0 = None
        self.mu = 0
        self.pending = deque()
        self.window_open = False
        self.deadline = 0
        self.bound = 0
        self.closed_at = -CLOSE_SPACING
        self.sample_pause = 0
        self.packet_pause = 0
        self.late_low = None
        self.late_limit = None
        self.record = None
        self.history = deque(maxlen=5)

        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.flags = {"REF_LATE": False, "PKT_ERROR": False}
        self.stream = []
        self.sample_windows = {}

    # Counters and flags

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def reject(self):
        self.count("PKT_ERR")
        self.flags["PKT_ERROR"] = True

    # Pacing: ready rule

    def classify(self):
        if self.index >= len(self.words):
            return None
        if self.mode != BLOCK:
            return FREE
        index = self.block.next
        if self.late_limit is not None and self.late_low <= index <= self.late_limit:
            return LATE
        if index < self.t0 - 2:
            return SKIPPED
        if self.window_open and self.pending and self.pending[0] == index:
            return NEEDED
        return HELD

    def check_head(self, kind):
        if self.head_ready is None or kind == self.head_class:
            return
        if self.head_class == NEEDED and kind == LATE:
            self.head_class = LATE
            return
        raise NotCovered(
            f"reference word {self.index} changes from {self.head_class} to {kind} "
            f"while it is delayed across the tick of round {self.round}")

    # Stream events up to a cycle

    def advance(self, until, stop_on_close=False):
        while True:
            kind = self.classify()
            self.check_head(kind)
            takeable = kind is not None and kind != HELD
            if takeable:
                if self.head_ready is None:
                    self.head_ready = max(self.now + 1, self.opened + 1, self.packet_pause + 1)
                    if self.mode == BLOCK:
                        self.head_ready = max(self.head_ready, self.sample_pause + 1)
                    if self.index in self.holds:
                        hold_round, hold_cycles = self.holds[self.index]
                        self.head_ready = max(self.head_ready, hold_round * self.round_cycles + hold_cycles)
                    self.head_class = kind
                cycle = self.head_ready + self.delays.get(self.index, 1) - 1

            # the window closes after its last cycle
            if self.window_open and (not takeable or cycle > self.deadline):
                if self.deadline > until:
                    return
                self.close_window(late=True, cycle=self.deadline)
                if stop_on_close:
                    return
                continue

            if not takeable or cycle > until:
                return
            self.now = cycle
            was_open = self.window_open
            self.transfer(kind, cycle)

            # a skipped sample's cycle is not counted
            if self.window_open and kind == SKIPPED and self.words[self.index - 1] != MARKER:
                self.deadline = min(self.deadline + 1, self.bound)
            if stop_on_close and was_open and not self.window_open:
                return

    def transfer(self, kind, cycle):
        word = self.words[self.index]
        entry = {"word": self.index, "round": self.round, "cycle": cycle - self.tick}
        self.stream.append(entry)
        self.index += 1
        self.head_ready = None
        self.head_class = None

        # Reference link: samples and truncation
        if self.mode == BLOCK:
            block = self.block
            if word == MARKER:
                entry.update(kind="marker", fate="truncates block")
                self.end_block(cycle)
                self.begin_packet()
                return
            index = block.next
            block.next += 1
            entry.update(kind="sample", index=index)
            if kind == LATE:
                entry["fate"] = "late"
                self.count("LATE")
                self.flags["REF_LATE"] = True
            else:
                last = block.next == block.end
                self.history.append((index, signed16(word), signed16(word >> 16),
                                     block.parity, last, block.serial))
                entry["fate"] = "used" if kind == NEEDED else "skipped"
                if kind == NEEDED:
                    self.pending.popleft()
                    if not self.pending:
                        self.close_window(late=False, cycle=max(cycle, self.closed_at + CLOSE_SPACING))
            if block.next == block.end:
                self.end_block(cycle)
                self.mode = EXPECT
            return

        # words outside a block
        if self.mode in (EXPECT, HUNT):
            if word == MARKER:
                entry.update(kind="marker", fate="packet")
                self.begin_packet()
            else:
                entry.update(kind="word", fate="discarded")
                self.count("DISCARDED")
            return

        # packet words
        if word == MARKER:
            entry.update(kind="marker", fate="truncates packet")
            self.reject()
            self.begin_packet()
            return
        self.packet.append(word)
        entry.update(kind="packet", fate="packet")
        if len(self.packet) == 1:
            packet_type = word >> 24
            length = word & 0xFFFF
            if packet_type not in (0x01, 0x02) or length != 2:
                entry["fate"] = "rejected header"
                self.reject()
                self.mode = HUNT
        elif len(self.packet) == 4:
            entry["fate"] = self.finish_packet()
            if self.packet[0] >> 24 == 0x01:
                count = self.packet[2] & 0xFFFF
                self.packet_pause = cycle + (HEADER_GAP - 1 if count % 8192 == 0 else HEADER_GAP)
            if self.mode == BLOCK:
                self.header_cycle = cycle
            self.mode = EXPECT if self.mode == PACKET else self.mode

    def begin_packet(self):
        self.mode = PACKET
        self.packet = []

    def end_block(self, cycle):
        self.block = None
        self.late_limit = None
        if self.window_open:
            # truncation: the rest of the window never arrives and is not late
            self.pending.clear()
            self.close_window(late=False, cycle=cycle)

    def finish_packet(self):
        header, first, second, crc_word = self.packet
        good = crc_word >> 16 == 0 and (crc_word & 0xFFFF) == crc_of_words([header, first, second])
        good = good and (header >> 16) & 0xFF == 0
        if header >> 24 == 0x01:
            return self.block_header(good, first, second)
        return self.register_write(good, first, second)

    def block_header(self, good, m0_word, count_word):
        count = count_word & 0xFFFF
        good = good and count_word >> 16 == 0 and 8 <= count <= 8191
        if self.previous_end is None:
            reference = self.first_anchor
        else:
            reference = self.previous_end
        m0 = reference + signed32(m0_word - reference)
        if self.previous_end is not None and m0 < self.previous_end:
            good = False
        if not good:
            self.reject()
            return "rejected block header"

        # The anchors of word LEAD/2 + 2 are first_anchor + 4 and + 5.
        if self.previous_end is None and m0 <= self.first_anchor + 5:
            raise NotCovered(
                f"first block at m0 = {m0} has positions before word LEAD/2 + 3, "
                "so its outcome depends on when the header arrives")
        self.serial += 1
        self.parity ^= 1
        self.block = Block(self.serial, self.parity, m0, count)
        self.previous_end = m0 + count
        self.mode = BLOCK
        self.count("BLOCKS")
        return "block header"

    def register_write(self, good, address_word, data):
        address = address_word & 0xFF
        good = good and address_word >> 8 == 0
        ranges = {
            0x00: data < 0x20,
            0x01: 8 <= data <= 32 and data % 2 == 0,
            0x02: True,
            0x03: 4 <= data <= 15,
            0x04: 4 <= data <= 24,
            0x05: data < 1024,
            0x06: data < 8,
            0x07: data < 4,
        }
        good = good and ranges.get(address, False)
        if not good:
            self.reject()
            return "rejected register write"

        # writes that act while enabled
        if address == 0x00 and not data & 1:
            raise NotCovered("a CTRL write with ENABLE = 0 ends the enabled period")
        if address == 0x07:
            if data & 1:
                self.flags = dict.fromkeys(self.flags, False)
            if data & 2:
                self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        return "register write"

    # Pacing: acceptance window and release

    def release(self, round_index, word, offset, mu, fir):
        tick = round_index * self.round_cycles
        self.advance(tick)

        # catch-up behind a window that is still open
        if self.window_open:
            self.advance(1 << 60, stop_on_close=True)
        opened = tick
        if self.closed_at >= tick:
            opened = self.closed_at + CATCH_UP

        # anchors
        t0 = 2 * word - offset
        if self.t0 is not None and t0 - self.t0 > 2:
            self.count("SKIPPED", t0 - self.t0 - 2)
        self.t0 = t0
        self.tick = tick
        self.opened = opened
        self.round = round_index
        self.mu = mu

        # needed samples of the anchors' block, if its header came in time
        self.pending = deque()
        block = self.block if self.mode == BLOCK else None
        if block is not None and not (block.m0 <= t0 + 1 and t0 < block.end):
            block = None
        if block is not None and self.header_cycle > tick - HEADER_CLOSE:
            if opened > tick:
                raise NotCovered(
                    f"the header of block {block.serial} arrives before the catch-up window of word {word} "
                    "starts")
            block = None
        if block is not None:
            low = max(block.next, t0 - 2)
            if self.late_limit is not None:
                low = max(low, self.late_limit + 1)
            self.pending.extend(range(low, min(t0 + 2, block.end - 1) + 1))
        for order, index in enumerate(self.pending):
            self.sample_windows.setdefault(index, (word, order))
        self.check_head(self.classify())

        # window
        self.record = None
        if self.pending:
            self.window_open = True
            self.bound = tick + (FIR_BOUND if fir else SEARCH_BOUND)
            self.deadline = min(opened + WINDOW_CYCLES, self.bound)
            self.advance(self.bound, stop_on_close=True)
        else:
            self.window_open = False
            self.closed_at = max(opened, self.closed_at + CLOSE_SPACING)
            self.record = self.interpolate()
        self.sample_pause = max(self.sample_pause, self.closed_at)
        return self.record

    def close_window(self, late, cycle):
        if late and self.pending:
            top = self.pending[-1]
            # a new late range from t - 2 once the stream has passed the last one
            if self.late_limit is None or self.block.next > self.late_limit:
                self.late_low = self.t0 - 2
                self.late_limit = top
            else:
                self.late_limit = max(self.late_limit, top)
        self.pending.clear()
        self.window_open = False
        self.closed_at = cycle
        self.sample_pause = cycle
        self.record = self.interpolate()

    def finish(self):
        self.advance(1 << 60)

    # Interpolator outputs of the two positions

    def lookup(self, index):
        for entry in self.history:
            if entry[0] == index:
                return entry
        return None

    def interpolate(self):
        positions = []
        prompt_fraction = 1024 - self.mu
        for anchor in (self.t0, self.t0 + 1):
            entry = self.lookup(anchor)
            if entry is None:
                positions.append((anchor, True, False, 0, 0, 0, 0, 1, 1, 1, 1))
                continue
            _, _, _, parity, last, serial = entry
            window = []
            for index in (anchor - 2, anchor - 1, anchor, anchor + 1):
                sample = self.lookup(index)
                if sample is None or sample[3] != parity:
                    window.append((0, 0))
                    continue
                if sample[5] != serial:
                    raise NotCovered(f"blocks {sample[5]} and {serial} share a parity in one window")
                window.append((sample[1], sample[2]))
            (i0, q0), (i1, q1), (i2, q2), (i3, q3) = window
            y_i = farrow(i0, i1, i2, i3, prompt_fraction)
            y_q = farrow(q0, q1, q2, q3, prompt_fraction)
            early = prompt_fraction - 512
            late = prompt_fraction + 512
            positions.append((
                anchor, False, last, parity, serial, y_i, y_q,
                sign(farrow(i0, i1, i2, i3, early)), sign(farrow(q0, q1, q2, q3, early)),
                sign(farrow(i0, i1, i2, i3, late)), sign(farrow(q0, q1, q2, q3, late)),
            ))
        return tuple(positions)


# Whole enabled period

def check_inputs(lanes, regs, rounds, ref_words, delays, holds):
    if not 8 <= lanes <= 32:
        raise NotCovered(f"LANES = {lanes} is outside 8 to 32")
    limits = {
        "LEAD": (8, 32), "SEARCH": (0, 1), "ANT_SEL": (0, 7), "MU_SHIFT": (4, 15),
        "TRK_SHIFT": (4, 24), "MU_INIT": (0, 1023),
    }
    for name, (low, high) in limits.items():
        if not low <= regs[name] <= high:
            raise NotCovered(f"{name} = {regs[name]} is outside {low} to {high}")
    if regs["LEAD"] % 2:
        raise NotCovered("LEAD must be even")
    for round_beats in rounds:
        if len(round_beats) != 8:
            raise NotCovered("every round holds eight beats")
    for word in ref_words:
        if not 0 <= word <= 0xFFFF_FFFF:
            raise NotCovered(f"reference word {word:#x} is not 32 bits")
    for index, cycles in delays.items():
        if not 0 <= index < len(ref_words) or cycles < 1:
            raise NotCovered(f"delay {cycles} of word {index} is not usable")
    for index, (hold_round, _) in holds.items():
        if not 0 <= index < len(ref_words) or not 0 <= hold_round < len(rounds) or delays.get(index, 1) > 1:
            raise NotCovered(f"hold of word {index} until round {hold_round} is not usable")


def run_enabled(lanes, regs, rounds, ref_words, delays=None, holds=None):
    delays = dict(delays or {})
    holds = dict(holds or {})
    check_inputs(lanes, regs, rounds, ref_words, delays, holds)
    lead = regs["LEAD"]
    half = lead // 2
    nominal = signed32(regs["D_NOM"])
    antenna = regs["ANT_SEL"]
    mu_shift = regs["MU_SHIFT"]
    trk_shift = regs["TRK_SHIFT"]
    searching = bool(regs["SEARCH"])
    round_count = len(rounds)

    # control state at the enable
    search_steps = -(-SEARCH_SPAN // lanes)
    search_index = 0
    best_magnitude = 0
    best_lag = 0
    shown_best_lag = 0 if searching else None
    if searching:
        offset = nominal + 512 - lanes
        mu = 0
        track_start = None
    else:
        offset = nominal
        mu = regs["MU_INIT"]
        track_start = 0
    scheduled = {}
    accumulation_start = 0
    lane_re = [0] * lanes
    lane_im = [0] * lanes
    early_re = early_im = late_re = late_im = 0

    # pacers for the two timing runs
    first_anchor = lead - offset
    ref_words = list(ref_words)
    pacers = [Pacer(ref_words, delays, holds, first_anchor, cycles, start)
              for cycles, start in TIMINGS]

    # released positions, unreleased ones empty
    size = 2 * (round_count + half) + 2
    empty = [True] * size
    last = [False] * size
    y_re = [0] * size
    y_im = [0] * size
    serial_of = [0] * size
    parity_of = [0] * size
    sign_re = [1] * size
    sign_im = [1] * size
    early_sign_re = [1] * size
    early_sign_im = [1] * size
    late_sign_re = [1] * size
    late_sign_im = [1] * size

    taps_re = [[0] * 4 for _ in range(8)]
    taps_im = [[0] * 4 for _ in range(8)]
    buffers = [dict() for _ in range(8)]
    saturated = []
    cleaned = []
    words = []
    accumulations = []

    for round_index in range(round_count):
        word = round_index + half

        # results taking effect at this word
        if word in scheduled:
            result = scheduled.pop(word)
            offset, mu = result["next_D"], result["next_MU"]
            if result["kind"] == "search":
                shown_best_lag = result["best_lag"]
                if result.get("last_step"):
                    track_start = word

        # release
        fir = track_start is not None and word >= track_start
        records = [pacer.release(round_index, word, offset, mu, fir) for pacer in pacers]
        if records[0] != records[1]:
            raise NotCovered(f"word {word} depends on the round length: {records[0]} / {records[1]}")
        positions = records[0]
        words.append({
            "word": word, "round": round_index, "D": offset, "MU": mu,
            "anchors": (positions[0][0], positions[1][0]),
            "empty": (positions[0][1], positions[1][1]),
            "last": (positions[0][2], positions[1][2]),
            "parity": (positions[0][3], positions[1][3]),
            "y": ((positions[0][5], positions[0][6]), (positions[1][5], positions[1][6])),
        })
        for j, position in enumerate(positions):
            p = 2 * word + j
            (_, empty[p], last[p], parity_of[p], serial_of[p], y_re[p], y_im[p],
             early_sign_re[p], early_sign_im[p], late_sign_re[p], late_sign_im[p]) = position
            sign_re[p] = sign(y_re[p])
            sign_im[p] = sign(y_im[p])

        # Slices: reconstruction with the tap copy of round `round_index - 1`
        if track_start is not None and word >= track_start:
            reconstruct(word, empty, serial_of, parity_of, y_re, y_im, taps_re, taps_im, buffers, saturated)

        # Slices: subtraction
        beats = rounds[round_index]
        uplink = [unpack_beat(beat) for beat in beats]
        errors = []
        cleaned_round = []
        for a in range(8):
            stored = buffers[a].pop(round_index, (0, 0, 0, 0))
            values = tuple(sat16(u - b) for u, b in zip(uplink[a], stored))
            errors.append(values)
            cleaned_round.append(pack_beat(*values))
        cleaned.append(cleaned_round)

        # Slices: LMS
        p0 = 2 * round_index
        if (track_start is not None and round_index >= track_start and p0 >= 3
                and not any(empty[p0 - 3:p0 + 2])):
            update_taps(p0, errors, y_re, y_im, taps_re, taps_im, mu_shift)

        # Search and tracking: correlator
        if round_index < accumulation_start:
            continue
        i0, q0, i1, q1 = uplink[antenna]
        for p, (u_re, u_im) in ((p0, (i0 >> 4, q0 >> 4)), (p0 + 1, (i1 >> 4, q1 >> 4))):
            if track_start is None:
                for lane in range(min(lanes, p + 1)):
                    q = p - lane
                    if not empty[q]:
                        s_re = sign_re[q]
                        s_im = sign_im[q]
                        lane_re[lane] += u_re * s_re + u_im * s_im
                        lane_im[lane] += u_im * s_re - u_re * s_im
            elif not empty[p]:
                s_re = early_sign_re[p]
                s_im = early_sign_im[p]
                early_re += u_re * s_re + u_im * s_im
                early_im += u_im * s_re - u_re * s_im
                s_re = late_sign_re[p]
                s_im = late_sign_im[p]
                late_re += u_re * s_re + u_im * s_im
                late_im += u_im * s_re - u_re * s_im
        if not (last[p0] or last[p0 + 1]):
            continue

        # Search and tracking: accumulation end
        effective = round_index + 4 + half
        entry = {"start": accumulation_start, "end": round_index, "effective": effective,
                 "D": offset, "MU": mu}
        if track_start is None:
            magnitudes = [abs(wrap(re, ACCUMULATOR_BITS)) + abs(wrap(im, ACCUMULATOR_BITS))
                          for re, im in zip(lane_re, lane_im)]
            for lane, magnitude in enumerate(magnitudes):
                if magnitude > best_magnitude:
                    best_magnitude = magnitude
                    best_lag = offset + lane - nominal
            search_index += 1
            entry.update(kind="search", step=search_index - 1, magnitudes=magnitudes,
                         best_lag=best_lag, best_magnitude=best_magnitude, next_MU=0)
            if search_index < search_steps:
                entry["next_D"] = nominal + 512 - lanes * (search_index + 1)
            else:
                entry["next_D"] = nominal + best_lag
                entry["last_step"] = True
            lane_re = [0] * lanes
            lane_im = [0] * lanes
        else:
            early = (wrap(early_re, ACCUMULATOR_BITS), wrap(early_im, ACCUMULATOR_BITS))
            late = (wrap(late_re, ACCUMULATOR_BITS), wrap(late_im, ACCUMULATOR_BITS))
            discriminator = abs(early[0]) + abs(early[1]) - abs(late[0]) - abs(late[1])
            step = max(-STEP_LIMIT, min(STEP_LIMIT, discriminator >> trk_shift))
            next_mu = mu + step
            next_offset = offset
            if next_mu >= 1024:
                next_mu -= 1024
                next_offset += 1
            elif next_mu < 0:
                next_mu += 1024
                next_offset -= 1
            entry.update(kind="track", early=early, late=late, discriminator=discriminator,
                         step=step, next_D=next_offset, next_MU=next_mu)
            early_re = early_im = late_re = late_im = 0
        accumulations.append(entry)
        scheduled[effective] = entry
        accumulation_start = effective

    # stream after the last round, and agreement of the two runs
    for pacer in pacers:
        pacer.finish()
    first, second = pacers
    fates = [(e["word"], e.get("fate")) for e in first.stream]
    if (first.counters != second.counters or first.flags != second.flags
            or fates != [(e["word"], e.get("fate")) for e in second.stream]
            or first.sample_windows != second.sample_windows):
        raise NotCovered("counters or sample fates depend on the round length")

    last_word = words[-1] if words else None
    if track_start is not None and last_word is not None and last_word["word"] >= track_start:
        state = "track"
    else:
        state = "search" if searching else "track"
    return Result(
        cleaned=cleaned,
        counters=dict(first.counters),
        flags=dict(first.flags),
        d_offset=(last_word["D"] if last_word else offset) - nominal,
        mu=last_word["MU"] if last_word else mu,
        best_lag=shown_best_lag,
        state=state,
        track_start=track_start,
        taps=[list(zip(taps_re[a], taps_im[a])) for a in range(8)],
        words=words,
        accumulations=accumulations,
        sample_windows=dict(first.sample_windows),
        stream=first.stream,
        saturated=saturated,
    )


# Slices: FIR, overlap-add and LMS

def reconstruct(word, empty, serial_of, parity_of, y_re, y_im, taps_re, taps_im, buffers, saturated):
    first = 2 * word - 3
    members = [p for p in range(max(first, 0), 2 * word + 2) if not empty[p]]
    if not members:
        return

    # blocks among the five positions, older block first
    serials = [serial_of[p] for p in members]
    if serials != sorted(serials):
        raise NotCovered(f"positions of word {word} go back to an older block")
    groups = sorted(set(serials))
    if len({parity_of[p] for p in members}) != len(groups):
        raise NotCovered(f"two blocks share a parity among the positions of word {word}")

    for a in range(8):
        coefficients = [(h_re >> 4, h_im >> 4) for h_re, h_im in zip(taps_re[a], taps_im[a])]
        values = [0, 0, 0, 0]
        for group in groups:
            sums = [0, 0, 0, 0]
            for j in (0, 1):
                p = 2 * word + j
                s_re = s_im = 0
                for k in range(4):
                    q = p - k
                    if q < 0 or empty[q] or serial_of[q] != group:
                        continue
                    c_re, c_im = coefficients[k]
                    s_re += c_re * y_re[q] - c_im * y_im[q]
                    s_im += c_re * y_im[q] + c_im * y_re[q]
                sums[2 * j] = sat16((s_re + 8192) >> 14)
                sums[2 * j + 1] = sat16((s_im + 8192) >> 14)
            # note the second updates that saturate
            if group != groups[0]:
                for component, (old, update) in enumerate(zip(values, sums)):
                    if sat16(old + update) != old + update:
                        saturated.append((word, a, component, sign(old + update)))
            values = [sat16(old + update) for old, update in zip(values, sums)]
        buffers[a][word] = tuple(values)


def update_taps(p0, errors, y_re, y_im, taps_re, taps_im, mu_shift):
    for a in range(8):
        i0, q0, i1, q1 = errors[a]
        e_signs = ((p0, sign(i0), sign(q0)), (p0 + 1, sign(i1), sign(q1)))
        h_re = taps_re[a]
        h_im = taps_im[a]
        for k in range(4):
            g_re = g_im = 0
            for p, s_re, s_im in e_signs:
                r = y_re[p - k]
                m = y_im[p - k]
                g_re += s_re * r + s_im * m
                g_im += s_im * r - s_re * m
            h_re[k] = sat20(h_re[k] + (g_re >> mu_shift))
            h_im[k] = sat20(h_im[k] + (g_im >> mu_shift))
