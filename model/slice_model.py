import heapq
import math
from dataclasses import dataclass, field

import numpy as np

from model import control
from model.codes import SYNC_WORD, crc16, crc32, reference_values, twiddle_table
from model.numerology import (
    CYCLES_PER_SAMPLE, FFT_SIZE, LTE, MAP_WORDS, NR, RB_BINS, RB_COUNT, REFERENCE_SYMBOLS,
    SAMPLES_PER_SUBFRAME, SYMBOL_END, SYMBOLS, TRACK_LENGTH, c_init, long_prefix, map_word,
    reference_elements, slot_last_symbol, slot_of,
)

AXC_COUNT = 4

# prefix tracker
SUM_BITS = 42
TRACK_FRACTION = 6
TRACK_GAIN = 4
TRACK_CLAMP = 16
TRACK_AGREE = 16
TRACK_LOCK_COUNT = 5
TRACK_FAR = 24
TRACK_MISSES = 6
TRACK_RATIO_SHIFT = 2
TRACK_TAIL_SHIFT = 1
WINDOW_BACKOFF = 24

# timing assumptions, in core_clk cycles
# The transform latency is not specified, so every decision that lands within TIMING_MARGIN
# of a frame's read of it is masked and the value below only needs to be roughly right.
WRITE_DELAY = CYCLES_PER_SAMPLE + 8
REQUEST_DELAY = 2
FFT_LATENCY = 2048 + 64
DEADLINE = 16384
SWEEP_CYCLES = 256
FRAME_WORDS = 1518
WORD_CYCLES = 16
FRAME_CYCLES = FRAME_WORDS * WORD_CYCLES
RX_CYCLE = 2.25
LINK_DETECT = 8

# a decision or count this close to a frame's read is masked
TIMING_MARGIN = 3000
INCREMENT_BURST = 2000
THRESHOLD_MARGIN = 0.15

EVENT_RX_RESET = 0x01
EVENT_CORE_RESET = 0x02
EVENT_BOTH_RESETS = 0x03
EVENT_RX_STOP = 0x04

STATUS_FIELDS = ("link", "running", "tables", "nr_locked", "lte_locked", "packet_error", "ecc_error",
                 "ecc_corrected")
ECC_FIELDS = ("ecc_error", "ecc_corrected")


@dataclass
class ResetEvent:
    period: int
    code: int
    offset: int
    length: int

    def core(self):
        return self.code in (EVENT_CORE_RESET, EVENT_BOTH_RESETS)

    def cycles(self):
        if self.code == EVENT_RX_RESET:
            return math.ceil(self.length * RX_CYCLE)
        if self.code == EVENT_CORE_RESET:
            return self.length
        if self.code == EVENT_BOTH_RESETS:
            return max(self.length, math.ceil(self.length * RX_CYCLE))
        return math.ceil(8 * RX_CYCLE)

    def release_period(self):
        if self.code == EVENT_RX_STOP:
            return self.period + 1
        return self.period + math.ceil((self.offset + self.cycles()) / CYCLES_PER_SAMPLE)

    def down_span(self, settle=16):
        return self.period - 1, self.release_period() + settle


@dataclass
class Window:
    axc: int
    tech: int
    subframe: int
    symbol: int
    period: int
    request: int
    energy: np.ndarray = None
    correlation: np.ndarray = None
    start: int = None
    arrive: int = None
    dropped: bool = False
    epoch: int = 0


@dataclass
class Frame:
    start: int
    number: int
    subframes: int
    status: dict
    symbols: list
    words: list = field(default_factory=list)
    mask: list = field(default_factory=list)
    uncertain_status: set = field(default_factory=set)
    uncertain_subframes: bool = False
    uncertain_symbols: set = field(default_factory=set)


# bits flipped in the stored word of one sample, after its write and before the next sample's
@dataclass
class EccFault:
    axc: int
    period: int
    bits: int


# a stopped rx_fclk delays the rest of the stream in core_clk time
class Timeline:

    def __init__(self, events):
        self.stops = sorted((event.period, event.length) for event in events if event.code == EVENT_RX_STOP)

    def period_start(self, period):
        shift = sum(length for first, length in self.stops if first <= period)
        return (period + shift) * CYCLES_PER_SAMPLE

    def write_time(self, period):
        return self.period_start(period) + WRITE_DELAY


