"""Bit-accurate reference model of the burst start detector.

Cycle timing is not modelled.  Where an outcome depends on when a hypothesis
or an overrun finishes, the model keeps a window of nominal stream time and
refuses a stream that puts a deciding beat inside it.
"""

import numpy as np

# FORMATS AND CONSTANTS

SUBBANDS = 4
ANTENNAS = 4
SYMBOLS_PER_SLOT = 14
OFFSETS = 64
USEFUL = 1024
SEGMENT = 64
BUFFER_SAMPLES = 1536
HYPOTHESIS_SPAN = USEFUL + OFFSETS  # samples S .. S+1087 must be written
LEAD_MAX = 127  # also where the sample count saturates

OP_TIMING = 1
OP_ALLOWED = 2
OP_THRESHOLD = 3
OP_REPLICA = 4
OP_STOP = 5
OP_LEAD = 6

KIND_END = 0
KIND_SAMPLE = 1
KIND_CONFIG = 2
KIND_IDLE = 3
KIND_EVENT = 4

EVENT_RESET_FE = 1
EVENT_RESET_CORE = 2
EVENT_RESET_DM = 3
EVENT_CLK_SEL = 4
EVENT_READY_LOW = 5
EVENT_WAIT = 6
EVENT_RANDOM_READY = 7
EVENT_CLK_B_STOP = 8
EVENT_READY_LOW_FIRST = 9
EVENT_TEST_MODE = 10

END_STOP = 0
END_OVERRUN = 1
END_ABORT = 2
END_DM_RESET = 3
END_CORE_RESET = 4
END_NAMES = {END_STOP: "stop", END_OVERRUN: "overrun", END_ABORT: "abort",
             END_DM_RESET: "dm reset", END_CORE_RESET: "core reset"}

THRESHOLD_RESET = 0x0200
STEP_RATIO_RESET = 0x40

FE_PERIOD_NS = 4.069010

# Bounds of one hypothesis, trigger handshake to final sum, in ns.  Three
# passes of 24 offsets take at least 1,572 core cycles; the upper bound
# leaves room for stalls and a clock switch.
HYPOTHESIS_MIN_NS = 1200.0
HYPOTHESIS_MAX_NS = 5000.0
# Smallest distance between a configuration beat and a slot-timing point
# that it races with (live reads lag the writes by a few cycles).
RACE_NS = 120.0
# Replay FIFO depth plus the engine's own stages, in sample-times.
REPLAY_IN_FLIGHT = 72
# First replay beat after the handshake of the last sample a hypothesis needs:
# at most 2,300 core cycles at clk_a, and no hypothesis is shorter than the
# lower bound above.
FIRST_BEAT_MIN_NS = HYPOTHESIS_MIN_NS
FIRST_BEAT_MAX_NS = 2300 * 0.904224
FIRST_BEAT_MAX_B_NS = 2300 * 1.017252
# The replay opens before its first beat, so within 2,300 cycles of the last
# trigger at the slower core clock, unless a clock switch falls in between.
REPLAY_OPEN_MAX_NS = 2300 * 1.017252
# Once rp_tready has been high this long, the replay has read past the word
# that the writer is about to reach.
READY_RELEASE_NS = 100.0


class ModelError(Exception):
    """The stream leaves an outcome undecided, or breaks a rule of the model."""


def symbol_length(symbol):
    return 1112 if symbol == 0 else 1096


def seven_lowest(mask):
    kept = 0
    count = 0
    for bit in range(SYMBOLS_PER_SLOT):
        if mask >> bit & 1 and count < 7:
            kept |= 1 << bit
            count += 1
    return kept


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


# SAMPLE PACKING

def pack_sample(iq):
    """iq: int array (4, 2) of I, Q per antenna -> 128-bit beat."""
    word = 0
    for antenna in range(ANTENNAS):
        i_part = int(iq[antenna, 0]) & 0xFFFF
        q_part = int(iq[antenna, 1]) & 0xFFFF
        word |= i_part << (32 * antenna)
        word |= q_part << (32 * antenna + 16)
    return word


def unpack_sample(word):
    iq = np.zeros((ANTENNAS, 2), dtype=np.int64)
    for antenna in range(ANTENNAS):
        for part in range(2):
            value = word >> (32 * antenna + 16 * part) & 0xFFFF
            iq[antenna, part] = value - 0x10000 if value & 0x8000 else value
    return iq


def config_timing(symbol, parity):
    return OP_TIMING << 124 | (parity & 1) << 4 | (symbol & 0xF)


def config_allowed(mask):
    return OP_ALLOWED << 124 | (mask & 0x3FFF)


def config_threshold(threshold, ratio):
    return OP_THRESHOLD << 124 | (ratio & 0xFF) << 16 | (threshold & 0xFFFF)


