# =============================================================================
# decoder.py
# Reference model of the engine from its input beats
# =============================================================================

from .codes import decode_window, check_limits
from .stream import (BEAT_BITS, WINDOW_BITS, BEAT_WORDS, beat_to_bits, data_to_words,
                     keep_to_words, split_user)

DECODERS = 4
LANES = 8
STREAM_BUFFER_BEATS = 32
HEADER_BUFFER_BEATS = 2
LANE_CREDITS = 5
STEPPINGS = ("A0", "A1")

# Lane credits that a stream beat must leave, by stepping
READY_RESERVE = {"A0": 0, "A1": 1}


class OrderError(Exception):
    """The beats break an order rule or rely on unwritten configuration."""


def row_cycles(nonzeros):
    return max(1, -(-nonzeros // DECODERS))


def signed_byte(value):
    return value - 256 if value >= 128 else value


def held_header_beats(stepping):
    """Header beats that a lane which frees no slot takes before the input stalls."""
    return HEADER_BUFFER_BEATS + LANE_CREDITS - READY_RESERVE[stepping]


# -----------------------------------------------------------------------------
# One value sub-stream of a lane
# -----------------------------------------------------------------------------

class SubStream:

    def __init__(self):
        self.bits = []            # bits of beats that have arrived, from beat 0
        self.pointer = 0

    def receive(self, data):
        beat = len(self.bits) // BEAT_BITS
        older = beat - STREAM_BUFFER_BEATS

        # every bit of beat n-32, code or padding, has had its header
        if older >= 0 and self.pointer < (older + 1) * BEAT_BITS:
            raise OrderError("rule 2: beat %d ahead of unread beat %d" % (beat, older))
        self.bits.extend(beat_to_bits(data))

    def window(self):
        end = self.pointer + WINDOW_BITS
        if end > len(self.bits):
            raise OrderError("rule 1: window at bit %d not received" % self.pointer)
        value = 0
        for bit in self.bits[self.pointer:end]:
            value = (value << 1) | bit
        return value

    def advance(self, length):
        self.pointer += length

    def end_job(self):
        self.pointer = -(-(self.pointer + WINDOW_BITS) // BEAT_BITS) * BEAT_BITS

    def idle_state(self):
        """1 nothing held, 0 a whole unread beat held, None in between."""
        held = len(self.bits) - self.pointer
        if held <= 0:
            return 1
        aligned = -(-self.pointer // BEAT_BITS) * BEAT_BITS
        if len(self.bits) - aligned >= BEAT_BITS:
            return 0
        return None


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

class Lane:

    def __init__(self, index, stepping="A0"):
        assert stepping in STEPPINGS
        self.index = index
        self.stepping = stepping
        self.limits = [[None] * 16 for _ in range(4)]
        self.offsets = [[None] * 16 for _ in range(4)]
        self.table = [None] * 256
        self.tokens = 0
        self.reset()

    def reset(self):
        self.enable = 0
        self.count = 0
        self.jobs = 0
        self.last_tag = 0
        self.invalid = False
        self.invalid_settled = False
        self.clear_buffers()

    def clear_buffers(self):
        self.streams = [SubStream() for _ in range(DECODERS)]
        self.tile = None          # sideband of the open tile
        self.token = False        # zero word seen, run word pending

    @property
    def active(self):
        return self.enable == 1 and self.count == DECODERS

    def status(self):
        idle = 1
        for stream in self.streams:
            state = stream.idle_state()
            if state == 0:
                idle = 0
            elif state is None and idle == 1:
                idle = None
        if self.tile is not None or self.token:
            idle = None if idle == 1 else idle
        word = (self.enable | (int(self.count != DECODERS) << 1) | (self.last_tag << 4)
                | ((self.jobs % 256) << 8))
        if self.stepping == "A1":
            word |= int(self.invalid) << 3
        return word, idle

    # writes
    def write(self, opcode, head, second):
        if self.active and self.tile is not None:
            raise OrderError("rule 3: write for lane %d inside a tile" % self.index)
        if opcode == 1:
            layer = (head >> 18) & 3
            length = ((head >> 14) & 15) + 1
            self.limits[layer][length - 1] = second & 0x1FFFF
            self.offsets[layer][length - 1] = head & 0xFF
        elif opcode == 2:
            self.table[head & 0xFF] = second & 0xFFFFFFFF
        elif opcode == 3:
            was_active = self.active
            self.enable = (head >> 4) & 1
            self.count = head & 7
            if was_active and not self.active:
                self.clear_buffers()
            elif not was_active and self.active:
                self.clear_buffers()

    # beats
    def value_beat(self, substream, data):
        if not self.active or substream >= DECODERS:
            return
        self.streams[substream].receive(data)

    def header_beat(self, user, keep, last, data, rows):
        if not self.active:
            return
        side = split_user(user)
        if self.tile is None:
            self.tile = side
        elif (self.tile["tag"], self.tile["layer"], self.tile["scale"], self.tile["job_end"]) != \
                (side["tag"], side["layer"], side["scale"], side["job_end"]):
            raise OrderError("tile sideband changed between header beats")
        present = keep_to_words(keep)
        words = data_to_words(data)
        for index in range(BEAT_WORDS):
            if not present[index]:
                continue
            word = words[index]
            if self.token:
                self.token = False
                length = word & 0xFFFF
                self.tokens += 1
                for _ in range(max(1, length)):
                    row = self.emit(0, 1)
                    row["token"] = self.tokens
                    rows.append(row)
            elif word == 0:
                self.token = True
            else:
                rows.append(self.decode_row(word))
        if last:
            if self.token:
                raise OrderError("zero-run token cut by the tile end")
            if self.tile["job_end"]:
                for stream in self.streams:
                    stream.end_job()
                self.jobs += 1
            self.tile = None

    def decode_row(self, bitmap):
        layer = self.tile["layer"]
        limits = self.limits[layer]
        offsets = self.offsets[layer]
        if None in limits or None in offsets:
            raise OrderError("rule 4: lane %d layer %d limits not written" % (self.index, layer))
        check_limits(limits)
        positions = [bit for bit in range(32) if (bitmap >> bit) & 1]
        data = 0
        for number, weight in enumerate(positions):
            stream = self.streams[number % DECODERS]
            window = stream.window()
            length, symbol = decode_window(window, limits, offsets)
            stream.advance(length)
            if symbol is None:
                value = 0
                if self.stepping == "A1":
                    self.invalid = True
            else:
                word = self.table[symbol]
                if word is None:
                    raise OrderError("rule 4: lane %d symbol %d not written" % (self.index, symbol))
                value = (word >> (8 * layer)) & 0xFF
            data |= value << (8 * weight)
        return self.emit(data, row_cycles(len(positions)))

    def emit(self, data, cycles):
        self.last_tag = self.tile["tag"]
        return {"lane": self.index, "data": data, "tag": self.tile["tag"],
                "scale": self.tile["scale"], "cycles": cycles, "token": None}


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Engine:
    """Runs the global entry list as the specification defines it."""

    def __init__(self, stepping="A0"):
        self.stepping = stepping
        self.lanes = [Lane(index, stepping) for index in range(LANES)]
        self.zero_candidates = [[] for _ in range(LANES)]
        self.rows = []
        self.replies = []
        self.epoch = 0
        self.phase = 0
        self.started = False
        self.clear_counters()
        self.mark_quiet()

    def clear_counters(self):
        self.executed = 0
        self.errors = 0

    def mark_quiet(self):
        self.quiet = True
        self.lane_touched = [False] * LANES
        for lane in self.lanes:
            lane.invalid_settled = lane.invalid

    def run(self, entries):
        for entry in entries:
            if entry.kind == "beat":
                if not self.started:
                    raise OrderError("beat before the first reset")
                self.beat(entry)
            else:
                self.control(entry)
        self.close_epoch(mid=False)
        return self

    def control(self, entry):
        if entry.kind == "reset":
            if self.started:
                self.close_epoch(mid=bool(entry.flags & 1))
                self.epoch += 1
            self.started = True
            for lane in self.lanes:
                lane.reset()
            self.clear_counters()
            self.mark_quiet()
        elif entry.kind == "barrier":
            self.phase += 1
            self.mark_quiet()

    def close_epoch(self, mid):
        self.settle_flags()
        for row in self.rows:
            if row["epoch"] == self.epoch:
                row["droppable"] = mid
        for reply in self.replies:
            if reply["epoch"] == self.epoch:
                reply["droppable"] = mid

    def beat(self, beat):
        if beat.dest < LANES:
            self.quiet = False
            lane = self.lanes[beat.dest]
            side = split_user(beat.user)
            if side["header"]:
                rows = []
                lane.header_beat(beat.user, beat.keep, beat.last, beat.data, rows)
                for row in rows:
                    row["epoch"] = self.epoch
                    row["phase"] = self.phase
                    row["droppable"] = False
                    self.rows.append(row)
            else:
                lane.value_beat(beat.user & 7, beat.data)
        elif beat.dest == 8:
            words = data_to_words(beat.data)
            present = keep_to_words(beat.keep)
            for command in range(8):
                if present[2 * command] and present[2 * command + 1]:
                    self.command(words[2 * command], words[2 * command + 1])

    def command(self, head, second):
        opcode = head >> 28
        mask = (head >> 20) & 0xFF
        if opcode in (1, 2, 3):
            self.quiet = False
            for index in range(LANES):
                if (mask >> index) & 1:
                    self.lanes[index].write(opcode, head, second)
                    if opcode == 3:
                        self.lane_touched[index] = True
            self.executed += 1
        elif opcode == 4:
            self.reply()
            self.executed += 1
        elif opcode >= 5:
            self.errors += 1

    def reply(self):
        words = []
        for pair in range(4):
            value = 0
            mask = 0
            for half in range(2):
                lane = self.lanes[2 * pair + half]
                status, idle = lane.status()
                lane_mask = 0xFFFF
                if idle is not None:
                    status |= idle << 2
                else:
                    lane_mask &= ~0x4
                if not self.quiet:
                    lane_mask &= 0x3 if not self.lane_touched[lane.index] else 0
                    if self.stepping == "A1" and lane.invalid_settled:
                        lane_mask |= 0x8
                    elif self.stepping == "A1" and not lane.invalid:
                        self.zero_candidates[lane.index].append((len(self.replies), pair, half))
                value |= status << (16 * half)
                mask |= lane_mask << (16 * half)
            words.append((mask, value & mask))
        words.append((0xFFFFFFFF, self.executed & 0xFFFFFFFF))
        words.append((0xFFFFFFFF, self.errors & 0xFFFFFFFF))
        self.replies.append({"epoch": self.epoch, "phase": self.phase, "words": words,
                             "droppable": False,
                             "quiet": self.quiet})

    def settle_flags(self):
        """Compare the flag as zero in every reply of an epoch in which its lane takes no
        invalid symbol, since only such a symbol sets it and only a reset clears it."""
        for lane in self.lanes:
            if not lane.invalid:
                for reply, pair, half in self.zero_candidates[lane.index]:
                    mask, value = self.replies[reply]["words"][pair]
                    self.replies[reply]["words"][pair] = (mask | (0x8 << (16 * half)), value)
            self.zero_candidates[lane.index] = []
