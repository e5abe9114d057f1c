#!/usr/bin/env python3
"""Write scaler_cases.hex, the BF16 scaling cases of the testbench's scaler run.

Each job holds 16 rows of (row sum, row scale) and four vector scales. The
expected result of every row and vector is computed here with exact fractions,
apart from the testbench's own reference, so the two check each other.

The wide jobs run on a full tile, with row sums of 15 to 19 bits. Their
products sit within 2^13 of a rounding boundary of the scaler's 37-bit
significand product, so a single carry lost or added in its multiplier tree
moves the result. The cases are picked greedily to reach as many of those
carries as we can.
"""

import random
import sys
from fractions import Fraction
from pathlib import Path

# A 64-column tile can build any row sum up to this magnitude from the
# activation pattern 1, 2, 4, ..., 64 repeated nine times.
MAX_SUM = 9 * 127


def is_special(bits):
    return (bits >> 7) & 0xFF == 0xFF


def value(bits):
    exponent = (bits >> 7) & 0xFF
    if exponent == 0:
        return Fraction(0)
    magnitude = Fraction(128 + (bits & 0x7F), 128) * Fraction(2) ** (exponent - 127)
    return -magnitude if bits & 0x8000 else magnitude


def scale(row_sum, row_scale, vec_scale):
    if is_special(row_scale) or is_special(vec_scale):
        return 0x7FC0
    product = row_sum * value(row_scale) * value(vec_scale)
    if product == 0:
        return 0x0000
    sign = 0x8000 if product < 0 else 0
    magnitude = abs(product)

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    significand = round(magnitude / Fraction(2) ** (exponent - 7))
    if significand == 256:
        significand = 128
        exponent += 1

    if exponent < -126:
        return sign
    if exponent > 127:
        return sign | 0x7F80
    return sign | ((exponent + 127) << 7) | (significand - 128)


# Each job: 16 rows of (sum, row scale) and 4 vector scales
JOBS = [
    # flush boundary, signed zeros and subnormal scales
    ([(511, 0x0080), (255, 0x0080), (511, 0x8080), (255, 0x8080),
      (-511, 0x0080), (-255, 0x0080), (0, 0x0080), (256, 0x0080),
      (1, 0x0001), (-3, 0x807F), (100, 0x0000), (-100, 0x8000),
      (513, 0x0080), (509, 0x0080), (-1, 0x3F80), (1143, 0x0100)],
     [0x3B00, 0x3B80, 0x0040, 0xBB00]),
    # NaN and infinite scales against zero and nonzero sums
    ([(0, 0x7F80), (5, 0x7F80), (0, 0xFF80), (-7, 0xFF80),
      (0, 0x7FC0), (3, 0x7FC1), (0, 0xFFC0), (-1, 0x7F81),
      (0, 0x3F80), (1, 0x3F80), (-1, 0x3F80), (0, 0x0001),
      (9, 0x0001), (0, 0x0000), (12, 0x4000), (-12, 0xC000)],
     [0x3F80, 0x7F80, 0xFFC0, 0x0001]),
    # overflow to infinity and the largest finite value
    ([(1, 0x7F7F), (2, 0x7F7F), (-2, 0x7F7F), (255, 0x7F00),
      (256, 0x7F00), (1, 0x7F00), (-1, 0x7F00), (3, 0x7E80),
      (1143, 0x7B00), (-1143, 0x7B00), (1, 0xFF7F), (511, 0x7C00),
      (2, 0x7E00), (1, 0x3F80), (4, 0x7D80), (-4, 0x7D80)],
     [0x3F80, 0x4000, 0x7F00, 0xBF80]),
    # rounding ties and near-ties
    ([(257, 0x3F80), (259, 0x3F80), (513, 0x3F80), (515, 0x3F80),
      (769, 0x3F80), (771, 0x3F80), (-257, 0x3F80), (-259, 0x3F80),
      (383, 0x3F80), (385, 0x3F80), (171, 0x3FC0), (1023, 0x3F80),
      (1025, 0x3F80), (1027, 0x3F81), (129, 0x3FFF), (-1143, 0x3F80)],
     [0x3F80, 0x3FC0, 0x3FA0, 0xBF81]),
    # the smallest normals
    ([(1, 0x3F80), (1, 0x3F00), (3, 0x3F00), (-1, 0x3F00),
      (255, 0x3B80), (511, 0x3B80), (-511, 0x3B80), (257, 0x3B80),
      (2, 0x3F00), (-3, 0x3E80), (127, 0x3C00), (129, 0x3C00),
      (383, 0x3B80), (385, 0x3B80), (767, 0x3B00), (-767, 0x3B00)],
     [0x0080, 0x0100, 0x00FF, 0x8080]),
]


