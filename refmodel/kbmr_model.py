import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "tools"))

import gen_fit_table  # noqa: E402

# SIZES
LANES = 44
LANE_BITS = 6
PREAMBLE = 64
MIN_GRANT_SAMPLES = 704
MAX_GRANT_SAMPLES = (1 << 22) - 1
ONUS = 1024
FRAME_WINDOW = 15

# SAMPLE SIDE TIMING, clk_smp cycles
S0_TO_S1 = 2
PORT_TO_S0 = 2            # the port registers hold the word two cycles before it is at S0
LOOP_LATENCY = 10
CAPTURE_DELAY = 12

# SEQUENCER TIMING, clk_smp cycles; a recall's state is ready in the cycle it is taken
MARK_START_DELAY = 2      # a start in the mark word needs its recall ready this long before the mark
CAPTURE_TO_START = 2      # a start needs its set captured this long before the start word is at S0
FORCE_LEAD = 2            # a forced capture comes this long before the start word can be at S0
CHECK_DELAY = 1           # a placement from the stored mark is checked against the word at S0 this much later
FIRE_TO_TAKE = 2          # the next recall's state is ready this long after a start leaves S0
DROP_TO_TAKE = 3          # and this long after the decision to drop a late grant
FILL_TO_PUSH = 2          # a completion leaves this long after its capture or its drop decision
PUSH_TO_TAKE = 2          # a ring slot's next recall is ready this long after its completion left
FILTER_MARGIN = 2         # a head grant fewer words ahead than this by the stored mark is late at the filter
FILTER_TO_FILTER = 2      # the filter can drop the next head grant this long after the last
FILTER_TO_TAKE = 3        # the next recall's state is ready this long after a filter drop

# FIT TIMING, clk_smp cycles after the last preamble word is in S1
FIT_SUMS_DELAY = 8        # cycle in which that word's sums are accumulated
FIT_LANDING_DELAY = 24    # cycle at whose end the fit lands on the set
FIT_STATE_DELAY = 8       # cycle whose starting G, O and S the fit reads
FIT_TIME_DELAY = 24       # cycle whose starting t0 the fit reads for the base step
FIT_LATENCY_LIMIT = 16    # longest allowed from the sums to the landing
FIT_ABANDON_WINDOW = 14   # new sums this many cycles or fewer after a solve's own sums abandon it

# CORE SIDE SIZES
RECALL_FIFO_DEPTH = 64
RETURN_FIFO_DEPTH = 4
OUTSTANDING_LIMIT = 72
FORWARD_DISTANCE = 15     # one less than the ring, so a recall never reads the slot that it takes
RING_SLOTS = 16
WRITEBACK_ENTRIES = 8
WRITEBACK_PRIORITY = 4
REPORT_ENTRIES = 8

# kg, ko, kb, ks
LOOP_PRESETS = {1: (12, 16, 10, 12), 2: (10, 16, 10, 11), 3: (14, 17, 11, 13)}

# REPORT KINDS AND CODES
KIND_BURST = 0
KIND_READ = 1
KIND_ERROR = 2
CODE_DONE = 0
CODE_LATE = 1
CODE_LENGTH = 2
CODE_RESERVED = 3
CODE_WRITE_REJECTED = 4
CODE_READ_REJECTED = 5

STATUS_DONE = 0
STATUS_LATE = 1


class ModelError(Exception):
    """A case that the specification rules out, or a check of the model that failed."""


def check_fit_timing():
    if not FIT_SUMS_DELAY < FIT_LANDING_DELAY <= FIT_SUMS_DELAY + FIT_LATENCY_LIMIT:
        raise ModelError(f"fit lands {FIT_LANDING_DELAY - FIT_SUMS_DELAY} cycles after its sums, "
                         f"limit {FIT_LATENCY_LIMIT}")
    if not (FIT_STATE_DELAY <= FIT_LANDING_DELAY and FIT_TIME_DELAY <= FIT_LANDING_DELAY):
        raise ModelError("the fit reads G, O, S or t0 after it lands")


# READINGS WHERE THE DOCUMENTS ARE SILENT
@dataclass(frozen=True)
class Choices:
    """Each field is one reading of a point that the documents leave open; defaults are ours."""
    own_rejection_counted: bool = True      # a rejected packet's own error report counts it in [39:32]
    counts_when_sent: bool = False          # report counts latched when beat 1 leaves, not when queued
    replaced_entry_renewed: bool = False    # a replaced buffer entry becomes the newest for the drain
    held_grant_lost_at_smp_reset: bool = True   # a grant held at smp_reset_active is lost, not recalled
    copy_reciprocal_at_load: bool = False   # r2 of a copy load from the G at its load, not at its start word


CHOICE_VARIANTS = {
    "own_rejection_counted": Choices(own_rejection_counted=False),
    "counts_when_sent": Choices(counts_when_sent=True),
    "replaced_entry_renewed": Choices(replaced_entry_renewed=True),
    "held_grant_lost_at_smp_reset": Choices(held_grant_lost_at_smp_reset=False),
    "copy_reciprocal_at_load": Choices(copy_reciprocal_at_load=True),
}


# ARITHMETIC HELPERS
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def recip(divisor):
    if divisor <= 0:
        raise ModelError(f"reciprocal of {divisor}")
    return (1 << 24) // divisor


def tracked_lanes(track_lanes):
    """Lanes that feed the trees, in lane order."""
    if not 22 <= track_lanes <= LANES:
        raise ModelError(f"TRACK_LANES {track_lanes} outside 22..44")
    if track_lanes == LANES:
        return list(range(LANES))
    lanes = [k for k in range(0, 22) if k % 2 == 0] + [k for k in range(22, LANES) if k % 2 == 1]
    others = [k for k in range(LANES) if k not in lanes]
    return sorted(lanes + others[:track_lanes - 22])


def preamble_high(t, rate):
    """Known preamble symbol at burst time t: True for L1."""
    if rate == 0:
        return t % 2 == 0
    return (t >> 1) % 2 == 0


def lane_correct(x, gain, offset, base, slope, lane):
    """Corrected value y (1/32 LSB) and output sample of one lane."""
    ramp = base + lane * slope
    difference = sat((x << 5) - offset - (ramp >> 11), 12)
    corrected = sat((gain * difference) >> 10, 12)
    out = sat((corrected + 16) >> 5, LANE_BITS)
    return corrected, out


def lane_error(corrected, level0, level1, known=None):
    """Sign of the decision and error e = y - (decision << 5)."""
    if known is None:
        high = corrected >= (level0 + level1) << 4
    else:
        high = known
    level = level1 if high else level0
    return (1 if high else -1), corrected - (level << 5)


def shift_with_remainder(value, shift, remainder):
    """value + remainder >>> shift, and the bits below the shift as the next remainder."""
    total = value + (remainder & ((1 << shift) - 1))
    return total >> shift, total & ((1 << shift) - 1)