def config_replica(word, symbol, parity, data):
    return (OP_REPLICA << 124 | (parity & 1) << 80 | (symbol & 0xF) << 72
            | (word & 0x1F) << 64 | (data & (1 << 64) - 1))


def config_stop():
    return OP_STOP << 124


def config_lead(lead, ignored=0):
    """`ignored` fills the bits that the packet does not use."""
    return OP_LEAD << 124 | (ignored & ((1 << 124) - 1) & ~0x7F) | (lead & 0x7F)


def replica_words(signs_i, signs_q):
    """Two-bit replica (1 means -1) -> 32 words of 64 bits."""
    words = []
    for m in range(32):
        value = 0
        for i in range(32):
            n = 32 * m + i
            value |= int(signs_i[n]) << (2 * i)
            value |= int(signs_q[n]) << (2 * i + 1)
        words.append(value)
    return words


def replica_signs(words):
    signs = np.zeros((USEFUL, 2), dtype=np.int64)
    for m, value in enumerate(words):
        for i in range(32):
            signs[32 * m + i, 0] = -1 if value >> (2 * i) & 1 else 1
            signs[32 * m + i, 1] = -1 if value >> (2 * i + 1) & 1 else 1
    return signs


# STREAM ENTRIES

class Entry:
    __slots__ = ("kind", "subband", "data", "gap", "iq", "code", "args",
                 "time_ns", "note")

    def __init__(self, kind, subband=0, data=0, gap=0, iq=None, code=0,
                 args=None, note=""):
        self.kind = kind
        self.subband = subband
        self.data = data
        self.gap = gap
        self.iq = iq
        self.code = code
        self.args = dict(args or {})
        self.time_ns = 0.0
        self.note = note

    def opcode(self):
        return self.data >> 124 & 0xF

    def word(self):
        """144-bit stream word as the testbench reads it."""
        if self.kind == KIND_EVENT:
            data = self.code & 0xFF
            if self.code in (EVENT_RESET_FE, EVENT_RESET_CORE, EVENT_RESET_DM):
                data |= (self.args["width_ps"] & 0xFFFFFFFF) << 32
                data |= (self.args["phase_ps"] & 0xFFFFFFFF) << 64
            elif self.code == EVENT_CLK_SEL:
                data |= (self.args["select"] & 3) << 32
            elif self.code in (EVENT_READY_LOW, EVENT_READY_LOW_FIRST):
                data |= (self.args["duration_ns"] & 0xFFFFFFFF) << 32
            elif self.code == EVENT_WAIT:
                data |= (self.args["packet"] & 0xFF) << 16
                for subband, count in enumerate(self.args["counts"]):
                    data |= (count & 0xFFFF) << (64 + 16 * subband)
            elif self.code == EVENT_RANDOM_READY:
                data |= (self.args["percent"] & 0xFF) << 32
            elif self.code == EVENT_CLK_B_STOP:
                data |= (self.args["duration_ns"] & 0xFFFFFFFF) << 32
            elif self.code == EVENT_TEST_MODE:
                data |= (self.args["value"] & 1) << 32
        else:
            data = self.data
        return (self.kind & 0xF) << 140 | (self.subband & 3) << 138 \
            | (self.gap & 0x3FF) << 128 | data


def assign_times(entries):
    """Nominal presentation time of every entry, ready held high."""
    cycles = 0
    for entry in entries:
        entry.time_ns = cycles * FE_PERIOD_NS
        if entry.kind in (KIND_SAMPLE, KIND_CONFIG):
            cycles += 1 + entry.gap
        elif entry.kind == KIND_IDLE:
            cycles += entry.args["cycles"]
        elif entry.kind == KIND_EVENT and entry.code in (
                EVENT_RESET_FE, EVENT_RESET_CORE):
            cycles += 3
    return cycles * FE_PERIOD_NS


# SLOT TIMER

class SlotTimer:
    def __init__(self):
        self.valid = False
        self.symbol = 0
        self.position = 0
        self.parity = 0
        self.mask = 0

    def align(self, symbol, parity):
        self.valid = True
        self.symbol = symbol
        self.position = 0
        self.parity = parity

    def step(self, latest_mask):
        """Tags of the next sample, then advance."""
        if not self.valid:
            return None
        length = symbol_length(self.symbol)
        block_length = length // 8
        symbol_start = self.position == 0
        if symbol_start:
            self.mask = latest_mask
        tags = {
            "symbol": self.symbol,
            "position": self.position,
            "parity": self.parity,
            "block_start": self.position % block_length == 0,
            "block": self.position // block_length,
            "symbol_start": symbol_start,
            "allowed": symbol_start and bool(self.mask >> self.symbol & 1),
        }
        self.position += 1
        if self.position == length:
            self.position = 0
            self.symbol += 1
            if self.symbol == SYMBOLS_PER_SLOT:
                self.symbol = 0
                self.parity ^= 1
        return tags

    def boundary_ahead(self, symbol):
        """The symbol's boundary is still ahead in the current slot."""
        return self.symbol < symbol or (self.symbol == symbol
                                        and self.position == 0)

    def arm_point_passed(self, symbol):
        if self.symbol > symbol:
            return True
        if self.symbol < symbol:
            return False
        return self.position > symbol_length(symbol) // 8

    def near_boundary(self, samples):
        """Within `samples` of a symbol boundary (either side)."""
        length = symbol_length(self.symbol)
        return self.position < samples or length - self.position <= samples


