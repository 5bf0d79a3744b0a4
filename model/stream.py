# =============================================================================
# stream.py
# Sub-stream bits, value beats and header beats
# =============================================================================

BEAT_BITS = 512
BEAT_WORDS = 16
WINDOW_BITS = 16
FULL_KEEP = (1 << 64) - 1

# tuser fields
HEADER_BIT = 1 << 3
TAG_SHIFT = 4
LAYER_SHIFT = 8
SCALE_SHIFT = 10
JOB_END_BIT = 1 << 26


# -----------------------------------------------------------------------------
# Bit order inside a value beat
# -----------------------------------------------------------------------------

def bits_to_beat(bits):
    """512 stream bits to tdata: word 0 first, each word from bit 63 down."""
    assert len(bits) == BEAT_BITS
    data = 0
    for word in range(8):
        value = 0
        for bit in bits[64 * word:64 * word + 64]:
            value = (value << 1) | bit
        data |= value << (64 * word)
    return data


def beat_to_bits(data):
    bits = []
    for word in range(8):
        value = (data >> (64 * word)) & ((1 << 64) - 1)
        for position in range(63, -1, -1):
            bits.append((value >> position) & 1)
    return bits


class BitWriter:
    """One value sub-stream, written code by code."""

    def __init__(self):
        self.bits = []
        self.pinned = []

    @property
    def position(self):
        return len(self.bits)

    def write(self, value, length):
        bits = [(value >> position) & 1 for position in range(length - 1, -1, -1)]
        self.append(bits)

    def append(self, bits):
        # The window of an earlier explicit code fixed the bits that follow it
        count = min(len(bits), len(self.pinned))
        assert bits[:count] == self.pinned[:count], "code breaks a pinned window"
        self.bits.extend(bits)
        self.pinned = self.pinned[len(bits):]

    def write_window(self, window, length):
        """The top length bits of a 16-bit window, its other bits pinned."""
        bits = [(window >> position) & 1 for position in range(WINDOW_BITS - 1, -1, -1)]
        self.append(bits[:length])
        count = len(self.pinned)
        assert bits[length:length + count] == self.pinned, "window breaks a pinned window"
        self.pinned = bits[length:]

    def fill(self, random, end):
        """Random bits up to position end, pinned bits first."""
        while self.position < end:
            self.append([self.pinned[0] if self.pinned else random.getrandbits(1)])

    def pad_to_boundary(self):
        """Job end padding: at least 16 zero bits, up to a beat boundary."""
        target = self.position + WINDOW_BITS
        target = -(-target // BEAT_BITS) * BEAT_BITS
        self.append([0] * (target - self.position))

    def beats(self):
        assert self.position % BEAT_BITS == 0
        return [bits_to_beat(self.bits[start:start + BEAT_BITS])
                for start in range(0, self.position, BEAT_BITS)]


# -----------------------------------------------------------------------------
# Sideband and header beats
# -----------------------------------------------------------------------------

def header_user(tag, layer, scale, job_end):
    assert 0 <= tag < 16 and 0 <= layer < 4 and 0 <= scale < (1 << 16)
    user = HEADER_BIT | (tag << TAG_SHIFT) | (layer << LAYER_SHIFT) | (scale << SCALE_SHIFT)
    if job_end:
        user |= JOB_END_BIT
    return user


def split_user(user):
    return {
        "substream": user & 7,
        "header": (user >> 3) & 1,
        "tag": (user >> TAG_SHIFT) & 15,
        "layer": (user >> LAYER_SHIFT) & 3,
        "scale": (user >> SCALE_SHIFT) & 0xFFFF,
        "job_end": (user >> 26) & 1,
    }


def words_to_data(words):
    data = 0
    for index, word in enumerate(words):
        data |= (word & 0xFFFFFFFF) << (32 * index)
    return data


def data_to_words(data, count=BEAT_WORDS):
    return [(data >> (32 * index)) & 0xFFFFFFFF for index in range(count)]


def word_keep(count):
    """tkeep marking 32-bit words 0 to count-1."""
    return (1 << (4 * count)) - 1


def keep_to_words(keep):
    """Words whose four bytes are all marked."""
    return [((keep >> (4 * index)) & 15) == 15 for index in range(BEAT_WORDS)]


# -----------------------------------------------------------------------------
# Global stream entries
# -----------------------------------------------------------------------------

class Beat:
    """One s_axis beat."""

    __slots__ = ("dest", "user", "keep", "last", "data", "note", "flags", "argument")

    def __init__(self, dest, user, keep, last, data, note=""):
        self.dest = dest
        self.user = user
        self.keep = keep
        self.last = last
        self.data = data
        self.note = note
        self.flags = 0
        self.argument = 0

    kind = "beat"


class Control:
    """Bench action between beats: gap, barrier, reset and the like."""

    __slots__ = ("kind", "argument", "flags", "note")

    def __init__(self, kind, argument=0, flags=0, note=""):
        self.kind = kind
        self.argument = argument
        self.flags = flags
        self.note = note
