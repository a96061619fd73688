"""Bit-exact cycle model of the Cowrie-ACS core domain."""

from collections import deque
from dataclasses import dataclass, field

import numpy as np

from .acs_coeff import COEFF_I, COEFF_Q

BANDS = 4
WORD_SAMPLES = 8
TAPS = 24
FILTER_WORDS = TAPS // WORD_SAMPLES
FRAME_WORDS = 128
MIN_INTEGRATION_WORDS = 8
CONFIG_DELAY_WORDS = 128
COUNT_LATENCY = 7
QUEUE_DEPTH = 16
PAIRS = 2
VERSION = 2
COUNTER_MAX = 0xFFFF

# Register addresses
THRESH_BASE = 0x0
INT_LENGTH = 0x8
BAND_ENABLE = 0x9
DROPPED = 0xA
LINK_DROPS = 0xB
RB_REJECTED = 0xC
DISCARDED = 0xD
ID = 0xE

STATUS_NAMES = {DROPPED: "DROPPED", LINK_DROPS: "LINK_DROPS", RB_REJECTED: "RB_REJECTED", DISCARDED: "DISCARDED"}

THRESHOLD_RESET = 0x040
INT_LENGTH_RESET = 8
BAND_ENABLE_RESET = 0xF


# Word builders

def sample_word(codes):
    """Pack eight 3-bit codes, oldest first, into a west_sample value."""
    value = 0
    for k, code in enumerate(codes):
        value |= (code & 7) << (3 * k)
    return value


def packet_word(read, address, data=0):
    return (int(read) << 23) | ((address & 0xF) << 19) | (data & 0x7FFFF)


def levels(sample):
    return [2 * ((sample >> (3 * k)) & 7) - 7 for k in range(WORD_SAMPLES)]


# Records

@dataclass
class Count:
    edge: int
    counts: list
    phase: int
    samples: int


@dataclass
class Spectra:
    seq: int
    band: int
    discarded: bool
    words: list
    full_edge: int = 0
    pair: int = 0
    link_dropped: bool = False

    def header(self):
        return (
            (0b01 << 30)
            | (self.band << 28)
            | (int(self.discarded) << 27)
            | ((self.seq & 0xFFFF) << 8)
            | (len(self.words) & 0xFF)
        )

    def link_words(self):
        return [self.header()] + list(self.words)


@dataclass
class Setting:
    thresholds_i: list
    thresholds_q: list
    length: int
    enables: int

    def enabled(self, band):
        return (self.enables >> band) & 1 == 1


@dataclass
class Integration:
    seq: int
    start_edge: int
    setting: Setting
    pair: int = None
    end_edge: int = None
    dropped: bool = False
    reason: str = None
    frames: int = 0
    frames_drained: int = 0
    discarded_last: bool = False
    last_drained_end: int = None
    full_edge: int = None

    def as_dict(self):
        return {
            "seq": self.seq,
            "start_edge": self.start_edge,
            "end_edge": self.end_edge,
            "pair": self.pair,
            "dropped": self.dropped,
            "reason": self.reason,
            "frames_drained": self.frames_drained,
            "discarded_last": self.discarded_last,
            "full_edge": self.full_edge,
            "length": self.setting.length,
            "enables": self.setting.enables,
        }


# Configuration

class Configuration:
    def __init__(self, lags):
        self.lags = lags
        self.staged = {address: THRESHOLD_RESET for address in range(8)}
        self.staged[INT_LENGTH] = INT_LENGTH_RESET
        self.staged[BAND_ENABLE] = BAND_ENABLE_RESET
        self.waiting = dict(self.staged)
        self.pending = deque()
        self.status = {address: 0 for address in STATUS_NAMES}

    def write(self, word, address, data):
        if address in self.status:
            # Release 1.2: a write to a counter clears it in the packet's word, whatever its DATA.
            # It is no staged register, so it leaves the 128-word rule alone. The events of the
            # same word are counted after it (Core.step takes the packet first).
            self.status[address] = 0
            return
        if address < 8:
            value = data & 0x7FF
        elif address == INT_LENGTH:
            value = max(data & 0x7FFFF, MIN_INTEGRATION_WORDS)
        elif address == BAND_ENABLE:
            value = data & 0xF
        else:
            return
        self.staged[address] = value
        self.pending.append((word, address, value))

    def read(self, address):
        if address in self.staged:
            return self.staged[address]
        if address in self.status:
            return self.status[address]
        if address == ID:
            return (VERSION << 8) | (self.lags & 0xFF)
        return 0

    def count(self, address, amount=1):
        self.status[address] = min(self.status[address] + amount, COUNTER_MAX)

    @staticmethod
    def setting_from(registers):
        return Setting(
            thresholds_i=[registers[2 * band] for band in range(BANDS)],
            thresholds_q=[registers[2 * band + 1] for band in range(BANDS)],
            length=registers[INT_LENGTH],
            enables=registers[BAND_ENABLE],
        )

    def reset_setting(self):
        registers = {address: THRESHOLD_RESET for address in range(8)}
        registers[INT_LENGTH] = INT_LENGTH_RESET
        registers[BAND_ENABLE] = BAND_ENABLE_RESET
        return self.setting_from(registers)

    def setting_for_start(self, start):
        # The whole staged setting comes into force at a start only when the latest write was
        # at least 128 words before it; otherwise the setting in force is kept.
        if not self.pending or start - self.pending[-1][0] >= CONFIG_DELAY_WORDS:
            self.pending.clear()
            self.waiting = dict(self.staged)
        return self.setting_from(self.waiting)


