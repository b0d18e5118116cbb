#!/usr/bin/env python3
"""Self-checks of the lumihist reference model and its committed vectors."""

import importlib.util
import math
import pathlib
import sys
import unittest

sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_vectors
import lumihist_model as model

MODEL_DIRECTORY = pathlib.Path(__file__).resolve().parent

# Largest |mu - round(-ln(e/2^N) * 4096)| over e = 1..2^N, N = 1..15, in LSB
LOG_ERROR_BOUND = 1


def clean_orbit(hit_map=0):
    return [hit_map] * model.SLOTS


class LogConverter(unittest.TestCase):

    def test_constants(self):
        self.assertEqual(model.LN2_Q16, 45426)
        self.assertEqual(len(model.LOG2_TABLE), 65)
        self.assertEqual(model.LOG2_TABLE[0], 0)
        self.assertEqual(model.LOG2_TABLE[64], 65536)

    def test_full_count_gives_zero(self):
        for n in range(1, 16):
            self.assertEqual(model.log_convert(1 << n, n), 0, f"N = {n}")

    def test_no_empty_crossing_saturates(self):
        for n in range(1, 16):
            self.assertEqual(model.log_convert(0, n), 0xFFFF, f"N = {n}")

    def test_largest_finite_value(self):
        # The formula gives 42587 because LN2_Q16 is rounded down; the exact value 42587.55 would round to 42588.
        self.assertEqual(model.log_convert(1, 15), 42587)
        finite = [model.log_convert(e, n) for n in range(1, 16) for e in range(1, (1 << n) + 1)]
        self.assertEqual(max(finite), 42587)

    def test_count_above_section_clamps(self):
        for n in range(1, 15):
            self.assertEqual(model.log_convert((1 << n) + 1, n), 0)
            self.assertEqual(model.log_convert(0xFFFF, n), 0)

    def test_error_bound(self):
        worst = {}
        for n in range(1, 16):
            scale = 1 << n
            rounded, unrounded, first_empty = 0, 0.0, None
            for empty in range(1, scale + 1):
                exact = -math.log(empty / scale) * 4096
                mu = model.log_convert(empty, n)
                error = abs(mu - model.round_half_up(exact))
                if error > rounded:
                    rounded, first_empty = error, empty
                unrounded = max(unrounded, abs(mu - exact))
            worst[n] = (rounded, unrounded, first_empty)

        rounded = max(value[0] for value in worst.values())
        unrounded = max(value[1] for value in worst.values())
        print(f"\nlog error against round(-ln(e/2^N)*4096): {rounded} LSB, "
              f"against the unrounded value: {unrounded:.4f} LSB")
        for n, (error, exact_error, empty) in worst.items():
            where = f" (first at e = {empty})" if empty else ""
            print(f"  N = {n:2d}: {error} LSB{where}, {exact_error:.4f} LSB unrounded")
        self.assertLessEqual(rounded, LOG_ERROR_BOUND)

    def test_table_matches_rtl_generator(self):
        generator_path = MODEL_DIRECTORY / "gen_log2_table.py"
        if not generator_path.exists():
            self.skipTest("no RTL table generator in this checkout")
        specification = importlib.util.spec_from_file_location("gen_log2_table", generator_path)
        generator = importlib.util.module_from_spec(specification)
        specification.loader.exec_module(generator)
        self.assertTrue(hasattr(generator, "table_value"),
                        "gen_log2_table.py has no table_value(index), so its table can't be compared")
        self.assertEqual([generator.table_value(j) for j in range(65)], model.LOG2_TABLE)


class Afterglow(unittest.TestCase):

    def test_zero_coefficients_are_identity(self):
        mu_list = [0, 1, 4096, 42587, 0xFFFE, 0xFFFF, 0, 0xFFFF, 17]
        for terms in range(1, 4):
            self.assertEqual(model.afterglow(mu_list, [0] * terms, [0] * terms), mu_list)

    def test_hand_worked_two_terms(self):
        # d = (0.5, 0.75), w = (0.125, 0.0625)
        # slot 0: c = 8192, T = ((8192*0x2000 + 0x8000) >> 16, (8192*0x1000 + 0x8000) >> 16) = (1024, 512)
        # slot 1: saturated, c = 0xFFFF and the tails are fed 65535
        #         T0 = (0x8000*1024 + 0x2000*65535 + 0x8000) >> 16 = 8704
        #         T1 = (0xC000*512 + 0x1000*65535 + 0x8000) >> 16 = 4480
        # slot 2: c = 20000 - (8704 + 4480) = 6816
        corrected = model.afterglow([8192, 0xFFFF, 20000], [0x8000, 0xC000], [0x2000, 0x1000])
        self.assertEqual(corrected, [8192, 0xFFFF, 6816])

    def test_clamps_at_zero(self):
        self.assertEqual(model.afterglow([40000, 10, 0], [0xFFFF], [0xFFFF]), [40000, 0, 0])

    def test_tail_saturates(self):
        corrected = model.afterglow([0xFFFF] * 4 + [0xFFFE], [0xFFFF] * 3, [0xFFFF] * 3)
        self.assertEqual(corrected, [0xFFFF] * 4 + [0])

    def test_rejects_bad_term_count(self):
        with self.assertRaises(ValueError):
            model.afterglow([0], [], [])
        with self.assertRaises(ValueError):
            model.afterglow([0], [0] * 4, [0] * 4)


