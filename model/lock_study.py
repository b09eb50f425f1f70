# Generates the lock time and window accuracy figures of the prefix trackers that the Specification
# (section "Prefix trackers") and the document Tracker lock study quote. Run it as
# `python3 -m model.lock_study` from the top of the repository.
import math
import sys
import time

import numpy as np

from model.codes import reference_values
from model.numerology import (
    FFT_SIZE, LTE, NR, RB_BINS, RB_COUNT, SAMPLES_PER_SUBFRAME, SYMBOL_END, SYMBOL_LENGTH, TECH_NAMES, TRACK_LENGTH,
    c_init, reference_elements,
)
from model.radio import Allocation, Channel, Segment, Traffic, lte_symbol, nr_symbol
from model.slice_model import WINDOW_BACKOFF, Tracker

# the gains were chosen on the tuning draws, the figures are quoted from the held-out draws
TUNING_SEEDS = tuple(range(1000, 1120))
HELD_OUT_SEEDS = tuple(range(2000, 2120))

SUBFRAMES = 6
THRESHOLD = 3000
NOISE = {"bench": 8.0, "low": 1600.0}
LTE_CELL = 301
NR_CELL = 777


class StudyControl:
    def __init__(self, count):
        periods = np.arange(count)
        self.track_threshold = np.full(count, THRESHOLD)
        self.index = periods % SAMPLES_PER_SUBFRAME
        self.subframe = (periods // SAMPLES_PER_SUBFRAME) % 10


def delay_of(position, count):
    return round(-64 + 128 * position / (count - 1))


def power_ratio(segment):
    lte = 0.0
    nr = 0.0
    for allocation in segment.allocations.values():
        lte += 12 * 150.0 ** 2 * allocation.lte.sum() * 2
        nr += 12 * 2 * 150.0 ** 2 * allocation.nr.sum()
    return nr / lte


# |re s| + |im s|, the metric before max + min / 2, for the spread of single peaks only
def plain_metric(samples, tech, count):
    size = FFT_SIZE[tech]
    length = TRACK_LENGTH[tech]
    i_part, q_part = samples
    real = np.concatenate([[0], np.cumsum(i_part[size:] * i_part[:-size] + q_part[size:] * q_part[:-size])])
    imag = np.concatenate([[0], np.cumsum(q_part[size:] * i_part[:-size] - i_part[size:] * q_part[:-size])])
    metric = np.zeros(count, dtype=np.int64)
    metric[size + length - 1:] = np.abs(real[length:] - real[:-length]) + np.abs(imag[length:] - imag[:-length])
    return metric


# the same draws with one technology's blocks emptied, as on a carrier with no users of it
def remover(absent):
    if absent is None:
        return None

    def adjust(index, allocation):
        if absent == LTE:
            allocation.lte[:] = False
        else:
            allocation.nr[:] = False
    return adjust


def draw(seed, delay, noise, absent=None):
    rng = np.random.default_rng([seed, 1])
    channel = Channel(gain=1.0, phase=float(rng.uniform(0, 2 * math.pi)), delay=delay, noise=noise)
    enable = int(rng.integers(0, SAMPLES_PER_SUBFRAME))
    count = SUBFRAMES * SAMPLES_PER_SUBFRAME
    traffic = Traffic(np.random.default_rng([seed, 2]))
    segment = Segment(0, 0, 0, [channel], traffic, LTE_CELL, NR_CELL, seed=[seed, 3], adjust=remover(absent))
    stream = segment.samples(count)[0]
    samples = (np.rint(stream.real).astype(np.int64), np.rint(stream.imag).astype(np.int64))
    assert max(np.abs(samples[0]).max(), np.abs(samples[1]).max()) <= 32767, f"seed {seed}: sample clipped"
    signal = float(np.mean(np.abs(stream) ** 2)) - noise ** 2
    control = StudyControl(count)

    results = {"snr": 10 * math.log10(signal / noise ** 2), "ratio": power_ratio(segment) if absent is None else 1.0}
    for tech in (LTE, NR):
        tracker = Tracker(0, tech)
        tracker.process((enable, count), samples, control)
        locks = [period for period, locked in tracker.lock_changes if locked]
        unlocks = [period for period, locked in tracker.lock_changes if not locked and period < count]
        ends = [subframe * SAMPLES_PER_SUBFRAME + int(end) for subframe in range(SUBFRAMES) for end in SYMBOL_END[tech]]
        errors = []
        outside = 0
        for period, number, symbol, target in tracker.requests:
            prefix = int(SYMBOL_LENGTH[tech][symbol]) - FFT_SIZE[tech]
            error = target - delay
            errors.append(error + WINDOW_BACKOFF)
            outside += not -prefix <= error <= 0
        plain = plain_metric(samples, tech, count)
        single = []
        for period, number, symbol, valid, offset, value, estimate, level in tracker.measurements:
            end = period - 64
            single.append((offset - delay, int(np.argmax(plain[end - 64:end + 65])) - 64 - delay))
        changes = [(enable, False), *tracker.lock_changes]
        locked_time = sum(min(second[0], count) - first[0] for first, second in zip(changes, changes[1:]) if first[1])
        lock = locks[0] if locks else None
        results[tech] = {
            "single": single,
            "lock_samples": None if lock is None else lock - enable,
            "lock_symbols": None if lock is None else sum(enable <= end <= lock for end in ends),
            "unlocks": len(unlocks),
            "windows": len(tracker.requests),
            "outside": outside,
            "errors": errors,
            "locks": len(locks),
            "locked_time": locked_time / (count - enable),
            "valid": [valid for period, number, symbol, valid, *rest in tracker.measurements],
        }
    return results


def false_locks(name, parts):
    locked = sum(part["locks"] > 0 for part in parts)
    time_share = np.array([part["locked_time"] for part in parts])
    valid = np.concatenate([part["valid"] for part in parts])
    print(f"  {name} absent, its tracker: {locked} of {len(parts)} draws locked, {sum(part['locks'] for part in parts)} locks, "
          f"locked {time_share.mean():.2%} of the tracked time (worst draw {time_share.max():.1%}), "
          f"{sum(part['windows'] for part in parts)} windows, {valid.mean():.1%} of {len(valid)} measurements valid")
    return locked


def summary(name, seeds, noise, absent=None):
    began = time.time()
    rows = [draw(seed, delay_of(position, len(seeds)), noise, absent) for position, seed in enumerate(seeds)]
    snr = np.array([row["snr"] for row in rows])
    ratio = np.array([row["ratio"] for row in rows])
    print(f"{name}: seeds {seeds[0]} to {seeds[-1]} ({len(seeds)} draws), delays -64 to 64, "
          f"SNR {snr.min():.1f} to {snr.max():.1f} dB, nr to lte power {10 * math.log10(ratio.mean()):+.2f} dB "
          f"({time.time() - began:.0f} s)")
    figures = {}
    for tech in (LTE, NR):
        parts = [row[tech] for row in rows]
        if tech == absent:
            figures[tech] = (0, 0, 0, 0, false_locks(TECH_NAMES[tech], parts))
            continue
        locked = [part for part in parts if part["lock_samples"] is not None]
        samples = np.array([part["lock_samples"] for part in locked])
        symbols = np.array([part["lock_symbols"] for part in locked])
        errors = np.concatenate([part["errors"] for part in locked]) if locked else np.zeros(0)
        windows = sum(part["windows"] for part in parts)
        outside = sum(part["outside"] for part in parts)
        unlocks = sum(part["unlocks"] for part in parts)
        slowest = int(np.argmax([-1 if part["lock_samples"] is None else part["lock_samples"] for part in parts]))
        print(f"  {TECH_NAMES[tech]}: locked {len(locked)} of {len(parts)}, "
              f"lock time median {np.median(samples):.0f}, 90th percentile {np.percentile(samples, 90):.0f}, "
              f"worst {samples.max()} samples (seed {seeds[slowest]}, delay {delay_of(slowest, len(seeds))}), "
              f"median {np.median(symbols):.0f}, 90th percentile {np.percentile(symbols, 90):.0f}, worst {symbols.max()} symbols")
        valid = np.concatenate([part["valid"] for part in parts])
        print(f"  {TECH_NAMES[tech]}: {valid.mean():.1%} of {len(valid)} measurements valid")
        print(f"  {TECH_NAMES[tech]}: {windows} windows, {outside} outside their symbol, {unlocks} unlocks, "
              f"rounded estimate minus delay from {errors.min()} to {errors.max()} samples, "
              f"99.9th percentile of its magnitude {np.percentile(np.abs(errors), 99.9):.0f}, "
              f"standard deviation {errors.std():.2f}")
        single = np.abs(np.array([pair for part in parts for pair in part["single"]]))
        for column, metric in enumerate(("max + min / 2", "|re s| + |im s|")):
            print(f"  {TECH_NAMES[tech]}: {len(single)} single peaks with {metric}: "
                  f"{np.mean(single[:, column] <= 1):.0%} within 1 sample, {np.mean(single[:, column] <= 8):.0%} within 8, "
                  f"{np.mean(single[:, column] > 16):.0%} further than 16")
        late = int(errors.max())
        print(f"  {TECH_NAMES[tech]}: backoff {WINDOW_BACKOFF} leaves {WINDOW_BACKOFF - late} samples "
              f"to the symbol end and {int(errors.min()) - WINDOW_BACKOFF + int(SYMBOL_LENGTH[tech][1] - FFT_SIZE[tech])} "
              f"to the start of a short prefix")
        figures[tech] = (len(locked), len(parts), outside, unlocks, 0)
    return figures


TRAFFIC = {"both": None, "lte-absent": LTE, "nr-absent": NR}

# reference correlation of a fully allocated symbol with its window ended early by the backoff
# and by the backoff plus the worst early error of the held-out draws
REFERENCE_SYMBOL = {LTE: 4, NR: 2}
EARLY = (0, WINDOW_BACKOFF, WINDOW_BACKOFF + 11)


def reference_loss():
    for tech in (LTE, NR):
        symbol = REFERENCE_SYMBOL[tech]
        allocation = Allocation()
        if tech == LTE:
            allocation.lte[:] = True
            piece = lte_symbol(np.random.default_rng([tech, 4]), allocation, 0, symbol, LTE_CELL)
        else:
            allocation.nr[:] = True
            piece = nr_symbol(np.random.default_rng([tech, 4]), allocation, 0, symbol, NR_CELL)
        size = FFT_SIZE[tech]
        cell = LTE_CELL if tech == LTE else NR_CELL
        k, index = reference_elements(tech, symbol, cell)
        values = reference_values(c_init(tech, 0, symbol, cell), index)
        bins = RB_BINS[tech].reshape(-1)[k]
        levels = []
        for early in EARLY:
            data = piece[len(piece) - size - early:len(piece) - early].copy()
            data[1::2] *= -1
            spectrum = np.fft.fft(data) / size
            sums = np.zeros(RB_COUNT[tech], dtype=complex)
            np.add.at(sums, k // 12, spectrum[bins] * np.conj(values))
            levels.append((np.abs(sums), np.abs(sums.real) + np.abs(sums.imag)))
        for early, (magnitude, metric) in zip(EARLY[1:], levels[1:]):
            ratio = magnitude / levels[0][0]
            print(f"  {TECH_NAMES[tech]} symbol {symbol}, window {early} samples early: |C| {ratio.mean():.3f} of the on-time value "
                  f"({20 * math.log10(ratio.mean()):+.2f} dB), |re C| + |im C| mean {np.mean(metric / levels[0][1]):.3f}, "
                  f"lowest block {metric.min() / levels[0][1].mean():.3f} of the on-time value")


def main():
    sets = {"tuning": TUNING_SEEDS, "held-out": HELD_OUT_SEEDS}
    names = [name for name in sys.argv[1:] if name in sets] or list(sets)
    kinds = [kind for kind in sys.argv[1:] if kind in TRAFFIC] or list(TRAFFIC)
    failed = False
    if not sys.argv[1:]:
        print("reference correlation against the window end")
        reference_loss()
    for name in names:
        for kind in kinds:
            for level, noise in NOISE.items():
                figures = summary(f"{name} draws, {kind}, noise {noise} ({level})", sets[name], noise, TRAFFIC[kind])
                for tech, (locked, total, outside, unlocks, false) in figures.items():
                    if locked < total or outside or unlocks or false:
                        failed = True
    if failed:
        print("some draws did not lock, unlocked, placed a window outside its symbol or locked on an absent technology")
        sys.exit(1)


if __name__ == "__main__":
    main()
