# =============================================================================
# encoder.py
# Rows, tiles and jobs of one lane into beats
# =============================================================================

from .codes import decode_window, encode_symbol, invalid_window
from .decoder import DECODERS, row_cycles
from .stream import (BEAT_BITS, BEAT_WORDS, WINDOW_BITS, BitWriter, Beat, FULL_KEEP,
                     header_user, words_to_data, word_keep)

INVALID = "invalid"


class Window:
    """A value given by its whole 16-bit decode window."""

    __slots__ = ("value",)

    def __init__(self, value):
        assert 0 <= value < (1 << 16)
        self.value = value


# -----------------------------------------------------------------------------
# Row and tile descriptions
# -----------------------------------------------------------------------------

class Row:
    """A bitmap row with one symbol per set bit, or a zero run."""

    def __init__(self, bitmap=0, symbols=(), run=None):
        self.bitmap = bitmap
        self.symbols = list(symbols)
        self.run = run
        if run is None:
            assert bitmap != 0 and bin(bitmap).count("1") == len(self.symbols)
        else:
            assert bitmap == 0 and 0 <= run < (1 << 16)

    @property
    def nonzeros(self):
        return len(self.symbols)

    def words(self):
        if self.run is None:
            return [self.bitmap]
        return [0, self.run]

    def count(self):
        """Output rows that this header entry gives."""
        if self.run is None:
            return 1
        return max(1, self.run)


class Tile:

    def __init__(self, rows, tag=0, layer=0, scale=0, job_end=False, policy=None):
        self.rows = list(rows)
        self.tag = tag
        self.layer = layer
        self.scale = scale
        self.job_end = job_end
        self.policy = policy

    def words(self):
        words = []
        for row in self.rows:
            words.extend(row.words())
        return words


# -----------------------------------------------------------------------------
# Lane configuration as the program has written it
# -----------------------------------------------------------------------------

class LaneConfig:

    def __init__(self):
        self.limits = [[None] * 16 for _ in range(4)]
        self.offsets = [[None] * 16 for _ in range(4)]
        self.table = [None] * 256
        self.clear()

    def clear(self):
        self.enable = 0
        self.count = 0

    @property
    def active(self):
        return self.enable == 1 and self.count == DECODERS

    def layer_value(self, symbol, layer):
        word = self.table[symbol]
        assert word is not None, "symbol %d used before its table write" % symbol
        return (word >> (8 * layer)) & 0xFF


# -----------------------------------------------------------------------------
# One activation of a lane: continuous sub-streams across its jobs
# -----------------------------------------------------------------------------

class HeaderBeat:

    def __init__(self, beat, first_row, end_row, tile_index):
        self.beat = beat
        self.first_row = first_row
        self.end_row = end_row
        self.tile_index = tile_index


