#!/usr/bin/env python3
import argparse
import heapq
import math
import sys

import numpy as np

GOLAY_DELAYS = (1, 8, 2, 4, 16, 32, 64)
GOLAY_WEIGHTS = (-1, -1, -1, -1, 1, -1, -1)
GOLAY_LENGTH = 128

CHAINS = 4
SLOTS = 16
BEAMS = 4
TAPS = 64
GROUP_TAPS = 4
PAIRS = TAPS // 2
FRAME_BEAMS = CHAINS * BEAMS
COLUMNS = FRAME_BEAMS * TAPS
BINS = 16
DATA_BEATS = COLUMNS * BINS // 4
REPORT_TAG = 0xD5

CHIPS_PER_WORD = 4
BEAM_CHIPS = 256
WINDOW_START = 255
BURST_SPACING = 256
BURST_WORDS = 320
BURST_CHIPS = BURST_WORDS * CHIPS_PER_WORD

TWIDDLE_BITS = 14
TWIDDLES = {
    0: (16384, 0),
    1: (15137, 6270),
    2: (11585, 11585),
    3: (6270, 15137),
    4: (0, 16384),
    6: (-11585, 11585),
    9: (-15137, -6270),
}

SYNC = 0xA7
WRITE = 0x1
START = 0x2
STOP = 0x3
CLEAR = 0x4
MAX_COUNT = 16

MODE = 0
CHAIN_ENABLE = 1
RANGE_OFFSET = 2
CLUTTER_SHIFT = 3
MAGNITUDE_SHIFT = 4
REGISTER_NAMES = ("MODE", "CHAIN_ENABLE", "RANGE_OFFSET", "CLUTTER_SHIFT", "MAGNITUDE_SHIFT")
REGISTER_MASKS = (0x1, 0xF, 0xFF, 0x7, 0x1F)
REGISTER_RESETS = (0, 0xF, 0, 3, 5)
MAX_RANGE_OFFSET = 192

IDLE = "IDLE"
ACQUIRE = "ACQUIRE"
READOUT = "READOUT"

# timing margins of a case, in sample words
EVENT_GUARD = 64
PIPELINE_WORDS = 32
RESET_UNKNOWN_WORDS = 8
TRIGGER_GUARD = 5
READOUT_SURE_WORDS = 3000
STATE_SURE_BEATS = 1000
RESTART_QUIET = 32

WORD_MASK = 0xFFFFFFFF


class CaseError(Exception):
    pass


# golay sequences

def golay_impulse_responses():
    a = np.zeros(GOLAY_LENGTH, dtype=np.int64)
    b = np.zeros(GOLAY_LENGTH, dtype=np.int64)
    a[0] = 1
    b[0] = 1
    for delay, weight in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        delayed = np.zeros_like(b)
        delayed[delay:] = b[:-delay]
        a, b = weight * a + delayed, weight * a - delayed
    return a, b


A7, B7 = golay_impulse_responses()
GA128 = A7[::-1].copy()
GB128 = B7[::-1].copy()


# correlator and cir

def golay_correlate(chips):
    # each stage holds its pair times the product of the weights so far, which is +1 after stage 7
    a = np.asarray(chips, dtype=np.int64)
    b = a.copy()
    for stage, (delay, weight) in enumerate(zip(GOLAY_DELAYS, GOLAY_WEIGHTS), start=1):
        delayed = np.zeros_like(b)
        delayed[..., delay:] = b[..., :-delay]
        a, b = a + weight * delayed, a - weight * delayed
        limit = 1 << (7 + stage)
        for value in (a, b):
            if value.size and (value.min() < -limit or value.max() >= limit):
                raise ValueError(f"correlator stage {stage} exceeds {8 + stage} bits")
    if np.prod(GOLAY_WEIGHTS) != 1:
        raise ValueError("the weights do not multiply to +1")
    return a, b


def stage_responses():
    a = np.zeros(GOLAY_LENGTH, dtype=np.int64)
    b = np.zeros(GOLAY_LENGTH, dtype=np.int64)
    a[0] = 1
    b[0] = 1
    responses = []
    for delay, weight in zip(GOLAY_DELAYS, GOLAY_WEIGHTS):
        delayed = np.zeros_like(b)
        delayed[delay:] = b[:-delay]
        a, b = a + weight * delayed, a - weight * delayed
        responses.append((a.copy(), b.copy()))
    return responses


def extremes(coefficients):
    # largest and smallest sum over all 8-bit inputs
    plus = int(np.sum(coefficients == 1))
    minus = int(np.sum(coefficients == -1))
    return 127 * plus + 128 * minus, -128 * plus - 127 * minus


def sat16(value):
    return np.clip(value, -32768, 32767)


def impulse_response(chips):
    ca, cb = golay_correlate(chips)
    delayed = np.zeros_like(ca)
    delayed[..., GOLAY_LENGTH:] = ca[..., :-GOLAY_LENGTH]
    return sat16(delayed + cb)


def tap_chips(offset):
    beam = np.arange(BEAMS)[:, None]
    tap = np.arange(TAPS)[None, :]
    return BEAM_CHIPS * beam + WINDOW_START + offset + tap


def window_taps(chips, offset):
    # chips is (2, n) I and Q from the marker chip on, earlier chips count as zero
    index = tap_chips(offset)
    response = impulse_response(np.asarray(chips)[:, : index.max() + 1])
    return np.stack([response[0][index], response[1][index]], axis=-1)


# clutter filter