class ControlModel:

    def __init__(self, ctrl, events):
        self.ctrl = ctrl
        self.periods = len(ctrl)
        self.events = sorted(events, key=lambda event: (event.period, event.offset))
        self.log = []

    def reset_registers(self):
        self.registers = dict(control.RESET_VALUES)
        self.table_valid = [False, False, False]
        self.table_correct = [False, False, False]
        self.packet_error = False
        self.packet = None
        self.table_words = None

    def error(self, period, reason):
        self.packet_error = True
        self.log.append((period, "error", reason))

    def run(self):
        count = self.periods
        self.delivered = np.zeros(count, dtype=bool)
        self.timeline_valid = np.zeros(count, dtype=bool)
        self.index = np.zeros(count, dtype=np.int64)
        self.subframe = np.zeros(count, dtype=np.int64)
        self.running = np.zeros(count, dtype=bool)
        self.axc_enable = np.zeros(count, dtype=np.int64)
        self.track_threshold = np.zeros(count, dtype=np.int64)
        self.energy_threshold = np.zeros(count, dtype=np.int64)
        self.corr_threshold = np.zeros(count, dtype=np.int64)
        self.lte_cell_id = np.zeros(count, dtype=np.int64)
        self.nr_cell_id = np.zeros(count, dtype=np.int64)
        self.readout_period = np.zeros(count, dtype=np.int64)
        self.tables = np.zeros(count, dtype=np.int64)
        self.errors = np.zeros(count, dtype=bool)

        self.reset_registers()
        valid = False
        index = 0
        subframe = 0
        down_until = -1
        starts = {}
        for event in self.events:
            first, last = event.down_span()
            starts.setdefault(first, []).append(event)

        for period in range(count):
            # resets
            for event in starts.get(period, []):
                if event.core():
                    self.reset_registers()
                    self.log.append((period, "core_reset", event))
                else:
                    if self.packet is not None:
                        self.error(period, "packet cut by link loss")
                    self.packet = None
                    self.table_words = None
                    self.log.append((period, "link_loss", event))
                valid = False
                down_until = max(down_until, event.down_span()[1])

            if period >= down_until:
                self.delivered[period] = True
                word = int(self.ctrl[period])

                # timeline
                if word != SYNC_WORD and word & control.MARKER_BIT:
                    number = (word >> 27) & 0xF
                    if valid and index == SAMPLES_PER_SUBFRAME - 1:
                        assert number == (subframe + 1) % 10, f"marker number at {period}"
                        self.log.append((period, "subframe_start", number))
                    else:
                        self.log.append((period, "timeline_start", number))
                    index = 0
                    subframe = number
                    valid = True
                elif valid:
                    index += 1
                    if index == SAMPLES_PER_SUBFRAME:
                        index = 0
                        subframe = (subframe + 1) % 10
                        self.log.append((period, "subframe_start", subframe))

                # packets
                if word != SYNC_WORD and word & control.PACKET_BIT:
                    self.halfword(period, word & 0xFFFF, bool(word & control.START_BIT))

            run = bool(self.registers[control.CONTROL] & 1)
            self.timeline_valid[period] = valid
            self.index[period] = index
            self.subframe[period] = subframe
            self.running[period] = run
            self.axc_enable[period] = (self.registers[control.CONTROL] >> 4) & 0xF
            self.track_threshold[period] = self.registers[control.TRACK_THRESHOLD]
            self.energy_threshold[period] = self.registers[control.ENERGY_THRESHOLD]
            self.corr_threshold[period] = self.registers[control.CORR_THRESHOLD]
            self.lte_cell_id[period] = self.registers[control.LTE_CELL_ID] & 0x1FF
            self.nr_cell_id[period] = self.registers[control.NR_CELL_ID] & 0x3FF
            self.readout_period[period] = self.registers[control.READOUT_PERIOD]
            self.tables[period] = sum(int(flag) << bit for bit, flag in enumerate(self.table_valid))
            self.errors[period] = self.packet_error
            if run:
                assert all(self.table_correct), f"analysis at {period} on a table with wrong contents"

    def halfword(self, period, value, start):
        if start:
            if self.packet is not None:
                self.error(period, "packet aborted by a new start")
            self.packet = None
            self.table_words = None
            kind = value >> 12
            target = (value >> 8) & 0xF
            if kind not in control.PAYLOAD_LENGTH or target > control.TARGET_LIMIT[kind] or value & 0xFF:
                self.error(period, "unknown type or target")
                return
            if kind == control.PACKET_TABLE:
                if self.registers[control.CONTROL] & 1:
                    self.error(period, "table load refused while running")
                    return
                self.table_valid[target] = False
                self.table_correct[target] = False
                self.table_words = []
                self.log.append((period, "table_header", target))
            self.packet = [value]
            return

        if self.packet is None:
            return
        self.packet.append(value)
        kind = self.packet[0] >> 12
        target = (self.packet[0] >> 8) & 0xF
        length = control.PAYLOAD_LENGTH[kind]
        if len(self.packet) == 2 and value != length:
            self.error(period, "wrong length")
            self.packet = None
            return
        if kind == control.PACKET_TABLE and 2 < len(self.packet) <= length + 2 and len(self.packet) % 2 == 0:
            cosine, sine = self.packet[-2:]
            self.table_words.append((cosine, sine))
        if len(self.packet) < length + 3:
            return

        packet = self.packet
        self.packet = None
        if crc16(packet[:-1]) != packet[-1]:
            self.error(period, "crc mismatch")
            return
        payload = packet[2:-1]
        if kind == control.PACKET_TABLE:
            self.table_valid[target] = True
            expected = [(cosine & 0xFFFF, sine & 0xFFFF) for cosine, sine in twiddle_table(target)]
            self.table_correct[target] = self.table_words == expected
            self.log.append((period, "table_loaded", target))
        elif kind == control.PACKET_REGISTER:
            self.register_write(period, payload[0], payload[1])
        else:
            if payload[0] == control.COMMAND_SEND_FRAME:
                self.log.append((period, "send_frame", None))
            elif payload[0] == control.COMMAND_CLEAR_ERRORS:
                self.packet_error = False
                self.log.append((period, "clear_errors", None))
            else:
                self.error(period, "unknown command")

    def register_write(self, period, address, value):
        run = bool(self.registers[control.CONTROL] & 1)
        if address not in control.RESET_VALUES:
            self.error(period, "unknown register")
        elif run and address != control.CONTROL:
            self.error(period, "register write refused while running")
        elif address == control.CONTROL and value & 1 and not all(self.table_valid):
            self.error(period, "run refused with a table invalid")
        else:
            self.registers[address] = value
            self.log.append((period, "register", (address, value)))
            if address == control.CONTROL and run and not value & 1:
                self.log.append((period, "run_clear", None))


