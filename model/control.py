import numpy as np

from model.codes import SYNC_WORD, crc16, twiddle_table

IDLE = SYNC_WORD

PACKET_REGISTER = 1
PACKET_TABLE = 2
PACKET_COMMAND = 3
PAYLOAD_LENGTH = {PACKET_REGISTER: 2, PACKET_TABLE: 512, PACKET_COMMAND: 1}
TARGET_LIMIT = {PACKET_REGISTER: 0, PACKET_TABLE: 2, PACKET_COMMAND: 0}

CONTROL = 0x00
LTE_CELL_ID = 0x01
NR_CELL_ID = 0x02
ENERGY_THRESHOLD = 0x03
CORR_THRESHOLD = 0x04
TRACK_THRESHOLD = 0x05
READOUT_PERIOD = 0x06
RESET_VALUES = {
    CONTROL: 0x00F0,
    LTE_CELL_ID: 0x0000,
    NR_CELL_ID: 0x0000,
    ENERGY_THRESHOLD: 0x0100,
    CORR_THRESHOLD: 0x0100,
    TRACK_THRESHOLD: 0x0100,
    READOUT_PERIOD: 0x0001,
}
REGISTER_NAMES = {
    CONTROL: "CONTROL",
    LTE_CELL_ID: "LTE_CELL_ID",
    NR_CELL_ID: "NR_CELL_ID",
    ENERGY_THRESHOLD: "ENERGY_THRESHOLD",
    CORR_THRESHOLD: "CORR_THRESHOLD",
    TRACK_THRESHOLD: "TRACK_THRESHOLD",
    READOUT_PERIOD: "READOUT_PERIOD",
}

COMMAND_SEND_FRAME = 1
COMMAND_CLEAR_ERRORS = 2

MARKER_BIT = 1 << 31
PACKET_BIT = 1 << 26
START_BIT = 1 << 25


def packet(kind, target, payload, crc_error=False):
    body = [(kind << 12) | (target << 8), len(payload)] + [value & 0xFFFF for value in payload]
    crc = crc16(body)
    if crc_error:
        crc ^= 0x8001
    return body + [crc]


def register_write(address, value):
    return packet(PACKET_REGISTER, 0, [address, value])


def command(code):
    return packet(PACKET_COMMAND, 0, [code])


def table_load(target, entries=None, crc_error=False):
    if entries is None:
        entries = twiddle_table(target)
    payload = []
    for cosine, sine in entries:
        payload += [cosine & 0xFFFF, sine & 0xFFFF]
    return packet(PACKET_TABLE, target, payload, crc_error)


def control_value(run, axc_enable):
    return (axc_enable << 4) | int(run)


def marker_word(subframe):
    return MARKER_BIT | (subframe << 27)


def halfword_word(halfword, start):
    return PACKET_BIT | (START_BIT if start else 0) | (halfword & 0xFFFF)


class ControlLane:
    def __init__(self, periods):
        self.words = np.full(periods, IDLE, dtype=np.uint32)
        self.used = np.zeros(periods, dtype=bool)
        self.quiet = []

    def _claim(self, period, word):
        assert not self.used[period], f"control word {period} written twice"
        self.words[period] = word
        self.used[period] = True

    def marker(self, period, subframe):
        self._claim(period, marker_word(subframe))

    def send(self, period, halfwords, count=None):
        if count is None:
            count = len(halfwords)
        for index, halfword in enumerate(halfwords[:count]):
            self._claim(period + index, halfword_word(halfword, index == 0))
        return period + count

    def keep_idle(self, first, last):
        self.quiet.append((first, last))

    def check(self):
        for first, last in self.quiet:
            assert not self.used[first:last].any(), f"control lane busy in quiet span {first}..{last}"
