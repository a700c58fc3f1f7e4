#!/usr/bin/env python3
"""Writes the reciprocal unit vectors from model/solver.py, and lists the inputs that the carry-save mutant changes."""

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import solver  # noqa: E402
from fixed import rhe_shift  # noqa: E402

SWEEP = 1 << 22
OPERAND_BITS = 24
PRODUCT_BITS = 48
DIGITS = 12
MUTANT_BIT = 8
RANDOM_VALUES = 16384
ROUNDING_DRAWS = 4
PRESENT_SWEEP = 1 << 23
PRESENT_LIST = 1 << 61
ROUNDING_LIST = 1 << 62
SEED = 11


# Model on the whole sweep
# solver.reciprocal takes one value at a time and would need about 20 s for the sweep, so the sweep uses
# the same steps on arrays. main() checks it against solver.reciprocal at every listed value.

def seed_estimate(normal):
    return np.array(solver.SEED_TABLE, np.int64)[(normal >> 17) & 0x1F] << 13


def sweep_model(normal):
    estimate = seed_estimate(normal)
    for _ in range(2):
        error = np.clip(rhe_shift((1 << 44) - normal * estimate, 20), -(1 << 23), (1 << 23) - 1)
        estimate = estimate + rhe_shift(estimate * error, 24)
    return estimate


# Carry-save rows of orxeq_solver_multiplier

def booth_carry_save(a, b, bits):
    """Sum and carry outputs of the 24 x 24 multiplier, low bits only."""
    mask = (1 << bits) - 1
    row_mask = (1 << (OPERAND_BITS + 1)) - 1
    a = np.asarray(a, np.int64)
    b = np.asarray(b, np.int64)
    b_ext = (b & ((1 << OPERAND_BITS) - 1)) << 1
    single = a & row_mask
    double = (a << 1) & row_mask

    nodes = []
    negate = np.zeros_like(b_ext)
    for digit in range(DIGITS):
        if 2 * digit >= bits:
            nodes.append(np.zeros_like(b_ext))
            continue
        code = (b_ext >> (2 * digit)) & 7
        one = ((code ^ (code >> 1)) & 1) == 1
        two = (code == 3) | (code == 4)
        neg = code >> 2
        magnitude = np.where(one, single, np.where(two, double, 0))
        row = np.where(neg == 1, magnitude ^ row_mask, magnitude) ^ (1 << OPERAND_BITS)
        nodes.append((row << (2 * digit)) & mask)
        negate |= neg << (2 * digit)
    nodes.append(negate & mask)
    offset = 0
    for digit in range(DIGITS):
        offset -= 1 << (OPERAND_BITS + 2 * digit)
    nodes.append(np.full_like(negate, offset & mask))

    while len(nodes) > 2:
        groups = len(nodes) // 3
        level = []
        for group in range(groups):
            x, y, z = nodes[3 * group:3 * group + 3]
            level.append(x ^ y ^ z)
            level.append((((x & y) | (x & z) | (y & z)) << 1) & mask)
        nodes = level + nodes[3 * groups:]
    return nodes[0], nodes[1]


def stuck_sum(a, b):
    """What the mutant adds to the product a b: 2^8 where bit 8 of the sum row is 0."""
    total, _ = booth_carry_save(a, b, MUTANT_BIT + 1)
    return np.where((total >> MUTANT_BIT) & 1 == 1, 0, 1 << MUTANT_BIT)


def mutant_rounded(a, b, shift):
    """rhe(a b / 2^shift) with the mutant. Only products whose rounding moves by 2^8 need the rows."""
    product = a * b
    moved = np.nonzero(rhe_shift(product + (1 << MUTANT_BIT), shift) != rhe_shift(product, shift))[0]
    product[moved] += stuck_sum(a[moved], b[moved])
    return rhe_shift(product, shift)


def sweep_mutant(normal):
    """The RTL's Newton steps with the mutant: the multiplier takes n and q, then q and e."""
    estimate = seed_estimate(normal)
    for _ in range(2):
        error = np.clip((1 << 24) - mutant_rounded(normal, estimate, 20), -(1 << 23), (1 << 23) - 1)
        estimate = estimate + mutant_rounded(estimate, error, 24)
    return estimate


def check_carry_save(rng, normal):
    """The rows must add up to the product, and the short form must give the same bit 8."""
    a = np.concatenate([rng.integers(-(1 << 23), 1 << 23, 50000), normal[:50000]])
    b = np.concatenate([rng.integers(-(1 << 23), 1 << 23, 50000), seed_estimate(normal[:50000])])
    total, carry = booth_carry_save(a, b, PRODUCT_BITS)
    wanted = (a * b) & ((1 << PRODUCT_BITS) - 1)
    if np.any((total + carry) & ((1 << PRODUCT_BITS) - 1) != wanted):
        sys.exit("carry-save rows do not add up to the product")
    short, _ = booth_carry_save(a, b, MUTANT_BIT + 1)
    if np.any(short >> MUTANT_BIT != (total >> MUTANT_BIT) & 1):
        sys.exit("bit %d of the short sum row differs" % MUTANT_BIT)


# Listed values