def random_scale(rng):
    kind = rng.randrange(10)
    if kind == 0:
        return rng.choice([0x0000, 0x8000, 0x0001, 0x807F, 0x7F80, 0xFF80, 0x7FC0])
    exponent = rng.randrange(1, 255) if kind == 1 else rng.randrange(100, 155)
    return (rng.randrange(2) << 15) | (exponent << 7) | rng.randrange(128)


def random_job(rng):
    rows = []
    for _ in range(16):
        row_sum = rng.choice([0, rng.randrange(-MAX_SUM, MAX_SUM + 1),
                              rng.randrange(-20, 21)])
        rows.append((row_sum, random_scale(rng)))
    return rows, [random_scale(rng) for _ in range(4)]


# Wide jobs: one activation pattern in every slot, 1, 2, 4, ..., 64 nine times
# and then 127 in the other 4,033 columns
WIDE_MAX_SUM = 4033 * 127 + MAX_SUM
WIDE_MIN_SUM = 1 << 14
WIDE_JOBS = 3
NEAR = 1 << 13


def significand_operands(row_sum, row_mantissa, vec_mantissa):
    """The scaler's multiplier inputs: the normalized sum and the mantissa product."""
    magnitude = abs(row_sum)
    normalized = magnitude << (21 - magnitude.bit_length())
    product = (128 + row_mantissa) * (128 + vec_mantissa)
    return normalized, product if product >> 15 else product << 1


def rounded(product):
    shift = 29 if product >> 36 else 28
    kept = product >> shift
    rest = product & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    return product >> 36, kept + (rest > half or (rest == half and kept & 1))


def adders(normalized, product):
    """Inputs of every full adder row of the 21 x 16 carry-save tree, level by level."""
    mask = (1 << 37) - 1
    rows = [(normalized << i) & mask if product >> i & 1 else 0 for i in range(16)]
    level = 0
    while len(rows) > 2:
        level += 1
        groups = len(rows) // 3
        reduced = []
        for group in range(groups):
            x, y, z = rows[3 * group:3 * group + 3]
            yield level, group, x, y, z
            reduced += [x ^ y ^ z, ((x & y) | (x & z) | (y & z)) << 1 & mask]
        rows = reduced + rows[3 * groups:]


def carries_seen(normalized, product):
    """Carry terms of the tree whose loss, or spurious set, changes the rounded result."""
    exact = normalized * product
    result = rounded(exact)
    seen = set()
    for level, group, x, y, z in adders(normalized, product):
        terms = {"xy": x & y, "xz": x & z, "yz": y & z}
        majority = terms["xy"] | terms["xz"] | terms["yz"]
        for name, term in terms.items():
            alone = term
            for other, value in terms.items():
                if other != name:
                    alone &= ~value
            for bit in range(36):
                weight = 1 << (bit + 1)
                if alone >> bit & 1 and rounded(exact - weight) != result:
                    seen.add((level, group, name, bit, "lost"))
                if not majority >> bit & 1 and rounded(exact + weight) != result:
                    seen.add((level, group, name, bit, "added"))
    return seen