# Datapath

class BandFilter:
    def __init__(self):
        self.matrix = np.array(COEFF_I + COEFF_Q, dtype=np.int64)
        self.history = np.zeros(TAPS, dtype=np.int64)
        self.run = 0

    def push(self, is_sample, sample):
        # history[n] is x[8m + 7 - n]
        self.history[WORD_SAMPLES:] = self.history[:-WORD_SAMPLES].copy()
        self.history[:WORD_SAMPLES] = levels(sample)[::-1]
        self.run = self.run + 1 if is_sample else 0
        y = (self.matrix @ self.history) >> 2
        return y[:BANDS], y[BANDS:], self.run >= FILTER_WORDS


class Requantizer:
    @staticmethod
    def codes(y, thresholds):
        limit = np.array(thresholds, dtype=np.int64)
        return np.where(y > limit, 1, np.where(y < -limit, -1, 0))


class Correlator:
    STATES = 5

    def __init__(self, lags):
        self.lags = lags
        self.lag_i = np.zeros((BANDS, lags), dtype=np.int64)
        self.lag_q = np.zeros((BANDS, lags), dtype=np.int64)
        self.run = 0
        self.clear()

    def clear(self):
        self.real = np.zeros((BANDS, self.lags), dtype=np.int64)
        self.imag = np.zeros((BANDS, self.lags), dtype=np.int64)
        self.states = np.zeros((BANDS, self.STATES), dtype=np.int64)

    def push(self, code_i, code_q, valid, accumulate):
        self.lag_i[:, 1:] = self.lag_i[:, :-1]
        self.lag_q[:, 1:] = self.lag_q[:, :-1]
        self.lag_i[:, 0] = code_i
        self.lag_q[:, 0] = code_q
        self.run = self.run + 1 if valid else 0
        product_valid = self.run >= self.lags
        if product_valid and accumulate:
            current_i = code_i[:, None]
            current_q = code_q[:, None]
            self.real += current_i * self.lag_i + current_q * self.lag_q
            self.imag += current_q * self.lag_i - current_i * self.lag_q
            self.states[:, 0] += code_i == 1
            self.states[:, 1] += code_i == -1
            self.states[:, 2] += code_q == 1
            self.states[:, 3] += code_q == -1
            self.states[:, 4] += 1
        return product_valid

    def take_frame(self):
        shadow = (self.real, self.imag, self.states)
        self.clear()
        return shadow


class CountWindow:
    def __init__(self, start, phase, setting):
        self.start = start
        self.phase = phase
        self.setting = setting
        self.counts = [0] * BANDS
        self.samples = 0

    def add(self, code_i, code_q):
        self.samples += 1
        for band in range(BANDS):
            if self.setting.enabled(band):
                self.counts[band] += int(code_i[band] != 0) + int(code_q[band] != 0)

    def close(self, last_word):
        return Count(last_word + COUNT_LATENCY, list(self.counts), self.phase, self.samples)


# Banks and read-out

class Bank:
    def __init__(self, lags):
        self.real = np.zeros((BANDS, lags), dtype=np.int64)
        self.imag = np.zeros((BANDS, lags), dtype=np.int64)
        self.states = np.zeros((BANDS, Correlator.STATES + 1), dtype=np.int64)

    def drain(self, shadow, first):
        real, imag, states = shadow
        frame_states = np.concatenate([states, np.ones((BANDS, 1), dtype=np.int64)], axis=1)
        if first:
            self.real = real.copy()
            self.imag = imag.copy()
            self.states = frame_states
        else:
            self.real += real
            self.imag += imag
            self.states += frame_states

    def words(self, band):
        low = list(self.real[band]) + [self.states[band, 0], self.states[band, 2], self.states[band, 4]]
        high = list(self.imag[band]) + [self.states[band, 1], self.states[band, 3], self.states[band, 5]]
        result = []
        for word_low, word_high in zip(low, high):
            result.append(int(word_low) & 0xFFFFFFFF)
            result.append(int(word_high) & 0xFFFFFFFF)
        return result


