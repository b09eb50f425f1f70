import numpy as np

LTE = 0
NR = 1
TECH_NAMES = ("lte", "nr")

SAMPLES_PER_SUBFRAME = 30720
SAMPLES_PER_SLOT = 15360
CYCLES_PER_SAMPLE = 36

FFT_SIZE = (2048, 1024)
TRACK_LENGTH = (144, 72)
SYMBOLS = (14, 28)
SYMBOLS_PER_SLOT = (7, 14)
RB_COUNT = (100, 51)
SUBCARRIERS = (1200, 612)
MAP_GROUPS = (13, 7)
MAP_WORDS = (182, 196)
REFERENCE_SYMBOLS = ((0, 4, 7, 11), (2, 16))


def _slot_lengths(tech):
    if tech == LTE:
        return [2208] + [2192] * 6
    return [1112] + [1096] * 13


SYMBOL_LENGTH = tuple(np.array(_slot_lengths(tech) * 2) for tech in (LTE, NR))
SYMBOL_END = tuple(np.cumsum(lengths) - 1 for lengths in SYMBOL_LENGTH)
SYMBOL_START = tuple(SYMBOL_END[tech] - SYMBOL_LENGTH[tech] + 1 for tech in (LTE, NR))


def long_prefix(tech, symbol):
    return symbol % SYMBOLS_PER_SLOT[tech] == 0


def slot_of(tech, symbol):
    return symbol // SYMBOLS_PER_SLOT[tech]


def slot_last_symbol(tech, slot):
    return (slot + 1) * SYMBOLS_PER_SLOT[tech] - 1


def subcarrier_bin(tech, k):
    k = np.asarray(k)
    if tech == LTE:
        return np.where(k < 600, 424 + k, 425 + k)
    return 206 + k


RB_BINS = tuple(subcarrier_bin(tech, np.arange(SUBCARRIERS[tech])).reshape(RB_COUNT[tech], 12)
                for tech in (LTE, NR))


def fft_index(tech, k):
    # position in an unshifted transform buffer, frequency = bin - N/2
    size = FFT_SIZE[tech]
    return (subcarrier_bin(tech, k) - size // 2) % size


def frequency_15khz(tech, k):
    size = FFT_SIZE[tech]
    frequency = subcarrier_bin(tech, k) - size // 2
    return frequency if tech == LTE else 2 * frequency


def _rb_spans(tech):
    positions = frequency_15khz(tech, np.arange(SUBCARRIERS[tech])).reshape(RB_COUNT[tech], 12)
    return positions.min(axis=1), positions.max(axis=1)


_LTE_LOW, _LTE_HIGH = _rb_spans(LTE)
_NR_LOW, _NR_HIGH = _rb_spans(NR)

# overlap[r, q]: lte rb r and nr rb q share a frequency span
RB_OVERLAP = ((_LTE_LOW[:, None] <= _NR_HIGH[None, :]) & (_NR_LOW[None, :] <= _LTE_HIGH[:, None]))


def map_word(tech, symbol, rb):
    return MAP_GROUPS[tech] * symbol + rb // 8


def reference_elements(tech, symbol, cell_id):
    if tech == LTE:
        v = 0 if symbol in (0, 7) else 3
        shift = (v + cell_id % 6) % 6
        m = np.arange(200)
        return 6 * m + shift, m + 10
    k = np.arange(0, SUBCARRIERS[NR], 2)
    return k, k // 2


def c_init(tech, subframe, symbol, cell_id):
    slot = slot_of(tech, symbol)
    l = symbol % SYMBOLS_PER_SLOT[tech]
    n_s = 2 * subframe + slot
    if tech == LTE:
        return 2 ** 10 * (7 * (n_s + 1) + l + 1) * (2 * cell_id + 1) + 2 * cell_id + 1
    return (2 ** 17 * (14 * n_s + l + 1) * (2 * cell_id + 1) + 2 * cell_id) % 2 ** 31
