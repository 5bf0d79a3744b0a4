# =============================================================================
# cases.py
# Testbench cases from fixed seeds
# =============================================================================

import argparse
import os
import sys

from . import packets
from .codes import Code, decode_window, limited_lengths
from .decoder import DECODERS, LANES, Engine, held_header_beats
from .encoder import Row, Tile, Window, INVALID
from .hexfiles import write_case
from .program import Program, DMA_LATE_READY, BEAT_TIGHT, REACTIVE_MEASURE
from .stream import BEAT_BITS, BEAT_WORDS, Beat, Control, FULL_KEEP

ALL_LANES = 0xFF


# -----------------------------------------------------------------------------
# Codes, values and rows
# -----------------------------------------------------------------------------

class Layer:
    """One layer's code with its INT8 value for every symbol index."""

    def __init__(self, code, values):
        assert len(values) == code.symbols
        self.code = code
        self.values = values
        self.weights = [2.0 ** -length for length in code.lengths]
        self.by_length = {}
        for symbol, length in enumerate(code.lengths):
            self.by_length.setdefault(length, []).append(symbol)

    def pick(self, random):
        return random.choices(range(self.code.symbols), self.weights)[0]

    def of_length(self, random, length):
        return random.choice(self.by_length[length])


def make_layer(random, symbols, skew=1.0, max_length=16, lengths=None):
    if lengths is None:
        weights = [random.random() ** skew + 1e-9 for _ in range(symbols)]
        lengths = limited_lengths(weights, max_length)
    code = Code(sorted(lengths))
    pool = [value for value in range(-128, 128) if value != 0]
    random.shuffle(pool)
    return Layer(code, pool[:code.symbols])


def load_commands(program, lanes, layers):
    """Limit writes for every length of each layer, then table words."""
    commands = []
    for index, layer in layers.items():
        commands += packets.layer_commands(lanes, index, layer.code.limits(), layer.code.offsets())
    reference = min(lane for lane in range(LANES) if (lanes >> lane) & 1)
    table = program.configs[reference].table
    symbols = max(layer.code.symbols for layer in layers.values())
    for symbol in range(symbols):
        word = table[symbol] or 0
        for index, layer in layers.items():
            if symbol < layer.code.symbols:
                word &= ~(0xFF << (8 * index))
                word |= (layer.values[symbol] & 0xFF) << (8 * index)
        commands.append(packets.table(lanes, symbol, word))
    return commands


def bitmap_positions(random, count):
    positions = random.sample(range(32), count)
    bitmap = 0
    for position in positions:
        bitmap |= 1 << position
    return bitmap


def random_row(random, layer, nonzeros):
    bitmap = bitmap_positions(random, nonzeros)
    return Row(bitmap, [layer.pick(random) for _ in range(nonzeros)])


def row_of_lengths(random, layer, lengths):
    """A row whose value n has a code of lengths[n]."""
    bitmap = bitmap_positions(random, len(lengths))
    return Row(bitmap, [layer.of_length(random, length) for length in lengths])


def random_rows(random, layer, count, density=0.25, runs=0.0):
    rows = []
    for _ in range(count):
        if random.random() < runs:
            rows.append(Row(run=random.choice([0, 1, 2, 3, 7, 20])))
        else:
            nonzeros = min(32, max(1, int(random.gauss(32 * density, 3))))
            rows.append(random_row(random, layer, nonzeros))
    return rows


def random_tiles(random, layer_index, layer, rows, tiles, tag_base=0, runs=0.05, density=0.25):
    result = []
    for index in range(tiles):
        result.append(Tile(random_rows(random, layer, rows, density, runs),
                           tag=(tag_base + index) % 16, layer=layer_index,
                           scale=random.getrandbits(16), job_end=index == tiles - 1))
    return result


def standard_layers(random):
    """Four layers: short, medium, long codes and a small incomplete code."""
    return {
        0: make_layer(random, 40, skew=1.0),
        1: make_layer(random, 120, skew=3.0),
        2: make_layer(random, 200, skew=6.0),
        3: make_layer(random, 12, lengths=[2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9]),
    }


def setup(program, layers, lanes=ALL_LANES, enable=True):
    program.packet(load_commands(program, lanes, layers))
    if enable:
        program.enable(lanes)


# -----------------------------------------------------------------------------
# smoke: every lane, one short job, one status reply
# -----------------------------------------------------------------------------

def case_smoke(seed=101):
    program = Program("smoke", seed)
    random = program.random
    program.reset(10)
    layers = standard_layers(random)
    setup(program, layers)
    program.cover("finding18")
    for lane in range(LANES):
        layer_index = lane % 4
        for tile in random_tiles(random, layer_index, layers[layer_index], 24, 2, tag_base=lane):
            program.tile(lane, tile)
    program.barrier()
    program.status()
    program.barrier()
    program.cover("finding18", check=True)
    program.cycle_limit = 20000
    program.build()
    return program


# -----------------------------------------------------------------------------
# workload: 8 nonzeros in every row, every lane, rotating order
# -----------------------------------------------------------------------------

def case_workload(seed=202, rows_per_lane=1024, tile_rows=256):
    program = Program("workload", seed)
    random = program.random
    program.reset(8)
    layer = make_layer(random, 64, skew=1.5, max_length=12)
    setup(program, {0: layer})
    program.barrier()
    program.cover("finding8")
    program.cover("finding9")
    program.cover("finding18")
    for lane in range(LANES):
        tiles = rows_per_lane // tile_rows
        for index in range(tiles):
            rows = [random_row(random, layer, 8) for _ in range(tile_rows)]
            program.tile(lane, Tile(rows, tag=(lane + index) % 16, layer=0,
                                    scale=random.getrandbits(16), job_end=index == tiles - 1))
    program.barrier()
    program.cover("finding8", check=True)
    program.cover("finding9", check=True)
    program.cover("finding18", check=True)
    program.status()
    program.barrier()
    program.measure = 96
    program.cycle_limit = 20000
    program.build(policy="lead", header_lead=48, value_lead=96, rotate=True)
    return program


# -----------------------------------------------------------------------------
# Exact stream positions
# -----------------------------------------------------------------------------

# complete code with every length from 3 to 8
FIXED_LENGTHS = [3] * 4 + [4] * 4 + [5] * 4 + [6] * 4 + [7] * 4 + [8] * 8


def fixed_layer(random):
    return make_layer(random, 0, lengths=FIXED_LENGTHS)


def complete_lengths():
    """Complete 255-symbol code whose four longest codewords have length 16.

    Ten length-7 and 235 length-8 symbols fill all but one length-8 node,
    which holds a chain of lengths 9 to 14 and four length-16 leaves.
    """
    lengths = [7] * 10 + [8] * 235 + list(range(9, 15)) + [16] * 4
    assert len(lengths) == 255
    return lengths


def pick_length(random, remaining, layer):
    """A code length that leaves 0 or a reachable remainder."""
    available = sorted(layer.by_length)
    shortest = available[0]
    choices = [length for length in available
               if remaining - length == 0 or remaining - length >= shortest]
    assert choices, "remainder %d not reachable" % remaining
    if remaining in choices and remaining <= available[-1]:
        return remaining
    return random.choice(choices)


def code_length(layer, symbol):
    return layer.code.lengths[symbol]


def track(pointers, row, layer):
    for number, symbol in enumerate(row.symbols):
        pointers[number % DECODERS] += 16 if symbol == INVALID else code_length(layer, symbol)


def rows_with_words(random, layer, target, split=False, density=0.25):
    """Rows whose header words number exactly target."""
    rows = []
    words = 0
    while words < target:
        remaining = target - words
        position = words % 16
        token = remaining >= 2 and ((split and position == 15) or random.random() < 0.08)
        if token:
            rows.append(Row(run=random.choice([0, 1, 2, 5])))
            words += 2
        else:
            nonzeros = min(32, max(1, int(random.gauss(32 * density, 3))))
            rows.append(random_row(random, layer, nonzeros))
            words += 1
    return rows


def reachable_symbols(config, layer):
    """Symbols that the lane's present limits and offsets can decode."""
    symbols = set()
    below = 0
    for length in range(1, 17):
        shift = 16 - length
        first = below >> shift
        end = config.limits[layer][length - 1] >> shift
        for code in range(first, min(end, first + 256)):
            symbols.add((code + config.offsets[layer][length - 1]) % 256)
        below = config.limits[layer][length - 1]
    return sorted(symbols)