def clutter_filter(taps, background, shift, load):
    if load:
        return taps.copy(), taps.copy()
    difference = taps - background
    return sat16(difference), background + (difference >> shift)


# doppler transform

def rotate_minus_j(re, im, power):
    power %= 4
    if power == 0:
        return re, im
    if power == 1:
        return im, -re
    if power == 2:
        return -re, -im
    return -im, re


def check_width(value, bits, name):
    if value.min() < -(1 << (bits - 1)) or value.max() >= 1 << (bits - 1):
        raise ValueError(f"{name} exceeds {bits} bits")


def twiddle(re, im, exponent):
    cosine, sine = TWIDDLES[exponent]
    half = 1 << (TWIDDLE_BITS - 1)
    return (re * cosine + im * sine + half) >> TWIDDLE_BITS, (im * cosine - re * sine + half) >> TWIDDLE_BITS


def doppler_stages(x_re, x_im):
    x_re = np.asarray(x_re, dtype=np.int64)
    x_im = np.asarray(x_im, dtype=np.int64)
    shape = x_re.shape[:-1]
    y_re = np.zeros(shape + (4, 4), dtype=np.int64)
    y_im = np.zeros_like(y_re)
    z_re = np.zeros_like(y_re)
    z_im = np.zeros_like(y_re)
    for k1 in range(4):
        for n2 in range(4):
            for n1 in range(4):
                re, im = rotate_minus_j(x_re[..., 4 * n1 + n2], x_im[..., 4 * n1 + n2], n1 * k1)
                y_re[..., k1, n2] += re
                y_im[..., k1, n2] += im
            z_re[..., k1, n2], z_im[..., k1, n2] = twiddle(y_re[..., k1, n2], y_im[..., k1, n2], n2 * k1)
    out_re = np.zeros(shape + (BINS,), dtype=np.int64)
    out_im = np.zeros_like(out_re)
    for k1 in range(4):
        for k2 in range(4):
            for n2 in range(4):
                re, im = rotate_minus_j(z_re[..., k1, n2], z_im[..., k1, n2], n2 * k2)
                out_re[..., k1 + 4 * k2] += re
                out_im[..., k1 + 4 * k2] += im
    for value, bits, name in ((y_re, 18, "y"), (y_im, 18, "y"), (z_re, 19, "z"), (z_im, 19, "z"),
                              (out_re, 21, "X"), (out_im, 21, "X")):
        check_width(value, bits, name)
    return (y_re, y_im), (out_re, out_im)


def doppler_transform(x_re, x_im):
    return doppler_stages(x_re, x_im)[1]


def integer_sqrt(value):
    value = np.asarray(value, dtype=np.int64)
    root = np.floor(np.sqrt(value.astype(np.float64))).astype(np.int64)
    root -= (root * root > value).astype(np.int64)
    root += ((root + 1) * (root + 1) <= value).astype(np.int64)
    return root


def magnitude(re, im):
    return integer_sqrt(re * re + im * im)


def reported_bins(x_re, x_im, shift):
    out_re, out_im = doppler_transform(x_re, x_im)
    return np.minimum(65535, magnitude(out_re, out_im) >> shift)


# history map and read order

