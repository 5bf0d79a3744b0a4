# =============================================================================
# program.py
# Test programs and the DMA order of their beats
# =============================================================================

import random as random_module

from . import packets
from .decoder import DECODERS, LANES, Engine
from .encoder import LaneConfig, Segment
from .stream import Beat, Control, FULL_KEEP, header_user, words_to_data, word_keep

# control kinds as the testbench numbers them
CONTROL_CODES = {"gap": 1, "barrier": 2, "reset": 3, "hold": 4, "random": 5, "cover": 6,
                 "probe": 7, "dma": 8, "reactive": 9}

RESET_MID = 1
RESET_ACCESS_DURING = 2
RESET_ACCESS_AFTER = 4
BEAT_TIGHT = 1
COVER_CHECK = 1
REACTIVE_MEASURE = 1

FINDINGS = 19
CASE_BASE = 20

# covers of stepping A1, after case5
STEPPING_COVERS = {"credits": 26, "flag_set": 27, "flag_clear": 28}

# DMA models of the testbench
DMA_AT_ONCE = 0
DMA_LATE_READY = 1


def cover_number(name):
    """finding1..finding19 are 1..19, case1..case5 are 21..25, stepping covers 26 on."""
    if name in STEPPING_COVERS:
        return STEPPING_COVERS[name]
    if name.startswith("finding"):
        return int(name[len("finding"):])
    return CASE_BASE + int(name[len("case"):])


# -----------------------------------------------------------------------------
# Program steps
# -----------------------------------------------------------------------------

class Shared:
    """A packet or control that orders every lane it names."""

    def __init__(self, index, lanes, entries, cut=None):
        self.index = index
        self.lanes = set(lanes)
        self.entries = entries
        self.cut = cut
        self.time = 0


class LaneBeat:

    def __init__(self, beat, time=0):
        self.beat = beat
        self.time = time