# The offset estimate carries TRACK_FRACTION fractional bits. A measurement moves it by its clamped
# error times a gain of 1/2, 1/4, 1/8 and 1/16 while the tracker acquires, then 1/16. While unlocked,
# only a prominent measurement counts as valid.
class OffsetFilter:
    def __init__(self):
        self.locked = False
        self.estimate = 0
        self.agreed = 0
        self.misses = 0

    def target(self):
        return ((self.estimate + (1 << (TRACK_FRACTION - 1))) >> TRACK_FRACTION) - WINDOW_BACKOFF

    # returns True when the lock state changes
    def measure(self, valid, offset, prominent=True):
        error = (offset << TRACK_FRACTION) - self.estimate
        limit = TRACK_CLAMP << TRACK_FRACTION
        clamped = max(-limit, min(limit, error))
        if not self.locked:
            if not (valid and prominent):
                self.agreed = 0
            elif self.agreed == 0 or abs(error) > TRACK_AGREE << TRACK_FRACTION:
                self.estimate = offset << TRACK_FRACTION
                self.agreed = 1
            else:
                self.estimate += clamped >> min(self.agreed, TRACK_GAIN)
                self.agreed += 1
                if self.agreed == TRACK_LOCK_COUNT:
                    self.locked = True
                    self.misses = 0
                    return True
            return False

        far = abs(error) > TRACK_FAR << TRACK_FRACTION
        if valid:
            self.estimate += clamped >> TRACK_GAIN
        if valid and not far:
            self.misses = 0
            return False
        self.misses += 1
        if self.misses < TRACK_MISSES:
            return False
        self.locked = False
        self.agreed = 0
        return True


