#!/usr/bin/env python3
"""Bit-exact reference model of the lumihist counting, conversion and result stream."""

import argparse
import math
import sys

SLOTS = 3564
GROUPS = 4
PADS_PER_GROUP = 16
HALF_WORDS = (1024, 758)
STREAM_WORDS = SLOTS + 1
SATURATED = 0xFFFF
LARGEST_FINITE = 0xFFFE
MAX_TERMS = 3


def round_half_up(value):
    return math.floor(value + 0.5)


# Conversion constants
LOG2_TABLE = [round_half_up(math.log2(1 + j / 64) * 65536) for j in range(65)]
LN2_Q16 = round_half_up(math.log(2) * 65536)


def log_convert(empty, n):
    if not 0 <= empty <= 0xFFFF:
        raise ValueError(f"empty count {empty} is not a 16-bit value")
    if not 1 <= n <= 15:
        raise ValueError(f"section exponent {n} is outside 1..15")
    if empty == 0:
        return SATURATED

    position = empty.bit_length() - 1
    mantissa = (empty << (15 - position)) & 0x7FFF
    index = mantissa >> 9
    remainder = mantissa & 0x1FF
    step = LOG2_TABLE[index + 1] - LOG2_TABLE[index]
    fraction = LOG2_TABLE[index] + ((step * remainder) >> 9)
    log2_empty = (position << 16) + fraction

    distance = max((n << 16) - log2_empty, 0)
    return min((distance * LN2_Q16 + (1 << 19)) >> 20, LARGEST_FINITE)


def afterglow(mu_list, decay, weight):
    terms = len(decay)
    if not 1 <= terms <= MAX_TERMS or len(weight) != terms:
        raise ValueError("decay and weight must hold the same number of terms, 1 to 3")
    for coefficient in list(decay) + list(weight):
        if not 0 <= coefficient <= 0xFFFF:
            raise ValueError(f"coefficient {coefficient} is not a 16-bit value")

    tails = [0] * terms
    corrected = []
    for mu in mu_list:
        if not 0 <= mu <= 0xFFFF:
            raise ValueError(f"mu {mu} is not a 16-bit value")
        if mu == SATURATED:
            value = SATURATED
        else:
            value = max(mu - sum(tails), 0)
        corrected.append(value)
        tails = [min((d * tail + w * value + 0x8000) >> 16, 0xFFFF)
                 for d, w, tail in zip(decay, weight, tails)]
    return corrected


# Input stage
def crossing(record, slot):
    """A slot record is a bare hit map (a clean crossing) or (hit_valid, hit_bcn, hit_orbit, hit_map)."""
    if isinstance(record, int):
        return 1, slot, int(slot == 0), record
    valid, bcn, marker, hit_map = record
    return int(bool(valid)), bcn, int(bool(marker)), hit_map


def is_counted(record, slot):
    valid, bcn, marker, _ = crossing(record, slot)
    if valid and marker and slot != 0:
        raise ValueError(f"marker at slot {slot}: the input stage relocks and the section is abandoned")
    return bool(valid and bcn == slot and marker == int(slot == 0))


def empty_flags(hit_map, mask):
    unmasked = hit_map & ~mask
    return [int((unmasked >> (PADS_PER_GROUP * g)) & 0xFFFF == 0) for g in range(GROUPS)]


def orbit_masks(mask, orbit_count):
    if isinstance(mask, int):
        return [mask] * orbit_count
    if len(mask) != orbit_count:
        raise ValueError("give one mask for the section or one for each orbit")
    return list(mask)


def check_orbit(orbit):
    if len(orbit) != SLOTS:
        raise ValueError(f"an orbit holds {SLOTS} slots, not {len(orbit)}")


def counts(orbits, mask=0):
    totals = [[0] * SLOTS for _ in range(GROUPS)]
    for orbit, orbit_mask in zip(orbits, orbit_masks(mask, len(orbits))):
        check_orbit(orbit)
        for slot, record in enumerate(orbit):
            if not is_counted(record, slot):
                continue
            hit_map = crossing(record, slot)[3]
            for g, empty in enumerate(empty_flags(hit_map, orbit_mask)):
                if empty:
                    totals[g][slot] = min(totals[g][slot] + 1, 0xFFFF)
    return totals


def bcn_error(orbits):
    for orbit in orbits:
        check_orbit(orbit)
        if not all(is_counted(record, slot) for slot, record in enumerate(orbit)):
            return True
    return False


# Result stream
def header_word(section_number, n, flags):
    bcn_error_flag, config_changed_flag = flags
    return ((section_number & 0xFFFFFFFF)
            | (n & 0xF) << 32
            | int(bool(bcn_error_flag)) << 36
            | int(bool(config_changed_flag)) << 37)


def data_word(corrected, pair, first_slot):
    group_a = corrected[2 * pair]
    group_b = corrected[2 * pair + 1]
    return (group_a[first_slot]
            | group_b[first_slot] << 16
            | group_a[first_slot + 1] << 32
            | group_b[first_slot + 1] << 48)


def stream_words(section_number, n, flags, corrected):
    """Returns the 3565 (res_data, res_last) pairs of one section, header first."""
    if len(corrected) != GROUPS or any(len(values) != SLOTS for values in corrected):
        raise ValueError(f"corrected must hold {GROUPS} groups of {SLOTS} values")

    words = [(header_word(section_number, n, flags), 0)]
    for half, word_count in enumerate(HALF_WORDS):
        for word in range(word_count):
            first_slot = 2048 * half + 2 * word
            for pair in range(2):
                words.append((data_word(corrected, pair, first_slot), 0))

    words[-1] = (words[-1][0], 1)
    return words


def section_results(section_number, n, orbits, mask, decay, weight, config_changed=False):
    """decay[g] and weight[g] hold the coefficients of group g, one per term."""
    if len(orbits) != 1 << n:
        raise ValueError(f"a section of N = {n} holds {1 << n} orbits, not {len(orbits)}")

    empty_counts = counts(orbits, mask)
    corrected = []
    for g in range(GROUPS):
        mu = [log_convert(empty, n) for empty in empty_counts[g]]
        corrected.append(afterglow(mu, decay[g], weight[g]))

    flags = (bcn_error(orbits), config_changed)
    return stream_words(section_number, n, flags, corrected)


# Command line
def number(text):
    return int(text, 0)


def number_list(text):
    return [int(item, 0) for item in text.split(",")]


def main(argv=None):
    parser = argparse.ArgumentParser(description="lumihist reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    log_command = commands.add_parser("log", help="convert one empty count to mu (Q4.12)")
    log_command.add_argument("empty", type=number)
    log_command.add_argument("n", type=number)

    commands.add_parser("table", help="print LOG2_TABLE")

    afterglow_command = commands.add_parser(
        "afterglow", help="correct one orbit of one group, mu values one per line on stdin")
    afterglow_command.add_argument("--decay", type=number_list, required=True)
    afterglow_command.add_argument("--weight", type=number_list, required=True)

    arguments = parser.parse_args(argv)

    if arguments.command == "log":
        mu = log_convert(arguments.empty, arguments.n)
        print(f"{mu} 0x{mu:04x} {mu / 4096:.6f}")
    elif arguments.command == "table":
        for j, value in enumerate(LOG2_TABLE):
            print(f"{j:2d} {value}")
    else:
        mu_list = [int(line, 0) for line in sys.stdin if line.strip()]
        for value in afterglow(mu_list, arguments.decay, arguments.weight):
            print(f"0x{value:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
