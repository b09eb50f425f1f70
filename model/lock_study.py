# Generates the lock time and window accuracy figures of the prefix trackers that the Specification
# (section "Prefix trackers") and the document Tracker lock study quote. Run it as
# `python3 -m model.lock_study` from the top of the repository.
import math
import sys
import time

import numpy as np

from model.codes import reference_values
from model.numerology import (
    FFT_SIZE, LTE, NR, RB_BINS, RB_COUNT, REFERENCE_SYMBOLS, SAMPLES_PER_SUBFRAME, SYMBOL_END, SYMBOL_LENGTH,
    TECH_NAMES, TRACK_LENGTH, c_init, reference_elements, slot_of,
)
from model import radio
from model.radio import Allocation, Channel, Segment, Traffic, lte_symbol, nr_symbol
from model.slice_model import WINDOW_BACKOFF, Tracker

# the gains, limits and tests were chosen on the tuning draws only. The first held-out set was run after
# the earlier choices and has been seen since; the second held-out set, from seeds that no earlier run
# used, was run once after the tail test and the agreement count were chosen, and changed nothing
TUNING_SEEDS = tuple(range(1000, 1120))
HELD_OUT_SEEDS = tuple(range(2000, 2120))
SECOND_HELD_OUT_SEEDS = tuple(range(3000, 3120))

SUBFRAMES = 6
THRESHOLD = 3000
NOISE = {"bench": 8.0, "low": 1600.0}
LTE_CELL = 301
NR_CELL = 777
# the test cases' classifier thresholds, for the occupancy that a false lock's windows would count
ENERGY_THRESHOLD = 264
CORR_THRESHOLD = 212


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


