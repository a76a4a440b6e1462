#!/usr/bin/env python3
# ============================================================================
# einj_model.py : bit-exact reference model of the injector
# ============================================================================

import argparse
import os
import random
import re
import sys
from dataclasses import dataclass, field, replace

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import einj_rs  # noqa: E402


# ----------------------------------------------------------------------------
# Package constants
# ----------------------------------------------------------------------------

PACKAGE_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "einj_pkg.sv")


def load_package(path=PACKAGE_PATH):
    with open(path) as source:
        text = source.read()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'d(\d+)\s*;", text):
        values[name] = int(value)
    return values


PKG = load_package()

UI_PER_WORD = PKG["UI_PER_WORD"]
SYMBOL_BITS = PKG["SYMBOL_BITS"]
SYMBOLS_PER_WORD = PKG["SYMBOLS_PER_WORD"]
UI_PER_SYMBOL = PKG["UI_PER_SYMBOL"]
SYMBOLS_PER_PAIR = PKG["SYMBOLS_PER_PAIR"]
RECORDS_PER_CYCLE = PKG["RECORDS_PER_CYCLE"]
RECORDS_PER_WORD = PKG["RECORDS_PER_WORD"]
GAP_BITS = PKG["GAP_BITS"]
LEN_BITS = PKG["LEN_BITS"]
EVENT_BITS = PKG["EVENT_BITS"]
MIN_START_SPACING_UI = PKG["MIN_START_SPACING_UI"]
SIGN_UP = PKG["SIGN_UP"]
SIGN_DOWN = PKG["SIGN_DOWN"]
SIGN_ALT_UP = PKG["SIGN_ALT_UP"]
SIGN_ALT_DOWN = PKG["SIGN_ALT_DOWN"]
STATE_BITS = PKG["STATE_BITS"]
ENTRY_BITS = PKG["ENTRY_BITS"]
K_BITS = PKG["K_BITS"]
RECORD_BITS = PKG["RECORD_BITS"]
SEQ_BITS = PKG["SEQ_BITS"]
COUNT_BITS = PKG["COUNT_BITS"]
REC_DATA_BITS = PKG["REC_DATA_BITS"]
HIST_BINS = PKG["HIST_BINS"]
LANES = PKG["LANES"]
PAIR_TABLE_ENTRIES = PKG["PAIR_TABLE_ENTRIES"]
COUNTER_BITS = PKG["COUNTER_BITS"]
ERROR_BINS = PKG["ERROR_BINS"]
LOG_PAIRS = PKG["LOG_PAIRS"]
LOG_SLOTS = PKG["LOG_SLOTS"]
LOG_RECORDS_PER_CW = PKG["LOG_RECORDS_PER_CW"]
LOG_RECORD_BITS = PKG["LOG_RECORD_BITS"]
LOG_RECORDS_PER_ROW = 6
RS_T = PKG["RS_T"]

SEQ_MODULO = 1 << SEQ_BITS
STATUS_MAX = (1 << 32) - 1
COUNTER_MASK = (1 << COUNTER_BITS) - 1
SYMBOL_MASK = (1 << SYMBOL_BITS) - 1
CODEWORD_SHIFT = SYMBOL_BITS + K_BITS
CODEWORD_A = 0
CODEWORD_B = 1


def seq_distance(seq, base):
    """Pair numbers ahead of base, modulo 256."""
    return (seq - base) % SEQ_MODULO


# ----------------------------------------------------------------------------
# Line word
# ----------------------------------------------------------------------------

# Bit pair {data[2j+1], data[2j]} to PAM4 level and back
GRAY_TO_LEVEL = (0, 1, 3, 2)
LEVEL_TO_GRAY = (0, 1, 3, 2)


def word_levels(data):
    return [GRAY_TO_LEVEL[(data >> (2 * j)) & 3] for j in range(UI_PER_WORD)]


def levels_word(levels):
    data = 0
    for j, level in enumerate(levels):
        data |= LEVEL_TO_GRAY[level] << (2 * j)
    return data


def word_symbol(data, index):
    return (data >> (SYMBOL_BITS * index)) & SYMBOL_MASK


def inject(level, up):
    """One level step, taken inward at levels 0 and 3."""
    if up:
        return level + 1 if level < 3 else 2
    return level - 1 if level > 0 else 1


# ----------------------------------------------------------------------------
# Events and chain engine
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Event:
    sign: int
    length: int
    gap: int

    @classmethod
    def unpack(cls, word):
        return cls(sign=(word >> (GAP_BITS + LEN_BITS)) & 3,
                   length=((word >> GAP_BITS) & ((1 << LEN_BITS) - 1)) + 1,
                   gap=word & ((1 << GAP_BITS) - 1))

    def pack(self):
        return (self.sign << (GAP_BITS + LEN_BITS)) | ((self.length - 1) << GAP_BITS) | self.gap


def table_word(next_state, event):
    return (next_state << EVENT_BITS) | event.pack()


def xorshift64(x):
    mask = (1 << 64) - 1
    x ^= (x << 13) & mask
    x ^= x >> 7
    x ^= (x << 17) & mask
    return x


class ChainEngine:
    """Random source and Markov table of one chain engine."""

    def __init__(self, table, seed, state):
        self.table = dict(table)
        self.random = seed & ((1 << 64) - 1)
        self.state = state & ((1 << STATE_BITS) - 1)
        self.events_sent = 0

    def next_event(self):
        self.random = xorshift64(self.random)
        address = (self.state << ENTRY_BITS) | (self.random & ((1 << ENTRY_BITS) - 1))
        entry = self.table.get(address, 0)
        self.state = entry >> EVENT_BITS
        self.events_sent += 1
        return Event.unpack(entry & ((1 << EVENT_BITS) - 1))


class EngineFeed:
    """Event FIFO that the engine keeps full."""

    def __init__(self, engine):
        self.engine = engine

    def take(self, cycle):
        return self.engine.next_event()


class TimedEvents:
    """Event FIFO whose events reach its head at given lane cycles."""

    def __init__(self, arrivals):
        self.arrivals = sorted(arrivals, key=lambda item: item[0])

    def take(self, cycle):
        if self.arrivals and self.arrivals[0][0] <= cycle:
            return self.arrivals.pop(0)[1]
        return None


class EventHead:
    """Head register of the expander, loaded from the event FIFO."""

    def __init__(self, source):
        self.source = source
        self.event = None

    def refill(self, cycle):
        # An event popped in this cycle can be taken from the next one
        if self.event is None:
            self.event = self.source.take(cycle)

    def take(self):
        event, self.event = self.event, None
        return event


# ----------------------------------------------------------------------------
# Burst expander
# ----------------------------------------------------------------------------

def sign_up(sign, index):
    if sign == SIGN_UP:
        return True
    if sign == SIGN_DOWN:
        return False
    if sign == SIGN_ALT_UP:
        return index % 2 == 0
    return index % 2 == 1