def loop_steps(sums, preset, remainders=(0, 0, 0)):
    """Steps of G, O, Bi and S from one word's tree sums (E0, E1, Eg), and the set's next remainders.

    The gain, offset and slope steps are well under one step of their fields per word, so the set keeps what each
    shift dropped and adds it to its next sum. Remainder bits at or above the shift are ignored.
    """
    e0, _, eg = sums
    kg, ko, kb, ks = LOOP_PRESETS[preset]
    gain_step, gain_remainder = shift_with_remainder(-eg, kg, remainders[0])
    offset_step, offset_remainder = shift_with_remainder(e0, ko, remainders[1])
    slope_step, slope_remainder = shift_with_remainder(e0, ks, remainders[2])
    steps = (gain_step, offset_step, (e0 << 11) >> kb, slope_step)
    return steps, (gain_remainder, offset_remainder, slope_remainder)


def loop_step(state, sums, preset, remainders=(0, 0, 0), base_step=0):
    """One loop update of a state set (G, O, Bi, S), and the set's next remainders.

    base_step is the ramp advance of the same cycle, added in the same saturating sum.
    """
    gain, offset, base, slope = state
    (gain_step, offset_step, base_loop, slope_step), remainders = loop_steps(sums, preset, remainders)
    return (clamp(gain + gain_step, 0, 4095), sat(offset + offset_step, 10), sat(base + base_step + base_loop, 22),
            sat(slope + slope_step, 12)), remainders


def fit_solution(track_lanes, rate, start_lane, sums, level0, level1, fit_table=None):
    """Residuals a and the fit's gain divisor D1 from the preamble sums."""
    a0, a1, a2 = gen_fit_table.fit_residuals(track_lanes, rate, start_lane, sums, fit_table)
    swing = level1 - level0
    if swing <= 0:
        raise ModelError(f"levels L0 {level0} L1 {level1}: L1 must be greater than L0")
    divisor = clamp((swing << 4) + a2, swing << 3, swing << 5)
    return (a0, a1, a2), divisor


# FIELD FORMATS
def pack_tracked(gain, offset, base, slope, words):
    return ((gain & 0xFFF) << 52 | (offset & 0x3FF) << 42 | (base & 0x3FFF) << 28
            | (slope & 0xFFF) << 16 | (words & 0xFFFF))


def unpack_tracked(word):
    return {
        "gain": (word >> 52) & 0xFFF,
        "offset": signed(word >> 42, 10),
        "base": signed(word >> 28, 14),
        "slope": signed(word >> 16, 12),
        "words": word & 0xFFFF,
    }


def pack_configured(level0, level1, rate, fit, preset, spare=0):
    return ((level0 & 0x3F) << 58 | (level1 & 0x3F) << 52 | (rate & 1) << 51 | (fit & 1) << 50
            | (preset & 3) << 48 | (spare & ((1 << 48) - 1)))


def unpack_configured(word):
    return {
        "level0": signed(word >> 58, 6),
        "level1": signed(word >> 52, 6),
        "rate": (word >> 51) & 1,
        "fit": (word >> 50) & 1,
        "preset": (word >> 48) & 3,
    }


def pack_recall_a(tracked, configured):
    t = unpack_tracked(tracked)
    c = unpack_configured(configured)
    return ((t["gain"] & 0xFFF) << 52 | (t["offset"] & 0x3FF) << 42 | (t["base"] & 0x3FFF) << 28
            | (t["slope"] & 0xFFF) << 16 | (c["level0"] & 0x3F) << 10 | (c["level1"] & 0x3F) << 4
            | c["rate"] << 3 | c["fit"] << 2 | c["preset"])


def unpack_recall_a(word):
    return {
        "gain": (word >> 52) & 0xFFF,
        "offset": signed(word >> 42, 10),
        "base": signed(word >> 28, 14),
        "slope": signed(word >> 16, 12),
        "level0": signed(word >> 10, 6),
        "level1": signed(word >> 4, 6),
        "rate": (word >> 3) & 1,
        "fit": (word >> 2) & 1,
        "preset": word & 3,
    }


def grant_beat(onu, frame, offset, length):
    return (onu & 0x3FF) << 52 | (frame & 0x1F) << 47 | (offset & 0x7FFFFF) << 24 | (length & 0x7FFFFF) << 1


def config_write_beats(onu, tracked_word, data):
    return [1 << 62 | (onu & 0x3FF) << 52 | (1 if tracked_word else 0) << 51, data]


def config_read_beat(onu, tracked_word):
    return 2 << 62 | (onu & 0x3FF) << 52 | (1 if tracked_word else 0) << 51


def decode_grant(beat):
    return {
        "onu": (beat >> 52) & 0x3FF,
        "frame": (beat >> 47) & 0x1F,
        "offset": (beat >> 24) & 0x7FFFFF,
        "length": (beat >> 1) & 0x7FFFFF,
    }


def report_header(kind, onu, code, dropped, rejected):
    return kind << 62 | (onu & 0x3FF) << 52 | code << 48 | min(dropped, 255) << 40 | min(rejected, 255) << 32


DEFAULT_TRACKED = pack_tracked(1024, 0, 0, 0, 0)
DEFAULT_CONFIGURED = pack_configured(-16, 16, 0, 1, 1)


# SAMPLE WORDS
@dataclass
class InputWord:
    valid: int = 0
    frame: int = 0
    frame_lane: int = 0
    frame_num: int = 0
    lanes: list = field(default_factory=lambda: [0] * LANES)

    def data(self):
        value = 0
        for k, x in enumerate(self.lanes):
            value |= (x & 0x3F) << (LANE_BITS * k)
        return value


@dataclass
class OutputWord:
    start: int
    start_lane: int
    onu: int
    lanes: list

    def data(self):
        value = 0
        for k, x in enumerate(self.lanes):
            value |= (x & 0x3F) << (LANE_BITS * k)
        return value


# CLOCK CROSSING TIMING
@dataclass
class Timing:
    """Clock ratio and crossing latencies; the compared values must not depend on them."""
    core_period: float = 1286.0 / 884.0
    core_phase: float = 0.3
    recall_core_cycles: int = 5
    recall_smp_cycles: int = 4
    return_smp_cycles: int = 1
    return_core_cycles: int = 3
    offer_delay_cycles: int = 0


# SAMPLE SIDE
@dataclass
class Recall:
    """One grant as the sequencer sees it, in recall order."""
    index: int
    onu: int
    beat: int
    frame: int
    offset: int
    length: int
    distance: int
    fields: dict
    arrival: float
    quotient: int = 0
    remainder: int = 0
    dropped: bool = False
    burst: object = None
    slot: int = None
    source: list = None
    completion: tuple = None
    take_cycle: int = None
    ready_cycle: int = None
    push_cycle: int = None