# The occupancy counts that the windows of one tracker would add on a single AxC: a block counts in a
# symbol when its energy reaches the threshold and a reference symbol of the same slot finds it present.
def window_occupancy(samples, tech, requests):
    size = FFT_SIZE[tech]
    cell = LTE_CELL if tech == LTE else NR_CELL
    slots = {}
    for period, number, symbol, target in requests:
        data = (samples[0][period - size + 1:period + 1] + 1j * samples[1][period - size + 1:period + 1]).astype(complex)
        data[1::2] *= -1
        spectrum = np.fft.fft(data) / size
        energy = (np.abs(spectrum[RB_BINS[tech]]) ** 2).sum(axis=1) >= 256 * ENERGY_THRESHOLD
        slot = slots.setdefault((period // SAMPLES_PER_SUBFRAME, number, slot_of(tech, symbol)),
                                {"present": np.zeros(RB_COUNT[tech], dtype=bool), "energy": []})
        slot["energy"].append(energy)
        if symbol in REFERENCE_SYMBOLS[tech]:
            k, index = reference_elements(tech, symbol, cell)
            values = reference_values(c_init(tech, number, symbol, cell), index)
            sums = np.zeros(RB_COUNT[tech], dtype=complex)
            np.add.at(sums, k // 12, spectrum[RB_BINS[tech].reshape(-1)[k]] * np.conj(values))
            slot["present"] |= np.abs(sums.real) + np.abs(sums.imag) >= CORR_THRESHOLD
    counts = [int((energy & slot["present"]).sum()) for slot in slots.values() for energy in slot["energy"]]
    return sum(counts), sum(count > 0 for count in counts)


# the floor sets receive one technology weaker than the other by scaling its amplitudes in the radio model
def set_level(weaker, level_db):
    scale = 10 ** (level_db / 20)
    radio.LTE_AMPLITUDE = BASE_AMPLITUDES[0] * (scale if weaker == LTE else 1.0)
    radio.NR_AMPLITUDE = BASE_AMPLITUDES[1] * (scale if weaker == NR else 1.0)
    radio.DMRS_AMPLITUDE = BASE_AMPLITUDES[2] * (scale if weaker == NR else 1.0)


BASE_AMPLITUDES = (radio.LTE_AMPLITUDE, radio.NR_AMPLITUDE, radio.DMRS_AMPLITUDE)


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
        for period, number, symbol, valid, offset, value, estimate, level, tail, prominent in tracker.measurements:
            end = period - 64 - TRACK_LENGTH[tech]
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
            "prominent": [valid and prominent for period, number, symbol, valid, offset, value, estimate, level, tail, prominent
                          in tracker.measurements],
            "occupancy": window_occupancy(samples, tech, tracker.requests) if tech == absent else (0, 0),
            "peaks": [(symbol, valid, offset - delay, value / max(level, 1), tail / max(value, 1))
                      for period, number, symbol, valid, offset, value, estimate, level, tail, prominent in tracker.measurements],
        }
    return results


def false_locks(name, parts):
    locked = sum(part["locks"] > 0 for part in parts)
    time_share = np.array([part["locked_time"] for part in parts])
    valid = np.concatenate([part["valid"] for part in parts])
    prominent = np.concatenate([part["prominent"] for part in parts])
    blocks = sum(part["occupancy"][0] for part in parts)
    symbols = sum(part["occupancy"][1] for part in parts)
    print(f"  {name} absent, its tracker: {locked} of {len(parts)} draws locked, {sum(part['locks'] for part in parts)} locks, "
          f"locked {time_share.mean():.2%} of the tracked time (worst draw {time_share.max():.1%}), "
          f"{sum(part['windows'] for part in parts)} windows, {valid.mean():.1%} of {len(valid)} measurements valid, "
          f"{prominent.mean():.1%} valid and prominent; occupancy counted {blocks} blocks in {symbols} symbols")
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
        prominent = np.concatenate([part["prominent"] for part in parts])
        print(f"  {TECH_NAMES[tech]}: {valid.mean():.1%} of {len(valid)} measurements valid, {prominent.mean():.1%} valid and prominent")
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
FLOOR_LEVELS = (-3, -4, -5, -6)


# a step of the stream's timing on equal-power traffic, locked before it: the stream follows one delay up
# to the step and the other after it, from the same radio and noise
STEP_SEEDS = tuple(range(1000, 1020))
STEP_SUBFRAMES = 9
STEP_AT = 5 * SAMPLES_PER_SUBFRAME + 7000
STEPS = (-30, 30, 60)


def step_study():
    count = STEP_SUBFRAMES * SAMPLES_PER_SUBFRAME
    for step in STEPS:
        for tech in (LTE, NR):
            unlocked = 0
            relocked = 0
            outside = []
            for seed in STEP_SEEDS:
                rng = np.random.default_rng([seed, 1])
                phase = float(rng.uniform(0, 2 * math.pi))
                streams = []
                for delay in (0, step):
                    traffic = Traffic(np.random.default_rng([seed, 2]))
                    channel = Channel(gain=1.0, phase=phase, delay=delay, noise=NOISE["bench"])
                    streams.append(Segment(0, 0, 0, [channel], traffic, LTE_CELL, NR_CELL, seed=[seed, 3]).samples(count)[0])
                stream = np.concatenate([streams[0][:STEP_AT], streams[1][STEP_AT:]])
                samples = (np.rint(stream.real).astype(np.int64), np.rint(stream.imag).astype(np.int64))
                tracker = Tracker(0, tech)
                tracker.process((0, count), samples, StudyControl(count))
                changes = [(period, locked) for period, locked in tracker.lock_changes if STEP_AT <= period < count]
                unlocked += any(not locked for period, locked in changes)
                relocked += any(locked for period, locked in changes)
                wrong = 0
                for period, number, symbol, target in tracker.requests:
                    if period < STEP_AT:
                        continue
                    prefix = int(SYMBOL_LENGTH[tech][symbol]) - FFT_SIZE[tech]
                    wrong += not -prefix <= target - step <= 0
                outside.append(wrong)
            print(f"step: {step:+d} samples at sample {STEP_AT}, {TECH_NAMES[tech]}, seeds {STEP_SEEDS[0]} to {STEP_SEEDS[-1]}, "
                  f"delay 0 before it: {unlocked} of {len(STEP_SEEDS)} unlocked and {relocked} locked again by the end of "
                  f"subframe {STEP_SUBFRAMES - 1}; windows outside their symbol after the step: worst {max(outside)}, "
                  f"in {sum(wrong > 0 for wrong in outside)} streams", flush=True)


# the residual of the other technology at a tracker's lag, against true peaks, on the tuning draws
def cause_study():
    seeds = TUNING_SEEDS
    for kind, absent in TRAFFIC.items():
        rows = [draw(seed, delay_of(position, len(seeds)), NOISE["bench"], absent) for position, seed in enumerate(seeds)]
        for tech in (LTE, NR):
            peaks = np.array([peak for row in rows for peak in row[tech]["peaks"]])
            symbol, valid, error, ratio, tail = peaks.T
            valid = valid.astype(bool)
            near = np.abs(error[valid]) <= 8
            # peak positions that are uniform over the search range fall within 8 samples of the true offset
            # in about 17 / 129 of the measurements, less where the delay puts the offset near an edge
            print(f"cause: {kind}, {TECH_NAMES[tech]} tracker{' (absent)' if tech == absent else ''}: "
                  f"metric / P median {np.median(ratio):.2f}, 90th percentile {np.percentile(ratio, 90):.2f}; "
                  f"{valid.mean():.1%} valid; of those, {near.mean():.1%} within 8 samples of the true offset, "
                  f"metric L later / peak median {np.median(tail[valid]):.2f}, "
                  f"{np.mean(tail[valid] <= 0.5):.1%} at most a half", flush=True)
            if tech == absent or absent is None:
                for parity in (0, 1):
                    chosen = symbol % 2 == parity
                    print(f"cause: {kind}, {TECH_NAMES[tech]} tracker, {'even' if parity == 0 else 'odd'} symbols: "
                          f"{valid[chosen].mean():.1%} valid, metric / P median {np.median(ratio[chosen]):.2f}")

    # the part of an lte symbol that repeats after 1,024 samples: sum of (-1)^bin |X|^2 over its bins
    traffic = Traffic(np.random.default_rng([TUNING_SEEDS[0], 2]))
    rng = np.random.default_rng([TUNING_SEEDS[0], 3])
    worst = 0.0
    for subframe in range(SUBFRAMES):
        allocation = traffic.subframe()
        for symbol in range(14):
            piece = lte_symbol(rng, allocation, subframe, symbol, LTE_CELL)
            spectrum = np.fft.fft(piece[-FFT_SIZE[LTE]:])
            power = np.abs(spectrum) ** 2
            sign = np.where(np.arange(FFT_SIZE[LTE]) % 2 == 0, 1.0, -1.0)
            if power.sum() > 0:
                worst = max(worst, abs((sign * power).sum()) / power.sum())
    print(f"cause: lte symbols of {SUBFRAMES} subframes of tuning draw {TUNING_SEEDS[0]}: the part that repeats after "
          f"1,024 samples is at most {worst:.2e} of the symbol energy")


# how far below the other a technology can be received and still be tracked, on the tuning draws
def floor_study():
    seeds = TUNING_SEEDS
    for weaker in (LTE, NR):
        for level in FLOOR_LEVELS:
            set_level(weaker, level)
            rows = [draw(seed, delay_of(position, len(seeds)), NOISE["bench"]) for position, seed in enumerate(seeds)]
            parts = [row[weaker] for row in rows]
            symbols = [part["lock_symbols"] for part in parts if part["lock_symbols"] is not None]
            valid = np.concatenate([part["valid"] for part in parts])
            prominent = np.concatenate([part["prominent"] for part in parts])
            print(f"floor: {TECH_NAMES[weaker]} {level} dB below the other, tuning draws, noise {NOISE['bench']}: "
                  f"locked {len(symbols)} of {len(parts)}, lock time median "
                  f"{np.median(symbols) if symbols else float('nan'):.0f}, worst {max(symbols) if symbols else '-'} symbols, "
                  f"{valid.mean():.1%} valid, {prominent.mean():.1%} valid and prominent, "
                  f"{sum(part['unlocks'] for part in parts)} unlocks, {sum(part['outside'] for part in parts)} windows outside", flush=True)
    set_level(None, 0)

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
    sets = {"tuning": TUNING_SEEDS, "held-out": HELD_OUT_SEEDS, "second-held-out": SECOND_HELD_OUT_SEEDS}
    if sys.argv[1:] == ["floor"]:
        floor_study()
        return
    if sys.argv[1:] == ["step"]:
        step_study()
        return
    if sys.argv[1:] == ["cause"]:
        cause_study()
        return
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
