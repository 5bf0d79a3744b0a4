# =============================================================================
# selftest.py
# Self-tests of the stream model and case generator
# =============================================================================

import argparse
import random as random_module
import sys
import unittest

from . import cases
from . import packets
from .codes import Code, decode_window, encode_symbol, limited_lengths, kraft_sum
from .decoder import Engine, OrderError, held_header_beats
from .encoder import INVALID, Row, Tile
from .program import Program
from .stream import BitWriter, beat_to_bits, bits_to_beat

# set by --inject: corrupt one value beat before the round trip
INJECT = False


def small_program(seed=11, policy="lead", rows=60):
    """Two lanes, one job each, in a chosen DMA order."""
    program = Program("unit", seed)
    random = program.random
    program.reset(8)
    layer = cases.make_layer(random, 30, skew=1.0)
    cases.setup(program, {0: layer}, lanes=0x03)
    for lane in (0, 1):
        tile_rows = [cases.random_row(random, layer, random.randint(1, 12)) for _ in range(rows)]
        program.tile(lane, Tile(tile_rows, tag=lane, layer=0, scale=0x1234, job_end=True))
    program.barrier()
    program.build(policy=policy)
    return program


def value_positions(entries, lane):
    return [index for index, entry in enumerate(entries)
            if entry.kind == "beat" and entry.dest == lane and not entry.user & 8]


def header_positions(entries, lane):
    return [index for index, entry in enumerate(entries)
            if entry.kind == "beat" and entry.dest == lane and entry.user & 8]


# -----------------------------------------------------------------------------
# Codes
# -----------------------------------------------------------------------------

class CodeTest(unittest.TestCase):

    def test_complete_code_limit(self):
        random = random_module.Random(5)
        for _ in range(40):
            weights = [random.random() ** random.choice([1, 4, 9]) + 1e-12
                       for _ in range(random.randint(2, 256))]
            lengths = sorted(limited_lengths(weights))
            self.assertLessEqual(max(lengths), 16)
            self.assertEqual(kraft_sum(lengths), 1 << 16)
            limits = Code(lengths).limits()
            self.assertEqual(limits[15], 1 << 16)
            self.assertEqual(limits, sorted(limits))

    def test_longest_codeword_all_ones(self):
        code = Code(cases.complete_lengths())
        self.assertTrue(code.complete())
        self.assertEqual(code.limits()[15], 1 << 16)
        self.assertEqual(decode_window(0xFFFF, code.limits(), code.offsets()), (16, 254))

    def test_every_symbol_round_trip(self):
        random = random_module.Random(6)
        for count in (1, 2, 17, 200, 256):
            lengths = sorted(limited_lengths([random.random() + 1e-9 for _ in range(count)]))
            code = Code(lengths)
            limits, offsets = code.limits(), code.offsets()
            for symbol in range(count):
                codeword, length = code.codeword(symbol)
                self.assertEqual(encode_symbol(symbol, limits, offsets), (codeword, length))
                window = (codeword << (16 - length)) | random.getrandbits(16 - length)
                self.assertEqual(decode_window(window, limits, offsets), (length, symbol))

    def test_no_match_is_length_16(self):
        code = Code([2, 2, 3])
        self.assertEqual(decode_window(0xFFFF, code.limits(), code.offsets()), (16, None))

    def test_beat_bit_order(self):
        bits = [0] * 512
        bits[0] = 1
        bits[64] = 1
        self.assertEqual(bits_to_beat(bits), (1 << 63) | (1 << 127))
        self.assertEqual(beat_to_bits(bits_to_beat(bits)), bits)


class WindowTest(unittest.TestCase):

    def test_chain_meets_every_target(self):
        random = random_module.Random(8)
        for shape in cases.LIMIT_SHAPES:
            limits = cases.shaped_limits(random, shape)
            offsets = [random.randrange(256) for _ in range(16)]
            targets = cases.limit_targets(limits)
            chain = cases.window_chain(random, limits, offsets, targets)
            self.assertLessEqual(set(targets), set(chain))
            self.assertEqual(decode_window(chain[-1], limits, offsets)[0], 16)

    def test_pinned_bits_are_kept(self):
        writer = BitWriter()
        writer.write_window(0x8123, 4)
        writer.write(0x12, 8)
        with self.assertRaises(AssertionError):
            writer.write(0x1, 2)


# -----------------------------------------------------------------------------
# Stepping A1
# -----------------------------------------------------------------------------

def flag_program(stepping, seed=13):
    """Lane 0 takes an invalid symbol in decoder 2, lane 1 takes none."""
    program = Program("unit", seed, stepping)
    random = program.random
    program.reset(8)
    layer = cases.make_layer(random, 12, lengths=[2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 8, 9])
    cases.setup(program, {0: layer}, lanes=0x03)
    for lane in (0, 1):
        rows = [cases.random_row(random, layer, random.randint(1, 8)) for _ in range(8)]
        if lane == 0:
            rows.append(Row(cases.bitmap_positions(random, 4), [1, 2, INVALID, 3]))
        rows += [cases.random_row(random, layer, random.randint(1, 8)) for _ in range(8)]
        program.tile(lane, Tile(rows, tag=lane, layer=0, scale=0x1234, job_end=True))
    cases.quiet_status(program)
    program.enable(0x03, enable=0)
    program.enable(0x03)
    cases.quiet_status(program)
    program.reset(8)
    cases.quiet_status(program)
    program.build()
    return program