@dataclass
class Burst:
    recall: Recall
    set_index: int
    start_word: int
    start_lane: int
    start_cycle: int = None
    load_cycle: int = None
    words: int = 0
    last_cycle: int = None
    ended: bool = False
    cut: bool = False
    end_cycle: int = None
    preamble_sums: list = field(default_factory=lambda: [0, 0, 0])
    fit_cycle: int = None
    fit_state: tuple = None
    fit_time: int = None
    fit_landed: bool = False
    fit_abandoned: bool = False
    capture_cycle: int = None
    captured: bool = False
    capture_word: int = None
    forced: bool = False
    copy: bool = False
    copy_from: int = None
    fit_result: dict = None
    fit_generation: int = None


class StateSet:
    def __init__(self):
        self.gain = 1024
        self.offset = 0
        self.base = 0
        self.slope = 0
        self.level0 = -16
        self.level1 = 16
        self.rate = 0
        self.fit = 0
        self.preset = 0
        self.t0 = 0
        self.tracking = False
        self.reciprocal = recip(1024)
        self.burst = None
        self.mirror = None
        self.generation = 0
        self.flip_cycle = None

    def generation_at(self, cycle):
        """The generation as a register in cycle `cycle`: flips by captures up to the cycle before."""
        if self.flip_cycle is not None and self.flip_cycle >= cycle:
            return 1 - self.generation
        return self.generation

    def tracked(self):
        return self.gain, self.offset, self.base, self.slope

    def set_tracked(self, values):
        self.gain, self.offset, self.base, self.slope = values