@dataclass
class Burst:
    start: int
    length: int
    sign: int
    delayed: bool = False


class BurstExpander:
    def __init__(self, status, head):
        self.status = status
        self.head = head
        self.clear()

    def clear(self):
        self.running = False
        self.marker_ui = 0
        self.bursts = []
        self.due = None
        self.grace = None

    def start(self, cycle, marker_ui):
        self.running = True
        self.marker_ui = marker_ui
        self.due = cycle

    def stop(self, cycle):
        # Event 2, due right after burst 1 started in the marker word, is dropped too
        if self.grace == cycle and self.head.event is not None:
            self.head.take()
        self.clear()

    def take(self, cycle):
        if self.due is None or cycle < self.due or self.head.event is None:
            return
        event = self.head.take()
        starved = cycle > self.due
        if starved:
            self.status.add("starved")

        delayed = False
        if not self.bursts:
            start = self.marker_ui + event.gap
        else:
            previous = self.bursts[-1]
            spaced = previous.start + previous.length + event.gap
            earliest = previous.start + MIN_START_SPACING_UI
            delayed = spaced < earliest
            start = max(spaced, earliest)
        if starved:
            start = max(start, UI_PER_WORD * (cycle + 1))

        self.bursts.append(Burst(start, event.length, event.sign, delayed))
        self.bursts = self.bursts[-2:]
        self.due = max(start // UI_PER_WORD, cycle + 1)
        self.grace = self.due if start // UI_PER_WORD == cycle else None

    def errors(self, cycle):
        """Map of UI index in the word to step direction (True is up)."""
        errors = {}
        if not self.running:
            return errors
        self.take(cycle)
        first_ui = UI_PER_WORD * cycle
        for burst in self.bursts:
            if burst.start // UI_PER_WORD == cycle:
                self.status.add("bursts")
                self.status.histogram_add(burst.length - 1)
                if burst.delayed:
                    self.status.add("delayed")
            for index in range(burst.length):
                ui = burst.start + index - first_ui
                if 0 <= ui < UI_PER_WORD:
                    errors[ui] = sign_up(burst.sign, index)
        return errors


# ----------------------------------------------------------------------------
# Lane status
# ----------------------------------------------------------------------------

class LaneStatus:
    NAMES = ("bursts", "delayed", "marker_errors", "truncated", "starved")

    def __init__(self):
        self.clear()

    def clear(self):
        self.counters = {name: 0 for name in self.NAMES}
        self.histogram = [0] * HIST_BINS

    def add(self, name):
        self.counters[name] = min(self.counters[name] + 1, STATUS_MAX)

    def histogram_add(self, index):
        self.histogram[index] = min(self.histogram[index] + 1, STATUS_MAX)


# ----------------------------------------------------------------------------
# Pairs, records and record words
# ----------------------------------------------------------------------------

@dataclass(eq=False)
class Pair:
    seq: int
    opened_consistent: bool
    symbols: int = 0
    counts: list = field(default_factory=lambda: [0, 0])
    truncated: list = field(default_factory=lambda: [False, False])
    complete: bool = False


@dataclass
class Record:
    after_mark: int
    codeword: int
    k: int
    value: int

    def pack(self):
        return ((1 << (CODEWORD_SHIFT + 2))
                | (self.after_mark << (CODEWORD_SHIFT + 1))
                | (self.codeword << CODEWORD_SHIFT)
                | (self.k << SYMBOL_BITS)
                | self.value)


@dataclass
class Close:
    seq: int
    count_a: int
    count_b: int
    truncated_a: bool
    truncated_b: bool
    complete: bool
    restart: bool


@dataclass
class RecordWord:
    records: list
    open_seq: int
    close: Close = None

    def pack(self):
        word = 0
        for index, record in enumerate(self.records):
            word |= record.pack() << (RECORD_BITS * index)
        base = RECORD_BITS * RECORDS_PER_WORD
        word |= self.open_seq << base
        if self.close is not None:
            close = self.close
            fields = (1
                      | (close.seq << 1)
                      | (close.count_a << (1 + SEQ_BITS))
                      | (close.count_b << (1 + SEQ_BITS + COUNT_BITS))
                      | (int(close.truncated_a) << (1 + SEQ_BITS + 2 * COUNT_BITS))
                      | (int(close.truncated_b) << (2 + SEQ_BITS + 2 * COUNT_BITS))
                      | (int(close.complete) << (3 + SEQ_BITS + 2 * COUNT_BITS))
                      | (int(close.restart) << (4 + SEQ_BITS + 2 * COUNT_BITS)))
            word |= fields << (base + SEQ_BITS)
        return word

    @classmethod
    def unpack(cls, word):
        records = []
        for index in range(RECORDS_PER_WORD):
            bits = (word >> (RECORD_BITS * index)) & ((1 << RECORD_BITS) - 1)
            if bits >> (CODEWORD_SHIFT + 2):
                records.append(Record(after_mark=(bits >> (CODEWORD_SHIFT + 1)) & 1,
                                      codeword=(bits >> CODEWORD_SHIFT) & 1,
                                      k=(bits >> SYMBOL_BITS) & ((1 << K_BITS) - 1),
                                      value=bits & SYMBOL_MASK))
        base = RECORD_BITS * RECORDS_PER_WORD
        open_seq = (word >> base) & (SEQ_MODULO - 1)
        fields = word >> (base + SEQ_BITS)
        close = None
        if fields & 1:
            count_mask = (1 << COUNT_BITS) - 1
            close = Close(seq=(fields >> 1) & (SEQ_MODULO - 1),
                          count_a=(fields >> (1 + SEQ_BITS)) & count_mask,
                          count_b=(fields >> (1 + SEQ_BITS + COUNT_BITS)) & count_mask,
                          truncated_a=bool((fields >> (1 + SEQ_BITS + 2 * COUNT_BITS)) & 1),
                          truncated_b=bool((fields >> (2 + SEQ_BITS + 2 * COUNT_BITS)) & 1),
                          complete=bool((fields >> (3 + SEQ_BITS + 2 * COUNT_BITS)) & 1),
                          restart=bool((fields >> (4 + SEQ_BITS + 2 * COUNT_BITS)) & 1))
        return cls(records, open_seq, close)

    def record_pairs(self):
        """Pair number of every record, by the after-mark rule."""
        pairs = []
        for record in self.records:
            if self.close is not None and not record.after_mark:
                pairs.append(self.close.seq)
            else:
                pairs.append(self.open_seq)
        return pairs


# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------

class Lane:
    """One lane: transmit path, expander, receive model, marker check."""

    def __init__(self, index, events):
        self.index = index
        self.events = events
        self.status = LaneStatus()
        self.head = EventHead(events)
        self.expander = BurstExpander(self.status, self.head)
        self.reset()

    def reset(self):
        # Cycle 0 is the first word after reset and the first word of a span
        self.cycle = 0
        self.enabled = False
        self.precode = False
        self.carry_line = 0
        self.carry_injected = 0
        self.pair = None
        self.last_open_seq = 0
        self.restart_pending = False
        self.span_records = []
        self.span_boundaries = []
        self.record_words = []
        self.expander.clear()
        self.status.clear()
        self.head.event = None
        self.head.refill(-1)

    # Transmit path
    def transmit(self, data, errors):
        previous_line = self.carry_line
        previous_injected = self.carry_injected
        decoded = []
        for j, level in enumerate(word_levels(data)):
            line = (level - previous_line) % 4 if self.precode else level
            injected = inject(line, errors[j]) if j in errors else line
            decoded.append((injected + previous_injected) % 4 if self.precode else injected)
            previous_line = line
            previous_injected = injected
        if self.precode:
            self.carry_line = previous_line
            self.carry_injected = previous_injected
        else:
            self.carry_line = 0
            self.carry_injected = 0
        return levels_word(decoded)

    # Pair tracking
    def open_pair(self, seq, consistent):
        self.pair = Pair(seq=seq, opened_consistent=consistent)
        self.last_open_seq = seq

    def close_pair(self, position, consistent):
        self.pair.complete = self.pair.opened_consistent and consistent
        self.span_boundaries.append((position, self.pair, self.restart_pending))
        self.restart_pending = False
        self.pair = None

    def marker(self, position, seq, enabling, disabling):
        if enabling:
            self.span_boundaries.append((position, None, False))
            self.open_pair(seq, consistent=False)
            self.restart_pending = True
            return
        consistent = (self.pair.symbols == SYMBOLS_PER_PAIR
                      and seq == (self.pair.seq + 1) % SEQ_MODULO)
        if not consistent:
            self.status.add("marker_errors")
        self.close_pair(position, consistent)
        if not disabling:
            self.open_pair(seq, consistent)

    def missing_marker(self, position):
        self.status.add("marker_errors")
        next_seq = (self.pair.seq + 1) % SEQ_MODULO
        self.close_pair(position, consistent=False)
        self.open_pair(next_seq, consistent=False)

    def receive(self, flips, mark, pos, seq, enabling, disabling):
        slot = self.cycle % 2

        # One pair boundary per word, at the marker when there is one
        boundary = None
        if mark and (self.pair is not None or enabling):
            boundary = pos
        elif self.pair is not None and self.pair.symbols > SYMBOLS_PER_PAIR - SYMBOLS_PER_WORD:
            boundary = SYMBOLS_PER_PAIR - self.pair.symbols

        errored = []
        for index in range(SYMBOLS_PER_WORD):
            position = slot * SYMBOLS_PER_WORD + index
            if index == boundary:
                if mark:
                    self.marker(position, seq, enabling, disabling)
                else:
                    self.missing_marker(position)

            if self.pair is None:
                continue
            n = self.pair.symbols
            self.pair.symbols += 1
            value = word_symbol(flips, index)
            if value:
                codeword = n % 2
                self.pair.counts[codeword] += 1
                errored.append((position, self.pair, codeword, n // 2, value))

        # Record limit
        for position, pair, codeword, k, value in errored[RECORDS_PER_CYCLE:]:
            pair.truncated[codeword] = True
            self.status.add("truncated")
        self.span_records.extend(errored[:RECORDS_PER_CYCLE])

        if slot == 1:
            self.end_span()

    def end_span(self):
        closes = [(pair, restart) for position, pair, restart in self.span_boundaries if pair is not None]
        dropped = {id(pair) for pair, restart in closes[:-1]}
        last_boundary = self.span_boundaries[-1][0] if self.span_boundaries else None
        records = []
        for position, pair, codeword, k, value in self.span_records:
            if id(pair) in dropped:
                continue
            after_mark = int(last_boundary is not None and position >= last_boundary)
            records.append(Record(after_mark, codeword, k, value))

        close = None
        if closes:
            pair, restart = closes[-1]
            close = Close(seq=pair.seq,
                          count_a=pair.counts[CODEWORD_A],
                          count_b=pair.counts[CODEWORD_B],
                          truncated_a=pair.truncated[CODEWORD_A],
                          truncated_b=pair.truncated[CODEWORD_B],
                          complete=pair.complete,
                          restart=restart)

        if records or close is not None:
            open_seq = self.pair.seq if self.pair is not None else self.last_open_seq
            self.record_words.append((self.cycle, RecordWord(records, open_seq, close)))
        self.span_records = []
        self.span_boundaries = []

    def step(self, data, mark=False, pos=0, seq=0, cfg_enable=True, cfg_precode=False):
        """Take one encoder word and return its serdes word."""
        enabling = False
        disabling = False
        if mark:
            enabling = cfg_enable and not self.enabled
            disabling = self.enabled and not cfg_enable
            self.enabled = bool(cfg_enable)
            self.precode = bool(cfg_precode)
        if disabling:
            self.expander.stop(self.cycle)
        if enabling:
            self.expander.start(self.cycle, UI_PER_WORD * self.cycle + UI_PER_SYMBOL * pos)

        errors = self.expander.errors(self.cycle) if self.enabled else {}
        serdes = self.transmit(data, errors)
        self.receive(data ^ serdes, mark, pos, seq, enabling, disabling)
        self.head.refill(self.cycle)
        self.cycle += 1
        return serdes

    def closes(self):
        return [word.close for cycle, word in self.record_words if word.close is not None]

    # Register port
    def read_register(self, address):
        if address < HIST_BINS:
            return self.status.histogram[address]
        index = address - HIST_BINS
        if index < len(LaneStatus.NAMES):
            return self.status.counters[LaneStatus.NAMES[index]]
        return 0

    def write_register(self, address):
        """A write clears every counter and returns the addressed value before the clear."""
        value = self.read_register(address)
        self.status.clear()
        return value


# ----------------------------------------------------------------------------
# Codeword accounting, log and audit
# ----------------------------------------------------------------------------

@dataclass
class PairEntry:
    seq: int
    closes: list = field(default_factory=list)
    records: list = field(default_factory=lambda: [[], []])
    truncated: list = field(default_factory=lambda: [False, False])
    slot: int = None
    sampled: int = None


@dataclass
class LogEntry:
    seq: int
    codeword: int
    complete: bool
    truncated: bool
    errored: int
    records: list
    slot: int

    def rows(self):
        """The three 128-bit rows of the entry, records 0 to 5, 6 to 11, 12 to 16 and header."""
        rows = [0, 0, 0]
        for index, (lane, k, value) in enumerate(self.records):
            row, column = divmod(index, LOG_RECORDS_PER_ROW)
            rows[row] |= ((lane << CODEWORD_SHIFT) | (k << SYMBOL_BITS) | value) << (LOG_RECORD_BITS * column)
        header = (self.seq
                  | (self.errored << SEQ_BITS)
                  | (len(self.records) << (SEQ_BITS + 10))
                  | (int(self.truncated) << (SEQ_BITS + 15))
                  | (int(self.complete) << (SEQ_BITS + 16)))
        rows[2] |= header << (LOG_RECORD_BITS * (LOG_RECORDS_PER_CW - 2 * LOG_RECORDS_PER_ROW))
        return rows


class Accounting:
    """Reorder table, retirement, counters, log writer and audit sampling."""

    COUNTER_NAMES = ("codewords", "corrected", "uncorrectable", "corrected_symbols", "unpredicted_pairs")
    FORCE_INTERVAL = 4

    def __init__(self, lane_enable=(1 << LANES) - 1, freeze_on_unc=False,
                 audit_enable=False, audit_interval=1, audit_cycles=0):
        self.lane_enable = lane_enable
        self.requested_lane_enable = lane_enable
        self.freeze_on_unc = freeze_on_unc
        self.audit_enable = audit_enable
        self.audit_interval = audit_interval
        self.audit_cycles = audit_cycles
        self.cycle_count = 0
        self.last_forced = None
        self.oldest = None
        self.table = {}
        self.last_close = [None] * LANES
        self.holding = [None] * LANES
        self.lost_ahead = [[None, None] for _ in range(LANES)]
        self.skew_error = [False] * LANES
        self.next_slot = 0
        self.log_freeze = False
        self.unc_frozen = False
        self.last_seq = 0
        self.clear_counters()
        self.entries = []
        self.audit_counter = 0
        self.audit_request = False
        self.audit_codeword = CODEWORD_A
        self.decoder_busy_until = 0
        self.decoder_copying = False
        self.audit_counts = {"audits": 0, "agreements": 0, "mismatches": 0, "miscorrections": 0}
        self.audit_last = None
        self.audits = []

    def clear_counters(self):
        self.counters = {name: 0 for name in self.COUNTER_NAMES}
        self.bins = [0] * ERROR_BINS
        self.skew_error = [False] * LANES
        self.retired_any = False

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def taking_part(self):
        return [lane for lane in range(LANES) if (self.lane_enable >> lane) & 1]

    def takes_part(self, lane):
        return bool((self.lane_enable >> lane) & 1)

    @property
    def frozen(self):
        return self.log_freeze or self.unc_frozen

    # Software controls
    def set_lane_enable(self, value):
        self.requested_lane_enable = value

    def set_log_freeze(self, value):
        was_frozen = self.frozen
        self.log_freeze = bool(value)
        if was_frozen and not self.frozen:
            self.resume_logging()

    def clear_log(self):
        was_frozen = self.frozen
        self.entries = []
        self.unc_frozen = False
        if was_frozen and not self.frozen:
            self.resume_logging()

    def snapshot(self):
        return dict(self.counters), list(self.bins), self.last_seq

    # Window
    def entry(self, seq):
        if seq not in self.table:
            self.table[seq] = PairEntry(seq)
        return self.table[seq]

    def enter_window(self, seq):
        entry = self.entry(seq)
        entry.slot = self.next_slot
        self.next_slot = (self.next_slot + 1) % LOG_SLOTS
        if self.audit_request and not self.decoder_copying and self.cycle_count >= self.decoder_busy_until:
            entry.sampled = self.audit_codeword
            self.audit_codeword ^= 1
            self.audit_request = False
            self.decoder_copying = True

    def start_table(self, seq):
        # Records of the first pair may have come before its close and are lost.
        # The log's row builders start on both pairs at once and mark both.
        self.oldest = seq
        self.enter_window(seq)
        self.entry(seq).truncated = [True, True]
        self.enter_window((seq + 1) % SEQ_MODULO)
        self.entry((seq + 1) % SEQ_MODULO).truncated = [True, True]

    def empty_table(self):
        # The decoder drops the copy of a sampled pair with the table
        self.oldest = None
        self.table = {}
        self.holding = [None] * LANES
        self.decoder_copying = False

    def resume_logging(self):
        # The row builders start again, so both pairs in the window lose the records they had
        if self.oldest is not None:
            for seq in (self.oldest, (self.oldest + 1) % SEQ_MODULO):
                entry = self.entry(seq)
                entry.records = [[], []]
                entry.truncated = [True, True]

    # Retirement
    def retire(self):
        lanes = self.taking_part()
        if self.oldest is None or not lanes:
            return
        seq = self.oldest
        delivered = all(self.last_close[lane] is not None
                        and seq_distance(self.last_close[lane], seq) < 128
                        for lane in lanes)
        forced = not delivered and any(self.holding[lane] is not None for lane in lanes)
        if not delivered and not forced:
            return

        # One forced pair every four core cycles
        if forced and self.last_forced is not None and self.cycle_count - self.last_forced < self.FORCE_INTERVAL:
            return

        entry = self.table.pop(seq, None) or PairEntry(seq)
        stored = [lane for lane, close in entry.closes]
        complete = [lane for lane, close in entry.closes if close.complete]
        classified = (delivered and len(stored) == len(set(stored))
                      and all(lane in complete for lane in lanes))
        totals = [sum(close.count_a for lane, close in entry.closes),
                  sum(close.count_b for lane, close in entry.closes)]

        uncorrectable = False
        if classified:
            for errored in totals:
                self.count("codewords")
                if errored > RS_T:
                    self.count("uncorrectable")
                    uncorrectable = True
                elif errored > 0:
                    self.count("corrected")
                    self.count("corrected_symbols", errored)
                self.bins[min(errored, ERROR_BINS - 1)] = (self.bins[min(errored, ERROR_BINS - 1)] + 1) & COUNTER_MASK
        else:
            self.count("unpredicted_pairs")

        if not self.frozen:
            for codeword in (CODEWORD_A, CODEWORD_B):
                self.entries.insert(0, LogEntry(seq=seq, codeword=codeword, complete=classified,
                                                truncated=entry.truncated[codeword],
                                                errored=totals[codeword],
                                                records=list(entry.records[codeword]),
                                                slot=entry.slot))
            del self.entries[2 * LOG_PAIRS:]
            if self.freeze_on_unc and uncorrectable:
                self.unc_frozen = True

        if entry.sampled is not None:
            self.decoder_copying = False
            codeword = entry.sampled
            if classified and not entry.truncated[codeword]:
                self.run_audit(seq, codeword, entry.records[codeword])

        self.audit_counter += 1
        if self.audit_counter >= max(self.audit_interval, 1):
            self.audit_counter = 0
            if self.audit_enable:
                self.audit_request = True

        if forced:
            self.last_forced = self.cycle_count
        self.last_seq = seq
        self.retired_any = True
        self.oldest = (seq + 1) % SEQ_MODULO
        self.enter_window((seq + 2) % SEQ_MODULO)

    def run_audit(self, seq, codeword, records):
        copy = {4 * k + lane: value for lane, k, value in records}
        outcome, located = einj_rs.audit_outcome(copy)
        names = {einj_rs.OUTCOME_AGREEMENT: "agreements",
                 einj_rs.OUTCOME_MISMATCH: "mismatches",
                 einj_rs.OUTCOME_MISCORRECTION: "miscorrections"}
        for name in ("audits", names[outcome]):
            self.audit_counts[name] = min(self.audit_counts[name] + 1, STATUS_MAX)
        self.audit_last = (outcome, located, codeword, seq)
        self.audits.append(self.audit_last)
        self.decoder_busy_until = self.cycle_count + self.audit_cycles

    # Arrivals
    def judge_close(self, lane, word):
        """The arriving close, marked truncated where the lane lost records of its pair."""
        close = word.close
        lost = [False, False]
        for codeword in (CODEWORD_A, CODEWORD_B):
            if self.lost_ahead[lane][codeword] == close.seq:
                lost[codeword] = True
                self.lost_ahead[lane][codeword] = None

        # Records of the pair in the close's own word are lost with it
        if self.oldest is not None and PAIR_TABLE_ENTRIES <= seq_distance(close.seq, self.oldest) < 128:
            for seq, record in zip(word.record_pairs(), word.records):
                if seq == close.seq:
                    lost[record.codeword] = True

        return replace(close, truncated_a=close.truncated_a or lost[CODEWORD_A],
                       truncated_b=close.truncated_b or lost[CODEWORD_B])

    def place_close(self, lane, close):
        """Store, hold or drop a close; return False to keep it held."""
        distance = seq_distance(close.seq, self.oldest)
        if distance < PAIR_TABLE_ENTRIES:
            entry = self.entry(close.seq)
            entry.closes.append((lane, close))
            entry.truncated[CODEWORD_A] |= close.truncated_a
            entry.truncated[CODEWORD_B] |= close.truncated_b
            return True
        if not self.takes_part(lane):
            return True
        if distance >= 128:
            self.skew_error[lane] = True
            return True
        return False

    def place_record(self, lane, seq, record, closed=False):
        if self.oldest is None:
            return
        distance = seq_distance(seq, self.oldest)
        if distance >= 128:
            return
        if distance >= PAIR_TABLE_ENTRIES:
            if not closed:
                self.lost_ahead[lane][record.codeword] = seq
            return
        entry = self.entry(seq)
        kept = entry.records[record.codeword]
        if distance < 2 and len(kept) < LOG_RECORDS_PER_CW:
            kept.append((lane, record.k, record.value))
        else:
            entry.truncated[record.codeword] = True

    def arrive(self, lane, word):
        close = None
        if word.close is not None:
            if self.oldest is None and self.takes_part(lane):
                self.start_table(word.close.seq)
            close = self.judge_close(lane, word)
            if not self.takes_part(lane):
                if self.oldest is not None:
                    self.place_close(lane, close)
            elif self.holding[lane] is not None:
                self.skew_error[lane] = True
            elif seq_distance(close.seq, self.oldest) >= 128:
                self.skew_error[lane] = True
            else:
                self.last_close[lane] = close.seq
                if not self.place_close(lane, close):
                    self.holding[lane] = close
        for seq, record in zip(word.record_pairs(), word.records):
            self.place_record(lane, seq, record, closed=close is not None and seq == close.seq)

    def step(self, words=None):
        """One core cycle; words maps lane to the record word read from its FIFO."""
        self.lane_enable = self.requested_lane_enable

        # A lane that joins the set counts only the closes that follow
        for lane in range(LANES):
            if not self.takes_part(lane):
                self.last_close[lane] = None
        if not self.taking_part():
            self.empty_table()

        self.retire()
        for lane in range(LANES):
            held = self.holding[lane]
            if held is not None and self.place_close(lane, held):
                self.holding[lane] = None
        for lane, word in sorted((words or {}).items()):
            self.arrive(lane, word)
        self.cycle_count += 1


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def direct_stream(words, errors, precode):
    """Line and receive recursion over the whole UI stream, UI by UI."""
    levels = []
    for data in words:
        for j in range(UI_PER_WORD):
            pair = ((data >> (2 * j + 1)) & 1, (data >> (2 * j)) & 1)
            levels.append({(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}[pair])
    line = []
    for u, level in enumerate(levels):
        line.append((level - (line[u - 1] if u else 0)) % 4 if precode else level)
    steps = {(0, True): 1, (1, True): 2, (2, True): 3, (3, True): 2,
             (0, False): 1, (1, False): 0, (2, False): 1, (3, False): 2}
    injected = [steps[level, errors[u]] if u in errors else level for u, level in enumerate(line)]
    decoded = [(level + (injected[u - 1] if u else 0)) % 4 if precode else level
               for u, level in enumerate(injected)]
    result = []
    for w in range(len(words)):
        data = 0
        for j in range(UI_PER_WORD):
            bits = {0: (0, 0), 1: (0, 1), 2: (1, 1), 3: (1, 0)}[decoded[UI_PER_WORD * w + j]]
            data |= ((bits[0] << 1) | bits[1]) << (2 * j)
        result.append(data)
    return result


def self_test_transmit(generator):
    # Gray map
    for bits, level in (("00", 0), ("01", 1), ("11", 2), ("10", 3)):
        check(GRAY_TO_LEVEL[int(bits, 2)] == level, f"Gray map of {bits}")
        check(LEVEL_TO_GRAY[level] == int(bits, 2), f"Gray demap of level {level}")

    # Word-by-word path against the stream recursion
    for precode in (False, True):
        for trial in range(40):
            words = [generator.getrandbits(100) for _ in range(6)]
            errors = {}
            for _ in range(generator.randrange(0, 40)):
                errors[generator.randrange(UI_PER_WORD * len(words))] = generator.random() < 0.5
            lane = Lane(0, TimedEvents([]))
            lane.precode = precode
            got = [lane.transmit(data, {u - UI_PER_WORD * w: up for u, up in errors.items()
                                        if UI_PER_WORD * w <= u < UI_PER_WORD * (w + 1)})
                   for w, data in enumerate(words)]
            check(got == direct_stream(words, errors, precode),
                  f"transmit path against the recursion, precode {int(precode)}, trial {trial}")
            if not errors:
                check(got == words, "transparent without errors")


def self_test_engine():
    # Hand-computed first value from seed 1
    check(xorshift64(1) == 0x40822041, "xorshift64 first value from seed 1")
    check(xorshift64(0) == 0, "xorshift64 holds 0")
    table = {1: table_word(5, Event(SIGN_ALT_DOWN, 7, 93)), (5 << ENTRY_BITS): table_word(2, Event(SIGN_UP, 1, 0))}
    engine = ChainEngine(table, seed=1, state=0)
    check(engine.next_event() == Event(SIGN_ALT_DOWN, 7, 93) and engine.state == 5, "engine reads entry {0, 1}")
    engine = ChainEngine(table, seed=0, state=5)
    check(engine.next_event() == Event(SIGN_UP, 1, 0) and engine.state == 2, "seed 0 reads entry 0")


def run_lane(events, marks, words):
    """Lane 0 on zero data, events at the FIFO head from cycle 0, marks {word: (pos, seq, enable)}."""
    lane = Lane(0, TimedEvents([(0, event) for event in events]))
    for w in range(words):
        pos, seq, enable = marks.get(w, (0, 0, True))
        lane.step(0, w in marks, pos, seq, cfg_enable=enable)
    return lane


def self_test_lane():
    # Expander starts and the 100-UI rule
    lane = run_lane([Event(SIGN_UP, 3, 12), Event(SIGN_UP, 5, 0), Event(SIGN_UP, 1, 400)], {2: (4, 7, True)}, 20)
    starts = [100 + 20 + 12, 100 + 20 + 12 + 100, 100 + 20 + 12 + 100 + 5 + 400]
    check([b.start for b in lane.expander.bursts] == starts[1:], "burst starts by the spacing rule")
    check(lane.status.counters["delayed"] == 1 and lane.status.counters["bursts"] == 3, "delayed start and bursts")
    check(lane.status.histogram[2] == 1 and lane.status.histogram[4] == 1 and lane.status.histogram[0] == 1,
          "histogram bins")

    # Event 2 reaches the head in cycle 10, so it is taken in cycle 11 and starts in word 12
    events = TimedEvents([(0, Event(SIGN_DOWN, 4, 0)), (10, Event(SIGN_DOWN, 2, 200))])
    lane = Lane(0, events)
    for w in range(14):
        lane.step(0, mark=(w == 2), pos=0, seq=0)
    check([b.start for b in lane.expander.bursts] == [100, UI_PER_WORD * 12], "starved start")
    check(lane.status.counters["starved"] == 1 and lane.status.counters["delayed"] == 0, "starved count")

    # A delayed burst dropped by a disabling marker is not counted
    lane = run_lane([Event(SIGN_UP, 5, 200), Event(SIGN_UP, 5, 10)], {2: (0, 0, True), 7: (0, 9, False)}, 12)
    check(lane.status.counters["bursts"] == 1 and lane.status.counters["delayed"] == 0, "delayed counted at start")

    # Burst 1 in the marker word and a disable in the next word drop event 2
    lane = run_lane([Event(SIGN_UP, 4, 5), Event(SIGN_UP, 9, 300), Event(SIGN_UP, 3, 7)],
                    {2: (0, 0, True), 3: (5, 1, False), 6: (0, 7, True)}, 12)
    check(lane.expander.bursts[-1] == Burst(307, 3, SIGN_UP), "event 2 dropped after burst 1 in the marker word")
    check(lane.status.histogram[3] == 1 and lane.status.histogram[2] == 1 and lane.status.histogram[8] == 0,
          "bursts around the dropped event")

    # A late marker leaves symbols 272 to 276 in the old pair
    lane = run_lane([Event(SIGN_UP, 25, 1360)], {2: (0, 0, True), 29: (7, 1, True)}, 32)
    word = [word for cycle, word in lane.record_words if word.close is not None][0]
    check(word.close == Close(0, 3, 2, True, True, False, True), "close of a pair with a late marker")
    check([(r.after_mark, r.codeword, r.k) for r in word.records] == [(0, CODEWORD_A, 136), (0, CODEWORD_B, 136)],
          "records beyond symbol 271")
    check(word.open_seq == 1, "pair of the late marker")
    check(lane.status.counters["marker_errors"] == 1 and lane.status.counters["truncated"] == 3,
          "one marker error for a late marker")

    # Registers
    check(lane.read_register(HIST_BINS + 5) == 0 and lane.read_register(HIST_BINS + 2) == 1, "register addresses")
    check(lane.write_register(HIST_BINS + 2) == 1 and lane.read_register(HIST_BINS + 2) == 0, "clear")

    # A missing marker opens the next pair, which is never complete
    lane = run_lane([], {2: (0, 0, True), 56: (4, 2, True), 83: (6, 3, True)}, 90)
    check([(c.seq, c.complete, c.restart) for c in lane.closes()] == [(0, False, True), (1, False, False),
                                                                       (2, True, False)], "missing marker")
    check(lane.status.counters["marker_errors"] == 1, "one marker error for a missing marker")

    # A consistent disabling marker gives a complete close
    lane = run_lane([], {2: (0, 0, True), 29: (2, 1, True), 56: (4, 2, False)}, 60)
    check([(c.seq, c.complete) for c in lane.closes()] == [(0, False), (1, True)], "disabling marker")
    check(lane.record_words[-1][1].open_seq == 1 and lane.status.counters["marker_errors"] == 0,
          "open seq after a disabling marker")

    # Two closes in one span keep the later one, without the restart of the first
    lane = run_lane([], {2: (0, 0, True), 4: (3, 1, True), 5: (1, 2, True)}, 8)
    check([(c.seq, c.restart) for c in lane.closes()] == [(1, False)], "double close")
    check(lane.status.counters["marker_errors"] == 2, "early markers")

    # Record word layout
    check(REC_DATA_BITS == RECORD_BITS * RECORDS_PER_WORD + SEQ_BITS + 1 + SEQ_BITS + 2 * COUNT_BITS + 4,
          "record word width")
    word = RecordWord([Record(1, 1, 135, 0x3FF)], 0x5A, Close(0x59, 15, 16, True, False, True, True))
    check(RecordWord.unpack(word.pack()) == word, "record word round trip")
    check(word.pack() >> (REC_DATA_BITS - 1) == 1, "restart is the top bit")


def self_test_rs(generator):
    check((einj_rs.RS_N, einj_rs.RS_SYNDROMES, einj_rs.RS_T) == (PKG["RS_N"], PKG["RS_SYNDROMES"], RS_T),
          "code sizes of the package")
    field_values = {einj_rs.FIELD.alpha(power) for power in range(einj_rs.GaloisField.ORDER)}
    check(len(field_values) == einj_rs.GaloisField.ORDER, "x^10 + x^3 + 1 is primitive")
    check(einj_rs.FIELD.alpha(10) == 0b1001, "alpha^10 = alpha^3 + 1")

    # Systematic codeword of g(x) = (x - alpha^0) ... (x - alpha^29) has zero syndromes
    generator_polynomial = [1]
    for j in range(einj_rs.RS_SYNDROMES):
        root = einj_rs.FIELD.alpha(j)
        shifted = [0] + generator_polynomial
        for i, c in enumerate(generator_polynomial):
            shifted[i] ^= einj_rs.FIELD.multiply(root, c)
        generator_polynomial = shifted
    message = [generator.randrange(1 << SYMBOL_BITS) for _ in range(PKG["RS_K"])]
    remainder = [0] * einj_rs.RS_SYNDROMES + message
    for degree in range(len(remainder) - 1, einj_rs.RS_SYNDROMES - 1, -1):
        factor = remainder[degree]
        if factor:
            for i, c in enumerate(generator_polynomial):
                remainder[degree - einj_rs.RS_SYNDROMES + i] ^= einj_rs.FIELD.multiply(factor, c)
    codeword = {einj_rs.RS_N - 1 - degree: value for degree, value in enumerate(message, einj_rs.RS_SYNDROMES)}
    codeword.update({einj_rs.RS_N - 1 - degree: remainder[degree] for degree in range(einj_rs.RS_SYNDROMES)})
    check(not any(einj_rs.syndromes(codeword)), "encoded codeword has zero syndromes")

    for errored in range(RS_T + 1):
        for trial in range(6):
            positions = generator.sample(range(einj_rs.RS_N), errored)
            copy = {p: generator.randrange(1, 1 << SYMBOL_BITS) for p in positions}
            success, located = einj_rs.decode(copy)
            check(success and located == copy, f"decoder with {errored} errors, trial {trial}")
            check(einj_rs.audit_outcome(copy) == (einj_rs.OUTCOME_AGREEMENT, errored), "agreement")

    for trial in range(5):
        positions = generator.sample(range(einj_rs.RS_N), generator.randrange(RS_T + 1, 31))
        copy = {p: generator.randrange(1, 1 << SYMBOL_BITS) for p in positions}
        check(einj_rs.audit_outcome(copy)[0] != einj_rs.OUTCOME_MISMATCH, "never a mismatch beyond 15")

    positions = generator.sample(range(einj_rs.RS_N), 31)
    codeword = einj_rs.weight31_codeword(positions)
    check(all(codeword.values()) and not any(einj_rs.syndromes(codeword)), "weight-31 codeword")
    copy = {p: codeword[p] for p in positions[:16]}
    rest = {p: codeword[p] for p in positions[16:]}
    success, located = einj_rs.decode(copy)
    check(success and located == rest, "16 errors decode to the other 15 symbols")
    check(einj_rs.audit_outcome(copy) == (einj_rs.OUTCOME_MISCORRECTION, 15), "miscorrection outcome")
    check(einj_rs.audit_outcome(rest) == (einj_rs.OUTCOME_AGREEMENT, 15), "15 of the codeword agree")


def self_test_accounting():
    # Four lanes close pair 10 with 3 + 4 + 4 + 4 errored symbols of A
    accounting = Accounting()
    for lane in range(LANES):
        accounting.step({lane: RecordWord([], 10, Close(9, 0, 0, False, False, True, False))})
    for lane in range(LANES):
        close = Close(10, 3 if lane == 0 else 4, 0, False, False, True, False)
        record = Record(0, CODEWORD_A, 5, 0x155)
        accounting.step({lane: RecordWord([record], 11, close)})
    for _ in range(3):
        accounting.step()
    check(accounting.counters["codewords"] == 4 and accounting.counters["corrected"] == 1, "classified pairs")
    check(accounting.counters["corrected_symbols"] == 15 and accounting.bins[15] == 1 and accounting.bins[0] == 3,
          "bins")
    entry = accounting.entries[1]
    check(entry.seq == 10 and entry.codeword == CODEWORD_A and len(entry.records) == 4 and entry.errored == 15,
          "log entry of codeword A")
    # Pair 10 entered the window as the table started, so its entry is truncated
    check((entry.rows()[2] >> 100) & 0x1FFFFFF == (1 << 24) | (1 << 23) | (4 << 18) | (15 << 8) | 10, "log header")

    # Window of the oldest open pair and the next
    check(accounting.oldest == 11, "oldest open pair")
    accounting.step({0: RecordWord([Record(0, CODEWORD_A, 1, 1)], 12, None),
                     1: RecordWord([Record(0, CODEWORD_A, 2, 2)], 13, None)})
    check(accounting.table[12].records[CODEWORD_A] == [(0, 1, 1)] and not accounting.table[12].truncated[0],
          "record of the next pair kept")
    check(not accounting.table[13].records[CODEWORD_A] and accounting.table[13].truncated[0],
          "record beyond the window lost")


def closing(seq, count_a=0, complete=True, records=()):
    """A record word that closes pair seq, with count_a errored symbols of A."""
    return RecordWord(list(records), (seq + 1) % SEQ_MODULO, Close(seq, count_a, 0, False, False, complete, False))


def run_steps(accounting, arrivals, idle=2):
    for words in arrivals:
        accounting.step(words)
    for _ in range(idle):
        accounting.step()


def self_test_ordering():
    # Two closes of one lane
    accounting = Accounting()
    run_steps(accounting, [{lane: closing(0)} for lane in range(LANES)])
    run_steps(accounting, [{0: closing(1, 2)}, {0: closing(1, 3)}] + [{lane: closing(1)} for lane in range(1, LANES)])
    check(accounting.oldest == 2 and accounting.counters["unpredicted_pairs"] == 1, "two closes of one lane")
    check(accounting.entries[1].seq == 1 and accounting.entries[1].errored == 5 and not accounting.entries[1].complete,
          "header of a pair with two closes")

    # Closes and records of a lane outside the set
    accounting = Accounting(lane_enable=0b0111)
    run_steps(accounting, [{3: closing(0)}])
    check(accounting.oldest is None, "close outside the set before the table starts")
    run_steps(accounting, [{lane: closing(0)} for lane in range(3)])
    record = Record(0, CODEWORD_A, 7, 0x2A)
    run_steps(accounting, [{3: closing(1, 4, complete=False, records=[record])}, {3: closing(40)}, {3: closing(0)}]
              + [{lane: closing(1)} for lane in range(3)])
    check(accounting.counters["corrected"] == 1 and accounting.counters["corrected_symbols"] == 4,
          "counts of a lane outside the set")
    check(accounting.entries[1].seq == 1 and accounting.entries[1].records == [(3, 7, 0x2A)],
          "records of a lane outside the set")
    check(not any(accounting.skew_error) and accounting.holding[3] is None, "closes outside the table dropped")

    # Lane leaving and joining the set
    accounting = Accounting()
    run_steps(accounting, [{lane: closing(0)} for lane in range(LANES)])
    run_steps(accounting, [{3: closing(1)}, {3: closing(12)}], idle=0)
    accounting.set_lane_enable(0b0111)
    run_steps(accounting, [{lane: closing(1)} for lane in range(3)])
    check(accounting.oldest == 2 and accounting.holding[3] is None and not any(accounting.skew_error),
          "held close of a leaving lane dropped")
    accounting.set_lane_enable(0b1111)
    run_steps(accounting, [{lane: closing(2)} for lane in range(3)])
    check(accounting.oldest == 2, "joining lane waited for")
    run_steps(accounting, [{3: closing(2)}])
    check(accounting.oldest == 3, "joining lane delivered")

    # Empty lane set
    accounting.set_lane_enable(0)
    run_steps(accounting, [{0: closing(3)}])
    check(accounting.oldest is None and not accounting.table, "empty set empties the table")
    accounting.set_lane_enable(0b0001)
    run_steps(accounting, [{0: closing(7)}], idle=0)
    check(accounting.oldest == 7 and accounting.table[7].truncated == [True, True], "table starts again")

    # Record lost 9 pairs ahead
    accounting = Accounting()
    run_steps(accounting, [{lane: closing(0)} for lane in range(LANES)])
    run_steps(accounting, [{0: RecordWord([Record(1, CODEWORD_A, 3, 1)], 10, None)}])
    run_steps(accounting, [{lane: closing(seq)} for seq in (1, 2) for lane in range(LANES)])
    check(not accounting.table[3].truncated[CODEWORD_A], "close before the lost pair unmarked")
    run_steps(accounting, [{0: closing(10)}], idle=0)
    check(accounting.table[10].truncated[CODEWORD_A] and accounting.lost_ahead[0] == [None, None],
          "close of the lost pair marked")

    # Forced retirement rate
    retired = []
    run_steps(accounting, [{1: closing(15, records=[Record(0, CODEWORD_B, 4, 9)])}], idle=0)
    while accounting.holding[1] is not None:
        before = accounting.oldest
        accounting.step()
        if accounting.oldest != before:
            retired.append(accounting.cycle_count)
    check(len(retired) == 4 and all(b - a == Accounting.FORCE_INTERVAL for a, b in zip(retired, retired[1:])),
          "forced retirement rate")
    check(accounting.table[15].truncated == [False, True] and accounting.lost_ahead[1] == [None, None],
          "records lost with their close")

    # Freeze on uncorrectable and log clear
    accounting = Accounting(freeze_on_unc=True)
    run_steps(accounting, [{lane: closing(0)} for lane in range(LANES)])
    run_steps(accounting, [{lane: closing(1, 4)} for lane in range(LANES)])
    run_steps(accounting, [{lane: closing(2)} for lane in range(LANES)])
    run_steps(accounting, [{0: RecordWord([Record(1, CODEWORD_A, 9, 5)], 3, None)}])
    check(accounting.frozen and [entry.seq for entry in accounting.entries] == [1, 1, 0, 0], "freeze on uncorrectable")
    accounting.clear_log()
    run_steps(accounting, [{lane: closing(3)} for lane in range(LANES)])
    check(not accounting.frozen and [(entry.seq, entry.truncated, entry.records) for entry in accounting.entries]
          == [(3, True, [])] * 2, "log clear ends the freeze")

    # Software freeze
    accounting.set_log_freeze(1)
    run_steps(accounting, [{lane: closing(4)} for lane in range(LANES)])
    accounting.set_log_freeze(0)
    run_steps(accounting, [{lane: closing(seq)} for seq in (5, 6, 7) for lane in range(LANES)])
    check([(entry.seq, entry.truncated) for entry in accounting.entries[::2]] == [(7, False), (6, True), (5, True),
                                                                                 (3, True)], "software freeze")


def self_test_block(generator):
    # Four lanes into the accounting, checked against the flips of every word
    markers = {4 + 27 * i + (i * 2 + 2) // 10: (i * 2 + 2) % 10 for i in range(8)}
    # Lane 0 reaches the record limit, the others leave codewords untruncated
    longest = 33 if RECORDS_PER_CYCLE > 2 else 12
    lanes = []
    for index in range(LANES):
        table = {address: table_word(generator.randrange(8),
                                     Event(generator.randrange(4), generator.randrange(1, longest if index == 0 else 5),
                                           generator.randrange(300, 900)))
                 for address in range(1 << (STATE_BITS + ENTRY_BITS))}
        lanes.append(Lane(index, EngineFeed(ChainEngine(table, generator.getrandbits(64), index))))
    expected = {}
    beyond_limit = [0] * LANES
    first_symbol = SYMBOLS_PER_WORD * 4 + 2
    for w in range(max(markers) + 12):
        mark = w in markers
        seq = sorted(markers).index(w) if mark else 0
        for lane in lanes:
            data = generator.getrandbits(100)
            flips = data ^ lane.step(data, mark, markers.get(w, 0), seq, cfg_enable=True, cfg_precode=lane.index % 2)
            errored = sum(1 for index in range(SYMBOLS_PER_WORD)
                          if word_symbol(flips, index) and SYMBOLS_PER_WORD * w + index >= first_symbol)
            beyond_limit[lane.index] += max(0, errored - RECORDS_PER_CYCLE)
            for index in range(SYMBOLS_PER_WORD):
                n = SYMBOLS_PER_WORD * w + index - first_symbol
                if n >= 0 and word_symbol(flips, index):
                    pair, symbol = divmod(n, SYMBOLS_PER_PAIR)
                    codeword = expected.setdefault(pair, ({}, {}))[symbol % 2]
                    codeword[4 * (symbol // 2) + lane.index] = word_symbol(flips, index)

    check([lane.status.counters["truncated"] for lane in lanes] == beyond_limit, "symbols beyond the record limit")
    check(any(beyond_limit), "record limit reached")

    accounting = Accounting(audit_enable=True, audit_interval=1)
    queues = [[word for cycle, word in lane.record_words] for lane in lanes]
    for cycle in range(2000):
        arrivals = {}
        for index, queue in enumerate(queues):
            if queue and cycle >= 3 * index + 4 * len(lanes[index].record_words) - 4 * len(queue):
                arrivals[index] = queue.pop(0)
        accounting.step(arrivals)

    classified = [seq for seq in range(1, 7)]
    totals = [len(expected[seq][codeword]) for seq in classified for codeword in (0, 1)]
    check(accounting.counters["codewords"] == len(totals), "codewords of the complete pairs")
    check(accounting.counters["uncorrectable"] == sum(t > RS_T for t in totals), "uncorrectable codewords")
    check(accounting.counters["corrected_symbols"] == sum(t for t in totals if 0 < t <= RS_T), "corrected symbols")
    check(sum(accounting.bins) == len(totals), "bins sum to codewords")
    check(accounting.counters["unpredicted_pairs"] == 1, "first pair unpredicted")
    for entry in accounting.entries:
        copy = {4 * k + lane: value for lane, k, value in entry.records}
        if entry.seq in expected and not entry.truncated:
            check(copy == expected[entry.seq][entry.codeword], f"log entry of pair {entry.seq}")
        check(entry.errored == len(expected.get(entry.seq, ({}, {}))[entry.codeword]), "errored symbols in the log")
    check(any(audit[1] for audit in accounting.audits), "an audit located errors")
    check(all(audit[0] == einj_rs.OUTCOME_AGREEMENT for audit in accounting.audits), "audits agree")


def self_test(seed=1):
    generator = random.Random(seed)
    self_test_transmit(generator)
    self_test_engine()
    self_test_lane()
    self_test_rs(generator)
    self_test_accounting()
    self_test_ordering()
    self_test_block(generator)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        try:
            self_test()
        except AssertionError as error:
            print(f"FAIL {error}")
            return 1
        print("PASS model self-test")
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