def reply_flags(reply):
    """Bit 3 of lanes 0 and 1 in a reply, None where it is not compared."""
    mask, value = reply["words"][0]
    return [bool(value & (8 << shift)) if mask & (8 << shift) else None for shift in (0, 16)]


class SteppingTest(unittest.TestCase):

    def test_flag_is_sticky_until_reset(self):
        program = flag_program("A1")
        engine = program.run_model()
        cases.check_round_trip(program, engine)
        flags = [reply_flags(reply) for reply in engine.replies]
        self.assertEqual(flags, [[True, False], [True, False], [False, False]])

    def test_flag_is_zero_in_a0(self):
        engine = flag_program("A0").run_model()
        flags = [reply_flags(reply) for reply in engine.replies]
        self.assertEqual(flags, [[False, False], [False, False], [False, False]])

    def test_held_header_beats(self):
        self.assertEqual(held_header_beats("A0"), 7)
        self.assertEqual(held_header_beats("A1"), 6)

    def test_generated_a1_cases_differ_in_flags_alone(self):
        for name in ("jobs", "limits"):
            program = cases.CASES[name]()
            a0 = program.run_model()
            a1 = cases.CASES["a1_" + name]().run_model()
            self.assertEqual(a0.rows, a1.rows)
            for first, second in zip(a0.replies, a1.replies):
                for (mask, value), (mask_a1, value_a1) in zip(first["words"], second["words"]):
                    self.assertEqual((mask | mask_a1) & ~0x00080008, mask & ~0x00080008)
                    self.assertEqual(value & ~0x00080008, value_a1 & ~0x00080008)


# -----------------------------------------------------------------------------
# Round trip and order rules
# -----------------------------------------------------------------------------

class StreamTest(unittest.TestCase):

    def test_round_trip_policies(self):
        for policy in ("lead", "early", "late"):
            program = small_program(policy=policy)
            if INJECT:
                beat = program.entries[value_positions(program.entries, 0)[0]]
                beat.data ^= 1 << 60
            engine = program.run_model()
            cases.check_round_trip(program, engine)

    def test_corrupted_beat_is_reported(self):
        program = small_program()
        beat = program.entries[value_positions(program.entries, 1)[0]]
        beat.data ^= 1 << 63
        with self.assertRaises((AssertionError, OrderError)):
            cases.check_round_trip(program, program.run_model())

    def test_rule_1_violation_is_reported(self):
        program = small_program(policy="late")
        entries = program.entries
        value = value_positions(entries, 0)[0]
        header = header_positions(entries, 0)[0]
        self.assertLess(value, header)
        entries.insert(header + 1, entries.pop(value))
        with self.assertRaises(OrderError):
            Engine().run(entries)

    def test_rule_2_violation_is_reported(self):
        program = Program("unit", 12)
        random = program.random
        program.reset(8)
        layer = cases.make_layer(random, 0, lengths=[4] * 16)
        cases.setup(program, {0: layer}, lanes=0x01)
        rows = [Row(cases.bitmap_positions(random, 1), [layer.pick(random)]) for _ in range(4500)]
        program.tile(0, Tile(rows, tag=0, layer=0, job_end=True))
        program.build(policy="late")
        Engine().run(program.entries)
        entries = program.entries
        substream = [index for index in value_positions(entries, 0) if entries[index].user == 0]

        # beats 0 to 31 may run ahead of every header, beat 32 may not
        for count in (32, 33):
            moved = list(entries)
            beats = [moved[index] for index in substream[:count]]
            for index in reversed(substream[:count]):
                del moved[index]
            header = header_positions(moved, 0)[0]
            moved[header:header] = beats
            if count == 32:
                Engine().run(moved)
            else:
                with self.assertRaises(OrderError):
                    Engine().run(moved)

    def test_write_inside_tile_is_reported(self):
        program = small_program(rows=40)
        entries = program.entries
        header = header_positions(entries, 0)[0]
        write = packets.packet_beats([packets.table(0x01, 0, 0)])
        entries[header + 1:header + 1] = write
        with self.assertRaises(OrderError):
            Engine().run(entries)

    def test_generated_cases(self):
        for name, builder in cases.CASES.items():
            program = builder()
            engine = program.run_model()
            cases.check_round_trip(program, engine)


def main():
    global INJECT
    parser = argparse.ArgumentParser(description="model self-tests")
    parser.add_argument("--inject", action="store_true",
                        help="corrupt a value beat in the round trip, which must then fail")
    options, rest = parser.parse_known_args()
    INJECT = options.inject
    program = unittest.main(module=__name__, argv=[sys.argv[0]] + rest, exit=False)
    result = program.result
    failed = len(result.failures) + len(result.errors)
    print("%d passed, %d failed" % (result.testsRun - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