# POWER-STEP DETECTOR

class Detector:
    """One lane's detector over its two local antennas."""

    def __init__(self, antennas):
        self.antennas = antennas
        self.cancel()
        self.pending_threshold = THRESHOLD_RESET
        self.pending_noise = 0
        self.step_ratio = STEP_RATIO_RESET

    def cancel(self):
        self.counting = False
        self.energy = [0, 0]
        self.noise = 0
        self.before_valid = False
        self.before_energy = [0, 0]
        self.before_noise = 0
        self.armable = False

    def step(self, iq, tags, threshold, ratio):
        """Returns True when this sample completes an arming block 0."""
        if tags is None:
            self.counting = False
            self.armable = False
            return False
        arm = False
        if tags["block_start"]:
            completed = self.counting
            done_energy = list(self.energy)
            done_noise = self.noise
            if completed and self.armable:
                arm = any(16 * done_energy[k] > self.step_ratio
                          * self.before_energy[k] for k in range(2))
            self.armable = False
            if tags["symbol_start"]:
                self.before_valid = completed
                if completed:
                    self.before_energy = done_energy
                    self.before_noise = done_noise
                if tags["allowed"]:
                    self.pending_threshold = threshold
                    self.pending_noise = self.before_noise
                    self.step_ratio = ratio
                    self.armable = self.before_valid
            self.counting = True
            self.energy = [0, 0]
            self.noise = 0
        if self.counting:
            for k, antenna in enumerate(self.antennas):
                i_value = int(iq[antenna, 0])
                q_value = int(iq[antenna, 1])
                self.energy[k] += (i_value >> 4) ** 2 + (q_value >> 4) ** 2
                self.noise += abs(i_value) + abs(q_value)
        return arm


# CORRELATOR

def noncoherent_sums(samples, start, signs, antennas):
    """S_o for o = 0..63: samples is an (n, 4, 2) int array."""
    sums = np.zeros(OFFSETS, dtype=np.int64)
    r_i = signs[:, 0]
    r_q = signs[:, 1]
    for offset in range(OFFSETS):
        window = samples[start + offset:start + offset + USEFUL]
        if len(window) != USEFUL:
            raise ModelError("hypothesis window runs past the stream")
        total = 0
        for antenna in antennas:
            y_i = window[:, antenna, 0]
            y_q = window[:, antenna, 1]
            real = (y_i * r_i + y_q * r_q).reshape(16, SEGMENT).sum(axis=1)
            imag = (y_q * r_i - y_i * r_q).reshape(16, SEGMENT).sum(axis=1)
            total += int(np.abs(real).sum() + np.abs(imag).sum())
        sums[offset] = total
    return sums


def lane_margins(sums, threshold, noise):
    subtrahend = (threshold * noise) >> 8
    return [wrap32(int(value) - subtrahend) for value in sums]


# REPLICA PAGES

FREE, FILLING, PENDING, MAPPED = range(4)


class Pages:
    def __init__(self):
        self.state = [FREE] * 8
        self.symbol = [0] * 8
        self.parity = [0] * 8
        self.words = [[0] * 32 for _ in range(8)]
        self.next_word = 0
        self.dropping = None  # (symbol, parity) of a dropped page write

    def open_page(self):
        for page in range(8):
            if self.state[page] in (FILLING, PENDING):
                return page
        return None

    def mapped(self, symbol):
        for page in range(8):
            if self.state[page] == MAPPED and self.symbol[page] == symbol:
                return page
        return None


# THE MODEL

