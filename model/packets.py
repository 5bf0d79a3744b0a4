# =============================================================================
# packets.py
# Configuration commands and packets
# =============================================================================

from .stream import Beat, FULL_KEEP, words_to_data

CONFIG_DEST = 8
COMMANDS_PER_BEAT = 8

OP_NOOP = 0
OP_LIMIT = 1
OP_TABLE = 2
OP_LANE = 3
OP_STATUS = 4


# -----------------------------------------------------------------------------
# Commands as (word 0, word 1)
# -----------------------------------------------------------------------------

def command_head(opcode, lanes, low):
    assert 0 <= opcode < 16 and 0 <= lanes < 256 and 0 <= low < (1 << 20)
    return (opcode << 28) | (lanes << 20) | low


def noop(lanes=0, junk=0, second=0):
    return (command_head(OP_NOOP, lanes, junk), second)


def limit(lanes, layer, length, offset, value):
    assert 1 <= length <= 16 and 0 <= offset < 256 and 0 <= value < (1 << 17)
    low = (layer << 18) | ((length - 1) << 14) | offset
    return (command_head(OP_LIMIT, lanes, low), value)


def table(lanes, symbol, word):
    assert 0 <= symbol < 256
    return (command_head(OP_TABLE, lanes, symbol), word & 0xFFFFFFFF)


def lane(lanes, enable, count):
    assert 0 <= count < 8
    return (command_head(OP_LANE, lanes, (int(bool(enable)) << 4) | count), 0)


def status(junk_lanes=0, junk=0, second=0):
    return (command_head(OP_STATUS, junk_lanes, junk), second)


def reserved(opcode, lanes=0, junk=0, second=0):
    assert 5 <= opcode <= 15
    return (command_head(opcode, lanes, junk), second)


def layer_commands(lanes, layer, limits, offsets):
    return [limit(lanes, layer, length, offsets[length - 1], limits[length - 1])
            for length in range(1, 17)]


# -----------------------------------------------------------------------------
# Packets
# -----------------------------------------------------------------------------

def packet_beats(commands, per_beat=COMMANDS_PER_BEAT, absent=(), note="config"):
    """Beats for dest 8, commands in stream order, the last beat with tlast.

    A slot listed in absent (index into the packet's slots) carries a command
    whose second word is not marked, so the parser must ignore it.
    """
    slots = list(commands)
    beats = []
    for start in range(0, len(slots), per_beat):
        chunk = slots[start:start + per_beat]
        words = []
        keep = 0
        for index, (first, second) in enumerate(chunk):
            words.extend([first, second])
            keep |= 0xFF << (8 * index)
            if start + index in absent:
                keep &= ~(0xF0 << (8 * index))
        beats.append(Beat(CONFIG_DEST, 0, keep, 0, words_to_data(words), note))
    beats[-1].last = 1
    return beats


def full_packet_keep():
    return FULL_KEEP