def normalize(value):
    """n and c of a nonzero value. Above 23 bits n is rounded half to even, and a carry to 2^23 gives 2^22 and c + 1."""
    count = value.bit_length()
    if count <= 23:
        return value << (23 - count), count
    normal = rhe_shift(value, count - 23)
    if normal >> 23:
        return normal >> 1, count + 1
    return normal, count


def listed_values(rng, changed):
    values = [0]
    for bit in range(32):
        values += [1 << bit, (1 << bit) - 1, ((1 << bit) + 1) & 0xFFFFFFFF, (3 << bit) & 0xFFFFFFFF]

    # Changed inputs, also at other lengths
    # The low bits of a longer value stay within half an LSB of n, so that it rounds to n.
    for normal in changed.tolist():
        values.append(normal)
        length = int(rng.integers(24, 33))
        half = 1 << (length - 24)
        low = int(rng.integers(0, half + 1 - (normal & 1)))
        values.append((normal << (length - 23)) | low)
        zeros = (normal & -normal).bit_length() - 1
        if zeros > 0:
            values.append(normal >> int(rng.integers(1, zeros + 1)))

    values += rng.integers(0, 1 << 32, RANDOM_VALUES).tolist()
    for length in rng.integers(1, 33, RANDOM_VALUES).tolist():
        values.append(int(rng.integers(1 << (length - 1), 1 << length)))
    return values


def rounding_values(rng):
    """Values aimed at the rounding of n: exact ties, their neighbours and carries, at every length above 23 bits."""
    values = []
    for length in range(24, 33):
        shift = length - 23
        half = 1 << (shift - 1)
        drawn = rng.integers(1 << 22, 1 << 23, ROUNDING_DRAWS).tolist()
        for top in [1 << 22, (1 << 23) - 2, (1 << 23) - 1] + drawn + [top ^ 1 for top in drawn]:
            base = top << shift
            values.append(base | half)
            if shift > 1:
                values += [base | (half - 1), base | (half + 1)]
        values.append((1 << length) - 1)
    return list(dict.fromkeys(values))


def rounding_kind(value):
    """tie, carry or None for a value above 23 bits. A tie that carries counts as a carry."""
    shift = value.bit_length() - 23
    if normalize(value)[1] > value.bit_length():
        return "carry"
    if value & ((1 << shift) - 1) == 1 << (shift - 1):
        return "tie"
    return None


def write_hex(path, words, digits, header=None):
    """One word a line, written in bulk because the sweep has 4 million lines."""
    words = np.asarray(words, np.uint64)
    chars = np.frombuffer(b"0123456789abcdef", np.uint8)
    text = np.empty((words.size, digits + 1), np.uint8)
    for place in range(digits):
        text[:, place] = chars[(words >> np.uint64(4 * (digits - 1 - place))) & np.uint64(15)]
    text[:, digits] = ord("\n")
    with open(path, "wb") as out:
        if header is not None:
            out.write(b"%x\n" % header)
        out.write(text.tobytes())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = np.random.default_rng(SEED)

    normal = np.arange(SWEEP, 2 * SWEEP, dtype=np.int64)
    quotient = sweep_model(normal)
    if np.any(quotient < 0) or np.any(quotient >= 1 << 23):
        sys.exit("a quotient of the sweep does not fit 23 bits")

    check_carry_save(rng, normal)
    change = sweep_mutant(normal) - quotient
    changed = normal[change != 0]

    changed_normals = set(changed.tolist())
    entries = []
    flagged = 0
    listed = [(value, 0) for value in listed_values(rng, changed)]
    listed += [(value, ROUNDING_LIST) for value in rounding_values(rng)]
    for value, rounding in listed:
        q, count = solver.reciprocal(value)
        flag = 0
        if value:
            normal, length = normalize(value)
            if solver.reciprocal(normal)[0] != quotient[normal - SWEEP]:
                sys.exit("sweep and model differ at %d" % normal)
            if (q, count) != (quotient[normal - SWEEP], length):
                sys.exit("model and normalization differ at %08x" % value)
            flag = int(normal in changed_normals)
        flagged += flag
        entries.append((flag << 63) | rounding | PRESENT_LIST | (q << 38) | (count << 32) | value)
    kinds = [rounding_kind(value) for value, rounding in listed if rounding]

    write_hex(os.path.join(args.out, "sweep.hex"), quotient | PRESENT_SWEEP, 6)
    write_hex(os.path.join(args.out, "list.hex"), entries, 16, header=len(entries))
    with open(os.path.join(args.out, "mutant_inputs.txt"), "w") as out:
        out.writelines("%06x\n" % value for value in changed.tolist())

    print("sweep: %d normalized inputs" % SWEEP)
    print("list: %d values, %d of them normalize to a changed input" % (len(entries), flagged))
    print("rounding: %d listed values at lengths 24 to 32, %d exact ties, %d carries" % (
        len(kinds), kinds.count("tie"), kinds.count("carry")))
    print("mutant: q changes for %d of the %d normalized inputs, %d up by one LSB, %d down by one, %d by more" % (
        changed.size, SWEEP, np.sum(change == 1), np.sum(change == -1), np.sum(np.abs(change) > 1)))


if __name__ == "__main__":
    main()