class Model:
    def __init__(self, clk_b=False):
        self.first_beat_max_ns = FIRST_BEAT_MAX_B_NS if clk_b else FIRST_BEAT_MAX_NS
        self.packets = []
        self.notes = []
        self.core_reset()

    def log(self, text):
        self.notes.append(text)

    # resets

    def core_reset(self):
        self.timers = [SlotTimer() for _ in range(SUBBANDS)]
        self.detectors = [Detector((2 * (lane % 2), 2 * (lane % 2) + 1))
                          for lane in range(2 * SUBBANDS)]
        self.pages = [Pages() for _ in range(SUBBANDS)]
        self.latest_mask = 0
        self.threshold = THRESHOLD_RESET
        self.step_ratio = STEP_RATIO_RESET
        self.config_error = False
        self.lead = 0
        self.lead_ns = float("-inf")
        self.round = None
        self.replay = None
        self.new_epoch()
        # windows: list of dicts with lo, hi, kind, payload
        self.windows = []
        self.ready_low = None
        self.replay_closed_ns = float("-inf")

    def new_epoch(self):
        self.samples = [[] for _ in range(SUBBANDS)]
        self.sample_entry = [[] for _ in range(SUBBANDS)]

    # windows of undecided time

    def check_window(self, time_ns, what, kinds):
        for window in self.windows:
            if window["kind"] in kinds and window["lo"] <= time_ns < window["hi"]:
                raise ModelError(
                    "%s at %.0f ns falls inside the %s window %.0f..%.0f ns"
                    % (what, time_ns, window["kind"], window["lo"], window["hi"]))

    def settle(self, time_ns):
        """Apply every window that has certainly closed by time_ns."""
        while True:
            due = [w for w in self.windows if w["hi"] <= time_ns]
            if not due:
                return
            window = min(due, key=lambda w: w["hi"])
            self.windows.remove(window)
            window["apply"](window)

    # configuration

    def config(self, entry):
        opcode = entry.opcode()
        data = entry.data
        subband = entry.subband
        time_ns = entry.time_ns
        if opcode == OP_TIMING:
            self.timers[subband].align(data & 0xF, data >> 4 & 1)
            self.try_takeover(subband, time_ns)
        elif opcode == OP_ALLOWED:
            self.check_boundaries(time_ns, "ALLOWED beat", symbol_only=True)
            self.latest_mask = seven_lowest(data & 0x3FFF)
        elif opcode == OP_THRESHOLD:
            self.check_boundaries(time_ns, "THRESHOLD beat", symbol_only=True)
            self.threshold = data & 0xFFFF
            self.step_ratio = data >> 16 & 0xFF
        elif opcode == OP_REPLICA:
            self.replica(entry)
        elif opcode == OP_STOP:
            self.stop(entry)
        elif opcode == OP_LEAD:
            self.set_lead(entry)

    def set_lead(self, entry):
        round_state = self.round
        if round_state is not None and (
                round_state["opened_ns"] is None
                or entry.time_ns - round_state["opened_ns"] < RACE_NS):
            raise ModelError("LEAD beat at %.0f ns races the arm that opens the round"
                             % entry.time_ns)
        self.lead = entry.data & 0x7F
        self.lead_ns = entry.time_ns
        self.log("%.0f ns: lead %d" % (entry.time_ns, self.lead))

    def check_boundaries(self, time_ns, what, symbol_only=True):
        for subband, boundary in self.last_boundary.items():
            if abs(time_ns - boundary) < RACE_NS:
                raise ModelError("%s at %.0f ns races a symbol start of "
                                 "subband %d" % (what, time_ns, subband))

    def set_error(self, time_ns, why):
        if not self.config_error:
            self.check_window(time_ns, "configuration error (%s)" % why,
                              ("declaration", "replay end"))
            self.log("%.0f ns: configuration error flag set: %s" % (time_ns, why))
        self.config_error = True

    def replica(self, entry):
        data = entry.data
        word = data >> 64 & 0x1F
        symbol = data >> 72 & 0xF
        parity = data >> 80 & 1
        subband = entry.subband
        pages = self.pages[subband]
        timer = self.timers[subband]
        time_ns = entry.time_ns
        if word == 0:
            pages.dropping = None
            why = None
            if pages.open_page() is not None:
                why = "a page is already being written or pending"
            elif FREE not in pages.state:
                why = "no free page"
            elif timer.valid:
                if timer.near_boundary(8):
                    raise ModelError("REPLICA word 0 at %.0f ns sits on a symbol "
                                     "boundary of subband %d" % (time_ns, subband))
                window_parity = timer.parity if timer.boundary_ahead(symbol) \
                    else timer.parity ^ 1
                if parity != window_parity:
                    why = "parity %d outside the window" % parity
            if why:
                pages.dropping = (symbol, parity)
                self.set_error(time_ns, "subband %d page for symbol %d: %s"
                               % (subband, symbol, why))
                return
            page = pages.state.index(FREE)
            pages.state[page] = FILLING
            pages.symbol[page] = symbol
            pages.parity[page] = parity
            pages.words[page][0] = data & (1 << 64) - 1
            pages.next_word = 1
            return
        page = pages.open_page()
        if pages.dropping == (symbol, parity) and (
                page is None or pages.state[page] != FILLING):
            return
        if (page is None or pages.state[page] != FILLING
                or pages.symbol[page] != symbol or pages.parity[page] != parity
                or word != pages.next_word):
            raise ModelError("REPLICA word out of order at %.0f ns (subband %d)"
                             % (time_ns, subband))
        pages.words[page][word] = data & (1 << 64) - 1
        pages.next_word += 1
        if word == 31:
            pages.state[page] = PENDING
            if timer.valid and (timer.near_boundary(8) or abs(
                    timer.position - symbol_length(timer.symbol) // 8) < 8):
                raise ModelError("REPLICA word 31 at %.0f ns sits on a slot-timing "
                                 "point of subband %d" % (time_ns, subband))
            self.check_window(time_ns, "page completion of subband %d" % subband,
                              ("hypothesis %d" % subband,))
            self.try_takeover(subband, time_ns)

    def hypothesis_holds(self, subband, symbol):
        return (self.round is not None and self.round["symbol"] == symbol
                and subband in self.round["members"])

    def try_takeover(self, subband, time_ns):
        pages = self.pages[subband]
        page = pages.open_page()
        if page is None or pages.state[page] != PENDING:
            return
        symbol = pages.symbol[page]
        parity = pages.parity[page]
        timer = self.timers[subband]
        if self.hypothesis_holds(subband, symbol):
            return
        if timer.valid:
            ahead = timer.parity == parity and timer.boundary_ahead(symbol)
            if not (ahead or timer.arm_point_passed(symbol)):
                return
        old = pages.mapped(symbol)
        if old is not None:
            pages.state[old] = FREE
        pages.state[page] = MAPPED
        self.log("%.0f ns: subband %d page %d (symbol %d, parity %d) mapped"
                 % (time_ns, subband, page, symbol, parity))

    # rounds and hypotheses

    def arm(self, subband, symbol, parity, start, position, entry_index, time_ns):
        reason = None
        pages = self.pages[subband]
        if self.replay is not None:
            reason = "replay open"
        elif pages.mapped(symbol) is None:
            reason = "no page mapped"
        elif pages.parity[pages.mapped(symbol)] != parity:
            reason = "page for slot parity %d" % (parity ^ 1)
        elif self.round is not None and self.round["symbol"] != symbol:
            reason = "round for symbol %d open" % self.round["symbol"]
        elif self.round is not None and subband in self.round["members"]:
            reason = "already in the round"
        self.check_window(time_ns, "arm of subband %d" % subband,
                          ("declaration", "replay end"))
        if reason:
            self.log("%.0f ns: arm of subband %d for symbol %d ignored (%s)"
                     % (time_ns, subband, symbol, reason))
            return
        if self.round is None:
            if time_ns - self.lead_ns < RACE_NS:
                raise ModelError("arm at %.0f ns races the LEAD beat at %.0f ns"
                                 % (time_ns, self.lead_ns))
            # The arm leaves the lane only once its word is written, so the
            # round opens with the next sample when the arming one is half 0.
            opened = time_ns if position % 2 else None
            self.round = {"symbol": symbol, "members": {}, "trigger_time": 0.0,
                          "trigger_entry": None, "lead": self.lead,
                          "opener": subband, "opened_ns": opened}
            self.log("%.0f ns: round for symbol %d opens" % (time_ns, symbol)
                     + (" with lead %d" % self.lead if self.lead else ""))
        page = pages.mapped(symbol)
        lanes = (self.detectors[2 * subband], self.detectors[2 * subband + 1])
        self.round["members"][subband] = {
            "start": start,
            # Sample indices restart at every core and fe reset, so S is also the
            # number of samples written ahead of it since then.
            "lead_in": min(self.round["lead"], start, LEAD_MAX),
            "page": page,
            "signs": replica_signs(pages.words[page]),
            "thresholds": [lane.pending_threshold for lane in lanes],
            "noises": [lane.pending_noise for lane in lanes],
            "done": False,
        }
        self.windows = [w for w in self.windows if w["kind"] != "declaration"]
        self.log("%.0f ns: subband %d joins (symbol start at sample %d, page %d)"
                 % (time_ns, subband, start, page))

    def trigger(self, subband, entry_index, time_ns):
        """Sample S+1087 of a member was written: compute its hypothesis."""
        member = self.round["members"][subband]
        samples = np.array(self.samples[subband], dtype=np.int64)
        west = noncoherent_sums(samples, member["start"], member["signs"], (0, 1))
        east = noncoherent_sums(samples, member["start"], member["signs"], (2, 3))
        margins_west = lane_margins(west, member["thresholds"][0], member["noises"][0])
        margins_east = lane_margins(east, member["thresholds"][1], member["noises"][1])
        pair = [a + b for a, b in zip(margins_west, margins_east)]
        peak_offset = int(np.argmax(pair))
        member.update({"sums": (west, east), "margins": (margins_west, margins_east),
                       "pair": pair, "peak_offset": peak_offset,
                       "peak": pair[peak_offset], "done": True,
                       "trigger_entry": entry_index, "trigger_time": time_ns})
        self.log("%.0f ns: subband %d hypothesis: peak %d at offset %d "
                 "(T %d/%d, N %d/%d)" % (time_ns, subband, pair[peak_offset],
                                         peak_offset, member["thresholds"][0],
                                         member["thresholds"][1],
                                         member["noises"][0], member["noises"][1]))
        if time_ns >= self.round["trigger_time"]:
            self.round["trigger_time"] = time_ns
            self.round["trigger_entry"] = entry_index
        self.windows.append({
            "kind": "hypothesis %d" % subband, "lo": time_ns + HYPOTHESIS_MIN_NS,
            "hi": time_ns + HYPOTHESIS_MAX_NS, "apply": lambda w: None})
        if all(m["done"] for m in self.round["members"].values()):
            self.windows = [w for w in self.windows if w["kind"] != "declaration"]
            self.windows.append({
                "kind": "declaration", "lo": time_ns + HYPOTHESIS_MIN_NS,
                "hi": time_ns + HYPOTHESIS_MAX_NS, "apply": self.close_round})
        else:
            self.windows = [w for w in self.windows if w["kind"] != "declaration"]

    def close_round(self, window):
        round_state = self.round
        self.round = None
        in_use = [s for s, m in sorted(round_state["members"].items())
                  if m["peak"] > 0]
        for subband in round_state["members"]:
            self.try_takeover(subband, window["hi"])
        if not in_use:
            self.log("%.0f ns: round for symbol %d closes with nothing"
                     % (window["hi"], round_state["symbol"]))
            return
        mask = sum(1 << s for s in in_use)
        packet = {
            "symbol": round_state["symbol"],
            "in_use": mask,
            "members": round_state["members"],
            "rewind": {s: round_state["members"][s]["start"]
                       + round_state["members"][s]["peak_offset"]
                       - round_state["members"][s]["lead_in"] for s in in_use},
            "lead": round_state["lead"],
            "samples": {s: self.samples[s] for s in in_use},
            "member_samples": {s: self.samples[s] for s in round_state["members"]},
            "trigger_entry": round_state["trigger_entry"],
            "error_first": int(self.config_error),
            "error_end": None,
            "end": None,
            "limit": {},
            "minimum": {s: 0 for s in in_use},
            "declared_ns": window["hi"],
            "trigger_time": round_state["trigger_time"],
            "overrun_clear": set(),
            "read": {},  # samples known to have left the buffer
        }
        self.packets.append(packet)
        self.replay = packet
        self.log("%.0f ns: declared symbol %d, subbands in use %s, rewind %s"
                 % (window["hi"], packet["symbol"], in_use, packet["rewind"]))
        if packet["lead"]:
            self.log("%.0f ns: lead %d, lead-in %s" % (window["hi"], packet["lead"], {
                s: round_state["members"][s]["lead_in"] for s in in_use}))
        lapped = self.rewind_lapped(packet)
        if lapped:
            self.log("%.0f ns: rewind word of subband %s lapped before the replay opens"
                     % (window["hi"], lapped))
            self.end_replay(END_OVERRUN, window["hi"], limit=0)
            return
        self.check_overrun(window["hi"])

    def rewind_lapped(self, packet):
        """Subbands whose writer laps the rewind word while the round is still open."""
        last_trigger = packet["trigger_time"]
        lapped = []
        for subband, rewind in sorted(packet["rewind"].items()):
            lap = 2 * (rewind // 2) + BUFFER_SAMPLES + 1
            if lap >= len(self.sample_entry[subband]):
                continue
            time_ns = self.entries[self.sample_entry[subband][lap]].time_ns
            if time_ns >= last_trigger + REPLAY_OPEN_MAX_NS:
                continue
            if time_ns >= last_trigger + HYPOTHESIS_MIN_NS:
                raise ModelError("subband %d laps its rewind word at %.0f ns, while the "
                                 "replay may open" % (subband, time_ns))
            member = packet["members"][subband]
            if time_ns < member["trigger_time"] + REPLAY_OPEN_MAX_NS:
                raise ModelError("subband %d laps its rewind word at %.0f ns, before its "
                                 "rewind load is certain" % (subband, time_ns))
            lapped.append(subband)
        return lapped

    def deliverable(self, subband):
        written = len(self.samples[subband]) & ~1
        return max(0, written - self.replay["rewind"][subband])

    def end_replay(self, reason, time_ns, limit=None):
        packet = self.replay
        packet["end"] = reason
        packet["error_end"] = int(self.config_error)
        for subband in packet["rewind"]:
            if limit is None:
                packet["limit"][subband] = self.deliverable(subband)
            else:
                packet["limit"][subband] = limit
        self.replay = None
        self.replay_closed_ns = time_ns
        self.log("%.0f ns: replay ends (%s)" % (time_ns, END_NAMES[reason]))

    def stop(self, entry):
        self.check_window(entry.time_ns, "STOP", ("declaration", "replay end"))
        if self.replay is None:
            self.log("%.0f ns: STOP ignored" % entry.time_ns)
            return
        packet = self.replay
        caught = packet.get("caught_up")
        for subband in packet["rewind"]:
            if caught is None or caught[subband] != self.deliverable(subband):
                raise ModelError("STOP at %.0f ns without a catch-up wait just "
                                 "before it" % entry.time_ns)
        self.end_replay(END_STOP, entry.time_ns)
        for subband in packet["rewind"]:
            packet["minimum"][subband] = packet["limit"][subband]

    def check_overrun(self, time_ns):
        """With rp_tready held low, find when the writer laps the replay."""
        if self.replay is None or self.ready_low is None:
            return
        low = self.ready_low
        if "after_first" in low:
            trigger = self.replay["trigger_time"]
            low_min = trigger + FIRST_BEAT_MIN_NS + low["after_first"]
            low_max = trigger + self.first_beat_max_ns + low["after_first"]
            self.ready_low = None
        else:
            low_min = low_max = low["to"]
        if low_max <= time_ns:
            return
        self.replay["overrun_watch"] = (low["from"], low_min, low_max)

    def watch_overrun(self, subband, time_ns):
        packet = self.replay
        if packet is None or "overrun_watch" not in packet or packet["end"]:
            return
        if subband not in packet["rewind"] or subband in packet["overrun_clear"]:
            return
        low_from, low_min, low_max = packet["overrun_watch"]
        written = len(self.samples[subband])
        lap_start = (packet["rewind"][subband] + packet["read"].get(subband, 0)
                     + BUFFER_SAMPLES - 2)
        if written < lap_start:
            return
        if "overrun_lo" not in packet:
            if time_ns >= low_max + READY_RELEASE_NS:
                packet["overrun_clear"].add(subband)
                self.log("%.0f ns: subband %d writer reaches the first replayed word after "
                         "rp_tready rose, no overrun" % (time_ns, subband))
                return
            if time_ns >= low_min:
                raise ModelError("subband %d writer reaches the replay at %.0f ns, while "
                                 "rp_tready may rise (%.0f..%.0f ns)"
                                 % (subband, time_ns, low_min, low_max))
            packet["overrun_lo"] = time_ns
            self.windows.append({"kind": "replay end", "lo": time_ns,
                                 "hi": low_max + 500.0, "apply": lambda w: None})
            self.log("%.0f ns: subband %d writer can reach the replay pointer"
                     % (time_ns, subband))
        if time_ns >= low_min:
            raise ModelError("overrun of subband %d undecided: rp_tready may rise at "
                             "%.0f ns, before the writer is certain to lap" % (subband, low_min))
        if written >= lap_start + REPLAY_IN_FLIGHT + 4:
            # Overrun is certain here.  The end beat waits for FIFO room, so
            # arming resumes only after rp_tready rises.
            self.end_replay(END_OVERRUN, time_ns, limit=BUFFER_SAMPLES - 2)
            for s in packet["rewind"]:
                packet["minimum"][s] = 0
            packet["minimum"][subband] = 1

    # stream

    def sample(self, entry, index):
        subband = entry.subband
        time_ns = entry.time_ns
        timer = self.timers[subband]
        tags = timer.step(self.latest_mask)
        self.samples[subband].append(entry.iq.astype(np.int64))
        self.sample_entry[subband].append(index)
        position = len(self.samples[subband]) - 1
        if tags is not None and tags["symbol_start"]:
            # A configuration beat ahead of the boundary in the stream is
            # decoded before the boundary's word is written, so only beats
            # just after it race with the live read.
            self.last_boundary[subband] = time_ns
        arms = []
        for half in range(2):
            lane = self.detectors[2 * subband + half]
            if lane.step(entry.iq, tags, self.threshold, self.step_ratio):
                arms.append(half)
        if arms:
            symbol = tags["symbol"]
            start = position - tags["position"]
            self.log("%.0f ns: subband %d lanes %s arm for symbol %d"
                     % (time_ns, subband, arms, symbol))
            self.arm(subband, symbol, tags["parity"], start, position, index, time_ns)
        if tags is not None:
            self.try_takeover(subband, time_ns)
        if (self.round is not None and self.round["opened_ns"] is None
                and self.round["opener"] == subband and not arms):
            self.round["opened_ns"] = time_ns
        if self.round is not None and subband in self.round["members"]:
            member = self.round["members"][subband]
            if not member["done"] and position == member["start"] + HYPOTHESIS_SPAN - 1:
                self.trigger(subband, index, time_ns)
        self.watch_overrun(subband, time_ns)

    def event(self, entry):
        code = entry.code
        time_ns = entry.time_ns
        if code in (EVENT_RESET_FE, EVENT_RESET_CORE):
            self.check_window(time_ns, "reset", ("declaration", "replay end"))
        if code == EVENT_RESET_FE:
            for timer in self.timers:
                timer.valid = False
            for lane in self.detectors:
                lane.cancel()
            self.round = None
            self.windows = []
            for pages in self.pages:
                if pages.open_page() is not None and \
                        pages.state[pages.open_page()] == FILLING:
                    raise ModelError("fe reset during a page write")
            if self.replay is not None:
                self.require_started(time_ns)
                packet = self.replay
                self.end_replay(END_ABORT, time_ns)
                for subband in packet["rewind"]:
                    packet["minimum"][subband] = 0
            self.new_epoch()
            self.last_boundary = {}
        elif code == EVENT_RESET_CORE:
            packet = self.replay
            if packet is not None:
                self.require_started(time_ns)
                self.end_replay(END_CORE_RESET, time_ns)
                packet["error_end"] = None
                for subband in packet["rewind"]:
                    packet["minimum"][subband] = 0
            self.core_reset()
            self.last_boundary = {}
        elif code == EVENT_RESET_DM:
            self.check_window(time_ns, "dm reset", ("declaration", "replay end"))
            if self.replay is not None:
                self.require_started(time_ns)
                packet = self.replay
                self.end_replay(END_DM_RESET, time_ns)
                packet["error_end"] = None
                for subband in packet["rewind"]:
                    packet["minimum"][subband] = 0
                # arming resumes once the core has seen the reset
                self.windows.append({"kind": "replay end", "lo": time_ns,
                                     "hi": time_ns + 200.0, "apply": lambda w: None})
        elif code == EVENT_READY_LOW:
            self.ready_low = {"from": time_ns, "to": time_ns + entry.args["duration_ns"]}
            self.check_overrun(time_ns)
        elif code == EVENT_READY_LOW_FIRST:
            # Held low from here until the next replay's first beat, and for the
            # duration after it.
            if self.replay is not None or time_ns < self.replay_closed_ns + 3000.0:
                raise ModelError("rp_tready hold at %.0f ns while the last replay may "
                                 "still be leaving" % time_ns)
            self.check_window(time_ns, "rp_tready hold", ("replay end",))
            self.ready_low = {"from": time_ns, "after_first": entry.args["duration_ns"]}
        elif code == EVENT_WAIT:
            self.check_window(time_ns, "wait", ("declaration",))
            packet_index = entry.args["packet"]
            if packet_index != len(self.packets) - 1 or self.replay is None:
                raise ModelError("wait at %.0f ns for packet %d, which is not the "
                                 "open replay" % (time_ns, packet_index))
            for subband, count in enumerate(entry.args["counts"]):
                if subband in self.replay["rewind"]:
                    self.replay["read"][subband] = max(count,
                                                       self.replay["read"].get(subband, 0))
            if entry.args.get("catch_up"):
                counts = [0] * SUBBANDS
                for subband in self.replay["rewind"]:
                    counts[subband] = self.deliverable(subband)
                entry.args["counts"] = counts
                self.replay["caught_up"] = counts
            self.replay["waited"] = True

    def require_started(self, time_ns):
        if not self.replay.get("waited"):
            raise ModelError("reset at %.0f ns hits a replay whose first beat is "
                             "not certain to have left" % time_ns)

    def run(self, entries):
        assign_times(entries)
        self.entries = entries
        self.last_boundary = {}
        end_time = 0.0
        for index, entry in enumerate(entries):
            self.settle(entry.time_ns)
            if entry.kind == KIND_SAMPLE:
                self.sample(entry, index)
            elif entry.kind == KIND_CONFIG:
                self.config(entry)
            elif entry.kind == KIND_EVENT:
                self.event(entry)
            end_time = entry.time_ns
        self.settle(float("inf"))
        if self.round is not None:
            raise ModelError("stream ends with a round still open")
        if self.replay is not None:
            raise ModelError("stream ends with the replay still open")
        return end_time

    # results

    def expected(self):
        """Packets with their sample words, as the testbench checks them."""
        result = []
        for packet in self.packets:
            streams = {}
            for subband, rewind in packet["rewind"].items():
                limit = packet["limit"][subband]
                chunk = packet["samples"][subband][rewind:rewind + limit]
                streams[subband] = [pack_sample(iq) for iq in chunk]
            result.append({
                "symbol": packet["symbol"],
                "in_use": packet["in_use"],
                "end": packet["end"],
                "error_first": packet["error_first"],
                "error_end": packet["error_end"],
                "trigger_entry": packet["trigger_entry"],
                "streams": streams,
                "minimum": packet["minimum"],
                "rewind": packet["rewind"],
                "peaks": {s: (m["peak_offset"], m["peak"])
                          for s, m in packet["members"].items()},
            })
        return result


def simulate(entries, clk_b=False):
    model = Model(clk_b)
    model.run(entries)
    return model