def burst_rows(random, layer, beats):
    """At most 16 full rows of a new job whose windows reach exactly this many value beats."""
    while True:
        rows = []
        starts = [0] * DECODERS
        ends = [0] * DECODERS
        while len(rows) < 16:
            row = random_row(random, layer, 32)
            for number, symbol in enumerate(row.symbols):
                stream = number % DECODERS
                starts[stream] = ends[stream]
                ends[stream] += code_length(layer, symbol)
            rows.append(row)
            reached = sum((start + 15) // BEAT_BITS + 1 for start in starts)
            if reached == beats:
                return rows
            if reached > beats:
                break


def rows_reaching(random, layer, segment, beats):
    """At most 16 full rows whose windows reach exactly this many new value beats."""
    reached = [0] * DECODERS
    for codes in segment.codes:
        for stream, start, _ in codes:
            reached[stream] = max(reached[stream], (start + 15) // BEAT_BITS)
    for _ in range(1000):
        rows = []
        ends = [writer.position for writer in segment.writers]
        starts = list(ends)
        while len(rows) < 16:
            row = random_row(random, layer, random.randint(1, 32))
            for number, symbol in enumerate(row.symbols):
                stream = number % DECODERS
                starts[stream] = ends[stream]
                ends[stream] += code_length(layer, symbol)
            rows.append(row)
            new = sum((start + 15) // BEAT_BITS - old for start, old in zip(starts, reached))
            if new == beats:
                return rows
            if new > beats:
                break
    raise AssertionError("no rows reach %d new value beats" % beats)


def quiet_status(program):
    program.barrier()
    program.status()
    program.barrier()


# -----------------------------------------------------------------------------
# Windows on both sides of every limit
# -----------------------------------------------------------------------------

LIMIT_SHAPES = ("uniform", "high", "low", "complete", "gaps", "canonical")
WINDOW_MASK = 0xFFFF


def shaped_limits(random, shape):
    """Sixteen limits that never fall, with limit(15) below 2^16."""
    if shape == "uniform":
        values = random.sample(range(1, 0x10000), 16)
    elif shape == "high":
        values = random.sample(range(0x8000, 0x10000), 16)
    elif shape == "low":
        values = random.sample(range(1, 0x8000), 13) + random.sample(range(0x8000, 0x10000), 3)
    elif shape == "complete":
        values = random.sample(range(1, 0x10000), 15) + [0x10000]
    elif shape == "gaps":
        values = random.sample(range(1, 0x10000), 9)
        values += [0, 0] + random.sample(values, 5)
    else:
        lengths = [2, 3, 3, 4, 5, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 16]
        values = Code(lengths).limits()
    values = sorted(values)
    assert values[14] <= WINDOW_MASK
    return values


def limit_targets(limits):
    """Windows that tell a one-bit change of a limit or window apart."""
    found = set()
    for limit in limits:
        found.update((limit - 1, limit))
        for position in range(16):
            bit = 1 << position

            # nearest window above, bit set
            if not limit & bit and limit % bit:
                found.add((limit & ~(bit - 1)) | bit)

            # nearest window below, bit clear
            below = limit - 1
            if below & bit:
                window = (below - bit) | (bit - 1)
                if window + bit >= limit:
                    found.add(window)
    return sorted(window for window in found if 0 <= window <= WINDOW_MASK)


def window_chain(random, limits, offsets, targets):
    """Windows of one sub-stream that meet every target and end on a whole code.

    A window shorter than 16 bits fixes the start of the next window, so a
    target is taken only where it fits, and filler windows move the stream
    back to a length-16 window in between.
    """
    remaining = list(targets)
    random.shuffle(remaining)
    chain = []
    prefix = 0
    free = 16
    while remaining or free < 16:
        assert len(chain) < 64 * (len(targets) + 16), "window chain does not close"
        window = None
        for index, target in enumerate(remaining):
            if target >> free == prefix:
                window = remaining.pop(index)
                break
        if window is None:
            low = prefix << free
            high = low | ((1 << free) - 1)
            if high >= limits[14]:
                window = random.randint(max(low, limits[14]), high)
            else:
                window = high
        length = decode_window(window, limits, offsets)[0]
        chain.append(window)
        free = length
        prefix = window & ((1 << (16 - length)) - 1) if length < 16 else 0
    return chain


def whole_window(random, limits):
    """A window of a 16-bit code, valid where the limits leave room."""
    top = min(limits[15], 1 << 16) - 1
    if top >= limits[14]:
        return random.randint(limits[14], top)
    return random.randint(limits[14], WINDOW_MASK)


def window_rows(random, limits, offsets):
    """Rows of 4 to 32 values whose windows meet every target in every decoder."""
    targets = limit_targets(limits)
    chains = [window_chain(random, limits, offsets, targets) for _ in range(DECODERS)]
    size = max(len(chain) for chain in chains)
    for chain in chains:
        chain.extend(whole_window(random, limits) for _ in range(size - len(chain)))
    rows = []
    position = 0
    while position < size:
        per_stream = min(size - position, random.choice([1, 4, 8, 8]))
        windows = []
        for step in range(per_stream):
            windows += [Window(chains[stream][position + step]) for stream in range(DECODERS)]
        rows.append(Row(bitmap_positions(random, len(windows)), windows))
        position += per_stream
    return rows


def single_bit_rows(random, limits, lane):
    """One nonzero weight a row, at every bit of every header word position."""
    rows = []
    for beat in range(32):
        for word in range(16):
            bit = (beat + word + lane) % 32
            rows.append(Row(1 << bit, [Window(whole_window(random, limits))]))
    return rows


def limit_commands(lanes, layer, limits, offsets):
    return [packets.limit(lanes, layer, length, offsets[length - 1], limits[length - 1])
            for length in range(1, 17)]


def case_limits(seed=909):
    program = Program("limits", seed)
    random = program.random
    program.reset(8)

    # values of every symbol
    commands = []
    for symbol in range(256):
        word = 0
        for layer in range(4):
            word |= random.randrange(1, 256) << (8 * layer)
        commands.append(packets.table(ALL_LANES, symbol, word))
    program.packet(commands)

    # two limit sets, the second written behind the first set's tiles
    shapes = list(LIMIT_SHAPES)
    random.shuffle(shapes)
    sets = []
    for index in range(2):
        chosen = {}
        for layer in range(4):
            shape = shapes[(layer + 3 * index) % len(shapes)]
            if layer == 0:
                shape = ("complete", "gaps")[index]
            chosen[layer] = (shaped_limits(random, shape),
                             [random.randrange(256) for _ in range(16)])
        sets.append(chosen)

    for index, chosen in enumerate(sets):
        commands = []
        for layer, (limits, offsets) in chosen.items():
            commands += limit_commands(ALL_LANES, layer, limits, offsets)
        program.packet(commands)
        if index == 0:
            program.enable(ALL_LANES)
        for lane in range(LANES):
            layers = list(range(4))
            random.shuffle(layers)
            for position, layer in enumerate(layers):
                limits, offsets = chosen[layer]
                rows = window_rows(random, limits, offsets)
                program.tile(lane, Tile(rows, tag=(lane + layer) % 16, layer=layer,
                                        scale=random.getrandbits(16),
                                        job_end=position == len(layers) - 1))

    # single-bit header words
    limits, offsets = sets[1][0]
    for lane in range(LANES):
        rows = single_bit_rows(random, limits, lane)
        words = {(index % 16, row.bitmap.bit_length() - 1) for index, row in enumerate(rows)}
        assert len(words) == 512
        program.tile(lane, Tile(rows, tag=lane, layer=0, scale=random.getrandbits(16),
                                job_end=True))
    quiet_status(program)
    program.cycle_limit = 40000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# Short last header beats in every slot of the link FIFO
# -----------------------------------------------------------------------------

SLOT_ROUNDS = 3
SLOT_HOLD_RUN = 8


def slot_words(round_index, lane, slot):
    """Header words of the tile that lands in a slot. Every slot meets a last
    header beat of nine words, the count at which word 9 is the first unmarked
    one, and slot 4 meets every count from 1 to 16 over the lanes."""
    if round_index == 0:
        return 9 if slot == 4 else 1 + (lane + 2 * slot) % 8
    if round_index == 1:
        return 1 + 2 * lane if slot == 4 else 9
    return 2 + 2 * lane if slot == 4 else 10 + (lane + slot) % 7


def one_beat_tile(random, layer_index, layer, words, tag, job_end=False):
    """A tile of exactly this many header words: zero-run tokens and bitmap
    rows of one to four nonzeros in random order."""
    bitmaps = random.randrange(words % 2, words + 1, 2)
    rows = [Row(run=random.randint(1, 3)) for _ in range((words - bitmaps) // 2)]
    rows += [random_row(random, layer, random.randint(1, DECODERS)) for _ in range(bitmaps)]
    random.shuffle(rows)
    return Tile(rows, tag=tag, layer=layer_index, scale=random.getrandbits(16), job_end=job_end,
                policy="early")


def slot_fill(program, layer_index, layer):
    """A lane at a time, a header beat of zero runs holds the header buffer
    with the next one, and five one-beat tiles follow into slots 0 to 4.

    The fifth beat takes the lane's last credit, so in A0 the input stalls
    until the first header beat has loaded its last token, 56 cycles after its
    first, and the next lane starts only then. In A1 the fifth beat waits
    until a slot is freed. A gap of no cycles between two lanes keeps each
    lane's beats together. The value beats of the section come ahead of it and
    the padding beats behind it.
    """
    random = program.random
    fills = []
    for lane in range(LANES):
        program.floor(lane)
    for round_index in range(SLOT_ROUNDS):
        for lane in range(LANES):
            program.gap(0)
            segment = program.segments[lane]
            first = len(segment.header_beats)
            tag = 7 * round_index
            hold = Tile([Row(run=SLOT_HOLD_RUN) for _ in range(BEAT_WORDS // 2)], tag=tag % 16,
                        layer=layer_index, scale=random.getrandbits(16))
            program.tile(lane, hold, tight=True)
            counts = [random.randint(1, 16)]
            counts += [slot_words(round_index, lane, slot) for slot in range(5)]
            for index, words in enumerate(counts):
                job_end = round_index == SLOT_ROUNDS - 1 and index == len(counts) - 1
                tile = one_beat_tile(random, layer_index, layer, words, (tag + 1 + index) % 16,
                                     job_end)
                program.tile(lane, tile, tight=True)
            beats = [header.beat for header in segment.header_beats[first:]]
            assert len(beats) == 7
            fills.append((lane, beats, counts[1:]))
    program.gap(0)
    for lane in range(LANES):
        program.floor(lane)
        program.ceiling(lane)
    program.situation["slots"] = fills


# -----------------------------------------------------------------------------
# order: header word counts, DMA orders, bursts, the window rule
# -----------------------------------------------------------------------------

def case_order(seed=303):
    program = Program("order", seed)
    random = program.random
    program.reset(8)
    layers = {0: fixed_layer(random), 1: make_layer(random, 120, skew=3.0),
              2: make_layer(random, 200, skew=6.0),
              3: make_layer(random, 12, lengths=[2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9])}
    setup(program, layers)
    program.barrier()

    # last header beat with 1 to 16 words, and tokens split over two beats
    program.cover("finding12")
    for words in range(1, 17):
        lane = words % LANES
        layer = random.randrange(3)
        total = 16 * random.randint(0, 2) + words
        if words in (3, 9, 16):
            total = 16 + words
        rows = rows_with_words(random, layers[layer], total, split=total > 16)
        program.tile(lane, Tile(rows, tag=words % 16, layer=layer, scale=random.getrandbits(16),
                                job_end=words > 8))
    for lane in range(LANES):
        program.stray(lane, 4 + lane % 4)
    program.junk(9)
    program.junk(15, 2)
    program.barrier()
    program.cover("finding12", check=True)

    # a tile in the stated order, and one whose header runs ahead of its value beats
    program.cover("finding2")
    rows = [random_row(random, layers[0], 8) for _ in range(40)]
    program.tile(1, Tile(rows, tag=1, layer=0, scale=0x1111, policy="early"))
    rows = [random_row(random, layers[0], 8) for _ in range(120)]
    program.tile(1, Tile(rows, tag=2, layer=0, scale=0x2222, job_end=True, policy="late"))
    program.barrier()
    program.cover("finding2", check=True)

    # bursts to one lane
    program.cover("finding1")
    rows = [random_row(random, layers[0], 8) for _ in range(60)]
    program.tile(2, Tile(rows, tag=3, layer=0, scale=0x3333, job_end=True, policy="early"),
                 tight=True)
    program.barrier()
    rows = [random_row(random, layers[0], 1) for _ in range(12)]
    program.tile(5, Tile(rows, tag=4, layer=0, scale=0x4444, policy="early"), tight=True)
    program.barrier()
    rows = [random_row(random, layers[0], 6) for _ in range(12)]
    program.tile(5, Tile(rows, tag=5, layer=0, scale=0x5555, job_end=True, policy="early"),
                 tight=True)
    program.barrier()
    program.cover("finding1", check=True)

    # window rule: sub-stream 3 stops 12 bits before a beat end
    program.cover("case1")
    program.cover("finding3")
    layer = layers[0]
    base = [writer.position for writer in program.segments[6].writers]
    assert all(position % BEAT_BITS == 0 for position in base)
    program.situation["case1"] = "value 3.%d" % (base[3] // BEAT_BITS + 2)
    pointers = [0] * DECODERS
    rows = []
    while pointers[3] < 1012:
        lengths = [random.choice([3, 4, 5]) for _ in range(3)]
        lengths.append(pick_length(random, 1012 - pointers[3], layer))
        row = row_of_lengths(random, layer, lengths)
        track(pointers, row, layer)
        rows.append(row)
    assert pointers[3] == 1012
    last = row_of_lengths(random, layer, [3, 4, 5, 8])
    rows.append(last)
    program.tile(6, Tile(rows, tag=6, layer=0, scale=0x6666, policy="late"))
    assert (1012 % BEAT_BITS) + 16 > BEAT_BITS and (1012 % BEAT_BITS) + 8 <= BEAT_BITS
    used = [symbol for row in rows[-3:] for symbol in row.symbols]
    rewritten = random.sample(sorted(set(used)), 2)
    commands = []
    for symbol in rewritten:
        word = program.configs[6].table[symbol]
        value = (word & 0xFF) ^ 0x5A or 0x11
        commands.append(packets.table(1 << 6, symbol, (word & ~0xFF) | value))
    program.packet(commands[:1])
    program.packet(commands[1:])
    short_rows = []
    for _ in range(120):
        nonzeros = random.randint(1, 3)
        symbols = [random.choice(rewritten + [layer.pick(random)]) for _ in range(nonzeros)]
        short_rows.append(Row(bitmap_positions(random, nonzeros), symbols))
    program.tile(6, Tile(short_rows, tag=7, layer=0, scale=0x7777, policy="late"))
    rows = [random_row(random, layer, random.randint(4, 10)) for _ in range(30)]
    program.tile(6, Tile(rows, tag=8, layer=0, scale=0x8888, job_end=True, policy="late"))
    program.barrier()
    program.cover("case1", check=True)
    program.cover("finding3", check=True)

    # every sub-stream 32 beats ahead of the first header
    rows = [random_row(random, layers[2], 16) for _ in range(700)]
    program.tile(3, Tile(rows[:350], tag=9, layer=2, scale=0x9999, policy="early"))
    program.tile(3, Tile(rows[350:], tag=10, layer=2, scale=0xaaaa, job_end=True, policy="early"))
    program.barrier()

    # every lane together with gaps from the bench
    for lane in range(LANES):
        for tile in random_tiles(random, lane % 3, layers[lane % 3], 30, 2, tag_base=lane,
                                 runs=0.1):
            tile.policy = random.choice(["early", "late", None])
            program.tile(lane, tile)
    quiet_status(program)

    # short last header beats in every link FIFO slot of every lane
    slot_fill(program, 0, layers[0])
    quiet_status(program)
    program.gap_percent = 10
    program.cycle_limit = 40000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# config: writes between rows, parser order, status backpressure
# -----------------------------------------------------------------------------

def case_config(seed=404):
    program = Program("config", seed)
    random = program.random
    program.reset(8)
    layers = {0: fixed_layer(random), 1: make_layer(random, 60, skew=2.0),
              2: make_layer(random, 150, skew=4.0),
              3: make_layer(random, 12, lengths=[2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9])}
    setup(program, layers)
    program.barrier()

    # table write right behind a tile whose last row reads the entry
    program.cover("finding5")
    layer = layers[0]
    rows = [random_row(random, layer, 8) for _ in range(20)]
    symbol = rows[-1].symbols[-1]
    program.tile(1, Tile(rows, tag=1, layer=0, scale=0x0101), tight=True)
    word = program.configs[1].table[symbol]
    new_word = (word & ~0xFF) | (((word & 0xFF) + 77) % 256 or 1)
    program.packet([packets.table(1 << 1, symbol, new_word)], tight=True)
    rows = [Row(bitmap_positions(random, 4), [symbol] * 4) for _ in range(4)]
    rows += [random_row(random, layer, 8) for _ in range(16)]
    program.tile(1, Tile(rows, tag=2, layer=0, scale=0x0202, job_end=True), tight=True)
    program.barrier()
    program.cover("finding5", check=True)

    # row A, a limit write for its layer, row B with the new offset
    program.cover("case2")
    length = 5
    symbols_at = layer.by_length[length]
    rows = [random_row(random, layer, 8) for _ in range(10)]
    rows.append(Row(bitmap_positions(random, 4), [random.choice(symbols_at) for _ in range(4)]))
    program.tile(2, Tile(rows, tag=3, layer=0, scale=0x0303))
    limits = layer.code.limits()
    offsets = layer.code.offsets()
    program.packet([packets.limit(1 << 2, 0, length, (offsets[length - 1] + 1) % 256,
                              limits[length - 1])])
    reachable = reachable_symbols(program.configs[2], 0)
    moved = [symbol for symbol in reachable if symbol in symbols_at or
             symbol == max(symbols_at) + 1]
    rows = [Row(bitmap_positions(random, 4), [random.choice(moved) for _ in range(4)])]
    rows += [Row(bitmap_positions(random, 8), [random.choice(reachable) for _ in range(8)])
             for _ in range(10)]
    program.tile(2, Tile(rows, tag=4, layer=0, scale=0x0404))

    # then a whole new code for the layer
    new_layer = make_layer(random, 50, skew=1.5)
    commands = packets.layer_commands(1 << 2, 0, new_layer.code.limits(), new_layer.code.offsets())
    commands += program.table_commands(1 << 2, 0, new_layer.values)
    program.packet(commands, per_beat=random.randint(3, 8))
    rows = [random_row(random, new_layer, random.randint(1, 12)) for _ in range(30)]
    program.tile(2, Tile(rows, tag=5, layer=0, scale=0x0505, job_end=True))
    program.barrier()
    program.cover("case2", check=True)

    # limit write and lane 3 beats behind a held status reply, others in flight
    program.cover("case3")
    program.cover("finding17")
    for lane in (0, 4, 5, 6, 7):
        for tile in random_tiles(random, 1, layers[1], 40, 2, tag_base=lane):
            program.tile(lane, tile)
    program.hold_status(300)
    program.status()
    lane3_layer = make_layer(random, 60, skew=2.5)
    commands = packets.layer_commands(1 << 3, 1, lane3_layer.code.limits(), lane3_layer.code.offsets())
    commands += program.table_commands(1 << 3, 1, lane3_layer.values)
    program.packet(commands)
    for tile in random_tiles(random, 1, lane3_layer, 30, 2, tag_base=9):
        program.tile(3, tile)
    for lane in (0, 4, 5, 6, 7):
        for tile in random_tiles(random, 1, layers[1], 30, 1, tag_base=lane + 2):
            program.tile(lane, tile)
    program.barrier()
    program.cover("case3", check=True)
    program.cover("finding17", check=True)

    # a packet and at once a tile for the same lane, a write to a lane short of credits
    program.cover("finding11")
    commands = [packets.table(1 << 4, 3, program.configs[4].table[3] ^ 0x00000100)]
    program.packet(commands, tight=True)
    rows = [random_row(random, layers[1], 6) for _ in range(20)]
    program.tile(4, Tile(rows, tag=10, layer=1, scale=0x0a0a, policy="late"), tight=True)
    program.floor(4)
    commands = [packets.table(1 << 4, symbol, program.configs[4].table[symbol] ^ 0x00002200)
                for symbol in range(4, 8)]
    program.packet(commands, tight=True)
    rows = [random_row(random, layers[1], 12) for _ in range(60)]
    program.tile(4, Tile(rows, tag=11, layer=1, scale=0x0b0b, job_end=True, policy="early"),
                 tight=True)
    program.barrier()
    program.cover("finding11", check=True)

    # three requests in one beat while the first reply is held
    program.hold_status(100)
    program.packet([packets.status(), packets.noop(), packets.status(), packets.status()])
    program.barrier()

    # parser: no-op, reserved opcodes, absent commands, repeated and shared writes
    commands = [packets.noop(random.getrandbits(8), random.getrandbits(20), random.getrandbits(32))]
    commands += [packets.reserved(opcode, random.getrandbits(8), random.getrandbits(20),
                              random.getrandbits(32)) for opcode in range(5, 16)]
    word = program.configs[0].table[2]
    commands += [packets.table(0x63, 2, word ^ 0x01010101), packets.table(0x63, 2, word ^ 0x02020202)]
    commands += [packets.table(0x63, 5, word)]
    program.packet(commands, absent=(len(commands) - 1,), per_beat=5)
    program.status()
    for lane in range(LANES):
        rows = [Row(bitmap_positions(random, 3), [2, 2, layers[lane % 2].pick(random)])
                for _ in range(8)]
        rows += random_rows(random, layers[lane % 2], 20)
        program.tile(lane, Tile(rows, tag=lane, layer=lane % 2, scale=random.getrandbits(16),
                                job_end=True))
        if lane == 3:
            program.status()
    quiet_status(program)

    # up to five table writes behind their readers, then stray beats or a last header beat
    plans = [(0, True, 0), (0, True, 0), (1, True, 0), (2, True, 0), (3, True, 0), (3, True, 0),
             (4, True, 0), (5, False, 0), (3, True, 1)]
    for lane in range(LANES):
        layer_index = lane % 2
        layer = layers[layer_index]
        for plan, (count, strays, later) in enumerate(plans):
            rows = [random_row(random, layer, 12) for _ in range(20)]
            used = []
            for row in reversed(rows):
                used += [symbol for symbol in row.symbols if symbol not in used]
            commands = []
            for symbol in used[:count + later]:
                word = program.configs[lane].table[symbol]
                byte = (word >> (8 * layer_index)) & 0xFF
                new_byte = (byte + 1 + random.randrange(254)) % 256 or 1
                word = (word & ~(0xFF << (8 * layer_index))) | (new_byte << (8 * layer_index))
                commands.append(packets.table(1 << lane, symbol, word))
            program.tile(lane, Tile(rows, tag=plan, layer=layer_index, scale=random.getrandbits(16),
                                    policy="late"), tight=True)
            if count:
                program.packet(commands[:count], tight=True)
            if strays:
                numbers = [5, 4, 7, 6] if plan % 2 else [4, 5, 6, 7]
                for number in numbers[:1 if later else 4]:
                    program.stray(lane, number, tight=True)
            if later:
                program.packet(commands[count:], tight=True)

            # a header beat alone behind the writes, its value beats sent before them
            if count >= 3 and (later or not strays):
                rows = [random_row(random, layer, random.randint(1, 8)) for _ in range(12)]
                program.tile(lane, Tile(rows, tag=(8 + plan) % 16, layer=layer_index,
                                        scale=random.getrandbits(16), job_end=bool(later),
                                        policy="early"), tight=True)
                program.barrier()
    quiet_status(program)

    # writes, a stray, value beats and a last header beat behind a decoding tile
    layer = layers[2]
    for writes, strays, beats in ((2, 0, 3), (3, 1, 1), (1, 0, 2)):
        for lane in range(LANES):
            rows = [random_row(random, layer, 12) for _ in range(20)]
            program.tile(lane, Tile(rows, tag=writes, layer=2, scale=random.getrandbits(16),
                                    policy="late"), tight=True)
            symbols = sorted(set(rows[-1].symbols + rows[-2].symbols))[:writes]
            program.packet([packets.table(1 << lane, symbol,
                                          program.configs[lane].table[symbol] ^ 0x00330000)
                            for symbol in symbols], tight=True)
            for number in range(strays):
                program.stray(lane, DECODERS + number, tight=True)
            rows = rows_reaching(random, layer, program.segments[lane], beats)
            program.tile(lane, Tile(rows, tag=beats, layer=2, scale=random.getrandbits(16),
                                    job_end=True, policy="late"), tight=True)
            program.barrier()
    quiet_status(program)
    program.status_percent = 30
    program.gap_percent = 5
    program.cycle_limit = 40000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# jobs: job ends and padding, complete 255-symbol code, mismatch, enables
# -----------------------------------------------------------------------------

def case_jobs(seed=505):
    program = Program("jobs", seed)
    random = program.random
    program.reset(8)
    layers = {0: fixed_layer(random), 1: make_layer(random, 100, skew=2.0),
              2: make_layer(random, 0, lengths=complete_lengths()),
              3: make_layer(random, 12, lengths=[2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9])}
    assert layers[2].code.complete() and layers[2].code.limits()[15] == 1 << 16
    setup(program, layers)
    program.barrier()

    # jobs back to back in every lane
    program.cover("finding10")
    for lane in range(LANES):
        for job in range(3):
            layer = random.randrange(2)
            for tile in random_tiles(random, layer, layers[layer], random.randint(5, 25),
                                     random.randint(1, 2), tag_base=job + lane):
                program.tile(lane, tile)
    program.barrier()
    program.cover("finding10", check=True)

    # complete code with 255 symbols and its longest codewords
    program.cover("finding4")
    layer = layers[2]
    symbols = list(range(255))
    random.shuffle(symbols)
    longest = layer.by_length[16]
    symbols += longest * 3 + [254] * 8
    rows = []
    while symbols:
        count = min(len(symbols), 8)
        rows.append(Row(bitmap_positions(random, count), symbols[:count]))
        symbols = symbols[count:]
    rows.append(Row(bitmap_positions(random, 8), [254] * 8))
    assert layer.code.codeword(254) == (0xFFFF, 16)
    for lane in (6, 7):
        program.tile(lane, Tile(rows, tag=12, layer=2, scale=0xFFFF, job_end=True))
    program.barrier()
    program.cover("finding4", check=True)

    # invalid windows and a layer switch, reserved status bit stays zero
    program.cover("finding7")
    rows = [Row(bitmap_positions(random, 4), [INVALID, layers[3].pick(random), INVALID,
                                              layers[3].pick(random)]) for _ in range(6)]
    rows += [random_row(random, layers[3], 2) for _ in range(6)]
    program.tile(0, Tile(rows, tag=13, layer=3, scale=0x1313))
    rows = [random_row(random, layers[0], 1) for _ in range(6)]
    program.tile(0, Tile(rows, tag=14, layer=0, scale=0x1414, job_end=True))
    quiet_status(program)
    program.cover("finding7", check=True)

    # padding past a beat end, a sub-stream without codes, then the next job
    program.cover("case4")
    layer = layers[0]
    base = [writer.position for writer in program.segments[5].writers]
    assert all(position % BEAT_BITS == 0 for position in base)
    program.situation["case4"] = ("value 3.%d" % (base[3] // BEAT_BITS),
                                  "value 1.%d" % (base[1] // BEAT_BITS + 2))
    pointers = [0] * DECODERS
    rows = []
    for _ in range(20):
        row = row_of_lengths(random, layer, [random.choice([3, 4, 5, 6]) for _ in range(3)])
        track(pointers, row, layer)
        rows.append(row)
    while pointers[1] < 1010:
        lengths = [pick_length(random, 1010 - pointers[1], layer)]
        lengths.insert(0, lengths[0] if pointers[0] + lengths[0] <= 1530 else 3)
        row = row_of_lengths(random, layer, lengths)
        track(pointers, row, layer)
        rows.append(row)
    while pointers[0] < 1536:
        row = row_of_lengths(random, layer, [pick_length(random, 1536 - pointers[0], layer)])
        track(pointers, row, layer)
        rows.append(row)
    assert pointers[0] == 1536 and pointers[1] == 1010 and pointers[3] == 0
    assert (pointers[1] - 1) % BEAT_BITS >= 497 and (pointers[0] - 1) % BEAT_BITS == 511
    program.tile(5, Tile(rows[:40], tag=15, layer=0, scale=0x1515, policy="late"))
    program.tile(5, Tile(rows[40:], tag=0, layer=0, scale=0x1616, job_end=True, policy="late"))
    for index in range(2):
        rows = [random_row(random, layer, random.randint(4, 12)) for _ in range(40)]
        program.tile(5, Tile(rows, tag=1 + index, layer=0, scale=0x1717, job_end=index == 1,
                             policy="late"))
    program.barrier()
    program.cover("case4", check=True)

    # wrong sub-stream count, a discarded tile, then the correction
    program.cover("case5")
    program.cover("finding16")
    program.packet([packets.lane(1 << 3, 1, 3)])
    for tile in random_tiles(random, 1, layers[1], 20, 1, tag_base=3):
        program.tile(3, tile)
    quiet_status(program)
    program.packet([packets.lane(1 << 3, 1, DECODERS)])
    for tile in random_tiles(random, 1, layers[1], 20, 2, tag_base=4):
        program.tile(3, tile)

    # a disabled lane with beats, then enabled with the next job right behind
    program.packet([packets.lane(1 << 4, 0, DECODERS)])
    for tile in random_tiles(random, 0, layers[0], 15, 1, tag_base=6):
        program.tile(4, tile)
    program.packet([packets.lane(1 << 4, 1, DECODERS)], tight=True)
    for tile in random_tiles(random, 0, layers[0], 15, 2, tag_base=7):
        program.tile(4, tile, tight=True)

    # a stop while the lane holds beats of an open job
    rows = [random_row(random, layers[1], 9) for _ in range(25)]
    program.tile(2, Tile(rows, tag=9, layer=1, scale=0x0909))
    program.packet([packets.lane(1 << 2, 0, DECODERS)])
    program.packet([packets.lane(1 << 2, 1, DECODERS)])
    for tile in random_tiles(random, 1, layers[1], 15, 2, tag_base=10):
        program.tile(2, tile)
    quiet_status(program)
    program.cover("case5", check=True)
    program.cover("finding16", check=True)

    # stop, start and next value beat back to back
    restarts = []
    for lane in range(LANES):
        layer = random.randrange(2)
        rows = [random_row(random, layers[layer], random.randint(4, 12)) for _ in range(30)]
        program.tile(lane, Tile(rows, tag=lane, layer=layer, scale=random.getrandbits(16),
                                policy="early"))
        program.segments[lane].spare = 2
        stop = packets.lane(1 << lane, 0, DECODERS)
        start = packets.lane(1 << lane, 1, DECODERS)
        if lane % 2:
            program.packet([stop], tight=True)
            program.packet([start], tight=True)
        else:
            program.packet([stop, start], tight=True)
        rows = [random_row(random, layers[layer], random.randint(1, 16)) for _ in range(20)]
        program.tile(lane, Tile(rows, tag=15 - lane, layer=layer, scale=random.getrandbits(16),
                                job_end=True, policy="early"), tight=True)
        program.barrier()
        restarts.append(lane)
    program.situation["restart"] = restarts

    # a job of zero runs alone, then rows with every weight nonzero
    program.tile(1, Tile([Row(run=3), Row(run=1)], tag=4, layer=0, scale=0x0404, job_end=True))
    rows = [random_row(random, layers[1], 32) for _ in range(12)]
    rows += [random_row(random, layers[1], random.choice([1, 31, 32])) for _ in range(12)]
    program.tile(1, Tile(rows, tag=5, layer=1, scale=0x0505, job_end=True))
    program.barrier()

    # zero runs: long, zero length read as one, split over beats
    rows = [Row(run=65535), Row(run=0), random_row(random, layers[0], 3), Row(run=1)]
    rows += rows_with_words(random, layers[0], 40, split=True)
    program.tile(7, Tile(rows, tag=3, layer=0, scale=0x7777, job_end=True))
    quiet_status(program)
    program.cycle_limit = 110000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# reset: alone, in mid-traffic at every cycle offset, with access after
# -----------------------------------------------------------------------------

def traffic(program, layers, rows=30, tiles=2, runs=0.05):
    random = program.random
    for lane in range(LANES):
        layer = lane % 4
        for tile in random_tiles(random, layer, layers[layer], rows, tiles,
                                 tag_base=random.randrange(16), runs=runs):
            program.tile(lane, tile)


def case_reset(seed=606):
    program = Program("reset", seed)
    random = program.random
    program.reset(8)
    layers = standard_layers(random)
    setup(program, layers)
    traffic(program, layers)
    quiet_status(program)

    # alone, then the kept limits and tables serve the next job
    program.cover("finding19")
    program.reset(8)
    program.status()
    program.enable(ALL_LANES)
    traffic(program, layers)
    quiet_status(program)

    # in mid-traffic at every cycle offset of a beat's four flits
    for delay in range(8):
        traffic(program, layers, rows=20, tiles=2)
        program.reset(8 + (delay % 3 == 2), mid=True, cut=0.4 + 0.05 * delay, delay=delay,
                      access_during=delay % 2 == 0, access_after=True)
        program.enable(ALL_LANES, tight=True)
        traffic(program, layers, rows=10, tiles=1)
        program.barrier()

    # a reset while table writes are in flight, then a full reload
    program.packet(load_commands(program, ALL_LANES, layers))
    program.reset(8, mid=True, cut=1.0, delay=40)
    setup(program, layers)
    traffic(program, layers, rows=10, tiles=1)
    program.barrier()

    # a reset while a status reply waits
    program.hold_status(2000)
    program.status()
    program.reset(8, mid=True, cut=1.0, delay=12)
    program.enable(ALL_LANES)
    traffic(program, layers, rows=10, tiles=1)
    quiet_status(program)
    program.cover("finding19", check=True)
    program.cycle_limit = 40000
    program.build(policy="lead")
    return program


def case_reset_random(seed=707):
    program = Program("reset_random", seed)
    random = program.random
    program.random_traffic(300)
    program.reset(8)
    layers = standard_layers(random)
    setup(program, layers)
    program.cover("finding19")
    traffic(program, layers, rows=20)
    program.reset(8, mid=True, cut=0.5, delay=3, access_after=True)
    program.enable(ALL_LANES)
    traffic(program, layers, rows=20)
    quiet_status(program)
    program.reset(8, access_during=True)
    program.enable(ALL_LANES)
    traffic(program, layers, rows=20)
    quiet_status(program)
    program.cover("finding19", check=True)
    program.cycle_limit = 30000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# random: every lane, random orders, writes between tiles, status in flight
# -----------------------------------------------------------------------------

def case_random(seed=808):
    program = Program("random", seed)
    random = program.random
    program.reset(8)
    layers = standard_layers(random)
    setup(program, layers)
    for round_index in range(6):
        for lane in random.sample(range(LANES), LANES):
            layer = random.randrange(4)
            for tile in random_tiles(random, layer, layers[layer], random.randint(4, 40),
                                     random.randint(1, 3), tag_base=random.randrange(16),
                                     runs=0.08, density=random.choice([0.1, 0.25, 0.4])):
                tile.policy = random.choice(["early", "late", None])
                program.tile(lane, tile)
            if random.random() < 0.3:
                mask = random.getrandbits(8) | (1 << lane)
                symbol = random.randrange(12)
                reference = min(index for index in range(LANES) if (mask >> index) & 1)
                word = program.configs[reference].table[symbol]
                program.packet([packets.table(mask, symbol, word)])
            if random.random() < 0.2:
                program.status()
            if random.random() < 0.1:
                program.junk(random.randint(9, 15))
        if round_index == 2:
            quiet_status(program)
    quiet_status(program)
    program.gap_percent = 15
    program.status_percent = 40
    program.cycle_limit = 60000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# a1_credit: lanes held at the ready threshold, a DMA that sees ready late
# -----------------------------------------------------------------------------

# Lane beats of a probe are this many cycles apart, so that each has returned
# its credit before the next one comes. A header beat of zero runs lasts
# 8 x PROBE_RUN cycles, far beyond the stall that the bench waits for.
PROBE_SPACING = 24
PROBE_RUN = 48

# probe flag: writes come before the last beat
PROBE_WRITES = 8


def stray_beats(random, lanes, count, start=0):
    """Value beats with unused sub-stream numbers, which their lanes discard."""
    beats = []
    for index in range(count):
        lane = lanes[(start + index) % len(lanes)]
        beat = Beat(lane, DECODERS + random.randrange(DECODERS), FULL_KEEP, 0,
                    random.getrandbits(512), "stray value")
        beat.flags |= BEAT_TIGHT
        beats.append(beat)
    return beats


def credit_probe(program, lane, beats, writes=(), expected=None):
    """Header beats of long zero runs for one lane, each followed by stray beats for
    the other lanes, and packets of configuration writes for the lane behind chosen
    header beats (writes holds pairs of a beat index and the packet's commands).

    The lane frees no slot while its first header beat decodes, so the input must
    stall once the header buffer and the credits above the reserve are used up.
    Each header beat is a tile of its own with its own tag, so that a beat taken
    out of order or a tile end lost in the lane shows in the rows.
    """
    random = program.random
    segment = program.segments[lane]
    headers = []
    for index in range(beats):
        rows = [Row(run=PROBE_RUN) for _ in range(BEAT_WORDS // 2)]
        tile = Tile(rows, tag=(lane + index) % 16, layer=0, scale=random.getrandbits(16))
        first = len(segment.header_beats)
        segment.add_tile(tile, program.configs[lane])

        # the probe places the header beats itself
        headers += [header.beat for header in segment.header_beats[first:]]
        del segment.header_beats[first:]
    assert len(headers) == beats

    others = [other for other in range(LANES) if other != lane]
    if expected is None:
        expected = held_header_beats(program.stepping)
    flags = lane | (PROBE_WRITES if any(after < beats - 1 for after, _ in writes) else 0)
    entries = [Control("probe", expected, flags, "credit probe")]
    for index, header in enumerate(headers):
        header.flags |= BEAT_TIGHT
        entries.append(header)
        for after, commands in writes:
            if after != index:
                continue
            for head, second in commands:
                program.apply(lane, head >> 28, head, second)
            config = packets.packet_beats(commands)
            for beat in config:
                beat.flags |= BEAT_TIGHT
            entries += config
        entries += stray_beats(random, others, PROBE_SPACING - 1, start=index * (PROBE_SPACING - 1))
    program.add_shared(range(LANES), entries)


def rewrite_commands(program, lane, layer_index, symbols):
    commands = []
    for symbol in symbols:
        word = program.configs[lane].table[symbol]
        byte = (word >> (8 * layer_index)) & 0xFF
        new_byte = (byte + 1 + program.random.randrange(254)) % 256 or 1
        word = (word & ~(0xFF << (8 * layer_index))) | (new_byte << (8 * layer_index))
        commands.append(packets.table(1 << lane, symbol, word))
    return commands


def case_a1_credit(seed=1101):
    program = Program("a1_credit", seed, stepping="A1")
    random = program.random
    program.reset(8)
    program.dma(DMA_LATE_READY)
    layers = {0: fixed_layer(random), 1: make_layer(random, 60, skew=2.0)}
    setup(program, layers)

    # the reply comes once the parser has sent every write, which holds ready low
    program.status()
    program.barrier()
    program.cover("credits")

    # one credit left: the input stalls with a beat for another lane held
    held = held_header_beats(program.stepping)
    for lane in range(LANES):
        credit_probe(program, lane, held + 1)
        rows = [random_row(random, layers[lane % 2], random.randint(1, 12)) for _ in range(12)]
        program.tile(lane, Tile(rows, tag=15 - lane, layer=lane % 2, scale=random.getrandbits(16),
                                job_end=True), tight=True)
        program.barrier()

    # Writes take the last slots. In the first round three writes follow the
    # header beats that leave two slots free: the first write waits in the
    # pending write register behind the zero runs and the other two fill the
    # input FIFO. In the second round a header beat between the first write and
    # the other two keeps the second waiting in the pending write register, so
    # that the third stays in the FIFO's last slot while the next tile's header
    # beats arrive. Those rows read the rewritten entries, whose values come
    # ahead of the probe.
    headers = held - 1
    for lane in range(LANES):
        for split in (False, True):
            layer_index = lane % 2
            layer = layers[layer_index]
            rows = [random_row(random, layer, random.randint(4, 12)) for _ in range(24)]
            symbols = []
            for row in rows:
                symbols += [symbol for symbol in row.symbols if symbol not in symbols]
            commands = rewrite_commands(program, lane, layer_index, symbols[:3])
            if split:
                writes = [(headers - 2, commands[:1]), (headers - 1, commands[1:])]
            else:
                writes = [(headers - 1, commands)]
            credit_probe(program, lane, headers, writes, expected=headers)
            program.tile(lane, Tile(rows, tag=lane, layer=layer_index, scale=random.getrandbits(16),
                                    job_end=True, policy="early"), tight=True)
            program.barrier()
    program.cover("credits", check=True)

    # full rate on every lane, then bursts to one lane at a time
    for lane in range(LANES):
        rows = [random_row(random, layers[0], 8) for _ in range(48)]
        program.tile(lane, Tile(rows, tag=lane, layer=0, scale=random.getrandbits(16),
                                job_end=True), tight=True)
    program.barrier()
    for lane in (0, 3, 6):
        rows = [random_row(random, layers[1], random.randint(8, 16)) for _ in range(60)]
        program.tile(lane, Tile(rows, tag=lane, layer=1, scale=random.getrandbits(16),
                                job_end=True, policy="early"), tight=True)
        program.barrier()
    quiet_status(program)
    program.cycle_limit = 60000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# a1_flag: invalid codes in every decoder, idle decoders, sticky until reset
# -----------------------------------------------------------------------------

EMPTY_LAYER = 2


def invalid_job(random, program, lane, layers, decoder, tag):
    """Invalid codes in one decoder alone, then valid codes and a job end."""
    layer = layers[1]
    rows = [random_row(random, layer, random.randint(1, 8)) for _ in range(6)]
    for _ in range(2):
        count = random.randint(decoder + 1, 8)
        symbols = [INVALID if number % DECODERS == decoder else layer.pick(random)
                   for number in range(count)]
        rows.append(Row(bitmap_positions(random, count), symbols))
    rows += [random_row(random, layer, random.randint(1, 12)) for _ in range(8)]
    program.tile(lane, Tile(rows, tag=tag, layer=1, scale=random.getrandbits(16)))
    rows = [random_row(random, layers[0], random.randint(1, 12)) for _ in range(10)]
    program.tile(lane, Tile(rows, tag=tag + 1, layer=0, scale=random.getrandbits(16),
                            job_end=True))


def idle_jobs(random, program, lane, layers, tag):
    """Decoders that take no symbol while their windows meet no limit.

    Decoder 3 waits through a tile of the incomplete code with at most three
    values a row, holding a length-8 code of the complete one, whose window lies
    above every limit there. Zero runs under the empty code, the job end among
    them, leave every decoder holding a window that meets no limit.
    """
    complete, incomplete = layers[0], layers[1]
    longest = complete.by_length[max(complete.by_length)]
    assert (complete.code.codeword(longest[0])[0] << 8) >= incomplete.code.limits()[15]
    rows = [random_row(random, complete, random.randint(4, 12)) for _ in range(6)]
    program.tile(lane, Tile(rows, tag=tag, layer=0, scale=random.getrandbits(16)))
    rows = [random_row(random, incomplete, random.randint(1, 3)) for _ in range(12)]
    program.tile(lane, Tile(rows, tag=tag + 1, layer=1, scale=random.getrandbits(16),
                            policy="late"))
    count = random.randint(4, 8)
    symbols = [complete.pick(random) for _ in range(count)]
    symbols[3] = random.choice(longest)
    rows = [Row(bitmap_positions(random, count), symbols)]
    rows += [random_row(random, complete, random.randint(1, 8)) for _ in range(5)]
    program.tile(lane, Tile(rows, tag=tag + 2, layer=0, scale=random.getrandbits(16)))
    program.tile(lane, Tile([Row(run=3), Row(run=1)], tag=tag + 3, layer=EMPTY_LAYER,
                            scale=random.getrandbits(16), job_end=True))
    program.tile(lane, Tile([Row(run=2)], tag=tag + 4, layer=EMPTY_LAYER,
                            scale=random.getrandbits(16)))
    rows = [random_row(random, incomplete, random.randint(1, 8)) for _ in range(6)]
    program.tile(lane, Tile(rows, tag=tag + 5, layer=1, scale=random.getrandbits(16),
                            job_end=True, policy="late"))


def stopped_with_ones(random, program, lane, layers, tag):
    """An open job whose unused sub-stream 3 holds ones, then a stop and a start."""
    rows = [random_row(random, layers[1], random.randint(1, 3)) for _ in range(10)]
    program.tile(lane, Tile(rows, tag=tag, layer=1, scale=random.getrandbits(16)))
    segment = program.segments[lane]
    segment.spare = 1
    segment.writers[3].pinned = [1] * 16


def case_a1_flag(seed=1202):
    program = Program("a1_flag", seed, stepping="A1")
    random = program.random
    program.reset(8)
    layers = {0: fixed_layer(random),
              1: make_layer(random, 12, lengths=[2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9])}
    setup(program, layers)
    program.packet(packets.layer_commands(ALL_LANES, EMPTY_LAYER, [0] * 16, [0] * 16))
    program.cover("flag_set")
    program.cover("flag_clear")

    # five epochs: lane j has invalid codes in decoder (j + r) mod 5 of epoch r
    # where that is a decoder, and none in its fifth epoch
    for epoch in range(5):
        if epoch:
            program.reset(8)
            program.enable(ALL_LANES)
        quiet_status(program)
        for lane in range(LANES):
            decoder = (lane + epoch) % 5
            if decoder < DECODERS:
                invalid_job(random, program, lane, layers, decoder, tag=lane)
            else:
                idle_jobs(random, program, lane, layers, tag=lane)
        program.status()
        quiet_status(program)

        # kept through replies, stops, starts and later jobs
        for lane in range(LANES):
            stopped_with_ones(random, program, lane, layers, tag=lane)
        program.packet([packets.lane(ALL_LANES, 0, DECODERS)])
        program.packet([packets.lane(ALL_LANES, 1, DECODERS)])
        for lane in range(LANES):
            rows = [random_row(random, layers[0], random.randint(1, 12)) for _ in range(10)]
            program.tile(lane, Tile(rows, tag=lane, layer=0, scale=random.getrandbits(16),
                                    job_end=True))
            if lane == 4:
                program.status()
        quiet_status(program)
        program.status()
        program.barrier()
    program.cover("flag_set", check=True)
    program.cover("flag_clear", check=True)
    program.cycle_limit = 60000
    program.build(policy="lead")
    return program


# -----------------------------------------------------------------------------
# late_padding: padding beats of many jobs behind all their header beats
# -----------------------------------------------------------------------------

def padding_jobs(program, lane, jobs):
    """Jobs of one zero row each. No window reaches a sub-stream's padding beat of
    such a job, so the beats of every sub-stream follow the last header beat."""
    for job in range(jobs):
        program.tile(lane, Tile([Row(run=1)], tag=job % 16, layer=0, scale=job, job_end=True))
    program.ceiling(lane)


def case_late_padding(seed=1313):
    program = Program("late_padding", seed)
    random = program.random
    program.reset(8)
    layers = standard_layers(random)

    # 65 jobs in lane 0, then 300 in lane 1. A lane drops a passed word a
    # cycle in each sub-stream, so its last padding beats stay in the lane for
    # about 50 cycles after the input goes quiet, and the reply waits longer.
    for lane, jobs in ((0, 65), (1, 300)):
        setup(program, layers, lanes=1 << lane)
        padding_jobs(program, lane, jobs)
        program.barrier(quiet=128)
        program.status()
        program.barrier()
    program.situation["late_padding"] = {0: 65, 1: 300}
    program.cycle_limit = 30000
    program.build(policy="late")
    return program


# -----------------------------------------------------------------------------
# sustained: every lane at the row rule, fed by a DMA that follows the rows
# -----------------------------------------------------------------------------

SUSTAINED_ROWS = 1600
SUSTAINED_PHASES = 2

# A lane's header beat waits for the rows of the header beat this many places
# before it, so the lane runs at most three header beats ahead.
SUSTAINED_DEPTH = 3


def sustained_layers(random):
    """Four layers whose codes average about 6.3 bits."""
    return {
        0: make_layer(random, 64, skew=1.0, max_length=12),
        1: make_layer(random, 96, skew=1.5, max_length=14),
        2: make_layer(random, 160, skew=2.0),
        3: make_layer(random, 200, skew=3.0),
    }


def sustained_tiles(random, layers, rows, tag_base):
    """One job of tiles of 16 to 64 rows with 8 nonzeros each."""
    tiles = []
    left = rows
    while left:
        count = random.randint(16, 64)
        if left - count < 16:
            count = left if left <= 64 else left - 16
        layer = random.randrange(len(layers))
        tiles.append(Tile([random_row(random, layers[layer], 8) for _ in range(count)],
                          tag=(tag_base + len(tiles)) % 16, layer=layer,
                          scale=random.getrandbits(16)))
        left -= count
    assert all(16 <= len(tile.rows) <= 64 for tile in tiles)
    tiles[-1].job_end = True
    return tiles


def reactive_phase(program, tiles):
    """Lane beats that the bench sends from one queue for each lane. Each header
    beat carries the count of its lane's rows, from the phase start, up to and
    including the rows that the beat holds. A padding beat at a job end that no
    row reads goes with the next phase, ahead of the beats that follow it in its
    sub-stream, or ahead of the ceiling behind the last phase."""
    program.control("reactive", SUSTAINED_DEPTH, REACTIVE_MEASURE, note="reactive phase")
    for lane in range(LANES):
        segment = program.segments[lane]
        base = len(segment.rows)
        first = len(segment.header_beats)
        for tile in tiles[lane]:
            program.tile(lane, tile)
        through = 0
        for header in segment.header_beats[first:]:
            if header.end_row is not None:
                through = header.end_row - base
            header.beat.argument = through


def case_sustained(seed=1414):
    program = Program("sustained", seed)
    random = program.random
    program.reset(8)
    layers = sustained_layers(random)
    setup(program, layers)
    program.barrier()
    for phase in range(SUSTAINED_PHASES):
        tiles = [sustained_tiles(random, layers, SUSTAINED_ROWS, lane + phase)
                 for lane in range(LANES)]
        reactive_phase(program, tiles)
        if phase == SUSTAINED_PHASES - 1:
            for lane in range(LANES):
                program.ceiling(lane)
        program.barrier()
    quiet_status(program)
    lengths = [length for segment in program.all_segments for codes in segment.codes
               for _, _, length in codes]
    assert 6.0 <= sum(lengths) / len(lengths) <= 6.6, "sustained: codes average %.2f bits" % (
        sum(lengths) / len(lengths))
    program.cycle_limit = 20000
    program.build(policy="late")
    return program


def stepped(builder, stepping="A1"):
    """A case of stepping A0 with the results of another stepping."""
    def build():
        program = builder()
        program.stepping = stepping
        return program
    return build


CASES = {
    "smoke": case_smoke,
    "workload": case_workload,
    "order": case_order,
    "config": case_config,
    "jobs": case_jobs,
    "reset": case_reset,
    "reset_random": case_reset_random,
    "random": case_random,
    "limits": case_limits,
    "a1_credit": case_a1_credit,
    "a1_flag": case_a1_flag,
    "late_padding": case_late_padding,
    "sustained": case_sustained,
}

# Cases that both testbenches read, so their results must not depend on the stepping
SHARED_CASES = ("smoke", "workload", "order", "reset", "reset_random", "late_padding", "sustained")

# Cases whose results differ in stepping A1, all in the invalid-code flag
for name in ("config", "jobs", "random", "limits"):
    CASES["a1_" + name] = stepped(CASES[name])


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main(arguments=None):
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("names", nargs="*")
    options = parser.parse_args(arguments)
    names = options.names or list(CASES)
    for name in names:
        program = CASES[name]()
        engine = program.run_model()
        check_round_trip(program, engine)
        check_situations(program)
        if name in SHARED_CASES:
            check_steppings(program, engine)
        write_case(os.path.join(options.out, name), program, engine)
        print("%-12s %6d entries %6d rows %3d replies" % (
            name, len(program.entries), len(engine.rows), len(engine.replies)))
    return 0


def positions(entries, predicate):
    return [index for index, entry in enumerate(entries) if entry.kind == "beat" and predicate(entry)]


def header_scale(entry):
    return (entry.user >> 10) & 0xFFFF if entry.user & 8 else None


def check_situations(program):
    """Each cover's distinguishing situation is present in the beat order."""
    entries = program.entries
    covers = program.covers

    if "finding12" in covers:
        counts = {bin(entry.keep).count("1") // 4 for entry in entries
                  if entry.kind == "beat" and entry.dest < LANES and entry.user & 8 and entry.last}
        assert set(range(1, 17)) <= counts, "finding12: last header word counts %s" % counts

    if "finding2" in covers:
        first = positions(entries, lambda entry: entry.dest == 1 and header_scale(entry) == 0x1111)
        values = positions(entries, lambda entry: entry.dest == 1 and not entry.user & 8)
        assert not [index for index in values if first[0] < index < first[-1]], \
            "finding2: value beat inside the stated-order tile"
        late = positions(entries, lambda entry: entry.dest == 1 and header_scale(entry) == 0x2222)
        assert [index for index in values if late[0] < index < late[-1]], \
            "finding2: no header beat ahead of its tile's value beats"

    if "finding1" in covers:
        longest = 0
        run = 0
        previous = None
        for entry in entries:
            if entry.kind == "beat" and entry.dest == 2 and entry.flags & 1:
                run = run + 1 if previous == 2 else 1
            else:
                run = 0
            previous = entry.dest if entry.kind == "beat" else None
            longest = max(longest, run)
        assert longest >= 4, "finding1: no burst of four beats"

    if "case1" in covers:
        window_beat = positions(entries, lambda entry: entry.dest == 6 and
                                 entry.note == program.situation["case1"])
        header = positions(entries, lambda entry: entry.dest == 6 and header_scale(entry) == 0x6666
                           and entry.last)
        later = positions(entries, lambda entry: entry.dest == 6 and header_scale(entry) == 0x7777)
        assert window_beat and header and window_beat[0] < header[0] < later[0], "case1: order"
        between = positions(entries, lambda entry: entry.dest == 6 and entry.user & 8)
        assert not [index for index in between if window_beat[0] < index < header[0]], \
            "case1: the window beat is not right before the header beat"

    if "case4" in covers:
        job_end = positions(entries, lambda entry: entry.dest == 5 and header_scale(entry) == 0x1616
                            and entry.last)
        unused_note, spilled_note = program.situation["case4"]
        unused = positions(entries, lambda entry: entry.dest == 5 and entry.note == unused_note)
        spilled = positions(entries, lambda entry: entry.dest == 5 and entry.note == spilled_note)
        assert unused[0] > job_end[0] and spilled[0] > job_end[0], "case4: padding not late"

    for lane in program.situation.get("restart", []):
        stop = packets.command_head(packets.OP_LANE, 1 << lane, DECODERS)
        start = packets.command_head(packets.OP_LANE, 1 << lane, 0x10 | DECODERS)
        found = False
        for index in range(1, len(entries) - 1):
            before, entry, after = entries[index - 1:index + 2]
            if not (entry.kind == "beat" and entry.dest == packets.CONFIG_DEST and
                    after.kind == "beat" and after.dest == lane and not after.user & 8):
                continue
            heads = [(entry.data >> (64 * command)) & 0xFFFFFFFF for command in range(2)]
            if heads == [stop, start]:
                found = True
            elif (heads[0] == start and before.kind == "beat" and
                  before.dest == packets.CONFIG_DEST and before.data & 0xFFFFFFFF == stop):
                found = True
        assert found, "lane %d: stop, start and value beat not back to back" % lane

    for lane, beats, counts in program.situation.get("slots", []):
        index = [position for position, entry in enumerate(entries) if entry is beats[0]][0]
        run = entries[index:index + len(beats)]
        assert all(entry is beat for entry, beat in zip(run, beats)), \
            "slots: lane %d header beats not back to back" % lane
        words = [bin(beat.keep).count("1") // 4 for beat in beats[2:]]
        assert words == counts and all(beat.last for beat in beats[1:]), \
            "slots: lane %d word counts %s" % (lane, words)

    for lane, jobs in program.situation.get("late_padding", {}).items():
        headers = positions(entries, lambda entry: entry.dest == lane and entry.user & 8)
        values = positions(entries, lambda entry: entry.dest == lane and not entry.user & 8)
        assert len(headers) == jobs and len(values) == DECODERS * jobs, \
            "late_padding: lane %d beat counts" % lane
        assert values[0] > headers[-1], "late_padding: lane %d padding ahead of a header" % lane
        streams = [entries[index].user & 7 for index in values]
        assert streams == sorted(streams), "late_padding: lane %d sub-streams interleaved" % lane

    if "finding11" in covers:
        found_packet = found_credit = False
        for index in range(1, len(entries) - 1):
            entry = entries[index]
            if entry.kind != "beat" or entry.dest != packets.CONFIG_DEST or not entry.last:
                continue
            after = entries[index + 1]
            before = entries[index - 3:index]
            if after.kind == "beat" and after.dest == 4:
                found_packet = True
                if all(item.kind == "beat" and item.dest == 4 and not item.user & 8
                       for item in before) and after.user & 8:
                    found_credit = True
        assert found_packet and found_credit, "finding11: packet and beats not adjacent"


def check_steppings(program, engine):
    """The model gives the same rows and replies with its A1 option."""
    other = Engine("A1").run(program.entries)
    assert other.rows == engine.rows, "%s: rows differ in stepping A1" % program.name
    assert other.replies == engine.replies, "%s: replies differ in stepping A1" % program.name


def check_round_trip(program, engine):
    """The model's rows from the beats equal the encoder's rows, epoch by epoch."""
    decoded = {}
    for row in engine.rows:
        decoded.setdefault((row["lane"], row["epoch"]), []).append(row)
    encoded = {}
    for segment in program.all_segments:
        encoded.setdefault((segment.lane, segment.epoch), []).extend(segment.rows)
    for key in sorted(set(decoded) | set(encoded)):
        got = decoded.get(key, [])
        want = encoded.get(key, [])
        if any(row["droppable"] for row in got):
            assert len(got) <= len(want), "lane %d epoch %d: more rows than encoded" % key
        else:
            assert len(got) == len(want), "lane %d epoch %d: %d rows decoded, %d encoded" % (
                key + (len(got), len(want)))
        for index, (row, expected) in enumerate(zip(got, want)):
            for field in ("data", "tag", "scale", "cycles"):
                assert row[field] == expected[field], "lane %d epoch %d row %d %s differs" % (
                    key + (index, field))


if __name__ == "__main__":
    sys.exit(main())