def column_tap(column):
    frame_beam = (column // 2) % FRAME_BEAMS
    pair = column // (2 * FRAME_BEAMS)
    return frame_beam % CHAINS, frame_beam // CHAINS, 2 * pair + column % 2


def history_location(slot, beam, pair):
    bank = (slot & 3) << 1 | (pair & 1)
    address = (slot >> 2) << 6 | beam << 4 | pair >> 1
    return bank, address


def history_request(slot, beam, pair):
    return slot << 7 | beam << 5 | pair


def history_word(history, slot, beam, pair):
    word = 0
    for half in range(2):
        re, im = (int(v) for v in history[slot, beam, 2 * pair + half])
        word |= ((im & 0xFFFF) << 16 | (re & 0xFFFF)) << (32 * half)
    return word


def read_order(lanes):
    cycles = []
    for first in range(0, COLUMNS, lanes):
        group = range(first, min(first + lanes, COLUMNS))
        for slot in range(SLOTS):
            reads = []
            for column in group:
                chain, beam, tap = column_tap(column)
                read = (chain, history_request(slot, beam, tap // 2))
                if read not in reads:
                    reads.append(read)
            cycles.append(tuple(reads))
    return cycles


def columns_by_read_order(histories, lanes):
    # lane l of a group takes its tap from the half (column mod 2) of its own word
    columns = np.zeros((COLUMNS, SLOTS, 2), dtype=np.int64)
    cycles = read_order(lanes)
    for index, reads in enumerate(cycles):
        group, slot = divmod(index, SLOTS)
        words = {}
        for chain, request in reads:
            beam = request >> 5 & 3
            pair = request & 31
            words[chain, beam, pair] = history_word(histories[chain], slot, beam, pair)
        for column in range(group * lanes, min(group * lanes + lanes, COLUMNS)):
            chain, beam, tap = column_tap(column)
            half = words[chain, beam, tap // 2] >> (32 * (tap % 2)) & WORD_MASK
            columns[column, slot, 0] = half & 0xFFFF
            columns[column, slot, 1] = half >> 16
    return np.where(columns >= 32768, columns - 65536, columns)


# report

def report_columns(histories, chain_enable):
    columns = np.zeros((COLUMNS, SLOTS, 2), dtype=np.int64)
    for column in range(COLUMNS):
        chain, beam, tap = column_tap(column)
        if chain_enable >> chain & 1:
            columns[column] = histories[chain][:, beam, tap]
    return columns


def header_beat(frame, errors, drops, chains, lanes):
    return (frame & 0xFFFF) << 48 | errors << 32 | drops << 16 | chains << 12 | lanes << 8 | REPORT_TAG


def data_beats(columns, shift):
    values = reported_bins(columns[..., 0], columns[..., 1], shift)
    beats = []
    for index in range(DATA_BEATS):
        column, row = divmod(index, 4)
        word = 0
        for lane in range(4):
            word |= int(values[column, 4 * row + lane]) << (16 * lane)
        beats.append(word)
    return beats


# command packets

def rotate_left(value):
    return (value << 1 | value >> 31) & WORD_MASK


def check_word(words):
    check = WORD_MASK
    for word in words:
        check = rotate_left(check) ^ word
    return check


def header_word(opcode, count=0, address=0):
    return SYNC << 24 | opcode << 20 | count << 15 | address


def packet(opcode, address=0, data=()):
    words = [header_word(opcode, len(data), address)] + [value & WORD_MASK for value in data]
    return words + [check_word(words)]


def write_packet(address, *values):
    return packet(WRITE, address, values)


def start_packet():
    return packet(START)


def stop_packet():
    return packet(STOP)


def clear_packet():
    return packet(CLEAR)


def valid_header(word):
    if word >> 24 != SYNC or word >> 8 & 0x7F:
        return False
    opcode = word >> 20 & 0xF
    count = word >> 15 & 0x1F
    address = word & 0xFF
    if opcode == WRITE:
        return 1 <= count <= MAX_COUNT and address + count <= len(REGISTER_NAMES)
    return opcode in (START, STOP, CLEAR) and count == 0 and address == 0


class CommandDecoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.expect_header = False
        self.pending = []

    def feed(self, words):
        self.pending.extend(words)
        actions = []
        index = 0
        while index < len(self.pending):
            word = self.pending[index]
            if valid_header(word):
                count = word >> 15 & 0x1F
                if index + count + 1 >= len(self.pending):
                    break
                body = self.pending[index: index + count + 1]
                good = self.pending[index + count + 1] == check_word(body)
                opcode = word >> 20 & 0xF
                address = word & 0xFF
                data = body[1:]
                if opcode == WRITE:
                    for position, value in enumerate(data):
                        if address + position == RANGE_OFFSET and value & 0xFF > MAX_RANGE_OFFSET:
                            good = False
                if good:
                    actions.append((opcode, address, data))
                    index += count + 2
                    self.expect_header = True
                else:
                    actions.append(("error",))
                    index += 1
                    self.expect_header = False
                continue
            if self.expect_header or word >> 24 == SYNC:
                actions.append(("error",))
            self.expect_header = False
            index += 1
        self.pending = self.pending[index:]
        return actions


# partition

class Burst:
    def __init__(self, slot, marker, load, taps):
        self.slot = slot
        self.marker = marker
        self.load = load
        self.taps = taps

    def tap_words(self, offset):
        return self.marker + tap_chips(offset) // CHIPS_PER_WORD

    def group_words(self, offset):
        # a group of four taps leaves the window on the word that carries its last chip
        position = np.arange(TAPS) % GROUP_TAPS
        return self.marker + (tap_chips(offset) - position + GROUP_TAPS - 1) // CHIPS_PER_WORD


class Partition:
    def __init__(self):
        self.background = np.zeros((BEAMS, TAPS, 2), dtype=np.int64)
        self.marked = True
        self.mark_cleared_at = None
        self.empty()

    def empty(self):
        self.history = np.zeros((SLOTS, BEAMS, TAPS, 2), dtype=np.int64)
        self.complete = [False] * SLOTS
        self.bursts = []
        self.started = None

    def reserved(self):
        return sum(self.complete) + len(self.bursts)

    def full(self):
        return all(self.complete)

    def free_slot(self):
        taken = {burst.slot for burst in self.bursts}
        return min(slot for slot in range(SLOTS) if not self.complete[slot] and slot not in taken)

    def finish(self, burst, shift):
        residue, self.background = clutter_filter(burst.taps, self.background, shift, burst.load)
        self.history[burst.slot] = residue
        self.complete[burst.slot] = True
        self.bursts.remove(burst)

    def cut(self, burst, shift, offset, last_word):
        # groups that left the window before the drop have already updated the background
        written = burst.group_words(offset) < last_word
        _, background = clutter_filter(burst.taps, self.background, shift, burst.load)
        self.background = np.where(written[..., None], background, self.background)
        self.bursts.remove(burst)


# chain streams

class ChainStream:
    def __init__(self, marker, samples_i, samples_q):
        self.marker = np.asarray(marker, dtype=np.int64)
        self.samples_i = np.asarray(samples_i, dtype=np.int64).reshape(-1, CHIPS_PER_WORD)
        self.samples_q = np.asarray(samples_q, dtype=np.int64).reshape(-1, CHIPS_PER_WORD)

    @classmethod
    def idle(cls, words):
        zero = np.zeros((words, CHIPS_PER_WORD), dtype=np.int64)
        return cls(np.zeros(words, dtype=np.int64), zero, zero)

    def __len__(self):
        return len(self.marker)

    def chips(self, first_word, words):
        part_i = self.samples_i[first_word: first_word + words].reshape(-1)
        part_q = self.samples_q[first_word: first_word + words].reshape(-1)
        return np.stack([part_i, part_q])

    def words(self):
        lanes = (self.samples_i & 0xFF) | (self.samples_q & 0xFF) << 8
        data = np.zeros(len(self), dtype=object)
        for lane in range(CHIPS_PER_WORD):
            data = data + (lanes[:, lane].astype(object) << (16 * lane))
        return [int(marker) << 64 | int(value) for marker, value in zip(self.marker, data)]

    @classmethod
    def from_words(cls, words):
        marker = [word >> 64 & 1 for word in words]
        lanes = np.array([[word >> (16 * lane) & 0xFFFF for lane in range(CHIPS_PER_WORD)] for word in words],
                         dtype=np.int64).reshape(-1, CHIPS_PER_WORD)
        samples_i = lanes & 0xFF
        samples_q = lanes >> 8
        samples_i = np.where(samples_i >= 128, samples_i - 256, samples_i)
        samples_q = np.where(samples_q >= 128, samples_q - 256, samples_q)
        return cls(marker, samples_i, samples_q)


class Phase:
    def __init__(self, commands=(), streams=None, beats=0, quiet=0, reset_mask=0, trigger=None,
                 length_ps=0, offset_ps=0, sample_period_ps=0):
        self.commands = [word & WORD_MASK for word in commands]
        self.streams = streams if streams is not None else [ChainStream.idle(0) for _ in range(CHAINS)]
        self.beats = beats
        self.quiet = quiet
        self.reset_mask = reset_mask
        self.trigger = trigger
        self.length_ps = length_ps
        self.offset_ps = offset_ps
        self.sample_period_ps = sample_period_ps

    @property
    def samples(self):
        return len(self.streams[0])


FULL_REPORT = DATA_BEATS + 1


# whole block

class Device:
    def __init__(self, lanes=0):
        self.lanes = lanes
        self.partitions = [Partition() for _ in range(CHAINS)]
        self.phase_index = 0
        self.log = []
        self.reports = []
        self.coverage = set()
        self.restarted_at_end = False
        self.previous_quiet = 0
        self.core_reset()

    def core_reset(self):
        self.decoder = CommandDecoder()
        self.staged = list(REGISTER_RESETS)
        self.active = list(REGISTER_RESETS)
        self.state = IDLE
        self.frame = -1
        self.errors = 0
        self.drops = 0
        self.queue = []
        self.stop_pending = False
        self.clear_pending = False
        self.readout_start = None
        for partition in self.partitions:
            partition.empty()
            partition.marked = True
            partition.mark_cleared_at = None
            partition.context = 0

    def note(self, text):
        self.log.append(f"phase {self.phase_index}: {text}")

    # commands and frame states

    def frame_start(self):
        self.active = list(self.staged)
        for partition in self.partitions:
            partition.empty()
            if self.clear_pending:
                partition.marked = True
                partition.mark_cleared_at = None
        self.clear_pending = False
        if not self.active[CHAIN_ENABLE]:
            raise CaseError("a frame starts with no chain enabled")
        self.frame = (self.frame + 1) & 0xFFFF
        self.state = ACQUIRE
        self.note(f"frame {self.frame} starts, " + ", ".join(
            f"{name}={value:#x}" for name, value in zip(REGISTER_NAMES, self.active)))

    def readout_end(self):
        if self.active[MODE] and not self.stop_pending:
            self.frame_start()
            return True
        self.stop_pending = False
        self.state = IDLE
        return False

    def count_error(self):
        self.errors = min(0xFFFF, self.errors + 1)

    def count_drops(self, count, time):
        if count:
            self.drops = min(0xFFFF, self.drops + count)
            self.drop_times.append(time)

    def commands(self, words):
        errors = 0
        for action in self.decoder.feed(words):
            if action[0] == "error":
                self.count_error()
                errors += 1
                continue
            if self.state == READOUT and self.queue and len(self.queue) < STATE_SURE_BEATS:
                raise CaseError("a command commits in READOUT too close to the end of the report")
            opcode, address, data = action
            if opcode == WRITE:
                for position, value in enumerate(data):
                    self.staged[address + position] = value & REGISTER_MASKS[address + position]
            elif opcode == START and self.state == IDLE:
                self.frame_start()
                self.state_changed = True
            elif opcode == STOP and self.state == ACQUIRE:
                for partition in self.partitions:
                    partition.empty()
                self.state = IDLE
                self.state_changed = True
                self.note("STOP in ACQUIRE")
            elif opcode == STOP and self.state == READOUT:
                self.stop_pending = True
            elif opcode == CLEAR:
                self.clear_pending = True
        if errors:
            self.note(f"{errors} command errors")

    # report

    def readout(self, time):
        histories = [partition.history for partition in self.partitions]
        chain_enable = self.active[CHAIN_ENABLE]
        header = header_beat(self.frame, self.errors, self.drops, chain_enable, self.lanes)
        columns = report_columns(histories, chain_enable)
        beats = [header] + data_beats(columns, self.active[MAGNITUDE_SHIFT])
        self.queue = [(beat, index == DATA_BEATS) for index, beat in enumerate(beats)]
        self.reports.append({"frame": self.frame, "errors": self.errors, "drops": self.drops,
                             "chains": chain_enable, "columns": columns})
        self.note(f"READOUT of frame {self.frame} at word {time}, errors {self.errors}, drops {self.drops}")
        self.errors = 0
        self.drops = 0
        self.state = READOUT
        self.readout_start = (self.phase_index, time)
        self.header_times.append(time)

    # samples

    def acquiring(self, chain):
        return self.state == ACQUIRE and self.active[CHAIN_ENABLE] >> chain & 1

    def check_restart(self, time):
        if self.state != READOUT or not self.active[MODE] or self.stop_pending:
            return
        phase, start = self.readout_start
        if phase != self.phase_index or time > start + READOUT_SURE_WORDS:
            raise CaseError(f"marker at word {time} may fall in the next frame of continuous mode")

    def marker(self, chain, time, stream):
        partition = self.partitions[chain]
        if self.state_changed and time < EVENT_GUARD:
            raise CaseError(f"chain {chain} marker at word {time} is too close to a change of frame state")
        if not self.acquiring(chain):
            self.check_restart(time)
            self.count_drops(1, time)
            return
        # the burst contexts are followed only to report what a case covers
        youngest = partition.bursts[-1] if partition.bursts else None
        if youngest is not None and time - youngest.marker < BURST_SPACING:
            if partition.reserved() == SLOTS:
                raise CaseError(f"chain {chain} marker at word {time} falls in the 16th burst")
            in_window = np.any(youngest.group_words(self.active[RANGE_OFFSET]) == time)
            self.coverage.add((chain, "drop on a window group" if in_window else "drop between windows",
                               partition.context))
            if len(partition.bursts) > 1:
                self.coverage.add((chain, "drop beside an older burst", partition.context))
            partition.cut(youngest, self.active[CLUTTER_SHIFT], self.active[RANGE_OFFSET], time)
            self.count_drops(1, time)
            slot = youngest.slot
        elif partition.reserved() == SLOTS:
            self.count_drops(1, time)
            return
        else:
            slot = partition.free_slot()
            if partition.started is not None and time - partition.started < BURST_SPACING:
                self.coverage.add((chain, "marker soon after a dropped burst", partition.context))
            partition.context ^= 1
        partition.started = time
        for burst in partition.bursts:
            if burst.load:
                raise CaseError(f"chain {chain} marker at word {time} arrives while a loading burst is in progress")
        if partition.mark_cleared_at is not None and 0 <= time - partition.mark_cleared_at < PIPELINE_WORDS:
            raise CaseError(f"chain {chain} marker at word {time} is too close to the end of a load")
        if time + BURST_WORDS > len(stream):
            raise CaseError(f"chain {chain} burst at word {time} has no 320 words in its phase")
        taps = window_taps(stream.chips(time, BURST_WORDS), self.active[RANGE_OFFSET])
        burst = Burst(slot, time, partition.marked, taps)
        partition.bursts.append(burst)
        heapq.heappush(self.events, (time + BURST_WORDS, 0, self.sequence(), "complete", chain, burst))

    def check_cut(self, burst, first_word, last_word):
        if burst.load:
            return
        words = burst.tap_words(self.active[RANGE_OFFSET])
        if np.any((words >= first_word - PIPELINE_WORDS) & (words < last_word + 2)):
            raise CaseError(f"burst at word {burst.marker} is dropped while its window is written")

    def complete(self, chain, burst, time):
        partition = self.partitions[chain]
        if burst not in partition.bursts:
            return
        partition.finish(burst, self.active[CLUTTER_SHIFT])
        if burst.load:
            partition.marked = False
            partition.mark_cleared_at = time
        if self.state == ACQUIRE and all(self.partitions[index].full() for index in range(CHAINS)
                                         if self.active[CHAIN_ENABLE] >> index & 1):
            self.readout(time)

    def reset(self, mask, chain, time):
        cleared = range(CHAINS) if mask & 0x10 else [index for index in range(CHAINS) if mask >> index & 1]
        for index in cleared:
            # a marker this close on the trigger chain has left the FIFO but may still be in the correlator
            guard = TRIGGER_GUARD if index == chain else EVENT_GUARD
            for burst in self.partitions[index].bursts:
                if time - burst.marker < guard:
                    raise CaseError(f"chain {index} burst at word {burst.marker} is too close to the reset")
        self.blocked = [(index, time - (0 if index == chain else RESET_UNKNOWN_WORDS), time + EVENT_GUARD)
                        for index in cleared]
        if mask & 0x10:
            if chain is not None and self.taking_beats:
                raise CaseError("a core reset at a sample word of a phase that takes beats")
            self.note(f"core reset at word {time}")
            self.core_reset()
            return
        for index in cleared:
            partition = self.partitions[index]
            dropped = list(partition.bursts)
            for burst in dropped:
                self.check_cut(burst, time - RESET_UNKNOWN_WORDS, time)
                partition.cut(burst, self.active[CLUTTER_SHIFT], self.active[RANGE_OFFSET], time)
            self.count_drops(len(dropped), time)
            self.note(f"chain {index} reset at word {time}, {len(dropped)} dropped")

    def check_before_reset(self, phase, chain, word):
        # whether these markers reach the core at all depends on the clock phases
        for index, stream in enumerate(phase.streams):
            if phase.reset_mask & 0x10 or phase.reset_mask >> index & 1:
                unknown = TRIGGER_GUARD - 1 if index == chain else RESET_UNKNOWN_WORDS
                if np.any(stream.marker[max(0, word - unknown): word]):
                    raise CaseError(f"chain {index} has a marker less than {unknown + 1} words before the reset")

    def sequence(self):
        self.counter += 1
        return self.counter

    def play(self, phase):
        self.taking_beats = phase.beats > 0
        self.state_changed = False
        self.drop_times = []
        self.header_times = []
        self.blocked = []
        self.events = []
        self.counter = 0
        for partition in self.partitions:
            partition.started = None
        if phase.commands and self.restarted_at_end and self.previous_quiet < RESTART_QUIET:
            raise CaseError("commands follow a restart in continuous mode too closely")
        if self.restarted_at_end:
            self.state_changed = True

        if phase.reset_mask and phase.trigger is None:
            self.reset(phase.reset_mask, None, 0)
            self.blocked = []
        self.commands(phase.commands)

        for chain, stream in enumerate(phase.streams):
            for time in np.nonzero(stream.marker)[0]:
                heapq.heappush(self.events, (int(time), 2, self.sequence(), "marker", chain, stream))
        if phase.reset_mask and phase.trigger is not None:
            chain, word = phase.trigger
            self.check_before_reset(phase, chain, word)
            heapq.heappush(self.events, (word, 1, self.sequence(), "reset", chain, phase.reset_mask))

        while self.events:
            time, _, _, kind, chain, payload = heapq.heappop(self.events)
            if kind == "complete":
                if time > phase.samples:
                    raise CaseError(f"chain {chain} burst at word {payload.marker} ends after its phase")
                self.complete(chain, payload, time)
            elif kind == "reset":
                self.reset(payload, chain, time)
            else:
                if any(index == chain and first <= time < last for index, first, last in self.blocked):
                    if phase.trigger == (chain, time):
                        continue
                    raise CaseError(f"chain {chain} marker at word {time} is too close to a reset")
                self.marker(chain, time, payload)

        for partition in self.partitions:
            if partition.bursts:
                raise CaseError("a burst is still in progress at the end of its phase")
        for header in self.header_times:
            for drop in self.drop_times:
                if header - EVENT_GUARD < drop < header + PIPELINE_WORDS + EVENT_GUARD:
                    raise CaseError(f"a drop at word {drop} is too close to the header at word {header}")
        if self.readout_start and self.readout_start[0] == self.phase_index and not phase.beats:
            raise CaseError("ACQUIRE ends in a phase that takes no beats")

        if phase.beats > len(self.queue):
            raise CaseError(f"phase expects {phase.beats} beats, {len(self.queue)} are due")
        beats = self.queue[: phase.beats]
        self.queue = self.queue[phase.beats:]
        self.restarted_at_end = False
        if beats and not self.queue and self.state == READOUT:
            self.restarted_at_end = self.readout_end()
        self.previous_quiet = phase.quiet
        self.phase_index += 1
        for partition in self.partitions:
            if partition.mark_cleared_at is not None:
                partition.mark_cleared_at -= phase.samples
        return beats


def play_case(phases, lanes=0):
    device = Device(lanes)
    expected = []
    for phase in phases:
        expected.extend(device.play(phase))
    return device, expected


# self-test

def fft_error_bound(y_re, y_im):
    # coefficients rounded to 14 bits, plus the rounding of each twiddle output
    bound = np.zeros(y_re.shape[:-2] + (BINS,))
    for k1 in range(4):
        for n2 in range(4):
            exact = n2 * k1 % 4 == 0
            error = 0.0 if exact else np.sqrt(0.5) / (1 << TWIDDLE_BITS)
            size = np.hypot(y_re[..., k1, n2], y_im[..., k1, n2])
            for k2 in range(4):
                bound[..., k1 + 4 * k2] += size * error + np.sqrt(0.5)
    return bound


def self_test():
    failures = []

    def expect(condition, text):
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    # golay pair
    expect(list(GA128[:10]) == [1, 1, -1, -1, -1, -1, -1, -1, -1, 1], "Ga128 first ten chips")
    expect(list(GB128[:10]) == [-1, -1, 1, 1, 1, 1, 1, 1, 1, -1], "Gb128 first ten chips")
    autocorrelation = np.correlate(GA128, GA128, "full") + np.correlate(GB128, GB128, "full")
    zero_lag = GOLAY_LENGTH - 1
    expect(autocorrelation[zero_lag] == 256 and not np.any(np.delete(autocorrelation, zero_lag)),
           "Ga128 and Gb128 complementary (256 at zero lag, 0 elsewhere)")

    # correlator against direct sums
    generator = np.random.default_rng(1)
    chips = generator.integers(-127, 128, size=(2, 3000))
    ca, cb = golay_correlate(chips)
    direct_a = np.stack([np.convolve(row, A7)[: chips.shape[1]] for row in chips])
    direct_b = np.stack([np.convolve(row, B7)[: chips.shape[1]] for row in chips])
    expect(np.array_equal(ca, direct_a) and np.array_equal(cb, direct_b),
           "seven-stage correlator equals the Ga128 and Gb128 sums")
    fits = all(high < 1 << (7 + stage) and low >= -(1 << (7 + stage))
               for stage, pair in enumerate(stage_responses(), start=1) for high, low in map(extremes, pair))
    expect(fits, "every scaled stage k fits 8 + k bits for any 8-bit input")
    try:
        golay_correlate(np.stack([np.full(600, -128), np.tile([127, -128], 300)]))
        clipped = True
    except ValueError:
        clipped = False
    expect(clipped, "runs of -128 pass the correlator's own width checks")
    high, low = extremes(np.concatenate([GA128, GB128]))
    expect(high <= 32767 and low >= -32768, f"the CIR never clips for any 8-bit input ({low} to {high})")

    # window taps depend only on chips from the marker on
    burst = generator.integers(-127, 128, size=(2, BURST_CHIPS))
    prefix = generator.integers(-127, 128, size=(2, 700))
    joined = np.concatenate([prefix, burst], axis=1)
    response = impulse_response(joined)
    index = tap_chips(MAX_RANGE_OFFSET) + prefix.shape[1]
    from_stream = np.stack([response[0][index], response[1][index]], axis=-1)
    expect(np.array_equal(from_stream, window_taps(burst, MAX_RANGE_OFFSET)),
           "window taps depend only on chips from their own marker")

    # a reflector at lag t of beam b peaks at chip 256b + 255 + t
    peaks = []
    for lag in (0, 10, 63, 191, 255):
        stream = np.zeros((2, BURST_CHIPS + 400), dtype=np.int64)
        for beam in range(BEAMS):
            start = BEAM_CHIPS * beam + lag
            stream[:, start: start + GOLAY_LENGTH] += 100 * GA128
            stream[:, start + GOLAY_LENGTH: start + 2 * GOLAY_LENGTH] += 100 * GB128
        response = impulse_response(stream)
        lags = BEAM_CHIPS * np.arange(BEAMS)[:, None] + WINDOW_START + np.arange(BEAM_CHIPS)[None, :]
        peaks.append(np.all(np.argmax(response[0][lags], axis=1) == lag)
                     and np.all(response[:, lags[:, lag]] == 25600))
    expect(all(peaks), "lag t of beam b peaks at chip 256b + 255 + t")

    # doppler transform against numpy
    rounded = all(TWIDDLES[exponent] == (round(16384 * np.cos(2 * np.pi * exponent / BINS)),
                                         round(16384 * np.sin(2 * np.pi * exponent / BINS)))
                  for exponent in TWIDDLES)
    expect(rounded, "twiddle table is cos and sin of 2 pi e / 16 rounded to 14 fractional bits")
    x_re = generator.integers(-32768, 32768, size=(4000, BINS))
    x_im = generator.integers(-32768, 32768, size=(4000, BINS))
    x_re[:8] = 32767
    x_im[:8] = -32768
    x_re[8:16] = np.where(np.arange(BINS) % 2, 32767, -32768)
    (y_re, y_im), (out_re, out_im) = doppler_stages(x_re, x_im)
    reference = np.fft.fft(x_re + 1j * x_im, axis=-1)
    error = np.abs(out_re + 1j * out_im - reference)
    bound = fft_error_bound(y_re, y_im)
    expect(np.all(error <= bound), f"FFT within the rounding bound of numpy's FFT "
                                   f"(largest error {error.max():.2f}, largest bound {bound.max():.2f})")

    # clipped phasor in bin 1
    angle = 2 * np.pi * np.arange(BINS) / BINS
    phasor_re = np.clip(np.round(1e9 * np.cos(angle)), -32767, 32767).astype(np.int64)
    phasor_im = np.clip(np.round(1e9 * np.sin(angle)), -32767, 32767).astype(np.int64)
    out_re, out_im = doppler_transform(phasor_re, phasor_im)
    exact = np.fft.fft(phasor_re + 1j * phasor_im)
    largest = int(np.argmax(magnitude(out_re, out_im)))
    print(f"      clipped phasor: bin {largest}, exact {exact[1].real:.1f}, model {out_re[1]} + {out_im[1]}j")
    expect(largest == 1 and int(np.floor(exact[1].real)) == 658923,
           "clipped phasor peaks in bin 1 with an exact real part of 658,923")
    expect(out_re[1] == 658924 and out_im[1] == 0 and magnitude(out_re, out_im)[1] == 658924,
           "clipped phasor bin 1 is 658,924 after the rounded twiddles, over 20 bits")

    # magnitude
    values = generator.integers(-(1 << 20), 1 << 20, size=(2, 20000))
    values[:, :4] = [[1 << 20, -(1 << 20), 741455, 3], [-(1 << 20), 0, 741455, 4]]
    roots = magnitude(values[0], values[1])
    expect(all(math.isqrt(int(a * a + b * b)) == int(root) for a, b, root in zip(values[0], values[1], roots)),
           "magnitude equals the integer square root")

    # check words
    expect(start_packet() == [0xA7200000, 0x58DFFFFF], "START packet 0xA7200000 0x58DFFFFF")
    expect(write_packet(RANGE_OFFSET, 0x40) == [0xA7108002, 0x00000040, 0xB1DEFFBA],
           "WRITE 0x40 to RANGE_OFFSET 0xA7108002 0x00000040 0xB1DEFFBA")

    # decoder
    decoder = CommandDecoder()
    good = write_packet(CLUTTER_SHIFT, 5)
    truncated = [header_word(WRITE, 2, RANGE_OFFSET), 0x10]
    actions = decoder.feed([0x12345678] + truncated + good)
    expect(actions == [("error",), (WRITE, CLUTTER_SHIFT, [5])],
           "truncated WRITE counts one error and the packet it swallowed still commits")
    decoder = CommandDecoder()
    actions = decoder.feed(write_packet(RANGE_OFFSET, 193) + [0xA7FF0000, 0x1234] + start_packet())
    expect(actions == [("error",), ("error",), (START, 0, [])],
           "RANGE_OFFSET of 193 fails, a bad header while searching counts, START commits")
    decoder = CommandDecoder()
    actions = decoder.feed(start_packet() + [0x00000000] + stop_packet())
    expect(actions == [(START, 0, []), ("error",), (STOP, 0, [])],
           "a word that is not a header where a header is expected counts one error")

    # history map
    locations = {history_location(slot, beam, pair) for slot in range(SLOTS) for beam in range(BEAMS)
                 for pair in range(PAIRS)}
    expect(len(locations) == SLOTS * BEAMS * PAIRS and max(bank for bank, _ in locations) == 7
           and max(address for _, address in locations) == 255, "history map fills eight banks of 256 words")
    expect(all(history_location(slot, beam, 2 * group)[0] != history_location(slot, beam, 2 * group + 1)[0]
               for slot in range(SLOTS) for beam in range(BEAMS) for group in range(16)),
           "the two pairs of a window cycle lie in different banks")

    # read order
    histories = [generator.integers(-32768, 32768, size=(SLOTS, BEAMS, TAPS, 2)) for _ in range(CHAINS)]
    direct = report_columns(histories, 0xF)
    for lanes, reads in ((1, 16384), (2, 8192), (3, 5472)):
        cycles = read_order(lanes)
        per_partition = all(len({chain for chain, _ in reads_of_cycle}) == len(reads_of_cycle)
                            for reads_of_cycle in cycles)
        same = np.array_equal(columns_by_read_order(histories, lanes), direct)
        words = sum(len(reads_of_cycle) for reads_of_cycle in cycles)
        margin = 16640 / lanes - len(cycles)
        expect(len(cycles) == reads and per_partition and same,
               f"{lanes} lane(s): {len(cycles)} read cycles, {words} words, one word per partition a cycle, "
               f"same columns as the direct order, {margin:.0f} cycles left for fill within 16,640 / L")

    # report beats
    columns = np.zeros((COLUMNS, SLOTS, 2), dtype=np.int64)
    columns[5, :, 0] = 1000
    beats = data_beats(columns, 0)
    expect(beats[20] == 16000 and beats[21] == beats[22] == beats[23] == 0 and not any(beats[:20]),
           "column 5 bin 0 lies in bits 15:0 of beat 20")
    expect(header_beat(0x1234, 3, 2, 0xB, 2) == 0x123400030002B2D5, "header beat fields")

    # burst acceptance
    def quiet_phase(marker_lists, commands=(), beats=0):
        words = max(max(markers) for markers in marker_lists) + BURST_WORDS
        streams = []
        for markers in marker_lists:
            bits = np.zeros(words, dtype=np.int64)
            bits[markers] = 1
            streams.append(ChainStream(bits, np.zeros((words, 4)), np.zeros((words, 4))))
        return Phase(commands, streams, beats)

    full = [64, 416] + [416 + BURST_SPACING * k for k in range(1, 15)]
    chain0 = [64, 416, 592] + [592 + BURST_SPACING * k for k in range(1, 15)] + [4476]
    later = [marker + 300 for marker in full]
    device = Device()
    device.play(quiet_phase([chain0, later, later, later], start_packet(), FULL_REPORT))
    report = device.reports[-1] if device.reports else {}
    expect(report.get("drops") == 2 and report.get("frame") == 0 and device.state == IDLE,
           "a marker inside a burst and a 17th burst are each dropped and counted")
    device = Device()
    try:
        device.play(quiet_phase([[40]] * 4, start_packet()))
        refused = False
    except CaseError:
        refused = True
    expect(refused, "a case with a marker 40 words after its frame start is refused")

    # window groups and drops
    timing = all(Burst(0, 100, False, None).group_words(offset)[beam, 4 * group + position]
                 == 100 + 64 + (offset + 2) // 4 + 64 * beam + group
                 for offset in (0, 1, 2, 3, 191, 192) for beam in range(BEAMS) for group in range(16)
                 for position in range(GROUP_TAPS))
    expect(timing, "group g of beam b leaves the window 64 + (o + 2) / 4 + 64 b + g words after its marker")
    partition = Partition()
    taps = generator.integers(-30000, 30000, size=(BEAMS, TAPS, 2))
    burst = Burst(0, 0, False, taps)
    partition.bursts.append(burst)
    partition.cut(burst, 0, 0, int(burst.group_words(0)[1, 8]))
    filtered = np.all(partition.background == 0, axis=-1)
    expect(not filtered[0].any() and not filtered[1, :8].any() and filtered[1, 8:].all() and filtered[2:].all(),
           "a marker on the word of group 2 of beam 1 leaves the groups before it filtered and that group not")

    def reset_phase(marker, trigger):
        words = trigger + 2 * BURST_WORDS
        streams = [ChainStream.idle(words) for _ in range(CHAINS)]
        streams[1].marker[[marker, trigger]] = 1
        return Phase((), streams, 0, 0, 0x2, (1, trigger))

    outcomes = []
    for before in (TRIGGER_GUARD, TRIGGER_GUARD - 1):
        device = Device()
        device.play(Phase(start_packet()))
        try:
            device.play(reset_phase(100, 100 + before))
            outcomes.append((device.drops, len(device.partitions[1].bursts)))
        except CaseError:
            outcomes.append(None)
    expect(outcomes == [(1, 0), None],
           f"a marker {TRIGGER_GUARD} words before a sample-side reset is dropped and counted, one word later "
           "it is refused")

    print(f"{'self-test passed' if not failures else f'self-test failed: {len(failures)} checks'}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_usage()
    return 2


if __name__ == "__main__":
    sys.exit(main())
