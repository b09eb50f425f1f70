import math

import numpy as np

from model.codes import reference_values
from model.numerology import (
    FFT_SIZE, LTE, NR, RB_COUNT, RB_OVERLAP, REFERENCE_SYMBOLS, SAMPLES_PER_SUBFRAME, SUBCARRIERS,
    SYMBOL_LENGTH, SYMBOL_START, SYMBOLS, TRACK_LENGTH, c_init, fft_index, long_prefix, reference_elements,
)

LTE_AMPLITUDE = 150.0
NR_AMPLITUDE = LTE_AMPLITUDE * math.sqrt(2.0)
DMRS_AMPLITUDE = NR_AMPLITUDE * math.sqrt(2.0)
TONE_AMPLITUDE = 3.0 * LTE_AMPLITUDE

# lte rb -> subcarrier that lands on the bins fed by the 45 degree W2048 entry (bins 768 and 1280)
TONE_SUBCARRIER = {28: 344, 71: 855}

# Each lte symbol period is owned by one technology, which carries most of the power there,
# because a prefix tracker finds no stable peak where the other technology is as strong.
# The first subframe of a segment gives the lte tracker symbols 1 to 4 and the nr tracker
# nr symbols 10 to 13 in a row to acquire on.
FIRST_OWNERS = (LTE, LTE, LTE, LTE, LTE, NR, NR, LTE, NR, LTE, NR, LTE, NR, NR)
STEADY_OWNERS = (LTE, NR, LTE, NR, LTE, NR, NR, LTE, NR, LTE, NR, LTE, NR, NR)
ACQUISITION = ((1, 2, 3, 4), (10, 11, 12, 13))


def random_runs(rng, count, fraction, shortest=2, longest=8):
    mask = np.zeros(count, dtype=bool)
    position = int(rng.integers(0, longest))
    state = rng.random() < fraction
    mask[:position] = state
    while position < count:
        length = int(rng.integers(shortest, longest + 1))
        state = rng.random() < fraction
        mask[position:position + length] = state
        position += length
    return mask