class Tracker:
    def __init__(self, axc, tech):
        self.axc = axc
        self.tech = tech
        self.requests = []
        self.lock_changes = []
        self.measurements = []

    # energy of the newest L samples, the scale of a true peak's metric
    def energy(self, interval, samples):
        t0, t1 = interval
        length = TRACK_LENGTH[self.tech]
        energy = np.zeros(t1 - t0, dtype=np.int64)
        i_part, q_part = samples[0][t0:t1], samples[1][t0:t1]
        total = np.concatenate([[0], np.cumsum(i_part * i_part + q_part * q_part)])
        if t1 - t0 >= length:
            energy[length - 1:] = total[length:] - total[:-length]
        return energy

    def metric(self, interval, samples):
        t0, t1 = interval
        size = FFT_SIZE[self.tech]
        length = TRACK_LENGTH[self.tech]
        metric = np.zeros(t1 - t0, dtype=np.int64)
        if t1 - t0 <= size + length:
            return metric
        i_now, q_now = samples[0][t0 + size:t1], samples[1][t0 + size:t1]
        i_old, q_old = samples[0][t0:t1 - size], samples[1][t0:t1 - size]
        real = np.concatenate([[0], np.cumsum(i_now * i_old + q_now * q_old)])
        imag = np.concatenate([[0], np.cumsum(q_now * i_old - i_now * q_old)])
        sum_real = real[length:] - real[:-length]
        sum_imag = imag[length:] - imag[:-length]
        wrap = 1 << SUM_BITS
        sum_real = np.abs((sum_real + (wrap >> 1)) % wrap - (wrap >> 1))
        sum_imag = np.abs((sum_imag + (wrap >> 1)) % wrap - (wrap >> 1))
        major = np.maximum(sum_real, sum_imag)
        minor = np.minimum(sum_real, sum_imag)
        metric[size + length - 1:] = major + (minor >> 1)
        return metric

    def process(self, interval, samples, control_model):
        t0, t1 = interval
        tech = self.tech
        size = FFT_SIZE[tech]
        length = TRACK_LENGTH[tech]
        threshold = int(control_model.track_threshold[t0]) * 65536
        assert (control_model.track_threshold[t0:t1] == control_model.track_threshold[t0]).all()

        # timeline positions, extended past both ends of the interval
        base_index = int(control_model.index[t0])
        base_subframe = int(control_model.subframe[t0])
        position = np.arange(t0, t1) - t0 + base_index
        assert (position % SAMPLES_PER_SUBFRAME == control_model.index[t0:t1]).all(), "timeline restart while tracking"

        ends = []
        first_subframe = (base_index - 128) // SAMPLES_PER_SUBFRAME
        last_subframe = (base_index + (t1 - t0) + 128) // SAMPLES_PER_SUBFRAME
        for count in range(first_subframe, last_subframe + 1):
            number = (base_subframe + count) % 10
            for symbol in range(SYMBOLS[tech]):
                end = t0 + count * SAMPLES_PER_SUBFRAME + int(SYMBOL_END[tech][symbol]) - base_index
                measured = not long_prefix(tech, symbol) and end - 64 >= t0 + size + length and end + 64 + length < t1
                ends.append((end, number, symbol, measured))

        metric = self.metric(interval, samples)
        energy = self.energy(interval, samples)
        state = OffsetFilter()
        for end, number, symbol, measured in ends:
            # window request, before this symbol's own measurement
            target = state.target()
            if state.locked and t0 <= end + target < t1:
                self.requests.append((end + target, number, symbol, target))
            if not measured:
                continue

            # peak search, then the metric L samples after the peak, where a prefix's correlation has ended;
            # the measurement is applied once that sample is in
            period = end + 64 + length
            search = metric[end - 64 - t0:end + 65 - t0]
            peak = int(np.argmax(search))
            value = int(search[peak])
            level = int(energy[end - 64 + peak - t0])
            tail = int(metric[end - 64 + peak + length - t0])
            valid = value >= threshold and value << TRACK_RATIO_SHIFT >= level
            prominent = value >> TRACK_TAIL_SHIFT >= tail
            self.measurements.append((period, number, symbol, valid, peak - 64, value, state.estimate, level, tail, prominent))
            if state.measure(valid, peak - 64, prominent):
                self.lock_changes.append((period, state.locked))
        if state.locked:
            self.lock_changes.append((t1, False))


def enable_intervals(enable):
    edges = np.diff(np.concatenate([[0], enable.astype(np.int8), [0]]))
    return [(int(first), int(last)) for first, last in zip(np.nonzero(edges == 1)[0], np.nonzero(edges == -1)[0])]


# a timeline restart clears the trackers like a fall of the enable, and they start again at the marker
def split_intervals(intervals, restarts):
    pieces = []
    for first, last in intervals:
        cuts = [period for period in restarts if first < period < last]
        bounds = [first, *cuts, last]
        pieces.extend(zip(bounds[:-1], bounds[1:]))
    return pieces