class Counting(unittest.TestCase):

    def test_counted_rule_and_mask(self):
        mask = 1 << 5
        first = clean_orbit()
        first[10] = (1 << 5) | (1 << 20)
        first[11] = (1, 12, 0, 0)
        first[12] = (0, 12, 0, 0)
        second = clean_orbit()
        second[0] = (1, 0, 0, 0)
        second[13] = 1 << 63

        totals = model.counts([first, second], mask)
        self.assertEqual([totals[g][10] for g in range(4)], [2, 1, 2, 2])
        self.assertEqual([totals[g][11] for g in range(4)], [1, 1, 1, 1])
        self.assertEqual([totals[g][12] for g in range(4)], [1, 1, 1, 1])
        self.assertEqual([totals[g][0] for g in range(4)], [1, 1, 1, 1])
        self.assertEqual([totals[g][13] for g in range(4)], [2, 2, 2, 1])
        self.assertEqual([totals[g][14] for g in range(4)], [2, 2, 2, 2])
        self.assertTrue(model.bcn_error([first, second]))
        self.assertFalse(model.bcn_error([clean_orbit(), clean_orbit()]))

    def test_mask_per_orbit(self):
        orbits = [clean_orbit(0xFFFF), clean_orbit(0xFFFF)]
        totals = model.counts(orbits, [0xFFFF, 0])
        self.assertEqual(totals[0][100], 1)
        self.assertEqual(totals[1][100], 2)

    def test_marker_off_slot_zero_abandons_section(self):
        orbit = clean_orbit()
        orbit[7] = (1, 7, 1, 0)
        with self.assertRaises(ValueError):
            model.counts([orbit])


class Stream(unittest.TestCase):

    def test_word_order(self):
        corrected = [[(4 * slot + g) & 0xFFFF for slot in range(model.SLOTS)] for g in range(4)]
        words = model.stream_words(0x12345678, 13, (True, False), corrected)
        self.assertEqual(len(words), 3565)
        self.assertEqual(words[0], (0x12345678 | 13 << 32 | 1 << 36, 0))
        self.assertEqual([last for _, last in words].count(1), 1)
        self.assertEqual(words[-1][1], 1)

        # result SRAM images from the memory map, streamed half by half
        images = {(pair, half): [0] * model.HALF_WORDS[half] for pair in range(2) for half in range(2)}
        for slot in range(model.SLOTS):
            half, word = slot // 2048, (slot % 2048) // 2
            for pair in range(2):
                for side in range(2):
                    shift = 16 * side + 32 * (slot % 2)
                    images[pair, half][word] |= corrected[2 * pair + side][slot] << shift
        expected = [images[pair, half][word]
                    for half in range(2) for word in range(model.HALF_WORDS[half]) for pair in range(2)]
        self.assertEqual([data for data, _ in words[1:]], expected)

        # data word j carries slots 2q and 2q+1 of pair (j-1) mod 2
        for j in (1, 2, 3, 2048, 2049, 2050, 3563, 3564):
            q, pair = (j - 1) // 2, (j - 1) % 2
            fields = [(words[j][0] >> (16 * f)) & 0xFFFF for f in range(4)]
            self.assertEqual(fields, [corrected[2 * pair][2 * q], corrected[2 * pair + 1][2 * q],
                                      corrected[2 * pair][2 * q + 1], corrected[2 * pair + 1][2 * q + 1]])

    def test_header_fields(self):
        zero = [[0] * model.SLOTS for _ in range(4)]
        header = model.stream_words(1 << 32 | 7, 15, (False, True), zero)[0][0]
        self.assertEqual(header, 7 | 15 << 32 | 1 << 37)

    def test_section_results(self):
        mask = 0xFFFF << 48
        orbits = [clean_orbit(0xFFFF << 16), clean_orbit(0xFFFF << 16)]
        orbits[1][3] = 1 << 50
        decay = [[0x8000]] * 4
        weight = [[0x4000]] * 4
        words = model.section_results(5, 1, orbits, mask, decay, weight, config_changed=True)
        self.assertEqual(words[0], (5 | 1 << 32 | 1 << 37, 0))
        self.assertEqual(words[1], (0xFFFF << 16 | 0xFFFF << 48, 0))
        self.assertEqual(words[2], (0, 0))
        self.assertEqual(words[-1], (0, 1))
        with self.assertRaises(ValueError):
            model.section_results(0, 2, orbits, mask, decay, weight)


class Vectors(unittest.TestCase):

    def test_committed_vectors_are_current(self):
        self.assertEqual(gen_vectors.main(["--check"]), 0)

    def test_vector_size(self):
        total = sum((gen_vectors.CASES / name).stat().st_size for name in gen_vectors.VECTOR_FILES)
        self.assertLess(total, 512 * 1024)


if __name__ == "__main__":
    unittest.main(verbosity=1)