class Program:

    def __init__(self, name, seed, stepping="A0"):
        self.name = name
        self.stepping = stepping
        self.random = random_module.Random(seed)
        self.steps = []
        self.configs = [LaneConfig() for _ in range(LANES)]
        self.segments = [None] * LANES
        self.all_segments = []
        self.shared = []
        self.covers = set()
        self.situation = {}
        self.gap_percent = 0
        self.status_percent = 0
        self.measure = 0
        self.cycle_limit = 200000
        self.started = False
        self.epoch = 0
        self.value_last_random = True

    # controls
    def control(self, kind, argument=0, flags=0, cut=None, note=""):
        entry = Control(kind, argument, flags, note)
        self.add_shared(range(LANES), [entry], cut)

    def add_shared(self, lanes, entries, cut=None):
        shared = Shared(len(self.shared), lanes, entries, cut)
        self.shared.append(shared)
        self.steps.append(("shared", shared))
        return shared

    def reset(self, length=8, mid=False, cut=None, delay=0, access_during=False,
              access_after=False):
        flags = (RESET_MID if mid else 0) | (RESET_ACCESS_DURING if access_during else 0)
        flags |= RESET_ACCESS_AFTER if access_after else 0
        entries = []
        if delay:
            entries.append(Control("gap", delay, 0, "gap"))
        entries.append(Control("reset", length, flags, "reset"))
        self.add_shared(range(LANES), entries, cut)
        if self.started:
            self.epoch += 1
        self.started = True
        for lane in range(LANES):
            self.configs[lane].clear()
            self.segments[lane] = None

    def barrier(self, quiet=32):
        self.control("barrier", quiet, note="barrier")

    def gap(self, cycles):
        self.control("gap", cycles, note="gap")

    def hold_status(self, cycles):
        self.control("hold", cycles, note="hold status")

    def random_traffic(self, cycles):
        self.control("random", cycles, note="random start")

    def dma(self, model):
        self.control("dma", model, note="dma model")

    def cover(self, name, check=False):
        self.covers.add(name)
        self.control("cover", cover_number(name), COVER_CHECK if check else 0, note=name)

    # configuration
    def packet(self, commands, absent=(), per_beat=packets.COMMANDS_PER_BEAT, tight=False):
        lanes = set()
        for position, (head, second) in enumerate(commands):
            if position in absent:
                continue
            opcode = head >> 28
            mask = (head >> 20) & 0xFF
            if opcode in (1, 2, 3):
                for lane in range(LANES):
                    if (mask >> lane) & 1:
                        lanes.add(lane)
                        self.apply(lane, opcode, head, second)
        beats = packets.packet_beats(commands, per_beat, absent)
        if tight:
            for beat in beats:
                beat.flags |= BEAT_TIGHT
        self.add_shared(lanes, beats)

    def apply(self, lane, opcode, head, second):
        config = self.configs[lane]
        if opcode == 1:
            layer = (head >> 18) & 3
            length = ((head >> 14) & 15) + 1
            config.limits[layer][length - 1] = second
            config.offsets[layer][length - 1] = head & 0xFF
        elif opcode == 2:
            config.table[head & 0xFF] = second
        elif opcode == 3:
            was_active = config.active
            config.enable = (head >> 4) & 1
            config.count = head & 7
            if was_active != config.active:
                self.segments[lane] = None
                if config.active:
                    segment = Segment(lane, self.random)
                    segment.epoch = self.epoch
                    self.segments[lane] = segment
                    self.all_segments.append(segment)

    def layer_commands(self, lanes, layer, code, values):
        """Limit writes for every length and table words for every symbol."""
        commands = packets.layer_commands(lanes, layer, code.limits(), code.offsets())
        commands += self.table_commands(lanes, layer, values)
        return commands

    def table_commands(self, lanes, layer, values):
        commands = []
        lane = min(index for index in range(LANES) if (lanes >> index) & 1)
        table = self.configs[lane].table
        for symbol, value in enumerate(values):
            word = table[symbol] or 0
            word = (word & ~(0xFF << (8 * layer))) | ((value & 0xFF) << (8 * layer))
            commands.append(packets.table(lanes, symbol, word))
        return commands

    def lane_command(self, lanes, enable=1, count=DECODERS):
        return packets.lane(lanes, enable, count)

    def enable(self, lanes, enable=1, count=DECODERS, tight=False):
        self.packet([packets.lane(lanes, enable, count)], tight=tight)

    def status(self, tight=False):
        self.packet([packets.status(self.random.getrandbits(8), self.random.getrandbits(20),
                                self.random.getrandbits(32))], tight=tight)

    # lane traffic
    def tile(self, lane, tile, tight=False):
        tile.tight = tight
        segment = self.segments[lane]
        if segment is not None:
            segment.add_tile(tile, self.configs[lane])
            start = len(segment.header_beats) - (-(-len(tile.words()) // 16))
            self.steps.append(("tile", lane, segment, start, len(segment.header_beats), tight))
        else:
            self.steps.append(("discard", lane, self.discard_beats(lane, tile), tight))

    def discard_beats(self, lane, tile):
        """Beats of a tile sent to a stopped lane, which discards them."""
        beats = []
        values = sum(row.nonzeros for row in tile.rows)
        for substream in range(DECODERS):
            for _ in range(max(1, values // 40)):
                beats.append(Beat(lane, substream, FULL_KEEP, self.random.getrandbits(1),
                                  self.random.getrandbits(512), "discarded value"))
        words = tile.words()
        user = header_user(tile.tag, tile.layer, tile.scale, tile.job_end)
        for start in range(0, len(words), 16):
            chunk = words[start:start + 16]
            last = start + 16 >= len(words)
            keep = word_keep(len(chunk)) if last else FULL_KEEP
            beats.append(Beat(lane, user, keep, int(last), words_to_data(chunk), "discarded header"))
        return beats

    def floor(self, lane):
        """Value beats of later tiles of the lane stay behind this point."""
        self.steps.append(("floor", lane))

    def ceiling(self, lane):
        """Value beats that no row reads come ahead of this point, where it is the first
        such point behind the last header beat of their lane's activation."""
        self.steps.append(("ceiling", lane))

    def stray(self, lane, substream, tight=False):
        """A value beat with an unused sub-stream number, which the lane discards."""
        assert substream >= DECODERS
        beat = Beat(lane, substream, FULL_KEEP, 0, self.random.getrandbits(512), "stray value")
        self.steps.append(("discard", lane, [beat], tight))

    def junk(self, dest, count=1):
        """Beats for destinations 9 to 15, accepted and discarded by the top."""
        assert 9 <= dest <= 15
        beats = [Beat(dest, self.random.getrandbits(32), self.random.getrandbits(64),
                      self.random.getrandbits(1), self.random.getrandbits(512), "junk")
                 for _ in range(count)]
        self.add_shared([], beats)

    # -------------------------------------------------------------------------
    # Build: lane order by policy, then the global merge
    # -------------------------------------------------------------------------

    def build(self, policy="lead", header_lead=24, value_lead=64, rotate=True):
        streams = {id(segment): segment.finish() for segment in self.all_segments}
        sequences = [self.lane_sequence(lane, streams, policy, header_lead, value_lead)
                     for lane in range(LANES)]
        entries = self.merge(sequences, rotate)
        self.entries = entries
        return entries

    def lane_sequence(self, lane, streams, policy, header_lead, value_lead):
        """The lane's items with value beats placed by policy."""

        # skeleton: header beats, discarded beats and shared items in program order
        skeleton = []
        spans = {}
        for step in self.steps:
            if step[0] == "shared":
                shared = step[1]
                if lane in shared.lanes:
                    skeleton.append(("shared", shared))
            elif step[1] == lane and step[0] == "tile":
                _, _, segment, start, end, tight = step
                for index in range(start, end):
                    position = len(skeleton)
                    skeleton.append(("header", segment, index, tight))
                    spans.setdefault(id(segment), [position, position])[1] = position
            elif step[0] in ("floor", "ceiling") and step[1] == lane:
                skeleton.append((step[0],))
            elif step[1] == lane and step[0] == "discard":
                for beat in step[2]:
                    if step[3]:
                        beat.flags |= BEAT_TIGHT
                    skeleton.append(("beat", beat))

        # segment bounds: its activation packet and the item that ends it
        bounds = {}
        for segment in self.all_segments:
            if segment.lane != lane or id(segment) not in spans:
                continue
            first, last = spans[id(segment)]
            low = first
            while low > 0 and not (skeleton[low - 1][0] == "shared" and
                                   self.activates(skeleton[low - 1][1], lane)):
                low -= 1
            high = last + 1
            while high < len(skeleton) and skeleton[high][0] != "ceiling" and \
                    not (skeleton[high][0] == "shared" and self.ends(skeleton[high][1], lane)):
                high += 1
            bounds[id(segment)] = (low, high)

        # lane time of each skeleton item from the row rule
        times = [0] * len(skeleton)
        clock = 0
        fence_clock = 0
        bases = {}
        for position, item in enumerate(skeleton):
            if item[0] == "header":
                segment, index = item[1], item[2]
                header = segment.header_beats[index]
                base = bases.setdefault(id(segment), clock + header_lead)
                if header.first_row is not None:
                    row_time = base + self.row_time(segment, header.first_row)
                    clock = max(clock, row_time - header_lead)
            elif item[0] == "shared" and len(item[1].lanes) == LANES:
                fence_clock = clock
            times[position] = clock - fence_clock
        clock -= fence_clock

        # value beats go in front of the skeleton position chosen for them
        inserts = [[] for _ in range(len(skeleton) + 1)]
        for segment in self.all_segments:
            if segment.lane != lane or id(segment) not in bounds:
                continue
            low, high = bounds[id(segment)]
            header_position = {}
            for position in range(low, high):
                item = skeleton[position]
                if item[0] == "header" and item[1] is segment:
                    header_position[item[2]] = position
            floors = [low] * (len(skeleton) + 1)
            for position in range(low, len(skeleton) + 1):
                if position > low:
                    floors[position] = floors[position - 1]
                if position > 0 and position - 1 >= low and skeleton[position - 1][0] == "floor":
                    floors[position] = position
            row_header = {}
            for index, header in enumerate(segment.header_beats):
                if header.first_row is not None:
                    for row in range(header.first_row, header.end_row):
                        row_header[row] = header_position[index]
            for substream, info in enumerate(streams[id(segment)]):
                count = len(info["beats"])
                order = [1 << 30] * (count + 1)
                for beat in range(count - 1, -1, -1):
                    need = info["need"][beat]
                    order[beat] = need if need is not None else order[beat + 1]
                previous = 0
                latest = [high] * count
                for beat in range(count - 1, -1, -1):
                    need = info["need"][beat]
                    if need is not None:
                        latest[beat] = row_header[need]
                    elif beat + 1 < count:
                        latest[beat] = latest[beat + 1]
                    if beat + 1 < count:
                        latest[beat] = min(latest[beat], latest[beat + 1])
                earliest = [low] * count
                for beat in range(count):
                    older = beat - 32
                    if older >= 0 and info["free"][older] is not None:
                        earliest[beat] = row_header[info["free"][older]] + 1
                    if beat > 0:
                        earliest[beat] = max(earliest[beat], earliest[beat - 1])
                for beat in range(count):
                    latest_position = latest[beat]
                    earliest_position = max(earliest[beat], floors[latest_position])
                    assert earliest_position <= latest_position, "no legal place for a value beat"
                    beat_policy = policy
                    tight = False
                    if latest_position < len(skeleton) and skeleton[latest_position][0] == "header":
                        item = skeleton[latest_position]
                        tile = item[1].tiles[item[1].header_beats[item[2]].tile_index]
                        beat_policy = tile.policy or policy
                        tight = tile.tight
                    if beat_policy == "late":
                        position = latest_position
                    elif beat_policy == "early":
                        position = earliest_position
                    else:
                        target = times[latest_position] if latest_position < len(times) else clock
                        target -= value_lead
                        position = latest_position
                        while position > earliest_position and times[position - 1] > target:
                            position -= 1
                    position = max(position, previous)
                    previous = position
                    value_beat = Beat(lane, substream, FULL_KEEP,
                                      self.random.getrandbits(1) if self.value_last_random else 0,
                                      info["beats"][beat], "value %d.%d" % (substream, beat))
                    if tight:
                        value_beat.flags |= BEAT_TIGHT
                    inserts[position].append((order[beat], substream, beat, value_beat))

        # lane sequence
        sequence = []
        for position in range(len(skeleton) + 1):
            time = times[position] if position < len(times) else clock
            for _, _, _, beat in sorted(inserts[position], key=lambda item: item[:3]):
                sequence.append(LaneBeat(beat, time - 1))
            if position == len(skeleton):
                break
            item = skeleton[position]
            if item[0] == "shared":
                sequence.append(item[1])
                item[1].time = max(item[1].time, time)
            elif item[0] == "header":
                beat = item[1].header_beats[item[2]].beat
                if item[3]:
                    beat.flags |= BEAT_TIGHT
                sequence.append(LaneBeat(beat, time))
            elif item[0] == "beat":
                sequence.append(LaneBeat(item[1], time))
        return sequence

    def row_time(self, segment, row):
        if not hasattr(segment, "start_times"):
            total = 0
            segment.start_times = []
            for cycles in segment.row_cycles:
                segment.start_times.append(total)
                total += cycles
        return segment.start_times[row]

    def activates(self, shared, lane):
        return any(getattr(entry, "kind", "") == "reset" for entry in shared.entries) or \
            self.lane_commands(shared, lane)

    def ends(self, shared, lane):
        return self.activates(shared, lane)

    def lane_commands(self, shared, lane):
        for entry in shared.entries:
            if entry.kind != "beat" or entry.dest != packets.CONFIG_DEST:
                continue
            for command in range(8):
                head = (entry.data >> (64 * command)) & 0xFFFFFFFF
                keep = (entry.keep >> (8 * command)) & 0xFF
                if keep == 0xFF and head >> 28 == packets.OP_LANE and (head >> (20 + lane)) & 1:
                    return True
        return False

    def merge(self, sequences, rotate):
        heads = [0] * LANES
        entries = []
        recent = []
        served = [0] * LANES
        next_shared = 0
        section = []
        while True:
            candidates = []
            for lane in range(LANES):
                if heads[lane] < len(sequences[lane]):
                    item = sequences[lane][heads[lane]]
                    if isinstance(item, LaneBeat):
                        candidates.append((item.time, served[lane], lane))
            ready = None
            if next_shared < len(self.shared):
                shared = self.shared[next_shared]
                if all(heads[lane] < len(sequences[lane]) and
                       sequences[lane][heads[lane]] is shared for lane in shared.lanes):
                    ready = shared
            if ready is not None and (not candidates or ready.time <= min(candidates)[0]
                                      or not ready.lanes):
                if ready.cut is not None:
                    keep = int(len(section) * ready.cut)
                    del entries[len(entries) - len(section) + keep:]
                for lane in ready.lanes:
                    heads[lane] += 1
                entries.extend(ready.entries)
                section = []
                next_shared += 1
                recent = []
                continue
            if not candidates:
                assert ready is None and next_shared == len(self.shared), "merge deadlock"
                break
            allowed = [item for item in candidates if item[2] not in recent] if rotate else []
            _, _, lane = min(allowed or candidates)
            served[lane] = len(entries)
            entry = sequences[lane][heads[lane]].beat
            heads[lane] += 1
            entries.append(entry)
            section.append(entry)
            recent = (recent + [lane])[-3:]
        for lane in range(LANES):
            assert heads[lane] == len(sequences[lane]), "lane %d left items" % lane
        return entries

    # -------------------------------------------------------------------------
    # Reference results
    # -------------------------------------------------------------------------

    def run_model(self):
        self.engine = Engine(self.stepping).run(self.entries)
        return self.engine