def link_readout(start_edge, words):
    return start_edge + 2 * words + 16


def link_accepted(start_edge, records, record_words):
    # edge by which each record of a read-out has been taken on the east port
    return [start_edge + 2 * (index + 1) * record_words + 16 for index in range(records)]


class Readout:
    def __init__(self, lags, readout, accepted):
        self.lags = lags
        self.readout = readout
        self.accepted = accepted
        self.state = ["free"] * PAIRS
        self.banks = [Bank(lags) for _ in range(PAIRS)]
        self.full = deque()
        self.reading = None
        self.reading_edge = 0
        self.boundaries = set()
        self.free_edge = 0
        self.resume_edge = 0
        self.link_down = False
        self.queue = deque()
        # records read out, with the edge of their pair's read-out and the edge by which they are accepted
        self.sent = []

    @property
    def record_link_words(self):
        return 2 * (self.lags + 3) + 1

    def record_words(self, records):
        return len(records) * self.record_link_words

    def update(self, edge):
        if self.reading is not None and edge >= self.free_edge:
            self.state[self.reading[0]] = "free"
            self.reading = None
        if self.reading is None and self.full and edge >= self.full[0][1] and edge >= self.resume_edge and not self.link_down:
            pair, _, records = self.full.popleft()
            self.state[pair] = "reading"
            self.free_edge = self.readout(edge, self.record_words(records))
            self.reading = (pair, records)
            self.reading_edge = edge
            span = self.free_edge - edge
            self.boundaries = {edge + (j * span) // len(records) for j in range(len(records))}
            accepted = self.accepted(edge, len(records), self.record_link_words)
            self.sent = [entry for entry in self.sent if entry[2] > edge - 1000]
            self.sent.extend((record, edge, done) for record, done in zip(records, accepted))

        # Replies leave while the read-out is idle or between records
        if self.reading is None or edge in self.boundaries:
            self.queue.clear()

    def take_free_pair(self):
        for pair in range(PAIRS):
            if self.state[pair] == "free":
                self.state[pair] = "integrating"
                return pair
        return None

    def pair_full(self, pair, full_edge, records):
        self.state[pair] = "full"
        self.full.append((pair, full_edge, records))

    def link_fall(self, down_edge):
        # The pair in read-out when link_rst_n fell is freed. A pair that the model took after that
        # edge would only be taken once the link is up, so it reads on.
        if self.reading is not None and self.reading_edge <= down_edge:
            self.state[self.reading[0]] = "free"
            self.reading = None

    def link_reset(self, edge, resume_edge, down_edge):
        self.link_fall(down_edge)
        self.link_down = False
        dropped = [record for record, taken, done in self.sent if taken <= down_edge < done]
        self.sent = [entry for entry in self.sent if entry[1] > down_edge]
        for record in dropped:
            record.link_dropped = True
        self.resume_edge = max(edge, resume_edge)
        return dropped


# Core

class Core:
    def __init__(self, lags=32, readout=link_readout, accepted=link_accepted):
        self.lags = lags
        self.readout_function = readout
        self.accepted_function = accepted
        self.core_reset()

    @property
    def words_per_bank(self):
        return self.lags + 3

    @property
    def drain_cycles(self):
        return 2 * self.words_per_bank + 3

    def core_reset(self):
        self.cycle = 0
        self.config = Configuration(self.lags)
        self.filter = BandFilter()
        self.correlator = Correlator(self.lags)
        self.readout = Readout(self.lags, self.readout_function, self.accepted_function)
        self.phase = 0
        self.window = None
        self.current = None
        self.started = False
        self.auto_start = False
        self.passed_pair = None
        self.frame_words = 0
        self.last_drain_end = None
        self.next_seq = 0
        self.reset_setting = self.config.reset_setting()
        self.counts = []
        self.records = []
        self.replies = []
        self.rejected = []
        self.integration_log = []

    # Outputs

    @property
    def status(self):
        return {name: self.config.status[address] for address, name in STATUS_NAMES.items()}

    @property
    def integrations(self):
        return [integration.as_dict() for integration in self.integration_log]

    @staticmethod
    def header(record):
        return record.header()

    # Cycle

    def step(self, valid, packet, tag, sample):
        edge = self.cycle
        is_sample = bool(valid) and not packet
        is_packet = bool(valid) and bool(packet)
        self.readout.update(edge)

        if is_packet:
            self.take_packet(edge, sample)

        start = self.auto_start
        if not start and is_sample and tag & 1:
            start = self.current is None or edge - self.current.start_edge >= MIN_INTEGRATION_WORDS
        if start:
            self.start_integration(edge)

        if is_sample and (tag >> 1) & 1 != self.phase:
            self.close_window(edge - 1)
            self.phase = (tag >> 1) & 1

        setting = self.current.setting if self.current is not None else self.reset_setting
        y_i, y_q, band_valid = self.filter.push(is_sample, sample)
        code_i = Requantizer.codes(y_i, setting.thresholds_i)
        code_q = Requantizer.codes(y_q, setting.thresholds_q)
        self.correlator.push(code_i, code_q, band_valid, self.started)

        if self.started:
            if self.window is None:
                self.window = CountWindow(edge, self.phase, setting)
            if band_valid:
                self.window.add(code_i, code_q)
            self.frame_words += 1
            if self.frame_words == FRAME_WORDS:
                self.close_frame(edge)
                if self.current.frames == self.current.setting.length:
                    self.end_integration(edge)
                    self.auto_start = True

        self.cycle += 1

    def run(self, words):
        for word in words:
            self.step(*word)

    # Configuration packets

    def take_packet(self, edge, data):
        read = (data >> 23) & 1
        address = (data >> 19) & 0xF
        if not read:
            self.config.write(edge, address, data)
            return
        if len(self.readout.queue) >= QUEUE_DEPTH:
            self.config.count(RB_REJECTED)
            self.rejected.append((address, edge))
            return
        reply = (address, self.config.read(address), edge)
        self.readout.queue.append(reply)
        self.replies.append(reply)

    # Frames and integrations

    def start_integration(self, edge):
        if self.current is not None and self.current.end_edge is None:
            if self.frame_words > 0:
                self.close_frame(edge - 1)
            self.end_integration(edge - 1)
        self.close_window(edge - 1)

        integration = Integration(self.next_seq, edge, self.config.setting_for_start(edge))
        self.next_seq = (self.next_seq + 1) & 0xFFFF
        if self.passed_pair is not None:
            integration.pair = self.passed_pair
            self.passed_pair = None
        else:
            integration.pair = self.readout.take_free_pair()
        if integration.pair is None:
            integration.dropped = True
            integration.reason = "no free pair"
            self.config.count(DROPPED)

        self.integration_log.append(integration)
        self.current = integration
        self.started = True
        self.auto_start = False
        self.frame_words = 0

    def close_frame(self, last_word):
        self.close_window(last_word)
        shadow = self.correlator.take_frame()
        integration = self.current
        integration.frames += 1
        self.frame_words = 0
        if integration.pair is None:
            return

        # The drain is busy for 2W + 3 words after the last word of a drained frame
        if self.last_drain_end is not None and last_word - self.last_drain_end < self.drain_cycles:
            integration.discarded_last = True
            self.config.count(DISCARDED)
            return
        self.readout.banks[integration.pair].drain(shadow, integration.frames_drained == 0)
        integration.frames_drained += 1
        integration.last_drained_end = last_word
        self.last_drain_end = last_word

    def end_integration(self, last_word):
        integration = self.current
        integration.end_edge = last_word
        if integration.pair is None:
            return
        if integration.frames_drained == 0:
            integration.dropped = True
            integration.reason = "no drained frame"
            self.config.count(DROPPED)
            self.passed_pair = integration.pair
            return

        integration.full_edge = integration.last_drained_end + self.drain_cycles
        bank = self.readout.banks[integration.pair]
        records = []
        for band in range(BANDS):
            if integration.setting.enabled(band):
                records.append(
                    Spectra(
                        integration.seq,
                        band,
                        integration.discarded_last,
                        bank.words(band),
                        full_edge=integration.full_edge,
                        pair=integration.pair,
                    )
                )
        self.records.extend(records)
        self.readout.pair_full(integration.pair, integration.full_edge, records)

    def close_window(self, last_word):
        if self.window is not None:
            self.counts.append(self.window.close(last_word))
            self.window = None

    # Link reset seen in the core domain

    def link_down(self, down_edge):
        """The core side sees the link reset that began in the word 'down_edge'. It frees the pair in
        read-out at once, so a start during a long link reset can take it, and takes no full pair
        until link_reset() ends the reset."""
        self.readout.link_fall(down_edge)
        self.readout.link_down = True

    def link_reset(self, down_edge=None, replies=0, resume_edge=None):
        """A link reset whose end the core side takes in this word, after link_rst_n fell in the word
        'down_edge' (by default this one). LINK_DROPS grows by the records of the pair in read-out
        not yet begun and by every record begun and not fully accepted by then, together with
        'replies', the replies then in the FIFO or its write register, which the model does not follow."""
        edge = self.cycle
        down = edge if down_edge is None else down_edge
        records = self.readout.link_reset(edge, edge if resume_edge is None else resume_edge, down)
        self.config.count(LINK_DROPS, len(records) + replies)
        return records