class Segment:
    """Encoder for the jobs a lane decodes between two activations."""

    def __init__(self, lane, random):
        self.lane = lane
        self.random = random
        self.writers = [BitWriter() for _ in range(DECODERS)]
        self.rows = []            # expected output rows
        self.row_cycles = []
        self.codes = []           # (substream, start bit, length) of every code, per output row
        self.padding = []         # (substream, start bit, end bit, last output row)
        self.header_beats = []    # HeaderBeat, in order
        self.tiles = []
        self.open_job = False
        self.spare = 0            # unread beats after an open job, per sub-stream

    def add_tile(self, tile, config):
        limits = config.limits[tile.layer]
        offsets = config.offsets[tile.layer]
        assert None not in limits and None not in offsets, "layer limits not written"
        tile_index = len(self.tiles)
        self.tiles.append(tile)
        self.open_job = True

        # rows and their codes
        row_words = []
        for row in tile.rows:
            first = len(self.rows)
            if row.run is None:
                data = 0
                codes = []
                positions = [bit for bit in range(32) if (row.bitmap >> bit) & 1]
                for number, (weight, symbol) in enumerate(zip(positions, row.symbols)):
                    writer = self.writers[number % DECODERS]
                    start = writer.position
                    if isinstance(symbol, Window):
                        length, index = decode_window(symbol.value, limits, offsets)
                        writer.write_window(symbol.value, length)
                        codes.append((number % DECODERS, start, length))
                        if index is not None:
                            data |= config.layer_value(index, tile.layer) << (8 * weight)
                        continue
                    if symbol == INVALID:
                        window = invalid_window(limits)
                        assert window is not None, "complete code has no invalid window"
                        writer.write(window, 16)
                        codes.append((number % DECODERS, start, 16))
                        continue
                    code, length = encode_symbol(symbol, limits, offsets)
                    writer.write(code, length)
                    codes.append((number % DECODERS, start, length))
                    data |= config.layer_value(symbol, tile.layer) << (8 * weight)
                self.append_row(data, tile, row_cycles(row.nonzeros), codes)
            else:
                for _ in range(row.count()):
                    self.append_row(0, tile, 1, [])
            row_words.append((row.words(), first, len(self.rows)))

        # header beats: a row belongs to the beat holding its last word
        words = []
        ends = []
        for entry_words, first, end in row_words:
            words.extend(entry_words)
            ends.append((len(words) - 1, first, end))
        user = header_user(tile.tag, tile.layer, tile.scale, tile.job_end)
        beat_count = -(-len(words) // BEAT_WORDS)
        for index in range(beat_count):
            chunk = words[BEAT_WORDS * index:BEAT_WORDS * (index + 1)]
            last = index == beat_count - 1
            keep = word_keep(len(chunk)) if last else FULL_KEEP
            owned = [(first, end) for position, first, end in ends
                     if position // BEAT_WORDS == index]
            first_row = owned[0][0] if owned else None
            end_row = owned[-1][1] if owned else None
            beat = Beat(self.lane, user, keep, int(last), words_to_data(chunk), "header")
            self.header_beats.append(HeaderBeat(beat, first_row, end_row, tile_index))

        # job end padding
        if tile.job_end:
            last_row = len(self.rows) - 1
            for substream, writer in enumerate(self.writers):
                start = writer.position
                writer.pad_to_boundary()
                self.padding.append((substream, start, writer.position, last_row))
            self.open_job = False

    def append_row(self, data, tile, cycles, codes):
        self.rows.append({"lane": self.lane, "data": data, "tag": tile.tag,
                          "scale": tile.scale, "cycles": cycles})
        self.row_cycles.append(cycles)
        self.codes.append(codes)

    def finish(self):
        """Value beats with the rows that need and free them."""

        # an open job's last beats are filled with random bits
        for writer in self.writers:
            end = -(-writer.position // BEAT_BITS) * BEAT_BITS
            if self.open_job:
                end += self.spare * BEAT_BITS
            writer.fill(self.random, end)

        streams = []
        for substream, writer in enumerate(self.writers):
            beats = writer.beats()
            need = [None] * len(beats)
            free = [None] * len(beats)
            streams.append({"beats": beats, "need": need, "free": free})

        # rule 1 needs the window, rule 2 frees on code bits and padding
        for row, codes in enumerate(self.codes):
            for substream, start, length in codes:
                info = streams[substream]
                for beat in range(start // BEAT_BITS, (start + WINDOW_BITS - 1) // BEAT_BITS + 1):
                    if info["need"][beat] is None:
                        info["need"][beat] = row
                for beat in range(start // BEAT_BITS, (start + length - 1) // BEAT_BITS + 1):
                    info["free"][beat] = row
        for substream, start, end, last_row in self.padding:
            info = streams[substream]
            for beat in range(start // BEAT_BITS, (end - 1) // BEAT_BITS + 1):
                if info["free"][beat] is None or info["free"][beat] < last_row:
                    info["free"][beat] = last_row
        return streams
