import math

import numpy as np

SYNC_WORD = 0x1ACFFC1D
GOLD_OFFSET = 1600


def crc_update(crc, value, width, poly, crc_width):
    top = 1 << (crc_width - 1)
    mask = (1 << crc_width) - 1
    for bit in range(width - 1, -1, -1):
        feedback = bool(crc & top) ^ bool((value >> bit) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly
    return crc


def crc16(halfwords):
    crc = 0xFFFF
    for halfword in halfwords:
        crc = crc_update(crc, halfword, 16, 0x1021, 16)
    return crc


def crc32(words):
    crc = 0xFFFFFFFF
    for word in words:
        crc = crc_update(crc, word, 32, 0x04C11DB7, 32)
    return crc


_X1_CACHE = []


def _x1_bits(total):
    while len(_X1_CACHE) < total:
        if not _X1_CACHE:
            _X1_CACHE.extend([1] + [0] * 30)
        n = len(_X1_CACHE) - 31
        _X1_CACHE.append(_X1_CACHE[n + 3] ^ _X1_CACHE[n])
    return _X1_CACHE[:total]


def gold_sequence(c_init, length, offset=GOLD_OFFSET):
    total = offset + length
    x1 = _x1_bits(total)
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total - 31):
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return np.array([x1[n] ^ x2[n] for n in range(offset, total)], dtype=np.uint8)


def reference_values(c_init, indices):
    indices = np.asarray(indices)
    c = gold_sequence(c_init, 2 * int(indices.max()) + 2).astype(np.int64)
    return (1 - 2 * c[2 * indices]) + 1j * (1 - 2 * c[2 * indices + 1])


# twiddle tables: target -> (points, first m)
TABLE_GEOMETRY = {0: (256, 0), 1: (1024, 0), 2: (2048, 1)}


def _rounded(value):
    scaled = 32767.0 * value
    fraction = scaled - math.floor(scaled)
    assert abs(fraction - 0.5) > 1e-6, "twiddle value on a rounding tie"
    return int(math.floor(scaled + 0.5))


def twiddle_table(target):
    points, first = TABLE_GEOMETRY[target]
    entries = []
    for word in range(256):
        angle = 2.0 * math.pi * (word + first) / points
        entries.append((_rounded(math.cos(angle)), _rounded(math.sin(angle))))
    return entries
