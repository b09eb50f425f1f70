import sys
from types import SimpleNamespace

import numpy as np

from model.codes import GOLD_OFFSET, SYNC_WORD, crc16, crc32, crc_update, gold_sequence, twiddle_table
from model.numerology import LTE, RB_COUNT
from model.slice_model import (
    DEADLINE, EVENT_RX_RESET, FFT_LATENCY, LINK_DETECT, REQUEST_DELAY, ControlModel, OffsetFilter, ResetEvent,
    SliceModel, Tracker, Window, split_intervals,
)

CHECK_TEXT = b"123456789"


def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc = crc_update(crc, byte, 8, 0x1021, 16)
    return crc


def crc32_bytes(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = crc_update(crc, byte, 8, 0x04C11DB7, 32)
    return crc


def check_crc():
    assert crc16_bytes(CHECK_TEXT) == 0x29B1, hex(crc16_bytes(CHECK_TEXT))
    assert crc32_bytes(CHECK_TEXT) == 0x0376E6E7, hex(crc32_bytes(CHECK_TEXT))

    # halfword and word entry points against the byte-wise ones
    halfwords = [0x3132, 0x3334, 0x3536, 0x3738]
    assert crc16(halfwords) == crc16_bytes(b"12345678")
    words = [0x31323334, 0x35363738]
    assert crc32(words) == crc32_bytes(b"12345678")


# first bits worked out by hand from x1(n+31) = x1(n+3) + x1(n) and
# x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n), with no 1600-step offset
HAND_BITS = {
    0: [1] + [0] * 30 + [1, 0, 0, 0],
    2: [1, 1] + [0] * 29 + [0, 1, 0],
}


def check_gold_by_hand():
    for c_init, bits in HAND_BITS.items():
        found = gold_sequence(c_init, len(bits), offset=0).tolist()
        assert found == bits, (c_init, found)


def _advance(state, taps, steps):
    # the register state after `steps` shifts, as a bit mask, by squaring the companion matrix
    def step(vector):
        feedback = 0
        for tap in taps:
            feedback ^= (vector >> tap) & 1
        return (vector >> 1) | (feedback << 30)

    columns = [step(1 << bit) for bit in range(31)]

    def apply(matrix, vector):
        result = 0
        for bit in range(31):
            if (vector >> bit) & 1:
                result ^= matrix[bit]
        return result

    while steps:
        if steps & 1:
            state = apply(columns, state)
        columns = [apply(columns, column) for column in columns]
        steps >>= 1
    return state


def check_gold_offset():
    for c_init in (0, 1, 0x12345, 2 ** 31 - 1, 1_234_567_891 % 2 ** 31):
        x1 = _advance(1, (0, 3), GOLD_OFFSET)
        x2 = _advance(c_init, (0, 1, 2, 3), GOLD_OFFSET)
        expected = [((x1 ^ x2) >> bit) & 1 for bit in range(31)]
        assert gold_sequence(c_init, 31).tolist() == expected, c_init


def check_twiddles():
    assert twiddle_table(0)[0] == (32767, 0)
    assert twiddle_table(0)[64] == (0, 32767)
    assert twiddle_table(0)[128] == (-32767, 0)
    assert twiddle_table(1)[0] == (32767, 0)
    assert twiddle_table(2)[255] == (23170, 23170)
    assert all(cosine >= sine >= 0 for cosine, sine in twiddle_table(2))


def check_sync_word():
    stream = (SYNC_WORD << 64) | (SYNC_WORD << 32) | SYNC_WORD
    for shift in range(1, 32):
        assert (stream >> shift) & 0xFFFFFFFF != SYNC_WORD, shift


# estimates in 1/64 sample worked out by hand from the rule of the prefix trackers
FILTER_STEPS = [
    # valid, prominent, offset, estimate after, locked after
    (True, True, 10, 640, False),
    (True, True, 30, 1920, False),
    (True, True, 31, 1952, False),
    (True, True, 29, 1928, False),
    (True, True, 30, 1927, False),
    (True, True, 30, 1926, True),
    # a locked tracker takes a valid measurement whether prominent or not
    (True, False, -10, 1862, True),
    (False, True, 0, 1862, True),
    (True, True, 33, 1877, True),
    (True, True, 60, 1941, True),
    (False, False, 0, 1941, True),
    (True, True, 0, 1877, True),
    (False, True, 0, 1877, True),
    (False, True, 0, 1877, True),
    (False, True, 0, 1877, False),
    (True, True, 5, 320, False),
    # while unlocked a valid measurement that is not prominent counts as invalid
    (True, False, 6, 320, False),
    (True, True, 7, 448, False),
]


def check_offset_filter():
    state = OffsetFilter()
    for step, (valid, prominent, offset, estimate, locked) in enumerate(FILTER_STEPS):
        state.measure(valid, offset, prominent)
        assert (state.estimate, state.locked) == (estimate, locked), (step, state.estimate, state.locked)
        if step == 16:
            assert state.agreed == 0, (step, state.agreed)
    assert state.target() == 7 - 24


def check_tracker_metric():
    # one product at the lag, so the sum is the product itself
    tracker = Tracker(0, LTE)
    samples = (np.zeros(2600, dtype=np.int64), np.zeros(2600, dtype=np.int64))
    samples[0][252], samples[1][252] = 3, 4
    samples[0][2300], samples[1][2300] = -2, 1
    metric = tracker.metric((0, 2600), samples)
    # (-2 + j)(3 - 4j) = -2 + 11j, so 11 plus half of 2, for the 144 sums that hold it
    found = [int(metric[index]) for index in (2299, 2300, 2443, 2444)]
    assert found == [0, 12, 12, 0], found


def check_tracker_energy():
    # |3 + 4j|^2 in the 144 sums that hold the sample, and 5^2 + 12^2 from the next one on
    tracker = Tracker(0, LTE)
    samples = (np.zeros(600, dtype=np.int64), np.zeros(600, dtype=np.int64))
    samples[0][252], samples[1][252] = 3, 4
    samples[0][253], samples[1][253] = 5, -12
    energy = tracker.energy((0, 600), samples)
    found = [int(energy[index]) for index in (251, 252, 253, 395, 396, 397)]
    assert found == [0, 25, 194, 194, 169, 0], found


def check_restart_split():
    # a restart inside an enable interval starts a new interval at the marker, one on its edge does not
    pieces = split_intervals([(100, 900), (1000, 1200)], [100, 450, 1100, 1200])
    assert pieces == [(100, 450), (450, 900), (1000, 1100), (1100, 1200)], pieces


# the cycle-level part of the model on windows and lock changes given by hand, over an idle control lane
STREAM_PERIODS = 8000


def simulate(windows, lock_changes, events=()):
    ctrl = np.full(STREAM_PERIODS, SYNC_WORD, dtype=np.uint32)
    model = SliceModel(ctrl, None, list(events))
    model.control = ControlModel(ctrl, model.events)
    model.control.run()
    model.trackers = [SimpleNamespace(axc=0, tech=LTE, lock_changes=lock_changes)]
    model.windows = windows
    model.simulate()
    return model


def lte_window(model_clock, axc, symbol, period, request=None):
    window = Window(axc, LTE, 0, symbol, period, request or model_clock.write_time(period) + REQUEST_DELAY)
    window.energy = np.full(RB_COUNT[LTE], 1e9)
    if symbol in (0, 4, 7, 11):
        window.correlation = np.full(RB_COUNT[LTE], 1e9)
    return window


def slot_windows(clock):
    return [lte_window(clock, 0, 7, 1000), lte_window(clock, 0, 8, 3192)]


def check_stop_decision():
    clock = SliceModel(np.zeros(1), None, []).clock

    # the slot of symbols 7 and 8 is decided at the deadline of symbol 8, the trackers having stopped before it
    windows = slot_windows(clock)
    model = simulate(windows, [(0, True), (3300, False)])
    deadline = windows[1].arrive + DEADLINE
    found = [(time, tech, subframe, slot, counted, symbols) for time, tech, subframe, slot, counted, symbols in model.slot_log]
    assert found == [(deadline, LTE, 0, 1, 2 * RB_COUNT[LTE], [7, 8])], found

    # and at the unlock when the trackers stop after that deadline
    unlock = (deadline + 40000) // 36
    model = simulate(slot_windows(clock), [(0, True), (unlock, False)])
    found = [entry[0] for entry in model.slot_log]
    assert found == [clock.write_time(unlock)], found

    # a tracker still locked, or locked until the end of the stream, keeps the slot undecided
    for changes in ([(0, True)], [(0, True), (STREAM_PERIODS, False)]):
        model = simulate(slot_windows(clock), changes)
        assert not model.slot_log, model.slot_log


def check_loss_discard():
    clock = SliceModel(np.zeros(1), None, []).clock

    # eight losses in a row with windows of four AxCs queued before the first one, one requested in the cycle
    # of the last loss from a sample written before it, and one of a sample after the last loss
    events = [ResetEvent(1000 + 20 * count, EVENT_RX_RESET, 14, 8) for count in range(8)]
    first_loss = clock.period_start(1000) + 14 + LINK_DETECT
    last_loss = clock.period_start(1140) + 14 + LINK_DETECT
    windows = [lte_window(clock, axc, 7, 995 + axc) for axc in range(4)]
    windows.append(lte_window(clock, 0, 8, 1138, request=last_loss))
    windows.append(lte_window(clock, 1, 9, 1400))
    model = simulate(windows, [(0, True)], events)
    kept = [(window.axc, window.symbol) for window in windows if not window.dropped]
    assert kept == [(1, 9)], kept
    assert windows[0].start + FFT_LATENCY > first_loss, "no window was in the transform at the first loss"
    closed = [(tech, symbol, entry["axcs"]) for _, tech, _, symbol, entry in model.symbol_log]
    assert closed == [(LTE, 9, [1])], closed


CHECKS = [check_crc, check_gold_by_hand, check_gold_offset, check_twiddles, check_sync_word, check_offset_filter,
          check_tracker_metric, check_tracker_energy, check_restart_split, check_stop_decision, check_loss_discard]


def main():
    failed = 0
    for check in CHECKS:
        try:
            check()
            print(f"pass {check.__name__}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