class SampleSide:
    """Sequencer, time base, state sets, lane arithmetic, trees, loop, fit and ring."""

    def __init__(self, track_lanes=44, fit_table=None, choices=None):
        check_fit_timing()
        self.choices = choices or Choices()
        self.track_lanes = track_lanes
        self.tracked_set = frozenset(tracked_lanes(track_lanes))
        self.fit_table = fit_table or gen_fit_table.table(track_lanes)
        self.sets = [StateSet(), StateSet()]
        self.current_set = 1
        self.current_burst = None
        self.current_onu = 0
        self.next_set = 0

        self.valid_count = 0
        self.have_mark = False
        self.frame = 0
        self.mark_word = 0
        self.mark_lane = 0

        self.fifo = deque()
        self.pending = None
        self.pending_start = None
        self.checking = None
        self.take_allowed = 0
        self.held = None
        self.held_until = None
        self.placed_from = None
        self.filter_allowed = 0
        self.recalls = []
        self.taken = 0
        self.ring = [None] * RING_SLOTS
        self.ring_onu = [None] * RING_SLOTS
        self.scheduled = {}
        self.completions = deque()
        self.updates = {}
        self.loop_remainders = [(0, 0, 0), (0, 0, 0)]
        self.fit_reads = {}
        self.events = []
        self.checks = {"set_free_margin": None, "ring_waits": 0, "schedule_margin": None}
        self.race_pairs = []
        self.delay_line = deque()
        self.outputs = []
        self.force_request = None

    def note_margin(self, name, margin):
        old = self.checks[name]
        self.checks[name] = margin if old is None else min(old, margin)

    # TIME BASE AND SEQUENCER AT S0
    def sequencer(self, cycle, word, ahead_word=None, port_word=None):
        index = None
        mark_now = False
        if word.valid:
            index = self.valid_count
            if word.frame:
                mark_now = True
                self.have_mark = True
                self.frame = word.frame_num & 0x1F
                self.mark_word = index
                self.mark_lane = word.frame_lane

        # a start placed from the stored mark must lie beyond the word at S0 one cycle later
        if self.pending is not None and self.checking is not None:
            start = self.checking
            self.checking = None
            if start[0] >= self.valid_count + (1 if word.valid else 0):
                self.note_margin("schedule_margin", start[0] - self.valid_count - (1 if word.valid else 0))
                self.pending_start = start
                self.placed_from = cycle + 1
            else:
                self.drop(self.pending, cycle)

        if self.pending is None and self.fifo and self.fifo[0].arrival <= cycle and cycle >= self.take_allowed:
            # rule 2: a ring slot is reused only after its completion was pushed
            if self.ring_free(cycle):
                self.take(self.fifo.popleft(), cycle)
            else:
                self.checks["ring_waits"] += 1

        if self.pending is not None and self.pending_start is None and self.checking is None:
            self.judge(cycle, mark_now)

        self.request_capture(cycle, word, ahead_word, port_word)

        if self.pending is not None and self.pending_start is not None and index == self.pending_start[0]:
            if self.load(cycle):
                self.take_allowed = cycle + FIRE_TO_TAKE

        if not mark_now:
            self.filter(cycle)

        if word.valid:
            self.valid_count += 1

    def request_capture(self, cycle, word, ahead_word, port_word):
        """A placed start asks for its set FORCE_LEAD cycles before its start word can be at S0. A grant that waits
        for its frame's mark asks when its mark is in the word that reaches S0 FORCE_LEAD cycles before its start
        word can: in the port registers for a start in the mark word, one stage behind them for the word after."""
        self.force_request = None
        recall = self.pending
        if recall is None:
            return
        burst = self.sets[self.next_set].burst
        if burst is None or burst.captured:
            return
        start = self.pending_start or self.checking
        if start is None:
            ahead = (recall.frame - self.frame) % 32
            if not (self.have_mark and 1 <= ahead <= FRAME_WINDOW):
                return
            for seen, gap in ((port_word, 0), (ahead_word, 1)):
                if seen is not None and seen.valid and seen.frame and (seen.frame_num & 0x1F) == recall.frame:
                    if recall.quotient + (seen.frame_lane + recall.remainder) // LANES == gap:
                        self.force_request = self.next_set
            return
        distance = start[0] - self.valid_count
        if distance == (FORCE_LEAD if word.valid else FORCE_LEAD - 1):
            self.force_request = self.next_set

    def forced_capture(self, cycle):
        """After S1 of this cycle: a burst that has ended, in this word too, is captured without its last updates."""
        set_index = self.force_request
        self.force_request = None
        if set_index is None:
            return None
        burst = self.sets[set_index].burst
        if burst is None or burst.captured or not burst.ended:
            return None
        self.capture_burst(cycle, set_index, clear_mirror=False)
        burst.forced = True
        self.events.append((cycle, "forced", burst.recall.onu))
        return set_index

    def ring_free(self, cycle):
        if self.taken < RING_SLOTS:
            return True
        previous = self.recalls[self.taken - RING_SLOTS]
        return previous.push_cycle is not None and previous.push_cycle <= cycle - PUSH_TO_TAKE

    def take(self, recall, cycle):
        self.assign_slot(recall, cycle)
        self.pending = recall
        self.pending_start = None
        self.checking = None
        self.held = recall
        self.held_until = None
        self.placed_from = None
        self.events.append((cycle, "take", recall.onu, recall.distance))

    def assign_slot(self, recall, cycle):
        """Rule 3: the source is resolved here, from the recall or from a copy of slot (n - d) mod RING_SLOTS."""
        recall.index = self.taken
        recall.slot = self.taken % RING_SLOTS
        self.taken += 1
        self.recalls.append(recall)
        self.completions.append(recall)
        if recall.distance == 0:
            f = recall.fields
            recall.source = ["fields", (f["gain"], f["offset"], f["base"], f["slope"])]
        else:
            slot = (recall.index - recall.distance) % RING_SLOTS
            if recall.distance > FORWARD_DISTANCE or recall.index < recall.distance or self.ring[slot] is None:
                raise ModelError(f"cycle {cycle}: ONU {recall.onu} forwarded at distance {recall.distance} "
                                 f"from an empty ring slot")
            if self.ring_onu[slot] != recall.onu:
                raise ModelError(f"cycle {cycle}: distance {recall.distance} of ONU {recall.onu} points at "
                                 f"ONU {self.ring_onu[slot]}")
            recall.source = list(self.ring[slot])
        recall.take_cycle = cycle

    def filter(self, cycle):
        """Late-grant filter: while the held grant is placed or waits for its frame, a head grant that is late by
        the window compare is dropped in place, once its source slot is decided and its own slot is not the held
        grant's source."""
        held = self.held
        if held is None or (self.held_until is not None and cycle > self.held_until):
            return
        placed = self.placed_from is not None and self.placed_from <= cycle
        waiting = (self.pending is held and self.pending_start is None and self.checking is None and self.have_mark
                   and 1 <= (held.frame - self.frame) % 32 <= FRAME_WINDOW)
        if not (placed or waiting):
            return
        if cycle < self.filter_allowed or not self.have_mark:
            return
        if not self.fifo or self.fifo[0].arrival > cycle + 1 or not self.ring_free(cycle + 1):
            return
        head = self.fifo[0]
        if head.distance and (self.taken - head.distance) % RING_SLOTS == held.slot:
            return
        # the held grant reads its source slot until it leaves, so that slot is not taken again meanwhile
        if held.distance and self.taken % RING_SLOTS == (held.index - held.distance) % RING_SLOTS:
            return
        ahead = (head.frame - self.frame) % 32
        if ahead == 0:
            lane = self.mark_lane + head.remainder
            late = self.mark_word + head.quotient + lane // LANES - self.valid_count < FILTER_MARGIN
        else:
            late = ahead > FRAME_WINDOW
        if not late:
            return
        recall = self.fifo.popleft()
        self.assign_slot(recall, cycle)
        self.store_dropped(recall, cycle)
        self.events.append((cycle, "filter", recall.onu, recall.distance))
        self.filter_allowed = cycle + FILTER_TO_FILTER
        self.take_allowed = max(self.take_allowed, cycle + FILTER_TO_TAKE)

    def judge(self, cycle, mark_now):
        """The window compare, placed at a mark of the grant's frame or from the stored mark."""
        recall = self.pending
        if not self.have_mark:
            return
        ahead = (recall.frame - self.frame) % 32
        if 1 <= ahead <= FRAME_WINDOW:
            return
        if ahead != 0:
            self.drop(recall, cycle)
            return
        lane = self.mark_lane + recall.remainder
        start = (self.mark_word + recall.quotient + lane // LANES, lane % LANES)
        if not mark_now:
            self.checking = start
        elif cycle == recall.take_cycle:
            # a mark in the cycle the recall is taken is placed from the stored mark a cycle later
            return
        elif start[0] > self.mark_word or cycle >= recall.take_cycle + MARK_START_DELAY:
            self.pending_start = start
            self.placed_from = cycle + 1
        else:
            self.drop(recall, cycle)

    def drop(self, recall, cycle):
        self.store_dropped(recall, cycle)
        self.events.append((cycle, "drop", recall.onu, recall.distance))
        self.pending = None
        self.pending_start = None
        self.checking = None
        self.held_until = cycle + 1
        self.take_allowed = cycle + DROP_TO_TAKE

    def store_dropped(self, recall, cycle):
        """Rule 5: the late grant's slot holds its source, a mark included."""
        recall.dropped = True
        self.ring[recall.slot] = list(recall.source)
        self.ring_onu[recall.slot] = recall.onu
        if recall.source[0] == "fields":
            recall.ready_cycle = cycle + FILL_TO_PUSH

    def load(self, cycle):
        """The start word is at S0. A start whose set is not captured in time is dropped as late.

        Every start that is placed in time, or waits for its frame's mark, has its set captured in time (forced if
        need be).
        """
        recall = self.pending
        start_word, start_lane = self.pending_start
        set_index = self.next_set
        target = self.sets[set_index]
        if target.burst is not None:
            if not target.burst.captured or cycle - target.burst.capture_cycle < CAPTURE_TO_START:
                self.drop(recall, cycle)
                return False
            self.note_margin("set_free_margin", cycle - target.burst.capture_cycle)

        burst = Burst(recall, set_index, start_word, start_lane, load_cycle=cycle)
        burst.start_cycle = cycle + S0_TO_S1
        recall.burst = burst
        fields = recall.fields

        # rule 4: copy exactly when the source slot still waits for a set
        kind, value = recall.source
        copy = kind == "wait"
        if copy:
            other = self.sets[value]
            if value != 1 - set_index or other.burst is None or other.burst.recall.onu != recall.onu:
                raise ModelError(f"cycle {cycle}: copy load of ONU {recall.onu} from set {value}, which does not "
                                 f"hold that ONU's last burst")
            burst.copy_from = value
            source_burst = other.burst
        else:
            source_burst = self.source_burst(recall)
        # a source in the other set could be read either way if its capture were a few cycles off
        if source_burst is not None and source_burst.set_index != set_index:
            self.race_pairs.append((cycle, source_burst))

        target.burst = burst
        target.mirror = None
        target.level0 = fields["level0"]
        target.level1 = fields["level1"]
        target.rate = fields["rate"]
        target.fit = fields["fit"]
        target.preset = fields["preset"]
        target.tracking = False
        burst.copy = copy
        if copy:
            if self.choices.copy_reciprocal_at_load:
                target.reciprocal = recip(max(self.sets[value].gain, 256))
        else:
            gain, offset, base, slope = value
            target.gain = gain
            target.offset = offset
            target.slope = slope
            target.base = sat((base << 8) - start_lane * slope, 22)
            target.reciprocal = recip(max(gain, 256))
        self.ring[recall.slot] = ["wait", set_index]
        self.ring_onu[recall.slot] = recall.onu
        self.scheduled[burst.start_cycle] = burst
        self.next_set = 1 - set_index
        self.pending = None
        self.pending_start = None
        self.held_until = cycle
        self.events.append((cycle, "load", recall.onu, recall.distance, set_index, start_word, start_lane, copy))
        return True

    def copy_margin(self):
        """Fewest cycles between a forwarded load and the capture of its source in the other set."""
        margins = [abs(cycle - burst.capture_cycle) for cycle, burst in self.race_pairs
                   if burst.capture_cycle is not None]
        return min(margins) if margins else None

    def source_burst(self, recall):
        """The burst whose capture filled a forwarded recall's source, for the race margin only."""
        index = recall.index
        while index is not None and self.recalls[index].distance:
            earlier = self.recalls[index - self.recalls[index].distance]
            if earlier.burst is not None:
                return earlier.burst
            index = earlier.index
        return None

    # S1 TO S5
    def sample(self, cycle, word):
        start = 0
        start_lane = 0
        burst = self.scheduled.pop(cycle, None)
        previous_set = self.current_set
        if burst is not None:
            if not word.valid:
                raise ModelError(f"cycle {cycle}: start word is not valid")
            start = 1
            start_lane = burst.start_lane
            self.start_burst(cycle, burst)

        current = self.sets[self.current_set]
        active = self.current_burst
        lanes = [0] * LANES
        track = [0, 0, 0]
        preamble = [0, 0, 0]
        owned = False
        advance = False
        for k in range(LANES):
            owner = self.sets[previous_set] if (start and k < start_lane) else current
            y, out = lane_correct(word.lanes[k], owner.gain, owner.offset, owner.base, owner.slope, k)
            lanes[k] = out
            if not word.valid or active is None or active.ended or owner is not current:
                continue
            t = current.t0 + k
            if not 0 <= t < active.recall.length:
                continue
            owned = True
            if k == LANES - 1:
                advance = True
            known = None
            if current.fit and t < PREAMBLE:
                known = preamble_high(t, current.rate)
            sign, error = lane_error(y, current.level0, current.level1, known)
            if k in self.tracked_set:
                track[0] += error
                track[1] += k * error
                track[2] += sign * error
                if known is not None:
                    preamble[0] += error
                    preamble[1] += k * error
                    preamble[2] += sign * error

        if word.valid:
            self.outputs.append(OutputWord(start, start_lane, self.current_onu, lanes))
            if start and previous_set != self.current_set:
                old = self.sets[previous_set].burst
                if old is not None and not old.ended:
                    if start_lane > 0:
                        old.words += 1
                        old.last_cycle = cycle
                    self.end_burst(old, cycle, cut=True)

        if active is None or not word.valid or active.ended or not owned:
            return
        active.words += 1
        active.last_cycle = cycle

        if current.fit and current.t0 < PREAMBLE:
            sums = active.preamble_sums
            sums[0] += preamble[0]
            sums[1] += current.t0 * preamble[0] + preamble[1]
            sums[2] += preamble[2]
            if current.t0 + LANES - 1 >= PREAMBLE - 1:
                self.abandon_fit(cycle + FIT_SUMS_DELAY)
                active.fit_cycle = cycle + FIT_LANDING_DELAY
                active.fit_generation = current.generation_at(cycle)
                self.fit_reads.setdefault(cycle + FIT_STATE_DELAY, []).append(("state", self.current_set, active))
                self.fit_reads.setdefault(cycle + FIT_TIME_DELAY, []).append(("time", self.current_set, active))
                self.add_update(active.fit_cycle, self.current_set, ("fit", active))

        if current.tracking and current.preset != 0:
            steps, self.loop_remainders[self.current_set] = loop_steps(
                track, current.preset, self.loop_remainders[self.current_set])
            self.add_update(cycle + LOOP_LATENCY - 1, self.current_set,
                            ("loop", steps, current.generation_at(cycle)))

        if advance:
            self.add_update(cycle, self.current_set, ("advance",))

        if current.t0 + LANES >= active.recall.length:
            self.end_burst(active, cycle, cut=False)

    def start_burst(self, cycle, burst):
        target = self.sets[burst.set_index]
        if burst.copy:
            previous = self.sets[burst.copy_from]
            if burst.copy_from != self.current_set:
                raise ModelError(f"cycle {cycle}: copy start of ONU {burst.recall.onu} while set "
                                 f"{burst.copy_from} is not the current set")
            target.set_tracked(previous.tracked())
            # a source captured before the start word takes no more updates, so nothing is mirrored
            if not previous.burst.captured:
                previous.mirror = (target, cycle)
            if not self.choices.copy_reciprocal_at_load:
                target.reciprocal = recip(max(target.gain, 256))
        target.t0 = -burst.start_lane
        target.tracking = not target.fit
        self.current_set = burst.set_index
        self.current_burst = burst
        self.current_onu = burst.recall.onu
        self.events.append((cycle, "start", burst.recall.onu, burst.start_lane, burst.set_index))

    def abandon_fit(self, sums_cycle):
        """New sums abandon a solve of the other set whose own sums came at most FIT_ABANDON_WINDOW cycles before.

        Bursts of at least 16 words put two preambles' sums 15 or more cycles apart, so only a grant stream that
        cuts a burst short abandons a solve.
        """
        other = self.sets[1 - self.current_set].burst
        if other is None or other.fit_cycle is None or other.fit_landed:
            return
        other_sums = other.fit_cycle - FIT_LANDING_DELAY + FIT_SUMS_DELAY
        if not other_sums < sums_cycle <= other_sums + FIT_ABANDON_WINDOW:
            return
        self.updates[other.fit_cycle].remove((1 - self.current_set, ("fit", other)))
        other.fit_cycle = None
        other.fit_abandoned = True
        self.events.append((sums_cycle, "abandon", other.recall.onu))

    def end_burst(self, burst, cycle, cut):
        burst.ended = True
        burst.cut = cut
        burst.end_cycle = cycle
        last = burst.last_cycle if burst.last_cycle is not None else cycle

        # the cutting start word counts as the last word, also when the cut is at lane 0
        if cut:
            last = cycle
        burst.capture_cycle = last + CAPTURE_DELAY
        if burst.recall.fields["fit"] and burst.fit_cycle is None and not burst.fit_abandoned:
            raise ModelError(f"cycle {cycle}: burst of ONU {burst.recall.onu} ended inside its preamble")

    def add_update(self, cycle, set_index, update):
        self.updates.setdefault(cycle, []).append((set_index, update))

    # START OF CYCLE
    def read_fit_inputs(self, cycle):
        """The fit reads G, O, S and t0 of its set as they are at the start of the cycle."""
        for what, set_index, burst in self.fit_reads.pop(cycle, []):
            state = self.sets[set_index]
            if what == "state":
                burst.fit_state = (state.gain, state.offset, state.slope)
            else:
                burst.fit_time = state.t0

    # END OF CYCLE
    def apply_updates(self, cycle):
        """End of cycle: ramp advance, loop and fit of each set in one sum.

        A set loaded by copy also takes the loop and fit updates of the set it copied (R11). A fit lands the same
        G, O and S on both sets and adds the same base step, and wins over a loop update in the same cycle.
        """
        items = self.updates.pop(cycle, [])
        own = [[update for index, update in items if index == set_index and self.lands(set_index, update, cycle)]
               for set_index in range(2)]
        landed = [None, None]
        for set_index, state in enumerate(self.sets):
            fits = [update for update in own[set_index] if update[0] == "fit"]
            loops = [update for update in own[set_index] if update[0] == "loop"]
            for _, burst in fits:
                if loops:
                    raise ModelError(f"cycle {cycle}: loop update on set {set_index} before its fit landed")
                steps = self.fit_steps(burst, state)
                landed[set_index] = {
                    "gain": steps["gain"],
                    "offset": sat(burst.fit_state[1] + steps["offset_step"], 10),
                    "slope": sat(burst.fit_state[2] + steps["slope_step"], 12),
                    "base_step": steps["base_step"],
                }
                state.tracking = True

        for set_index, state in enumerate(self.sets):
            other = self.sets[1 - set_index]
            mirrors = other.mirror is not None and other.mirror[0] is state and other.mirror[1] <= cycle
            advance = any(update[0] == "advance" for update in own[set_index])
            loops = [update for update in own[set_index] if update[0] == "loop"]
            fit = landed[set_index]
            if mirrors:
                loops += [update for update in own[1 - set_index] if update[0] == "loop"]
                if fit is None:
                    fit = landed[1 - set_index]
            if not advance and not loops and fit is None:
                continue

            gain = state.gain
            offset = state.offset
            base = state.base + (LANES * state.slope if advance else 0)
            slope = state.slope
            if fit is not None:
                gain = fit["gain"]
                offset = fit["offset"]
                slope = fit["slope"]
                base += fit["base_step"]
            else:
                for _, (gain_step, offset_step, base_step, slope_step), _ in loops:
                    gain = clamp(gain + gain_step, 0, 4095)
                    offset += offset_step
                    base += base_step
                    slope += slope_step

            state.gain = gain
            state.offset = sat(offset, 10)
            state.base = sat(base, 22)
            state.slope = sat(slope, 12)
            if advance:
                state.t0 += LANES

    def lands(self, set_index, update, cycle):
        """A loop update or fit lands while its set holds the generation of its burst, as of the cycle before."""
        if update[0] == "loop":
            generation = update[2]
        elif update[0] == "fit":
            generation = update[1].fit_generation
        else:
            return True
        return generation == self.sets[set_index].generation_at(cycle - 1)

    def fit_steps(self, burst, state):
        """The fit's result from G, O, S and t0 as read at FIT_STATE_DELAY and FIT_TIME_DELAY."""
        (a0, a1, a2), divisor = fit_solution(self.track_lanes, state.rate, burst.start_lane,
                                             tuple(burst.preamble_sums), state.level0, state.level1,
                                             self.fit_table)
        gain = burst.fit_state[0]
        swing = state.level1 - state.level0
        offset_term, slope_term = gen_fit_table.state_terms(self.track_lanes, state.rate, burst.start_lane,
                                                            burst.fit_state[2], self.fit_table)
        slope_step = ((a1 * state.reciprocal) >> 14) - slope_term
        burst.fit_landed = True
        burst.fit_result = {"a": (a0, a1, a2), "divisor": divisor, "sums": tuple(burst.preamble_sums),
                            "slope_step": slope_step}
        return {
            "gain": clamp((gain * (swing << 4) * recip(divisor)) >> 24, 0, 4095),
            "offset_step": ((a0 * state.reciprocal) >> 14) - offset_term,
            "slope_step": slope_step,
            "base_step": slope_step * burst.fit_time,
        }

    def capture(self, cycle):
        for set_index, state in enumerate(self.sets):
            burst = state.burst
            if burst is None or burst.captured or not burst.ended:
                continue
            due = burst.capture_cycle
            if burst.fit_cycle is not None:
                due = max(due, burst.fit_cycle + 1)
            if cycle < due:
                continue
            self.capture_burst(cycle, set_index)

    def capture_burst(self, cycle, set_index, clear_mirror=True):
        """The set's burst is written to its ring slot, and the set's generation flips."""
        state = self.sets[set_index]
        burst = state.burst
        burst.capture_cycle = cycle
        burst.captured = True
        base = sat(state.base >> 8, 14)
        words = min(burst.words, 0xFFFF)
        burst.capture_word = pack_tracked(state.gain, state.offset, base, state.slope, words)
        if clear_mirror:
            state.mirror = None
        state.generation = 1 - state.generation
        state.flip_cycle = cycle
        self.events.append((cycle, "capture", burst.recall.onu, burst.capture_word))

        # rule 5: a capture fills every slot, and the pending source, that waits for its set
        filled = ["fields", (state.gain, state.offset, base, state.slope)]
        burst.recall.ready_cycle = cycle + FILL_TO_PUSH
        for recall in self.completions:
            if recall.dropped and self.ring[recall.slot] == ["wait", set_index]:
                recall.ready_cycle = cycle + FILL_TO_PUSH
        for slot, content in enumerate(self.ring):
            if content == ["wait", set_index]:
                self.ring[slot] = list(filled)
        # rule 4: the copy is decided when the set is loaded, so a capture after the load leaves a copy
        if self.pending is not None and self.pending.source == ["wait", set_index]:
            loaded = self.set_load_cycle()
            if loaded is None or cycle < loaded:
                self.pending.source = list(filled)

    def set_load_cycle(self):
        """First cycle in which the pending recall's set holds it: a cycle after the take, once the set is free."""
        previous = self.sets[self.next_set].burst
        if previous is None:
            return self.pending.take_cycle + 1
        if not previous.captured:
            return None
        return max(self.pending.take_cycle, previous.capture_cycle) + 1

    def push_completion(self, cycle, return_space):
        """Rule 6: completions leave in slot order, each once its slot is filled."""
        if not self.completions or return_space <= 0:
            return None
        recall = self.completions[0]
        if recall.ready_cycle is None or recall.ready_cycle > cycle:
            return None
        if recall.dropped:
            content = self.ring[recall.slot]
            if content[0] != "fields":
                return None
            gain, offset, base, slope = content[1]
            word = pack_tracked(gain, offset, base, slope, 0)
            status = STATUS_LATE
        else:
            if recall.burst is None or not recall.burst.captured:
                return None
            word = recall.burst.capture_word
            status = STATUS_DONE
        self.completions.popleft()
        recall.push_cycle = cycle
        recall.completion = (status, recall.onu, word)
        return recall.completion

    def reset(self):
        """rst_smp_n: time base, sequencer, ring and sets restart; nothing in flight is finished."""
        choices = self.choices
        self.__init__(self.track_lanes, self.fit_table, choices)

    def step(self, cycle, s0_word, ahead_word=None, port_word=None):
        self.capture(cycle)
        self.read_fit_inputs(cycle)
        self.sequencer(cycle, s0_word, ahead_word, port_word)
        self.delay_line.append(s0_word)
        if len(self.delay_line) > S0_TO_S1:
            self.sample(cycle, self.delay_line.popleft())
        else:
            self.sample(cycle, InputWord())

        # a forced capture reads the set as it stood at the start of the cycle, with the count of this word, and
        # its mirror still takes this cycle's updates
        forced = self.forced_capture(cycle)
        self.apply_updates(cycle)
        if forced is not None:
            self.sets[forced].mirror = None


# CORE SIDE
@dataclass
class Report:
    kind: int
    onu: int
    code: int
    beat2: int
    time: float
    rejected_own: int = 0
    header: int = None
    beats_left: int = 2


class Core:
    """Grant intake, outstanding queue, record store, write-back buffer and report queue."""

    def __init__(self, choices=None):
        self.choices = choices or Choices()
        self.tracked = {}
        self.configured = {}
        self.buffer = []
        self.outstanding = deque()
        self.reports = []
        self.queue = []
        self.dropped = 0
        self.rejected = 0
        self.held = None
        self.write_first = None
        self.recall_count = 0
        self.max_buffer = 0
        self.max_outstanding = 0
        self.held_grants = 0
        self.bank_waits = 0
        self.reads_lost = 0
        self.events = []

    def tracked_word(self, onu, buffer=None):
        for entry_onu, word in (self.buffer if buffer is None else buffer):
            if entry_onu == onu:
                return word
        return self.tracked.get(onu, DEFAULT_TRACKED)

    def configured_word(self, onu):
        return self.configured.get(onu, DEFAULT_CONFIGURED)

    def buffer_put(self, onu, word):
        """Rule 8: one entry per ONU, replaced whole."""
        for position, (entry_onu, _) in enumerate(self.buffer):
            if entry_onu == onu:
                if self.choices.replaced_entry_renewed:
                    del self.buffer[position]
                    self.buffer.append((onu, word))
                else:
                    self.buffer[position] = (onu, word)
                return
        self.buffer.append((onu, word))

    @staticmethod
    def distance(onu, outstanding):
        for back, entry in enumerate(reversed(outstanding), start=1):
            if entry == onu:
                return back
        return 0

    # REPORT QUEUE
    def report(self, kind, onu, code, beat2, time, rejection=False):
        if rejection:
            self.rejected += 1
        if kind == KIND_READ:
            if any(entry.kind == KIND_READ for entry in self.queue):
                raise ModelError("read data enqueued with the read slot in use")
        elif sum(1 for entry in self.queue if entry.kind != KIND_READ) >= REPORT_ENTRIES - 1:
            self.dropped += 1
            self.events.append((time, "report dropped", onu, code))
            return
        entry = Report(kind, onu, code, beat2, time)
        if rejection and not self.choices.own_rejection_counted:
            entry.rejected_own = 1
        self.queue.append(entry)
        self.reports.append(entry)
        if not self.choices.counts_when_sent:
            self.latch_counts(entry)

    def latch_counts(self, entry):
        rejected = self.rejected - entry.rejected_own
        entry.header = report_header(entry.kind, entry.onu, entry.code, self.dropped, rejected)
        self.dropped = 0
        self.rejected = entry.rejected_own

    def send_report_beat(self):
        if not self.queue:
            return
        entry = self.queue[0]
        if entry.header is None:
            self.latch_counts(entry)
        entry.beats_left -= 1
        if entry.beats_left == 0:
            self.queue.pop(0)

    def read_slot_busy(self):
        return any(entry.kind == KIND_READ for entry in self.queue)

    # WRITE-BACKS
    def write_back(self, entry, time):
        status, onu, word = entry
        if not self.outstanding or self.outstanding[0] != onu:
            raise ModelError(f"write-back of ONU {onu} out of recall order")
        self.outstanding.popleft()
        self.buffer_put(onu, word)
        if status == STATUS_DONE:
            self.report(KIND_BURST, onu, CODE_DONE, word, time)
        else:
            self.report(KIND_ERROR, onu, CODE_LATE, word, time)
        self.events.append((time, "write-back", onu, status))

    def drain_request(self):
        """Rule 10: the oldest entry, with priority from WRITEBACK_PRIORITY entries up."""
        if not self.buffer:
            return None
        onu, word = self.buffer[0]
        return onu, word, len(self.buffer) >= WRITEBACK_PRIORITY

    def drain(self, request, busy_bank):
        """Rule 11: the drain writes the word it started from; an entry replaced meanwhile stays."""
        if request is None:
            return
        onu, word, priority = request
        if busy_bank == onu & 3 and not priority:
            return
        self.tracked[onu] = word
        for position, entry in enumerate(self.buffer):
            if entry == (onu, word):
                del self.buffer[position]
                break

    # GRANT INTAKE
    def try_recall(self, beat, time, fifo_space, outstanding, buffer, drain):
        """Recall a grant against the queue and buffer of the start of the cycle, or say why it waits."""
        grant = decode_grant(beat)
        onu = grant["onu"]
        distance = self.distance(onu, outstanding)
        if distance > FORWARD_DISTANCE:
            return None, "held"
        if fifo_space <= 0 or len(self.outstanding) >= OUTSTANDING_LIMIT:
            return None, "full"
        bank = onu & 3
        if drain is not None and drain[2] and drain[0] & 3 == bank:
            self.bank_waits += 1
            return None, "bank"
        configured = self.configured_word(onu)
        tracked = self.tracked_word(onu, buffer) if distance == 0 else 0
        fields = unpack_recall_a(pack_recall_a(tracked, configured))
        self.outstanding.append(onu)
        self.max_outstanding = max(self.max_outstanding, len(self.outstanding))
        self.recall_count += 1
        self.events.append((time, "recall", onu, distance))
        recall = Recall(index=None, onu=onu, beat=beat, frame=grant["frame"], offset=grant["offset"],
                        length=grant["length"], distance=distance, fields=fields, arrival=None,
                        quotient=grant["offset"] // LANES, remainder=grant["offset"] % LANES)
        return recall, bank

    def configuration_write(self, first, data, time, outstanding, buffer):
        """Rule 9: checked against the queue and buffer of the start of the cycle."""
        onu = (first >> 52) & 0x3FF
        tracked_word = (first >> 51) & 1
        if not tracked_word:
            self.configured[onu] = data
            self.events.append((time, "configured write", onu))
            return
        full = len(buffer) >= WRITEBACK_ENTRIES and all(entry[0] != onu for entry in buffer)
        if self.distance(onu, outstanding) != 0 or full:
            self.report(KIND_ERROR, onu, CODE_WRITE_REJECTED, first, time, rejection=True)
            self.events.append((time, "tracked write rejected", onu))
            return
        self.buffer_put(onu, data)
        self.events.append((time, "tracked write", onu))

    def configuration_read(self, beat, time, buffer, drain):
        """Returns the bank of macro T that a tracked-word read uses, else None."""
        onu = (beat >> 52) & 0x3FF
        tracked_word = (beat >> 51) & 1
        lost = tracked_word and drain is not None and drain[2] and drain[0] & 3 == onu & 3
        if self.read_slot_busy() or lost:
            if lost:
                self.reads_lost += 1
            self.report(KIND_ERROR, onu, CODE_READ_REJECTED, beat, time, rejection=True)
            return None
        word = self.tracked_word(onu, buffer) if tracked_word else self.configured_word(onu)
        self.report(KIND_READ, onu, CODE_DONE, word, time)
        return onu & 3 if tracked_word else None

    def smp_reset(self):
        """smp_reset_active: the queue empties and every grant without a report is lost."""
        self.outstanding.clear()
        if self.choices.held_grant_lost_at_smp_reset:
            self.held = None


# BLOCK
class Block:
    """Both sides together, run over the bench's input lines and grant beats."""

    def __init__(self, track_lanes=44, timing=None, fit_table=None, choices=None):
        self.timing = timing or Timing()
        self.choices = choices or Choices()
        self.sample_side = SampleSide(track_lanes, fit_table, self.choices)
        self.core = Core(self.choices)
        self.recall_fifo = deque()
        self.return_fifo = deque()
        self.taken = []
        self.smp_reset_until = None

    def core_step(self, time, beats, position):
        core = self.core
        timing = self.timing
        core.send_report_beat()

        outstanding = tuple(core.outstanding)
        buffer = list(core.buffer)
        drain = core.drain_request()

        writeback = None
        if self.return_fifo and self.return_fifo[0][0] <= time:
            writeback = self.return_fifo.popleft()[1]

        busy_bank = None
        fifo_space = RECALL_FIFO_DEPTH - len(self.recall_fifo) - len(self.sample_side.fifo)
        if self.smp_reset_until is not None and time < self.smp_reset_until:
            pass
        elif core.held is not None:
            recall, reason = core.try_recall(core.held, time, fifo_space, outstanding, buffer, drain)
            if recall is not None:
                core.held = None
                busy_bank = reason
                self.push_recall(recall, time)
        elif position < len(beats) and beats[position][0] + timing.offer_delay_cycles <= time:
            beat = beats[position][1]
            position += 1
            self.taken.append(time)
            kind = beat >> 62
            if core.write_first is not None:
                core.configuration_write(core.write_first, beat, time, outstanding, buffer)
                core.write_first = None
            elif kind == 0:
                length = decode_grant(beat)["length"]
                if not MIN_GRANT_SAMPLES <= length <= MAX_GRANT_SAMPLES:
                    core.report(KIND_ERROR, (beat >> 52) & 0x3FF, CODE_LENGTH, beat, time)
                else:
                    recall, reason = core.try_recall(beat, time, fifo_space, outstanding, buffer, drain)
                    if recall is None:
                        core.held = beat
                        if reason == "held":
                            core.held_grants += 1
                    else:
                        busy_bank = reason
                        self.push_recall(recall, time)
            elif kind == 1:
                core.write_first = beat
            elif kind == 2:
                busy_bank = core.configuration_read(beat, time, buffer, drain)
            else:
                core.report(KIND_ERROR, (beat >> 52) & 0x3FF, CODE_RESERVED, beat, time)

        if writeback is not None:
            if len(buffer) >= WRITEBACK_ENTRIES and all(entry[0] != writeback[1] for entry in buffer):
                raise ModelError("write-back buffer full when a write-back arrived")
            core.write_back(writeback, time)
        core.max_buffer = max(core.max_buffer, len(core.buffer))
        if len(core.buffer) > WRITEBACK_ENTRIES:
            raise ModelError(f"write-back buffer would hold {len(core.buffer)} entries")
        core.drain(drain, busy_bank)
        return position

    def push_recall(self, recall, time):
        timing = self.timing
        recall.arrival = time + timing.recall_core_cycles * timing.core_period + timing.recall_smp_cycles
        self.recall_fifo.append(recall)

    def smp_reset(self, cycle, release):
        """rst_smp_n from clk_smp cycle `cycle` to `release`; the core acts two of its cycles later."""
        side = self.sample_side
        outputs = side.outputs
        side.reset()
        side.outputs = outputs
        self.recall_fifo.clear()
        self.return_fifo.clear()
        self.pending_smp_reset = cycle + 2 * self.timing.core_period
        self.smp_reset_release = release

    def run(self, words, beats, extra_cycles=0, smp_reset=None):
        timing = self.timing
        side = self.sample_side
        position = 0
        next_core = timing.core_phase
        total = len(words) + PORT_TO_S0 + extra_cycles
        self.pending_smp_reset = None
        first_word = 0
        for cycle in range(total):
            if smp_reset is not None and cycle == smp_reset[0]:
                self.smp_reset(*smp_reset)
                side = self.sample_side
            while next_core < cycle + 1:
                if self.pending_smp_reset is not None and next_core >= self.pending_smp_reset:
                    self.core.smp_reset()
                    self.recall_fifo.clear()
                    self.return_fifo.clear()
                    self.pending_smp_reset = None
                    self.smp_reset_until = max(next_core, self.smp_reset_release) + 3 * timing.core_period
                position = self.core_step(next_core, beats, position)
                next_core += timing.core_period

            if smp_reset is not None and smp_reset[0] <= cycle < smp_reset[1]:
                first_word = smp_reset[1]
                continue

            while self.recall_fifo and self.recall_fifo[0].arrival <= cycle:
                side.fifo.append(self.recall_fifo.popleft())

            # The look-ahead stages hold no word taken while rst_smp_n was low
            def staged(index):
                return words[index] if first_word <= index < len(words) else InputWord()

            side.step(cycle, staged(cycle - PORT_TO_S0), staged(cycle - 1), staged(cycle))

            space = RETURN_FIFO_DEPTH - len(self.return_fifo)
            entry = side.push_completion(cycle, space)
            if entry is not None:
                visible = cycle + timing.return_smp_cycles + timing.return_core_cycles * timing.core_period
                self.return_fifo.append((visible, entry))

        return {
            "outputs": side.outputs,
            "reports": [(entry.header, entry.beat2) for entry in self.core.reports],
            "report_times": [entry.time for entry in self.core.reports],
            "taken": position,
            "beats": len(beats),
            "pending_completions": len(side.completions),
            "outstanding": len(self.core.outstanding),
            "held": self.core.held,
        }


def run_case(words, beats, track_lanes=44, timing=None, extra_cycles=0, fit_table=None, choices=None,
             smp_reset=None):
    block = Block(track_lanes, timing, fit_table, choices)
    result = block.run(words, beats, extra_cycles, smp_reset)
    result["block"] = block
    return result
