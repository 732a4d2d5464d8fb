# ==============================================================================
# test_model.py
# Self-tests of the reference model
# ==============================================================================

import filecmp
import os
import random
import tempfile
import unittest

import analyzer
import gen_cases
import gf
import rs


def random_message(rng):
    return [rng.randrange(gf.SIZE) for _ in range(rs.K)]


def random_pattern(rng, count):
    positions = sorted(rng.sample(range(rs.N), count))
    return [(position, rng.randrange(1, gf.SIZE)) for position in positions]


def carryless_multiply(a, b):
    product = 0
    for bit in range(gf.BITS):
        if (b >> bit) & 1:
            product ^= a << bit
    for bit in range(2 * gf.BITS - 2, gf.BITS - 1, -1):
        if (product >> bit) & 1:
            product ^= gf.POLYNOMIAL << (bit - gf.BITS)
    return product


def read_lines(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith(("//", "#")):
        raise ValueError("%s has no generator line" % path)
    return lines[1:]


def read_hex(name):
    return [int(line, 16) for line in read_lines(os.path.join(gen_cases.CASES, name))]


# ------------------------------------------------------------------------------
# Field
# ------------------------------------------------------------------------------

class FieldTest(unittest.TestCase):

    def test_alpha_is_primitive(self):
        elements = set()
        element = 1
        for _ in range(gf.ORDER):
            elements.add(element)
            element = gf.multiply(element, gf.ALPHA)
        self.assertEqual(len(elements), gf.ORDER)
        self.assertEqual(element, 1)

    def test_multiply_matches_shift_and_add(self):
        rng = random.Random(1)
        for _ in range(2000):
            a = rng.randrange(gf.SIZE)
            b = rng.randrange(gf.SIZE)
            self.assertEqual(gf.multiply(a, b), carryless_multiply(a, b))

    def test_inverse(self):
        for a in range(1, gf.SIZE):
            self.assertEqual(gf.multiply(a, gf.inverse(a)), 1)


# ------------------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------------------

class EncoderTest(unittest.TestCase):

    def test_codeword_has_zero_syndromes(self):
        rng = random.Random(2)
        for _ in range(8):
            codeword = rs.encode(random_message(rng))
            self.assertEqual(rs.syndromes(codeword), [0] * rs.PARITY)

    def test_encoder_is_systematic(self):
        rng = random.Random(3)
        message = random_message(rng)
        self.assertEqual(rs.encode(message)[:rs.K], message)

    def test_generator_roots(self):
        for j in range(rs.PARITY + 1):
            value = gf.poly_eval(rs.GENERATOR, gf.alpha_power(j))
            if j < rs.PARITY:
                self.assertEqual(value, 0)
            else:
                self.assertNotEqual(value, 0)

    def test_position_convention(self):
        # An error at position i has locator alpha^(543 - i).
        rng = random.Random(4)
        for position in (0, 1, 31, 32, 513, 514, 543):
            value = rng.randrange(1, gf.SIZE)
            word = rs.apply_errors([0] * rs.N, [(position, value)])
            for j, syndrome in enumerate(rs.syndromes(word)):
                expected = gf.multiply(value, gf.alpha_power(j * (rs.N - 1 - position)))
                self.assertEqual(syndrome, expected)


# ------------------------------------------------------------------------------
# Decoder
# ------------------------------------------------------------------------------

class DecoderTest(unittest.TestCase):

    def check_pattern(self, codeword, errors):
        decoded = rs.decode(rs.apply_errors(codeword, errors))
        self.assertFalse(decoded.uncorrectable)
        self.assertEqual(decoded.length, len(errors))
        self.assertEqual(decoded.errors, sorted(errors))

    def test_clean_word(self):
        codeword = rs.encode(random_message(random.Random(5)))
        decoded = rs.decode(codeword)
        self.assertFalse(decoded.uncorrectable)
        self.assertEqual(decoded.errors, [])

    def test_random_patterns(self):
        rng = random.Random(6)
        for count in range(1, rs.T + 1):
            for _ in range(6):
                codeword = rs.encode(random_message(rng))
                self.check_pattern(codeword, random_pattern(rng, count))

    def test_end_positions(self):
        rng = random.Random(7)
        codeword = rs.encode(random_message(rng))
        self.check_pattern(codeword, [(0, 0x155)])
        self.check_pattern(codeword, [(543, 0x2AA)])
        self.check_pattern(codeword, [(0, 0x001), (543, 0x200)])
        middle = sorted(rng.sample(range(1, rs.N - 1), 13))
        errors = [(0, 0x3FF)] + [(p, rng.randrange(1, gf.SIZE)) for p in middle] + [(543, 0x3FF)]
        self.check_pattern(codeword, errors)


# ------------------------------------------------------------------------------
# Uncorrectable rules
# ------------------------------------------------------------------------------

class UncorrectableTest(unittest.TestCase):

    def test_rule_a_length_above_t(self):
        errors = gen_cases.polynomial_errors(rs.roots_polynomial(15), 100)
        self.assertEqual(len(errors), 16)
        decoded = rs.decode(rs.apply_errors([0] * rs.N, errors))
        self.assertTrue(decoded.uncorrectable)
        self.assertEqual(decoded.rule, "a")
        self.assertEqual(decoded.length, 16)
        self.assertEqual(decoded.errors, [])

    def test_rule_b_root_count(self):
        rng = random.Random(8)
        codeword = rs.encode(random_message(rng))
        for count in range(16, 25):
            decoded = rs.decode(rs.apply_errors(codeword, random_pattern(rng, count)))
            self.assertTrue(decoded.uncorrectable)
            self.assertEqual(decoded.rule, "b")
            self.assertLessEqual(decoded.length, rs.T)
            self.assertEqual(decoded.errors, [])

    def test_rule_c_zero_value(self):
        # Syndromes of two errors with a locator that has a third root. The
        # decoder never builds this itself, so drive the rules directly.
        positions = [10, 200, 400]
        locator = [1]
        for position in positions:
            locator = gf.poly_multiply(locator, [1, gf.alpha_power(rs.N - 1 - position)])
        word = rs.apply_errors([0] * rs.N, [(10, 0x123), (200, 0x045)])
        decoded = rs.resolve(rs.syndromes(word), locator, 3)
        self.assertTrue(decoded.uncorrectable)
        self.assertEqual(decoded.rule, "c")
        self.assertEqual(decoded.errors, [])

    def test_miscorrection(self):
        rng = random.Random(9)
        codeword = rs.encode(random_message(rng))
        word = gen_cases.polynomial_errors(rs.GENERATOR, 200)
        self.assertEqual(len(word), rs.PARITY + 1)
        errors = word[:16]
        decoded = rs.decode(rs.apply_errors(codeword, errors))
        self.assertFalse(decoded.uncorrectable)
        self.assertEqual(decoded.errors, word[16:])


# ------------------------------------------------------------------------------
# Lanes
# ------------------------------------------------------------------------------

def clause_119_lanes():
    # Codewords A and B interleaved symbol by symbol, 16 symbols a round, and
    # the order within the pair swapped on every other round.
    lanes = {}
    for round_index in range(2 * rs.N // analyzer.LANES):
        order = ("A", "B") if round_index % 2 == 0 else ("B", "A")
        for slot in range(analyzer.LANES // 2):
            position = round_index * (analyzer.LANES // 2) + slot
            for offset, codeword in enumerate(order):
                lanes[(codeword, position)] = 2 * slot + offset
    return lanes


class LaneTest(unittest.TestCase):

    def test_codeword_a(self):
        lanes = clause_119_lanes()
        for position in range(rs.N):
            self.assertEqual(analyzer.lane_of(position, 0), lanes[("A", position)])

    def test_codeword_b(self):
        lanes = clause_119_lanes()
        for position in range(rs.N):
            self.assertEqual(analyzer.lane_of(position, 1), lanes[("B", position)])

    def test_lanes_are_balanced(self):
        for ab_select in (0, 1):
            counts = [0] * analyzer.LANES
            for position in range(rs.N):
                counts[analyzer.lane_of(position, ab_select)] += 1
            self.assertEqual(counts, [rs.N // analyzer.LANES] * analyzer.LANES)


# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------

def decoded_result(seq, positions, value=0x001):
    return analyzer.Result(seq, analyzer.KIND_DECODED, False,
                           [(position, value) for position in positions])


def uncorrectable_result(seq):
    return analyzer.Result(seq, analyzer.KIND_DECODED, True, [])


class AnalyzerTest(unittest.TestCase):

    def test_burst_lengths(self):
        self.assertEqual(analyzer.burst_lengths([]), [])
        self.assertEqual(analyzer.burst_lengths([1, 2, 3, 7, 8, 10]), [3, 2, 1])
        self.assertEqual(analyzer.burst_lengths([543, 0]), [1, 1])

    def test_summary_fields(self):
        stats = analyzer.Analyzer()
        result = analyzer.Result(0x1234, analyzer.KIND_DECODED, False,
                                 [(0, 0x3FF), (1, 0x001), (8, 0x003), (543, 0x100)])
        self.assertEqual(stats.merge(result), 0x008007200E041234)

    def test_framing_and_dropped(self):
        stats = analyzer.Analyzer()
        framing = stats.merge(analyzer.Result(5, analyzer.KIND_FRAMING))
        dropped = stats.merge(analyzer.Result(6, analyzer.KIND_DROPPED))
        self.assertEqual(framing, 0x0000000000400005)
        self.assertEqual(dropped, 0x0000000000800006)
        self.assertEqual((stats.framing, stats.dropped, stats.codewords), (1, 1, 2))
        self.assertEqual(stats.histogram_words(), [0] * 1024)

    def test_histogram_bins(self):
        stats = analyzer.Analyzer()
        stats.merge(decoded_result(0, [8, 9, 10, 20], 0x007))
        stats.merge(uncorrectable_result(1))
        self.assertEqual(stats.histogram_word(analyzer.HIST_CORRECTED, 0, 4), 1)
        self.assertEqual(stats.histogram_word(analyzer.HIST_SYMBOLS, 0, 1), 1)
        self.assertEqual(stats.histogram_word(analyzer.HIST_SYMBOLS, 0, 3), 1)
        self.assertEqual(stats.histogram_word(analyzer.HIST_SYMBOLS, 0, 8), 1)
        self.assertEqual(stats.histogram_word(analyzer.HIST_BITS, 0, 1), 3)
        self.assertEqual(stats.histogram_word(analyzer.HIST_BITS, 0, 8), 3)
        self.assertEqual(stats.histogram_word(analyzer.HIST_BURSTS, 0, 0), 1)
        self.assertEqual(stats.histogram_word(analyzer.HIST_BURSTS, 0, 1), 1)
        self.assertEqual(stats.histogram_word(analyzer.HIST_BURSTS, 0, 3), 1)
        self.assertEqual(stats.uncorrectable, 1)

    def test_interval_replaces_old_content(self):
        stats = analyzer.Analyzer()
        stats.interval_length = 2
        summaries = [stats.merge(decoded_result(seq, [seq % rs.N])) for seq in range(33)]
        self.assertEqual([(word >> 32) & 0xF for word in summaries[:4]], [0, 0, 1, 1])
        self.assertEqual((summaries[32] >> 32) & 0xF, 0)
        self.assertEqual(stats.histogram_word(analyzer.HIST_CORRECTED, 0, 1), 1)
        self.assertEqual(stats.histogram_word(analyzer.HIST_CORRECTED, 15, 1), 2)

    def test_interval_counts_every_codeword(self):
        stats = analyzer.Analyzer()
        stats.interval_length = 2
        words = [stats.merge(decoded_result(0, [5]))]
        words.append(stats.merge(analyzer.Result(1, analyzer.KIND_FRAMING)))
        words.append(stats.merge(analyzer.Result(2, analyzer.KIND_DROPPED)))
        words.append(stats.merge(uncorrectable_result(3)))
        words.append(stats.merge(analyzer.Result(4, analyzer.KIND_FRAMING)))
        words.append(stats.merge(analyzer.Result(5, analyzer.KIND_DROPPED)))
        self.assertEqual([(word >> 32) & 0xF for word in words], [0, 0, 1, 1, 2, 2])

        # Decoded codewords of each interval, from hist0 and bin 0 of hist3
        decoded = [sum(stats.histogram_word(analyzer.HIST_CORRECTED, interval, b) for b in range(16))
                   + stats.histogram_word(analyzer.HIST_BURSTS, interval, 0) for interval in range(3)]
        self.assertEqual(decoded, [1, 1, 0])

    def test_interval_cause_once_an_interval(self):
        stats = analyzer.Analyzer()
        stats.armed = True
        stats.trig_enable = 1 << analyzer.CAUSE_INTERVAL
        stats.th_interval = 20
        causes = [stats.merge(decoded_result(seq, list(range(12)))) >> 56 for seq in range(2)]
        stats.th_interval = 40
        causes += [stats.merge(decoded_result(seq, list(range(10)))) >> 56 for seq in range(2, 4)]
        self.assertEqual(causes, [0x0, 0x4, 0x0, 0x0])
        stats.advance_interval()
        stats.th_interval = 5
        self.assertEqual(stats.merge(decoded_result(4, list(range(6)))) >> 56, 0x4)

    def test_count_wraps_at_48_bits(self):
        stats = analyzer.Analyzer()
        stats.write_histogram_word(analyzer.HIST_BITS, 0, 0, (1 << 48) - 2)
        stats.merge(decoded_result(0, [0], 0x00F))
        self.assertEqual(stats.histogram_word(analyzer.HIST_BITS, 0, 0), 2)

    def test_triggers_and_freeze(self):
        stats = analyzer.Analyzer()
        stats.armed = True
        stats.trig_enable = 0xF
        stats.th_symbols = 3
        stats.th_interval = 5
        stats.th_burst = 2

        causes = [stats.merge(decoded_result(0, [10, 20])) >> 56]
        causes.append(stats.merge(decoded_result(1, [30, 31, 40])) >> 56)
        causes.append(stats.merge(uncorrectable_result(2)) >> 56)
        causes.append(stats.merge(decoded_result(3, [50])) >> 56)
        self.assertEqual(causes, [0x0, 0xD, 0x2, 0x0])
        self.assertEqual(stats.freezes, [1])

        stats.release()
        stats.merge(uncorrectable_result(4))
        self.assertEqual(stats.freezes, [1, 4])
        self.assertEqual(stats.sticky_causes, 0xF)
        stats.clear_status(0x5)
        self.assertEqual(stats.sticky_causes, 0xA)

    def test_triggers_need_arming(self):
        stats = analyzer.Analyzer()
        stats.trig_enable = 0xF
        stats.th_symbols = 1
        self.assertEqual(stats.merge(uncorrectable_result(0)) >> 56, 0)
        self.assertEqual(stats.merge(decoded_result(1, [3])) >> 56, 0)
        self.assertEqual(stats.freezes, [])


# ------------------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------------------

class VectorTest(unittest.TestCase):

    def test_files_match_generator(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.generate(directory)
            for name in sorted(os.listdir(directory)):
                committed = os.path.join(gen_cases.CASES, name)
                self.assertTrue(filecmp.cmp(os.path.join(directory, name), committed,
                                            shallow=False), name)

    def test_line_formats(self):
        formats = {"codewords.hex": (17 * 512, 80),
                   "decoded.hex": (512, 84),
                   "summaries_workload.hex": (512, 16),
                   "histograms_workload.hex": (1024, 16)}
        for name, (count, width) in formats.items():
            lines = read_lines(os.path.join(gen_cases.CASES, name))
            self.assertEqual(len(lines), count, name)
            for line in lines:
                self.assertRegex(line, "^[0-9a-f]{%d}$" % width, name)

    def test_decoded_file_matches_codewords(self):
        beats = read_hex("codewords.hex")
        lines = read_hex("decoded.hex")

        for index, line in enumerate(lines):
            received = [(beats[17 * index + i // 32] >> (10 * (i % 32))) & 0x3FF
                        for i in range(rs.N)]
            decoded = rs.decode(received)
            entries = [((line >> (8 + 20 * e)) & 0x3FF, (line >> (18 + 20 * e)) & 0x3FF)
                       for e in range(line & 0x1F)]
            self.assertEqual((line >> 5) & 1, int(decoded.uncorrectable), index)
            self.assertEqual(entries, decoded.errors, index)
            self.assertEqual(line >> (8 + 20 * len(entries)), 0, index)

    def test_histograms_agree_with_summaries(self):
        summaries = read_hex("summaries_workload.hex")
        words = read_hex("histograms_workload.hex")
        expected = [[[0] * 16 for _ in range(16)] for _ in range(4)]

        for seq, summary in enumerate(summaries):
            interval = (summary >> 32) & 0xF
            self.assertEqual(summary & 0xFFFF, seq)
            self.assertEqual(interval, seq // 64)
            if (summary >> 21) & 1:
                expected[3][interval][0] += 1
                continue
            expected[0][interval][(summary >> 16) & 0x1F] += 1
            expected[1][interval][0] += (summary >> 16) & 0x1F
            expected[2][interval][0] += (summary >> 24) & 0xFF

        # Lane bins are compared as totals, since a summary gives lanes only as a map
        for interval in range(16):
            totals = [sum(words[sram * 256 + interval * 16:sram * 256 + interval * 16 + 16])
                      for sram in range(4)]
            self.assertEqual(words[interval * 16:interval * 16 + 16], expected[0][interval])
            self.assertEqual(totals[1], expected[1][interval][0])
            self.assertEqual(totals[2], expected[2][interval][0])
            self.assertEqual(words[768 + interval * 16], expected[3][interval][0])


if __name__ == "__main__":
    unittest.main()