class Allocation:
    def __init__(self):
        self.lte = np.zeros((SYMBOLS[LTE], RB_COUNT[LTE]), dtype=bool)
        self.nr = np.zeros((SYMBOLS[NR], RB_COUNT[NR]), dtype=bool)
        self.tones = {}
        self.owners = STEADY_OWNERS

    def nr_blocked(self, nr_symbol):
        return RB_OVERLAP[self.lte[nr_symbol // 2]].any(axis=0)

    def set_lte(self, symbol, rbs, on=True):
        self.lte[symbol, list(rbs)] = on
        if on:
            clash = RB_OVERLAP[list(rbs)].any(axis=0)
            self.nr[2 * symbol] &= ~clash
            self.nr[2 * symbol + 1] &= ~clash

    def set_nr(self, symbol, rbs, on=True):
        self.nr[symbol, list(rbs)] = on
        if on:
            clash = RB_OVERLAP[:, list(rbs)].any(axis=1)
            self.lte[symbol // 2] &= ~clash

    def set_tone(self, symbol, rb):
        self.set_lte(symbol, [rb])
        self.tones.setdefault(symbol, set()).add(rb)

    def check(self):
        for symbol in range(SYMBOLS[NR]):
            assert not (self.nr[symbol] & self.nr_blocked(symbol)).any(), "lte and nr overlap"


class Traffic:
    def __init__(self, rng, major=0.85, minor=0.25):
        self.rng = rng
        self.major = major
        self.minor = minor

    def runs(self, count, fraction):
        return random_runs(self.rng, count, fraction)

    def subframe(self, first=False):
        allocation = Allocation()
        allocation.owners = FIRST_OWNERS if first else STEADY_OWNERS
        for slot in (0, 1):
            for attempt in range(1000):
                if self._slot(allocation, slot):
                    break
            else:
                raise RuntimeError("no usable allocation")
        allocation.check()
        return allocation

    def _slot(self, allocation, slot):
        lte_first = 7 * slot
        nr_first = 14 * slot
        owners = allocation.owners
        allocation.lte[lte_first:lte_first + 7] = False
        allocation.nr[nr_first:nr_first + 14] = False

        # lte reference symbols set the present blocks
        first_reference = self.runs(RB_COUNT[LTE], 0.5)
        second_reference = self.runs(RB_COUNT[LTE], 0.5)
        present = first_reference | second_reference
        allocation.lte[lte_first] = first_reference
        allocation.lte[lte_first + 4] = second_reference
        for offset in (1, 2, 3, 5, 6):
            symbol = lte_first + offset
            if offset == 1 and owners[symbol] == NR:
                continue
            share = self.major if owners[symbol] == LTE else self.minor
            inside = present & self.runs(RB_COUNT[LTE], share)
            outside = ~present & self.runs(RB_COUNT[LTE], share / 3)
            allocation.lte[symbol] = inside | outside

        # nr silent beside the lte reference symbols, dmrs in symbol 2 of the slot
        dmrs = nr_first + 2
        nr_present = ~allocation.nr_blocked(dmrs) & self.runs(RB_COUNT[NR], 0.7)
        allocation.nr[dmrs] = nr_present
        for symbol in range(nr_first, nr_first + 14):
            lte_symbol = symbol // 2
            if symbol == dmrs or lte_symbol % 7 in (0, 4):
                continue
            free = ~allocation.nr_blocked(symbol)
            if owners[lte_symbol] == NR:
                share = (nr_present & self.runs(RB_COUNT[NR], self.major)) | (~nr_present & self.runs(RB_COUNT[NR], 0.6))
            else:
                share = self.runs(RB_COUNT[NR], 0.5)
            allocation.nr[symbol] = share & free
        return self.usable(allocation, slot)

    @staticmethod
    def usable(allocation, slot):
        for symbol in range(7 * slot, 7 * slot + 7):
            lte = allocation.lte[symbol].sum()
            nr = allocation.nr[2 * symbol:2 * symbol + 2].sum(axis=1)
            if symbol % 7 in (0, 4):
                if lte < 25:
                    return False
            elif allocation.owners[symbol] == LTE:
                if lte < 45 or nr.min() < 4:
                    return False
            elif nr.min() < 16 or (symbol % 7 != 1 and lte < 8):
                return False
        return True


def _qpsk(rng, count):
    bits = rng.integers(0, 2, size=(2, count))
    return ((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])) / math.sqrt(2.0)


def _symbol_samples(tech, spectrum, length):
    size = FFT_SIZE[tech]
    buffer = np.zeros(size, dtype=complex)
    buffer[fft_index(tech, np.arange(SUBCARRIERS[tech]))] = spectrum
    useful = np.fft.ifft(buffer) * size
    prefix = length - size
    return np.concatenate([useful[size - prefix:], useful])


def lte_symbol(rng, allocation, subframe, symbol, cell_id):
    active = np.repeat(allocation.lte[symbol], 12)
    spectrum = np.where(active, LTE_AMPLITUDE * _qpsk(rng, SUBCARRIERS[LTE]), 0)
    if symbol in REFERENCE_SYMBOLS[LTE]:
        k, index = reference_elements(LTE, symbol, cell_id)
        values = reference_values(c_init(LTE, subframe, symbol, cell_id), index)
        spectrum[k] = np.where(active[k], LTE_AMPLITUDE * values / math.sqrt(2.0), 0)
    for rb in allocation.tones.get(symbol, ()):
        spectrum[12 * rb:12 * rb + 12] = 0
        spectrum[TONE_SUBCARRIER[rb]] = TONE_AMPLITUDE
    return _symbol_samples(LTE, spectrum, SYMBOL_LENGTH[LTE][symbol])


def nr_symbol(rng, allocation, subframe, symbol, cell_id):
    active = np.repeat(allocation.nr[symbol], 12)
    if symbol in REFERENCE_SYMBOLS[NR]:
        k, index = reference_elements(NR, symbol, cell_id)
        values = reference_values(c_init(NR, subframe, symbol, cell_id), index)
        spectrum = np.zeros(SUBCARRIERS[NR], dtype=complex)
        spectrum[k] = np.where(active[k], DMRS_AMPLITUDE * values / math.sqrt(2.0), 0)
    else:
        spectrum = np.where(active, NR_AMPLITUDE * _qpsk(rng, SUBCARRIERS[NR]), 0)
    return _symbol_samples(NR, spectrum, SYMBOL_LENGTH[NR][symbol])


def prefix_search(signal, end, tech, delay, received=None):
    size = FFT_SIZE[tech]
    length = TRACK_LENGTH[tech]
    positions = np.arange(end - 64, end + 65) - delay
    first = positions[0] - length + 1 - size
    piece = signal[first:positions[-1] + 1]
    if received is not None:
        piece = received(piece, first)
    products = piece[size:] * np.conj(piece[:-size])
    sums = np.concatenate([[0], np.cumsum(products)])
    window = sums[length:] - sums[:-length]
    return np.abs(window.real) + np.abs(window.imag)


class Channel:
    def __init__(self, gain=1.0, phase=0.0, delay=0, noise=8.0, kind="radio"):
        self.gain = gain
        self.phase = phase
        self.delay = delay
        self.noise = noise
        self.kind = kind


# Random data gives prefix peaks that wander by several samples, so each lte symbol period is
# drawn again until the peaks that the trackers will measure fall where the case needs them.
class Segment:
    def __init__(self, first, marker, subframe, channels, traffic, lte_cell_id, nr_cell_id,
                 seed, adjust=None, track_threshold=None):
        self.first = first
        self.marker = marker
        self.subframe = subframe
        self.channels = channels
        self.traffic = traffic
        self.lte_cell_id = lte_cell_id
        self.nr_cell_id = nr_cell_id
        self.seed = seed
        self.adjust = adjust
        self.track_threshold = track_threshold
        self.allocations = {}
        self.redraws = 0
        self.unmet = 0
        self._received = None

    def subframe_number(self, index):
        return (self.subframe + index) % 10

    def allocation(self, index):
        if index not in self.allocations:
            allocation = self.traffic.subframe(first=(index == 0))
            if self.adjust is not None:
                self.adjust(index, allocation)
            allocation.check()
            self.allocations[index] = allocation
        return self.allocations[index]

    @staticmethod
    def _target(allocation, tech, symbol, first):
        if long_prefix(tech, symbol):
            return None
        owner = allocation.owners[symbol if tech == LTE else symbol // 2]
        # a comb dmrs symbol repeats every 512 samples, so its prefix has no distinct peak
        if owner != tech or (tech == NR and symbol in REFERENCE_SYMBOLS[NR]):
            return "away"
        return "strict" if first and symbol in ACQUISITION[tech] else "loose"

    def _met(self, signal, checks, channel):
        # the metric is taken from the samples as the lanes carry them, so the test is exact
        threshold = self.track_threshold * 65536
        met = 0
        for end, tech, target in checks:
            metric = prefix_search(signal, end, tech, channel.delay, self._received)
            offset = int(np.argmax(metric)) - 64 - channel.delay
            valid = metric.max() >= threshold
            if target == "away":
                met += not valid or offset < -6 or offset > 7 or -1 <= offset <= 2
            else:
                allowed = (0, 1) if target == "strict" else (-1, 0, 1, 2)
                met += valid and offset in allowed
        return met

    def _draw(self, signal, start, make, checks, channel, attempts):
        best = None
        for attempt in range(attempts):
            piece, part = make()
            signal[start:start + len(piece)] = piece
            met = self._met(signal, checks, channel) if checks else 0
            if met == len(checks):
                return part, 0
            self.redraws += 1
            if best is None or met > best[0]:
                best = (met, piece, part)
        signal[start:start + len(best[1])] = best[1]
        return best[2], len(checks) - best[0]

    def _periods(self, first_subframe, last_subframe, origin):
        periods = []
        for index in range(first_subframe, last_subframe):
            base = index * SAMPLES_PER_SUBFRAME - origin
            for symbol in range(SYMBOLS[LTE]):
                start = base + int(SYMBOL_START[LTE][symbol])
                periods.append((index, symbol, start, start + int(SYMBOL_LENGTH[NR][2 * symbol])))
        return periods

    def _checks(self, periods, position, channel):
        index, symbol, start, middle = periods[position]
        boundary = []
        middle_checks = []
        if self.track_threshold is None or position == 0 or start - 2400 - abs(channel.delay) < 0:
            return boundary, middle_checks
        previous_index, previous_symbol = periods[position - 1][:2]
        before = self.allocation(previous_index)
        for tech, symbol_before in ((LTE, previous_symbol), (NR, 2 * previous_symbol + 1)):
            target = self._target(before, tech, symbol_before, previous_index == 0)
            if target:
                boundary.append((start - 1, tech, target))
        target = self._target(self.allocation(index), NR, 2 * symbol, index == 0)
        if target:
            middle_checks.append((middle - 1, NR, target))
        return boundary, middle_checks

    def _period(self, rng, signal, periods, position, channel, attempts):
        index, symbol, start, middle = periods[position]
        allocation = self.allocation(index)
        number = self.subframe_number(index)
        boundary, middle_checks = self._checks(periods, position, channel)

        def first_part():
            lte_piece = lte_symbol(rng, allocation, number, symbol, self.lte_cell_id)
            piece = lte_piece[:middle - start] + nr_symbol(rng, allocation, number, 2 * symbol, self.nr_cell_id)
            return piece, lte_piece

        best = None
        strict = any(check[2] == "strict" for check in boundary + middle_checks)
        for retry in range(60 if strict else 24):
            lte_piece, missed = self._draw(signal, start, first_part, boundary, channel, attempts)
            lte_tail = lte_piece[middle - start:]

            def second_part():
                return lte_tail + nr_symbol(rng, allocation, number, 2 * symbol + 1, self.nr_cell_id), None

            missed_middle = self._draw(signal, middle, second_part, middle_checks, channel, attempts // 2)[1]
            end = start + len(lte_piece)
            if best is None or missed + missed_middle < sum(best[:2]):
                best = (missed, missed_middle, signal[start:end].copy())
            if not missed_middle:
                break
        signal[start:end] = best[2]
        return best[0], best[1]

    def _radio(self, rng, channel, first_subframe, last_subframe):
        origin = first_subframe * SAMPLES_PER_SUBFRAME
        signal = np.zeros((last_subframe - first_subframe) * SAMPLES_PER_SUBFRAME, dtype=complex)
        periods = self._periods(first_subframe, last_subframe, origin)
        misses = {}
        for position in range(len(periods)):
            # a boundary that cannot be met is usually fixed by drawing the period before it again
            for retry in range(16):
                misses[position] = self._period(rng, signal, periods, position, channel, 150)
                if not misses[position][0] or position == 0 or retry == 15:
                    break
                for again in range(8):
                    misses[position - 1] = self._period(rng, signal, periods, position - 1, channel, 150)
                    if not any(misses[position - 1]):
                        break
        self.unmet += sum(sum(missed) for missed in misses.values())
        return signal, origin

    def samples(self, last):
        margin = 64
        low = self.first - self.marker - margin
        high = last - self.marker + margin
        first_subframe = math.floor(low / SAMPLES_PER_SUBFRAME) - 1
        last_subframe = math.ceil(high / SAMPLES_PER_SUBFRAME)
        outputs = []
        count = last - self.first
        for axc, channel in enumerate(self.channels):
            rng = np.random.default_rng([*self.seed, axc])
            if channel.kind == "noise":
                signal = rng.normal(scale=channel.noise / math.sqrt(2.0), size=(2, count))
                outputs.append(signal[0] + 1j * signal[1])
                continue
            if channel.kind == "random":
                outputs.append(rng.integers(-32768, 32768, size=count) + 1j * rng.integers(-32768, 32768, size=count))
                continue
            size = (last_subframe - first_subframe) * SAMPLES_PER_SUBFRAME
            noise = rng.normal(scale=channel.noise / math.sqrt(2.0), size=(2, size))
            noise = noise[0] + 1j * noise[1]
            rotation = channel.gain * np.exp(1j * channel.phase)

            def received(piece, first):
                value = rotation * piece + noise[first:first + len(piece)]
                return np.rint(value.real) + 1j * np.rint(value.imag)

            self._received = received
            composite, origin = self._radio(rng, channel, first_subframe, last_subframe)
            local = np.arange(self.first, last) - self.marker - channel.delay - origin
            outputs.append(received(composite, 0)[local])
        return outputs