def near_boundary_sums(product):
    """Row sums whose product with this mantissa product lies within NEAR of a rounding boundary."""
    sums = set()
    for length in range(WIDE_MIN_SUM.bit_length(), WIDE_MAX_SUM.bit_length() + 1):
        factor = product << (21 - length)
        twos = (factor & -factor).bit_length() - 1
        odd = factor >> twos
        first_sum = max(1 << (length - 1), WIDE_MIN_SUM)
        last_sum = min((1 << length) - 1, WIDE_MAX_SUM)
        for unit in (1 << 28, 1 << 29):
            modulus = unit >> twos
            inverse = pow(odd, -1, modulus)
            for residue in range((unit // 2 - NEAR) >> twos, ((unit // 2 + NEAR) >> twos) + 1):
                row_sum = residue * inverse % modulus
                if row_sum < first_sum:
                    row_sum += (first_sum - row_sum + modulus - 1) // modulus * modulus
                while row_sum <= last_sum:
                    sums.add(row_sum)
                    row_sum += modulus
    return sorted(sums)


def wide_jobs(rng):
    jobs = []
    reached = set()
    for _ in range(WIDE_JOBS):
        vec_scales = [(rng.randrange(2) << 15) | (rng.randrange(110, 136) << 7) | rng.randrange(128)
                      for _ in range(4)]
        rows = []
        for row in range(16):
            target = vec_scales[row % 4] & 0x7F
            best = (-1, 0, 0)
            for mantissa in rng.sample(range(128), 16):
                product = significand_operands(1, mantissa, target)[1]
                for row_sum in near_boundary_sums(product):
                    normalized = significand_operands(row_sum, mantissa, target)[0]
                    gain = len(carries_seen(normalized, product) - reached)
                    if gain > best[0]:
                        best = (gain, row_sum, mantissa)
            _, row_sum, mantissa = best
            row_scale = (rng.randrange(2) << 15) | (rng.randrange(110, 141) << 7) | mantissa
            for vec_scale in vec_scales:
                reached |= carries_seen(*significand_operands(row_sum, mantissa, vec_scale & 0x7F))
            rows.append((row_sum if rng.randrange(2) else -row_sum, row_scale))
        jobs.append((rows, vec_scales))
    return jobs, len(reached)


def main():
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).with_name("scaler_cases.hex")
    rng = random.Random(20)
    jobs = JOBS + [random_job(rng) for _ in range(3)]
    wide, reached = wide_jobs(random.Random(7))

    lines = ["// Generated by tests/cases/gen_scaler_cases.py, do not edit.",
             "// Word 0 is the job count. Each job is 16 words of {row sum, row scale},",
             "// 4 words of vector scales and 64 expected results, vector by vector.",
             "// Then the wide job count, and each wide job as 16 row sums, 16 row scales,",
             f"// 4 vector scales and 64 expected results. The wide jobs reach {reached} tree carries."]
    lines.append(f"{len(jobs):08x}")
    for rows, vec_scales in jobs:
        assert len(rows) == 16 and len(vec_scales) == 4
        for row_sum, row_scale in rows:
            assert abs(row_sum) <= MAX_SUM
            lines.append(f"{row_sum & 0xFFFF:04x}{row_scale:04x}")
        for vec_scale in vec_scales:
            lines.append(f"0000{vec_scale:04x}")
        for vec_scale in vec_scales:
            for row_sum, row_scale in rows:
                lines.append(f"0000{scale(row_sum, row_scale, vec_scale):04x}")

    lines.append(f"{len(wide):08x}")
    for rows, vec_scales in wide:
        for row_sum, _ in rows:
            assert WIDE_MIN_SUM <= abs(row_sum) <= WIDE_MAX_SUM
            lines.append(f"{row_sum & 0xFFFFFFFF:08x}")
        for _, row_scale in rows:
            lines.append(f"0000{row_scale:04x}")
        for vec_scale in vec_scales:
            lines.append(f"0000{vec_scale:04x}")
        for vec_scale in vec_scales:
            for row_sum, row_scale in rows:
                lines.append(f"0000{scale(row_sum, row_scale, vec_scale):04x}")
    output.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
