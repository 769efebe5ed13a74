"""Transaction model of the unit"""

import fp
import lane
import tables

EVALUATE = 0
TABLE_WRITE = 1
REGISTER_WRITE = 2
REGISTER_READ = 3

SWITCHOVER = 0
LANE_ENABLE = 1
UNIT_INFO = 2
RESULT_COUNT = 3

VERSION = 3
SWITCHOVER_RESET = 0x4038000000000000
SWITCHOVER_MAX = 0x4038000000000000
SWITCH_MIN = 0x4037000000000000


def pack_argument(kind, tag, order, value):
    return (kind << 76) | (tag << 68) | (order << 64) | value


def unpack_argument(packet):
    return (packet >> 76) & 3, (packet >> 68) & 0xFF, (packet >> 64) & 0xF, packet & ((1 << 64) - 1)


def clamp_switchover(bits):
    """Stored value after a write, or None when the write is ignored."""
    if fp.is_nan(bits):
        return None
    value = fp.from_bits(bits)
    if value < fp.from_bits(SWITCH_MIN):
        return SWITCH_MIN
    if value > fp.from_bits(SWITCHOVER_MAX):
        return SWITCHOVER_MAX
    return bits


class Unit:
    """Packets in, results out in the same order.

    Every configuration packet waits until the evaluations before it have
    left, so applying packets one at a time gives the unit's results. The
    lane that evaluates an argument never changes its result. A read of
    RESULT_COUNT leaves after every earlier result, so it returns the number
    of evaluations processed since reset or since the last write to
    RESULT_COUNT, which waits for the same drain and clears it.
    """

    def __init__(self, table, lanes=8):
        self.lanes = lanes
        self.table = [list(words) for words in table]
        self.reset()

    def reset(self):
        """Clear the registers. The tables keep their contents."""
        self.switchover = SWITCHOVER_RESET
        self.lane_enable = (1 << self.lanes) - 1
        self.result_count = 0

    def register_value(self, address):
        if address == SWITCHOVER:
            return self.switchover
        if address == LANE_ENABLE:
            return self.lane_enable
        if address == UNIT_INFO:
            return (VERSION << 8) | self.lanes
        if address == RESULT_COUNT:
            return self.result_count
        return 0

    def write_register(self, address, value):
        if address == SWITCHOVER:
            stored = clamp_switchover(value)
            if stored is not None:
                self.switchover = stored
        elif address == LANE_ENABLE:
            enable = value & ((1 << self.lanes) - 1)
            if enable:
                self.lane_enable = enable
        elif address == RESULT_COUNT:
            self.result_count = 0

    def process(self, packet):
        """Apply one argument packet and return its result, or None."""
        kind, tag, order, value = unpack_argument(packet)
        if kind == EVALUATE:
            self.result_count = (self.result_count + 1) & 0xFFFFFFFF
            return lane.evaluate(value, order, tag, self.switchover, self.table)
        if kind == TABLE_WRITE:
            self.table[order][tag] = value
            return None
        if kind == REGISTER_WRITE:
            self.write_register(tag, value)
            return None
        return lane.pack_result(0, tag, [self.register_value(tag)] + [0] * lane.TOP_ORDER)

    def run(self, packets):
        results = []
        for packet in packets:
            result = self.process(packet)
            if result is not None:
                results.append(result)
        return results


def table_packets(image):
    """Table writes that load a whole image, SRAM by SRAM."""
    return [pack_argument(TABLE_WRITE, word, sram, image[sram][word])
            for sram in range(tables.SRAMS) for word in range(tables.WORDS)]