class SliceModel:
    def __init__(self, ctrl, samples, events, ecc_faults=()):
        self.ctrl = ctrl
        self.samples = samples
        self.events = [event if isinstance(event, ResetEvent) else ResetEvent(*event) for event in events]
        self.ecc_faults = [fault if isinstance(fault, EccFault) else EccFault(*fault) for fault in ecc_faults]
        self.clock = Timeline(self.events)
        self.notes = []

    # sample level
    def run(self):
        self.control = ControlModel(self.ctrl, self.events)
        self.control.run()
        self.run_trackers()
        self.transform_windows()
        self.simulate()
        self.report_ecc_faults()
        self.build_frames()
        return self

    def run_trackers(self):
        control_model = self.control
        self.trackers = []
        restarts = [period for period, kind, data in control_model.log
                    if kind == "timeline_start" and period > 0 and control_model.timeline_valid[period - 1]]
        for axc in range(AXC_COUNT):
            enable = (control_model.delivered & control_model.timeline_valid & control_model.running
                      & (((control_model.axc_enable >> axc) & 1) == 1))
            for tech in (LTE, NR):
                tracker = Tracker(axc, tech)
                for interval in split_intervals(enable_intervals(enable), restarts):
                    tracker.process(interval, self.samples[axc], control_model)
                self.trackers.append(tracker)

    def transform_windows(self):
        control_model = self.control
        windows = []
        for tracker in self.trackers:
            for period, number, symbol, offset in tracker.requests:
                windows.append(Window(tracker.axc, tracker.tech, number, symbol, period,
                                      self.clock.write_time(period) + REQUEST_DELAY))
        windows.sort(key=lambda window: (window.period, 2 * window.axc + window.tech))
        reference_cache = {}
        for window in windows:
            size = FFT_SIZE[window.tech]
            first = window.period - size + 1
            assert control_model.delivered[first:window.period + 1].all(), "window over lost samples"
            i_part, q_part = self.samples[window.axc]
            data = (i_part[first:window.period + 1] + 1j * q_part[first:window.period + 1]).astype(complex)
            data[1::2] *= -1
            spectrum = np.fft.fft(data) / size
            window.energy = (np.abs(spectrum[RB_BINS[window.tech]]) ** 2).sum(axis=1)
            if window.symbol in REFERENCE_SYMBOLS[window.tech]:
                cell_id = int((control_model.lte_cell_id if window.tech == LTE else control_model.nr_cell_id)[window.period])
                key = (window.tech, window.subframe, window.symbol, cell_id)
                if key not in reference_cache:
                    k, index = reference_elements(window.tech, window.symbol, cell_id)
                    values = reference_values(c_init(window.tech, window.subframe, window.symbol, cell_id), index)
                    reference_cache[key] = (k, values)
                k, values = reference_cache[key]
                bins = RB_BINS[window.tech].reshape(-1)[k]
                products = spectrum[bins] * np.conj(values)
                sums = np.zeros(RB_COUNT[window.tech], dtype=complex)
                np.add.at(sums, k // 12, products)
                window.correlation = np.abs(sums.real) + np.abs(sums.imag)
        self.windows = windows

    # cycle level
    def simulate(self):
        control_model = self.control
        clock = self.clock
        queue = []
        sequence = [0]

        def push(time, priority, kind, data=None):
            sequence[0] += 1
            heapq.heappush(queue, (time, priority, sequence[0], kind, data))

        for window in self.windows:
            push(window.request, 5, "request", window)
        for period, kind, data in control_model.log:
            time = clock.write_time(period)
            if kind == "link_loss":
                push(clock.period_start(data.period) + data.offset + LINK_DETECT, 0, "loss", data)
            elif kind == "core_reset":
                push(clock.period_start(data.period) + data.offset, 0, "core_reset", data)
            elif kind == "run_clear":
                push(time, 1, "run_clear")
            elif kind == "send_frame":
                push(time + 4, 7, "send_frame")
            elif kind in ("subframe_start", "timeline_start"):
                push(time, 2, "subframe_start")
            elif kind == "table_header":
                push(time, 3, "table_header", data)
        trigger = np.nonzero(control_model.timeline_valid & control_model.delivered & (control_model.index == 2048))[0]
        for period in trigger:
            push(clock.write_time(int(period)), 7, "readout_point", int(period))
        # the unlock at the end of the stream stands for no event, so it stops no window
        for tracker in self.trackers:
            for period, locked in tracker.lock_changes:
                push(clock.write_time(period), 4, "lock", (tracker.axc, tracker.tech, locked, period < len(self.ctrl)))

        self.state = {
            "fft_queue": [], "fft_free": 0, "fft_done": -DEADLINE, "epoch": 0, "loss": None,
            "open": [None, None], "pending": [None, None], "symbol_id": 0, "locked": [set(), set()],
            "frame_busy": -1, "frame_number": 0, "subframes": 0, "symbols": [0] * AXC_COUNT,
            "ready": 0,
        }
        self.increments = []
        self.symbol_closes = []
        self.frames = []
        self.clears = []
        self.subframe_times = []
        self.slot_log = []
        self.symbol_log = []
        self.lock_log = []
        state = self.state

        def try_start(time):
            if state["fft_queue"] and time >= state["fft_free"]:
                window = state["fft_queue"].pop(0)
                window.start = max(time, state["fft_free"])
                size = FFT_SIZE[window.tech]
                state["fft_free"] = window.start + size
                state["fft_done"] = max(state["fft_done"], window.start + FFT_LATENCY + size)
                window.arrive = window.start + FFT_LATENCY
                push(window.arrive, 6, "arrive", window)
                push(state["fft_free"], 5, "fft_free")
                push(window.start + FFT_LATENCY + size, 9, "fft_out")

        while queue:
            time, priority, _, kind, data = heapq.heappop(queue)
            if kind == "request":
                # a request that comes after a loss from a sample written before it is discarded too
                if state["loss"] is not None and clock.write_time(data.period) <= state["loss"]:
                    data.dropped = True
                    continue
                data.epoch = state["epoch"]
                state["fft_queue"].append(data)
                try_start(time)
            elif kind == "fft_free":
                try_start(time)
            elif kind == "arrive":
                if data.dropped or data.epoch != state["epoch"]:
                    data.dropped = True
                    continue
                self.classify(time, data, push)
            elif kind == "deadline":
                tech, symbol_id = data
                current = state["open"][tech]
                if current is not None and current["id"] == symbol_id:
                    self.close_symbol(time, tech)
                    self.stop_decision(time, tech)
            elif kind == "fft_out":
                for tech in (LTE, NR):
                    self.stop_decision(time, tech)
            elif kind in ("loss", "core_reset"):
                state["epoch"] += 1
                if kind == "loss":
                    state["loss"] = time
                for window in state["fft_queue"]:
                    window.dropped = True
                state["fft_queue"] = []
                for tech in (LTE, NR):
                    if state["open"][tech] is not None:
                        self.notes.append(f"open {('LTE', 'NR')[tech]} symbol discarded at cycle {time}")
                    state["open"][tech] = None
                    if kind == "core_reset":
                        state["pending"][tech] = None
                    else:
                        self.stop_decision(time, tech)
                if kind == "core_reset":
                    release = time + data.cycles()
                    assert state["frame_busy"] < time, "core reset during a frame"
                    state.update(frame_number=0, subframes=0, symbols=[0] * AXC_COUNT,
                                 ready=release + SWEEP_CYCLES, fft_free=release, fft_done=time - TIMING_MARGIN)
                    self.clears.append(time)
            elif kind == "run_clear":
                for window in state["fft_queue"]:
                    window.dropped = True
                state["fft_queue"] = []
            elif kind == "table_header":
                assert not state["fft_queue"] and state["fft_done"] + TIMING_MARGIN < time, \
                    "table load while a window is in the transform"
            elif kind == "subframe_start":
                state["subframes"] += 1
                self.subframe_times.append(time)
            elif kind == "lock":
                axc, tech, locked, real = data
                self.lock_log.append((time, axc, tech, locked))
                if locked:
                    state["locked"][tech].add(axc)
                elif real:
                    state["locked"][tech].discard(axc)
                    self.stop_decision(time, tech)
            elif kind == "readout_point":
                period = data
                readout = int(control_model.readout_period[period])
                if readout > 0 and state["subframes"] >= readout:
                    self.start_frame(time)
            elif kind == "send_frame":
                self.start_frame(time)

    def classify(self, time, window, push):
        state = self.state
        tech = window.tech
        current = state["open"][tech]
        tag = (window.subframe, window.symbol)
        if current is not None and current["tag"] != tag:
            self.close_symbol(time, tech)
            current = None
        if current is None:
            # a symbol of any other slot decides the pending one, since subframe numbers wrap and restart
            key = (window.subframe, slot_of(tech, window.symbol))
            pending = state["pending"][tech]
            if pending is not None and pending["key"] != key and not pending["decided"]:
                self.decide_slot(time, tech)
            pending = state["pending"][tech]
            if pending is None or pending["key"] != key or pending["decided"]:
                state["pending"][tech] = {"key": key, "symbols": {}, "decided": False}
            state["symbol_id"] += 1
            current = {"id": state["symbol_id"], "tag": tag, "first": time, "windows": []}
            state["open"][tech] = current
            push(time + DEADLINE, 8, "deadline", (tech, current["id"]))
        assert window.axc not in [w.axc for w in current["windows"]], f"two windows of one AxC in {tag}"
        current["windows"].append(window)

    def close_symbol(self, time, tech):
        state = self.state
        current = state["open"][tech]
        state["open"][tech] = None
        windows = current["windows"]
        for window in windows:
            assert window.arrive + FFT_SIZE[tech] - 1 + 500 < time, "symbol closed before its windows were in"
        count = len(windows)
        period = windows[0].period
        energy_threshold = count * 256 * int(self.control.energy_threshold[period])
        energy = sum(window.energy for window in windows)
        entry = {
            "energy": energy >= energy_threshold,
            "energy_near": np.abs(energy - energy_threshold) < THRESHOLD_MARGIN * energy_threshold,
            "energy_ratio": energy / energy_threshold,
            "axcs": sorted(window.axc for window in windows),
            "time": time,
        }
        if windows[0].correlation is not None:
            corr_threshold = count * int(self.control.corr_threshold[period])
            correlation = sum(window.correlation for window in windows)
            entry["reference"] = correlation >= corr_threshold
            entry["reference_near"] = np.abs(correlation - corr_threshold) < THRESHOLD_MARGIN * corr_threshold
            entry["reference_ratio"] = correlation / corr_threshold
        subframe, symbol = current["tag"]

        # a symbol seen again in its slot replaces its energy flags and adds to the slot's reference flags
        previous = state["pending"][tech]["symbols"].get(symbol)
        if previous is not None and "reference" in entry:
            entry["reference"] = entry["reference"] | previous["reference"]
            entry["reference_near"] = entry["reference_near"] | previous["reference_near"]
        state["pending"][tech]["symbols"][symbol] = entry
        for axc in entry["axcs"]:
            state["symbols"][axc] = min(255, state["symbols"][axc] + 1)
        self.symbol_closes.append((time, entry["axcs"]))
        self.symbol_log.append((time, tech, subframe, symbol, entry))
        if symbol == slot_last_symbol(tech, slot_of(tech, symbol)):
            self.decide_slot(time, tech)

    # With no tracker of the technology locked and no window queued, read or in the transform, no window of
    # that technology can come, so the collected slot is decided once its open symbol has closed. The sweep
    # of that last symbol comes first in the RTL and lies within TIMING_MARGIN.
    def windows_stopped(self, time, tech):
        state = self.state
        return (not state["locked"][tech] and not state["fft_queue"]
                and time >= state["fft_free"] and time >= state["fft_done"])

    def stop_decision(self, time, tech):
        state = self.state
        pending = state["pending"][tech]
        if (pending is not None and not pending["decided"] and pending["symbols"] and state["open"][tech] is None
                and self.windows_stopped(time, tech)):
            self.decide_slot(time, tech)

    def decide_slot(self, time, tech):
        state = self.state
        pending = state["pending"][tech]
        pending["decided"] = True
        rb_count = RB_COUNT[tech]
        present = np.zeros(rb_count, dtype=bool)
        present_near = np.zeros(rb_count, dtype=bool)
        certain = np.zeros(rb_count, dtype=bool)
        for entry in pending["symbols"].values():
            if "reference" in entry:
                present |= entry["reference"]
                certain |= entry["reference"] & ~entry["reference_near"]
                present_near |= entry["reference_near"]
        present_near &= ~certain
        subframe, slot = pending["key"]
        counted = 0
        for symbol, entry in sorted(pending["symbols"].items()):
            possible_energy = entry["energy"] | entry["energy_near"]
            possible_present = present | present_near
            for rb in np.nonzero(possible_energy & possible_present)[0]:
                hit = bool(entry["energy"][rb] and present[rb])
                near = bool(entry["energy_near"][rb] or present_near[rb])
                self.increments.append((time, tech, map_word(tech, symbol, rb), rb % 8, hit, near))
                counted += hit
        self.slot_log.append((time, tech, subframe, slot, counted, sorted(pending["symbols"])))

    def start_frame(self, time):
        state = self.state
        if time < state["ready"]:
            return
        assert time > state["frame_busy"], "frame trigger while a frame is in progress"
        frame = Frame(time, state["frame_number"], state["subframes"], {}, list(state["symbols"]))
        state["frame_busy"] = time + FRAME_CYCLES
        state["frame_number"] = (state["frame_number"] + 1) & 0xFFFF
        state["subframes"] = 0
        state["symbols"] = [0] * AXC_COUNT
        self.frames.append(frame)

    # sticky ecc flags
    def report_ecc_faults(self):
        # every transform read of a faulty word reports it, tracker reads never do
        reports = []
        for fault in self.ecc_faults:
            assert fault.bits in (1, 2), f"ecc fault of {fault.bits} bits"
            name = "ecc_corrected" if fault.bits == 1 else "ecc_error"
            for window in self.windows:
                size = FFT_SIZE[window.tech]
                first = window.period - size + 1
                if window.start is None or window.axc != fault.axc or not first <= fault.period <= window.period:
                    continue
                position = fault.period - first
                read = window.start + int(format(position, f"0{size.bit_length() - 1}b")[::-1], 2)
                if any(window.start <= clear <= read for clear in self.clears):
                    continue
                reports.append((read, 1, name))

        # the clear command and core_rst_n clear both flags, and a report in the same cycle wins
        clears = list(self.clears)
        for period, kind, _ in self.control.log:
            if kind == "clear_errors":
                clears.append(self.clock.write_time(period))
        self.ecc_reports = sorted(reports)
        self.ecc_changes = {}
        for name in ECC_FIELDS:
            events = sorted([(time, value) for time, value, field_name in reports if field_name == name]
                            + [(time, 0) for time in clears])
            value = 0
            changes = []
            for time, new in events:
                if new != value:
                    changes.append((time, new))
                    value = new
            self.ecc_changes[name] = changes

    def ecc_flag(self, name, time):
        value = 0
        for change_time, new in self.ecc_changes[name]:
            if change_time <= time:
                value = new
        return value

    # frames
    def status_at(self, time):
        control_model = self.control
        clock = self.clock
        period = self.period_at(time)
        status = {
            "link": int(control_model.delivered[period]),
            "running": int(control_model.running[period]),
            "tables": int(control_model.tables[period]),
            "packet_error": int(control_model.errors[period]),
            "ecc_error": self.ecc_flag("ecc_error", time),
            "ecc_corrected": self.ecc_flag("ecc_corrected", time),
        }
        lte = 0
        nr = 0
        for change_time, axc, tech, locked in self.lock_log:
            if change_time <= time:
                bit = 1 << axc
                if tech == LTE:
                    lte = (lte | bit) if locked else (lte & ~bit)
                else:
                    nr = (nr | bit) if locked else (nr & ~bit)
        status["lte_locked"] = lte
        status["nr_locked"] = nr
        return status

    def period_at(self, time):
        low, high = 0, len(self.ctrl) - 1
        while low < high:
            middle = (low + high + 1) // 2
            if self.clock.write_time(middle) <= time:
                low = middle
            else:
                high = middle - 1
        return low

    def status_changes(self):
        control_model = self.control
        changes = {name: [] for name in STATUS_FIELDS}
        arrays = {
            "link": control_model.delivered, "running": control_model.running,
            "tables": control_model.tables, "packet_error": control_model.errors,
        }
        for name, values in arrays.items():
            values = np.asarray(values, dtype=np.int64)
            for period in np.nonzero(np.diff(values))[0] + 1:
                changes[name].append(self.clock.write_time(int(period)))
        for change_time, axc, tech, locked in self.lock_log:
            changes["lte_locked" if tech == LTE else "nr_locked"].append(change_time)
        for name in ECC_FIELDS:
            changes[name] = [change_time for change_time, _ in self.ecc_changes[name]]
        return changes

    def build_frames(self):
        frames = self.frames
        changes = self.status_changes()
        subframe_times = self.subframe_times
        for frame in frames:
            frame.status = self.status_at(frame.start)
            for name, times in changes.items():
                if any(abs(change - frame.start) < TIMING_MARGIN for change in times):
                    frame.uncertain_status.add(name)
            frame.uncertain_subframes = any(abs(change - frame.start) < TIMING_MARGIN for change in subframe_times)

        # symbols counted with each AxC
        for close_time, axcs in self.symbol_closes:
            for index, frame in enumerate(frames):
                if abs(frame.start - close_time) < TIMING_MARGIN:
                    for target in frames[index:index + 2]:
                        target.uncertain_symbols.update(axcs)

        # map contents, read and cleared word by word
        values = [np.zeros((len(frames), MAP_WORDS[tech], 8), dtype=np.int64) for tech in (LTE, NR)]
        uncertain = [np.zeros((len(frames), MAP_WORDS[tech], 8), dtype=bool) for tech in (LTE, NR)]
        self.unread_increments = 0
        for time, tech, word, counter, hit, near in self.increments:
            clear = min((clear for clear in self.clears if clear > time), default=None)
            read_offset = WORD_CYCLES * ((5 if tech == LTE else 733) + 4 * word)
            candidates = []
            for index, frame in enumerate(frames):
                read = frame.start + read_offset
                if clear is not None and read > clear:
                    break
                if read < time - TIMING_MARGIN:
                    continue
                candidates.append(index)
                if read > time + INCREMENT_BURST + TIMING_MARGIN:
                    break
            if not candidates:
                if clear is None:
                    self.unread_increments += hit
                continue
            landing = candidates[-1]
            if len(candidates) > 1 or frames[landing].start + read_offset <= time + INCREMENT_BURST + TIMING_MARGIN:
                for index in candidates:
                    uncertain[tech][index, word, counter] = True
            if near:
                uncertain[tech][landing, word, counter] = True
            if hit:
                values[tech][landing, word, counter] += 1
        for tech in (LTE, NR):
            np.minimum(values[tech], 0xFFFF, out=values[tech])
        self.map_values = values
        self.map_uncertain = uncertain

        for index, frame in enumerate(frames):
            words = [0] * FRAME_WORDS
            mask = [0xFFFFFFFF] * FRAME_WORDS
            words[0] = SYNC_WORD
            words[1] = (frame.number << 16) | (frame.subframes & 0xFFFF)
            if frame.uncertain_subframes:
                mask[1] &= 0xFFFF0000
            mask[2] = 0
            status = frame.status
            status_word = ((status["ecc_corrected"] << 15) | (status["link"] << 14) | (status["running"] << 13)
                           | (status["tables"] << 10) | (status["nr_locked"] << 6) | (status["lte_locked"] << 2)
                           | (status["packet_error"] << 1) | status["ecc_error"])
            status_mask = 0xFFFF
            field_bits = {"ecc_corrected": (15, 1), "link": (14, 1), "running": (13, 1), "tables": (10, 3),
                          "nr_locked": (6, 4), "lte_locked": (2, 4), "packet_error": (1, 1), "ecc_error": (0, 1)}
            for name in frame.uncertain_status:
                low, width = field_bits[name]
                status_mask &= ~(((1 << width) - 1) << low)
            words[3] = status_word
            mask[3] = status_mask
            words[4] = sum(min(count, 255) << (8 * axc) for axc, count in enumerate(frame.symbols))
            for axc in frame.uncertain_symbols:
                mask[4] &= ~(0xFF << (8 * axc))
            position = 5
            for tech in (LTE, NR):
                for word in range(MAP_WORDS[tech]):
                    counters = values[tech][index, word]
                    doubt = uncertain[tech][index, word]
                    for pair in (7, 5, 3, 1):
                        words[position] = (int(counters[pair]) << 16) | int(counters[pair - 1])
                        pair_mask = 0xFFFFFFFF
                        if doubt[pair]:
                            pair_mask &= 0x0000FFFF
                        if doubt[pair - 1]:
                            pair_mask &= 0xFFFF0000
                        mask[position] = pair_mask
                        position += 1
            assert position == FRAME_WORDS - 1
            words[FRAME_WORDS - 1] = crc32(words[1:FRAME_WORDS - 1])
            mask[FRAME_WORDS - 1] = 0
            frame.words = words
            frame.mask = mask
