import math

import numpy as np

from model.codes import reference_values
from model.numerology import (
    FFT_SIZE, LTE, NR, RB_COUNT, RB_OVERLAP, REFERENCE_SYMBOLS, SAMPLES_PER_SUBFRAME, SUBCARRIERS,
    SYMBOL_LENGTH, SYMBOL_START, SYMBOLS, c_init, fft_index, reference_elements,
)

LTE_AMPLITUDE = 150.0
NR_AMPLITUDE = LTE_AMPLITUDE * math.sqrt(2.0)
DMRS_AMPLITUDE = NR_AMPLITUDE * math.sqrt(2.0)
TONE_AMPLITUDE = 3.0 * LTE_AMPLITUDE

# lte rb -> subcarrier that lands on the bins fed by the 45 degree W2048 entry (bins 768 and 1280)
TONE_SUBCARRIER = {28: 344, 71: 855}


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


# Every lte symbol period is shared: lte takes about half of the blocks and nr most of the rest,
# so both technologies reach the receiver at about equal power in every symbol.
class Traffic:
    def __init__(self, rng, lte_share=0.45, nr_share=0.9):
        self.rng = rng
        self.lte_share = lte_share
        self.nr_share = nr_share

    def runs(self, count, fraction):
        return random_runs(self.rng, count, fraction)

    def subframe(self):
        allocation = Allocation()
        for slot in (0, 1):
            self._slot(allocation, slot)
        allocation.check()
        return allocation

    def _slot(self, allocation, slot):
        lte_first = 7 * slot
        nr_first = 14 * slot

        # lte reference symbols set the present blocks
        share = self.lte_share
        first_reference = self.runs(RB_COUNT[LTE], share)
        second_reference = self.runs(RB_COUNT[LTE], share)
        present = first_reference | second_reference
        allocation.lte[lte_first] = first_reference
        allocation.lte[lte_first + 4] = second_reference
        for offset in (1, 2, 3, 5, 6):
            inside = present & self.runs(RB_COUNT[LTE], 1.2 * share)
            outside = ~present & self.runs(RB_COUNT[LTE], 0.4 * share)
            allocation.lte[lte_first + offset] = inside | outside

        # nr fills the free blocks, dmrs in symbol 2 of the slot
        dmrs = nr_first + 2
        nr_present = ~allocation.nr_blocked(dmrs) & self.runs(RB_COUNT[NR], self.nr_share)
        allocation.nr[dmrs] = nr_present
        for symbol in range(nr_first, nr_first + 14):
            if symbol == dmrs:
                continue
            inside = nr_present & self.runs(RB_COUNT[NR], self.nr_share)
            outside = ~nr_present & self.runs(RB_COUNT[NR], self.nr_share)
            allocation.nr[symbol] = (inside | outside) & ~allocation.nr_blocked(symbol)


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


class Channel:
    def __init__(self, gain=1.0, phase=0.0, delay=0, noise=8.0, kind="radio"):
        self.gain = gain
        self.phase = phase
        self.delay = delay
        self.noise = noise
        self.kind = kind


# A segment is one radio seen on every AxC from lane period `first` on, with subframe 0 of the
# segment starting at lane period `marker`. Each AxC draws its data and noise once from its own seed.
class Segment:
    def __init__(self, first, marker, subframe, channels, traffic, lte_cell_id, nr_cell_id, seed, adjust=None):
        self.first = first
        self.marker = marker
        self.subframe = subframe
        self.channels = channels
        self.traffic = traffic
        self.lte_cell_id = lte_cell_id
        self.nr_cell_id = nr_cell_id
        self.seed = seed
        self.adjust = adjust
        self.allocations = {}

    def subframe_number(self, index):
        return (self.subframe + index) % 10

    def allocation(self, index):
        if index not in self.allocations:
            allocation = self.traffic.subframe()
            if self.adjust is not None:
                self.adjust(index, allocation)
            allocation.check()
            self.allocations[index] = allocation
        return self.allocations[index]

    def _radio(self, rng, first_subframe, last_subframe):
        origin = first_subframe * SAMPLES_PER_SUBFRAME
        signal = np.zeros((last_subframe - first_subframe) * SAMPLES_PER_SUBFRAME, dtype=complex)
        for index in range(first_subframe, last_subframe):
            allocation = self.allocation(index)
            number = self.subframe_number(index)
            base = index * SAMPLES_PER_SUBFRAME - origin
            for symbol in range(SYMBOLS[LTE]):
                piece = lte_symbol(rng, allocation, number, symbol, self.lte_cell_id)
                start = base + int(SYMBOL_START[LTE][symbol])
                signal[start:start + len(piece)] += piece
            for symbol in range(SYMBOLS[NR]):
                piece = nr_symbol(rng, allocation, number, symbol, self.nr_cell_id)
                start = base + int(SYMBOL_START[NR][symbol])
                signal[start:start + len(piece)] += piece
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
            composite, origin = self._radio(rng, first_subframe, last_subframe)
            value = channel.gain * np.exp(1j * channel.phase) * composite + noise[0] + 1j * noise[1]
            local = np.arange(self.first, last) - self.marker - channel.delay - origin
            outputs.append(np.rint(value.real[local]) + 1j * np.rint(value.imag[local]))
        return outputs
