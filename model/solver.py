"""Bit-exact model of orxeq_solver: the alignment and filter solves on subsystems of the stored 8-unknown system."""

import numpy as np

from fixed import rhe_shift, to_signed

UNKNOWNS = 8
PIVOT_SHIFT = 10
PIVOT_FLOOR = 1 << 32
TAU_LIMIT = 1 << 15
FREQ_LIMIT = 1 << 20
SMALL_STEP = 1 << 6
SMALL_FREQ = 1 << 16
INV_TWO_PI = 1335089

ACC_BITS = 64
MANT_BITS = 24

L_BASE = 64
D_BASE = 92
P_BASE = 100
X_BASE = 100


def upper_index(i, k):
    """u_system address of A(i, k), i <= k."""
    return 8 * i - i * (i - 1) // 2 + (k - i)


def off_index(k, i):
    """Position of the pair (k, i), k < i, among the 28 off-diagonal pairs, row by row."""
    return 7 * k - k * (k - 1) // 2 + (i - k - 1)


def bit_length(value):
    return int(value).bit_length()


def magnitude(value):
    """One's complement magnitude, as the RTL takes it."""
    return ~value if value < 0 else value


def wrap(value, bits=ACC_BITS):
    return to_signed(int(value), bits)


def narrow(value, shift, bits=MANT_BITS):
    """Right shift (left when negative), round half to even, saturate to signed bits."""
    if shift >= 0:
        value = rhe_shift(int(value), shift)
    else:
        value = int(value) << -shift
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def rhe_fits(value, shift):
    rounded = rhe_shift(int(value), shift)
    return -(1 << 23) <= rounded < (1 << 23)


def system_word(re, im):
    """u_system word of a 42-bit complex sum: 24-bit mantissas and the smallest shift s >= 0 that fits."""
    shift = 0
    while not (rhe_fits(re, shift) and rhe_fits(im, shift)):
        shift += 1
    mant_re = rhe_shift(int(re), shift)
    mant_im = rhe_shift(int(im), shift)
    return (shift << 48) | ((mant_im & 0xFFFFFF) << 24) | (mant_re & 0xFFFFFF)


def unpack_entry(word):
    """(re, im, shift) of a u_system float word."""
    word = int(word)
    return to_signed(word, 24), to_signed(word >> 24, 24), (word >> 48) & 0x1F


def pack_fixed(re, im=0):
    return ((int(im) & 0xFFFFFF) << 24) | (int(re) & 0xFFFFFF)


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def _seed_table():
    """Reciprocal seeds, 1/x at the middle of each of 32 intervals of x in [0.5, 1), 8 fraction bits."""
    table = []
    for index in range(32):
        numerator = 32768
        denominator = 65 + 2 * index
        quotient, remainder = divmod(numerator, denominator)
        if 2 * remainder > denominator or (2 * remainder == denominator and quotient & 1):
            quotient += 1
        table.append(quotient)
    return table


SEED_TABLE = _seed_table()


def reciprocal(value):
    """Newton reciprocal of an unsigned value. Returns (q, c) with 1/value ~ q * 2**(-21 - c)."""
    value = int(value)
    if value <= 0:
        return 0, 0
    count = bit_length(value)
    if count <= 23:
        normal = value << (23 - count)
    else:
        normal = rhe_shift(value, count - 23)
        if normal >> 23:
            normal >>= 1
            count += 1
    estimate = SEED_TABLE[(normal >> 17) & 0x1F] << 13
    for _ in range(2):
        error = (1 << 44) - normal * estimate
        error = narrow(error, 20)
        estimate = estimate + rhe_shift(estimate * error, 24)
    return estimate, count


def solve(system_words, cur_taps):
    # The previous solve: joint 8-unknown increment solve from the current taps, kept for comparison.
    words = [int(word) for word in system_words]
    taps = np.asarray(cur_taps, dtype=np.int64).reshape(6, 2)
    entries = [unpack_entry(word) for word in words]
    memory = {}

    def entry_value(index):
        re, im, shift = entries[index]
        return re << shift, im << shift

    def a_entry(i, k):
        """A(i, k) for any i, k as (re, im, shift)."""
        if i <= k:
            return entries[upper_index(i, k)]
        re, im, shift = entries[upper_index(k, i)]
        return re, -im, shift

    # Block exponent of A
    diagonal_length = 0
    for j in range(UNKNOWNS):
        re, _, shift = entries[upper_index(j, j)]
        if re > 0:
            diagonal_length = max(diagonal_length, bit_length(re) + shift)
    a_shift = 44 - diagonal_length

    # LDL, column by column
    p_value = {}
    l_value = {}
    d_value = [0] * UNKNOWNS
    recip = [(0, 0)] * UNKNOWNS
    pivot_fail = [False] * UNKNOWNS

    for j in range(UNKNOWNS):
        view = [conj(p_value[(j, k)]) for k in range(j)]

        re, im, shift = a_entry(j, j)
        init = wrap(re << (shift + a_shift))
        acc = init
        for k in range(j):
            acc -= cmul(l_value[(j, k)], view[k])[0] << 4
        acc = wrap(acc)
        failed = acc <= 0 or (wrap(acc << PIVOT_SHIFT) < init)
        d_value[j] = narrow(acc, 22)
        pivot_fail[j] = failed
        memory[D_BASE + j] = pack_fixed(d_value[j])
        recip[j] = (0, 0) if failed else reciprocal(d_value[j])

        for i in range(j + 1, UNKNOWNS):
            re, im, shift = a_entry(i, j)
            acc_re = re << (shift + a_shift)
            acc_im = im << (shift + a_shift)
            for k in range(j):
                product = cmul(l_value[(i, k)], view[k])
                acc_re -= product[0] << 4
                acc_im -= product[1] << 4
            p_value[(i, j)] = (narrow(wrap(acc_re), 22), narrow(wrap(acc_im), 22))
            memory[P_BASE + off_index(j, i)] = pack_fixed(*p_value[(i, j)])

        q_value, count = recip[j]
        for i in range(j + 1, UNKNOWNS):
            product = cmul(p_value[(i, j)], (q_value, 0))
            l_value[(i, j)] = (narrow(product[0], 3 + count), narrow(product[1], 3 + count))
            memory[L_BASE + off_index(j, i)] = pack_fixed(*l_value[(i, j)])

    # Right-hand side of the increments, computed twice
    u_prev = [(int(taps[k, 0]), int(taps[k, 1])) for k in range(6)]

    def rhs(i):
        re, im, shift = entries[36 + i]
        acc_re = re << (shift + 14)
        acc_im = im << (shift + 14)
        for k in range(6):
            a_re, a_im, a_sh = a_entry(i, k)
            product = cmul((a_re, a_im), u_prev[k])
            acc_re -= product[0] << a_sh
            acc_im -= product[1] << a_sh
        return wrap(acc_re), wrap(acc_im)

    spread = 0
    for i in range(UNKNOWNS):
        acc_re, acc_im = rhs(i)
        spread |= magnitude(acc_re) | magnitude(acc_im)
    r_shift = max(0, bit_length(spread) - 22)
    vector = []
    for i in range(UNKNOWNS):
        acc_re, acc_im = rhs(i)
        vector.append((narrow(acc_re, r_shift), narrow(acc_im, r_shift)))

    # Forward substitution, y two bits above the right-hand side
    for i in range(UNKNOWNS):
        acc_re = vector[i][0] << 16
        acc_im = vector[i][1] << 16
        for k in range(i):
            product = cmul(l_value[(i, k)], vector[k])
            acc_re -= product[0]
            acc_im -= product[1]
        vector[i] = (narrow(wrap(acc_re), 18), narrow(wrap(acc_im), 18))

    # Diagonal scaling into Q4.20
    for i in range(UNKNOWNS):
        q_value, count = recip[i]
        shift = diagonal_length - r_shift - 9 + count
        product = cmul(vector[i], (q_value, 0))
        vector[i] = (narrow(product[0], shift), narrow(product[1], shift))

    # Back substitution
    for i in range(UNKNOWNS - 2, -1, -1):
        acc_re = vector[i][0] << 18
        acc_im = vector[i][1] << 18
        for k in range(i + 1, UNKNOWNS):
            product = cmul(conj(l_value[(k, i)]), vector[k])
            acc_re -= product[0]
            acc_im -= product[1]
        vector[i] = (narrow(wrap(acc_re), 18), narrow(wrap(acc_im), 18))

    for i in range(UNKNOWNS):
        memory[X_BASE + i] = pack_fixed(*vector[i])

    # Tap update
    new_taps = np.zeros((6, 2), dtype=np.int64)
    for t in range(6):
        for part in range(2):
            step = rhe_shift(vector[t][part], 6)
            new_taps[t, part] = max(-32768, min(32767, int(taps[t, part]) + step))

    # Delay step
    tau_raw = rhe_shift(-vector[6][0], 4)
    step_small = abs(tau_raw) < SMALL_STEP
    tau_step = max(-TAU_LIMIT, min(TAU_LIMIT, tau_raw))

    # Frequency step, Re(j u8 conj(h1)) / |h1|^2 / 1024
    h1_re, h1_im = int(new_taps[1, 0]), int(new_taps[1, 1])
    power = h1_re * h1_re + h1_im * h1_im
    q_value, count = reciprocal(power)
    rotated = cmul(vector[7], (h1_im, h1_re))
    numerator = narrow(rotated[0], 16)
    scaled = narrow(numerator * INV_TWO_PI, 21)
    word = narrow(scaled * q_value, count - 9)
    freq_step = max(-FREQ_LIMIT, min(FREQ_LIMIT, word))

    return dict(new_taps=new_taps, tau_step=int(tau_step), freq_step=int(freq_step),
                step_small=bool(step_small), pivot_fail=pivot_fail, singular=any(pivot_fail),
                memory=memory, solution=vector)


# Subsystem solves

# Unknowns of the alignment solve, as sets of stored columns: h1, frequency, delay, h_s on z(n+1) + z(n-1), g1
ALIGN_COLUMNS = ((1,), (7,), (6,), (0, 2), (4,))
ALIGN_H1, ALIGN_FREQ, ALIGN_DELAY, ALIGN_SYMMETRIC, ALIGN_G1 = range(5)

# Unknowns of the filter solve: h1, frequency, h0, h2, g1, g0, g2 (the delay is held)
FILTER_COLUMNS = ((1,), (7,), (0,), (2,), (4,), (3,), (5,))
FILTER_TAP_OF = (1, None, 0, 2, 4, 3, 5)
FILTER_CONJUGATE = (4, 5, 6)

# Only these pivots raise SINGULAR: h1, frequency and delay
ALIGN_SINGULAR = (ALIGN_H1, ALIGN_FREQ, ALIGN_DELAY)
FILTER_SINGULAR = (0, 1)

# The delay column comes from the reference and can sit far below the observation's columns, so its floor is lower
DELAY_FLOOR = 1 << 26
ALIGN_FLOORS = (PIVOT_FLOOR, PIVOT_FLOOR, DELAY_FLOOR, PIVOT_FLOOR, PIVOT_FLOOR)

B_BASE = 36


def stored_entry(words, row, column):
    """A(row, column) of the stored system as (re, im, shift), conjugating a lower entry."""
    if row <= column:
        return unpack_entry(words[upper_index(row, column)])
    re, im, shift = unpack_entry(words[upper_index(column, row)])
    return re, -im, shift


def entry_terms(words, rows, columns):
    """Stored terms of a subsystem entry as (re, im, shift, extra).

    The entry is the sum of the terms, each m 2^(shift + extra). A diagonal of a column pair takes
    A(m, n) + A(n, m) as the one term 2 A(m, n), whose real part is exact and whose imaginary part
    is not used.
    """
    if rows == columns:
        terms = [stored_entry(words, m, m) + (0,) for m in rows]
        for first in range(len(rows)):
            for second in range(first + 1, len(rows)):
                terms.append(stored_entry(words, rows[first], rows[second]) + (1,))
        return terms
    return [stored_entry(words, m, n) + (0,) for m in rows for n in columns]


def term_sum(terms, scale):
    """Exact sum of the terms at 2^scale, (re, im)."""
    total_re = 0
    total_im = 0
    for re, im, shift, extra in terms:
        total_re += re << (shift + extra + scale)
        total_im += im << (shift + extra + scale)
    return total_re, total_im


def solve_subsystem(system_words, columns, dropped=(), floors=None):
    """Absolute LDL solve of a principal subsystem. Returns the Q4.20 solution and the pivot flags.

    The unknowns in dropped fail their pivot whatever its value. floors gives each unknown's pivot floor.
    """
    if floors is None:
        floors = (PIVOT_FLOOR,) * len(columns)
    words = [int(word) for word in system_words]
    size = len(columns)
    memory = {}
    diagonal_terms = [entry_terms(words, columns[j], columns[j]) for j in range(size)]

    # Block exponent from the largest diagonal sum
    spread = 0
    for j in range(size):
        spread |= magnitude(term_sum(diagonal_terms[j], 0)[0])
    diagonal_length = bit_length(spread)
    a_shift = 44 - diagonal_length

    # LDL, column by column
    p_value = {}
    l_value = {}
    recip = [(0, 0)] * size
    pivot_fail = [False] * size

    for j in range(size):
        view = [conj(p_value[(j, k)]) for k in range(j)]

        init = wrap(term_sum(diagonal_terms[j], a_shift)[0])
        acc = init
        for k in range(j):
            acc -= cmul(l_value[(j, k)], view[k])[0] << 4
        acc = wrap(acc)
        failed = acc <= 0 or wrap(acc << PIVOT_SHIFT) < init or acc < floors[j] or j in dropped
        pivot_fail[j] = failed
        memory[D_BASE + j] = pack_fixed(narrow(acc, 22))
        recip[j] = (0, 0) if failed else reciprocal(narrow(acc, 22))

        for i in range(j + 1, size):
            acc_re, acc_im = term_sum(entry_terms(words, columns[i], columns[j]), a_shift)
            for k in range(j):
                product = cmul(l_value[(i, k)], view[k])
                acc_re -= product[0] << 4
                acc_im -= product[1] << 4
            p_value[(i, j)] = (narrow(wrap(acc_re), 22), narrow(wrap(acc_im), 22))
            memory[P_BASE + off_index(j, i)] = pack_fixed(*p_value[(i, j)])

        q_value, count = recip[j]
        for i in range(j + 1, size):
            product = cmul(p_value[(i, j)], (q_value, 0))
            l_value[(i, j)] = (narrow(product[0], 3 + count), narrow(product[1], 3 + count))
            memory[L_BASE + off_index(j, i)] = pack_fixed(*l_value[(i, j)])

    # Right-hand side, b at 2^14 as in the tap format, formed twice
    def rhs(i):
        terms = [unpack_entry(words[B_BASE + m]) + (0,) for m in columns[i]]
        return tuple(wrap(part) for part in term_sum(terms, 14))

    spread = 0
    for i in range(size):
        acc_re, acc_im = rhs(i)
        spread |= magnitude(acc_re) | magnitude(acc_im)
    r_shift = max(0, bit_length(spread) - 22)
    vector = []
    for i in range(size):
        acc_re, acc_im = rhs(i)
        vector.append((narrow(acc_re, r_shift), narrow(acc_im, r_shift)))

    # Forward substitution
    for i in range(size):
        acc_re = vector[i][0] << 16
        acc_im = vector[i][1] << 16
        for k in range(i):
            product = cmul(l_value[(i, k)], vector[k])
            acc_re -= product[0]
            acc_im -= product[1]
        vector[i] = (narrow(wrap(acc_re), 18), narrow(wrap(acc_im), 18))

    # Diagonal scaling into Q4.20
    for i in range(size):
        q_value, count = recip[i]
        shift = diagonal_length - r_shift - 9 + count
        product = cmul(vector[i], (q_value, 0))
        vector[i] = (narrow(product[0], shift), narrow(product[1], shift))
    single_gain = vector[0]

    # Back substitution
    for i in range(size - 2, -1, -1):
        acc_re = vector[i][0] << 18
        acc_im = vector[i][1] << 18
        for k in range(i + 1, size):
            product = cmul(conj(l_value[(k, i)]), vector[k])
            acc_re -= product[0]
            acc_im -= product[1]
        vector[i] = (narrow(wrap(acc_re), 18), narrow(wrap(acc_im), 18))

    for i in range(size):
        memory[X_BASE + i] = pack_fixed(*vector[i])

    return dict(solution=vector, single_gain=single_gain, pivot_fail=pivot_fail, singular=any(pivot_fail),
                memory=memory, block_length=diagonal_length, rhs_shift=r_shift)


def solution_tap(value):
    """Q4.20 solution to a Q2.14 tap (re, im), saturated."""
    return tuple(max(-32768, min(32767, rhe_shift(part, 6))) for part in value)


def frequency_word(solution, gain):
    """Re(j u / gain) / 1024 as a frequency word before the limit, gain a Q2.14 complex value."""
    h1_re, h1_im = gain
    q_value, count = reciprocal(h1_re * h1_re + h1_im * h1_im)
    rotated = cmul(solution, (h1_im, h1_re))
    numerator = narrow(rotated[0], 16)
    scaled = narrow(numerator * INV_TWO_PI, 21)
    return narrow(scaled * q_value, count - 9)


def limit_frequency(word):
    return max(-FREQ_LIMIT, min(FREQ_LIMIT, word))


def solve_alignment(system_words):
    """Five-unknown alignment solve: h1, frequency, delay, h_s and g1, absolute."""
    result = solve_subsystem(system_words, ALIGN_COLUMNS, floors=ALIGN_FLOORS)
    solution = result["solution"]
    fail = result["pivot_fail"]

    h1 = solution_tap(solution[ALIGN_H1])
    symmetric = solution_tap(solution[ALIGN_SYMMETRIC])
    g1 = solution_tap(solution[ALIGN_G1])
    taps = np.array([symmetric, h1, symmetric, (0, 0), g1, (0, 0)], dtype=np.int64)

    # The step is read against the main tap's single-tap fit b_h1 / A_h1h1 (unknown 0 after the
    # scaling), because h_s takes part of the gain and the solved h1 alone reads the step too large.
    tau_raw = rhe_shift(-solution[ALIGN_DELAY][0], 4)
    freq_raw = frequency_word(solution[ALIGN_FREQ], solution_tap(result["single_gain"]))
    if fail[ALIGN_H1]:
        tau_raw = 0
        freq_raw = 0
    tau_step = max(-TAU_LIMIT, min(TAU_LIMIT, tau_raw))
    step_small = abs(tau_raw) < SMALL_STEP
    freq_small = abs(freq_raw) < SMALL_FREQ
    passed = not (fail[ALIGN_H1] or fail[ALIGN_DELAY])

    result.update(taps=taps, tau_step=int(tau_step), freq_step=int(limit_frequency(freq_raw)),
                  step_small=bool(step_small), freq_small=bool(freq_small),
                  converged=bool(step_small and freq_small and passed),
                  singular=any(fail[unknown] for unknown in ALIGN_SINGULAR),
                  main_failed=bool(fail[ALIGN_H1]))
    return result


def solve_filter(system_words, conjugate=True):
    """Seven-unknown filter solve: the six taps and the frequency, delay held, absolute.

    Without conjugate the three conjugate taps are left out, as after a failed g1 in the alignment solve.
    """
    result = solve_subsystem(system_words, FILTER_COLUMNS, () if conjugate else FILTER_CONJUGATE)
    solution = result["solution"]
    fail = result["pivot_fail"]
    taps = np.zeros((6, 2), dtype=np.int64)
    for unknown, tap in enumerate(FILTER_TAP_OF):
        if tap is not None:
            taps[tap] = solution_tap(solution[unknown])
    freq_raw = frequency_word(solution[1], solution_tap(result["single_gain"]))
    result.update(taps=taps, freq_step=int(limit_frequency(freq_raw)), freq_small=bool(abs(freq_raw) < SMALL_FREQ),
                  singular=any(fail[unknown] for unknown in FILTER_SINGULAR))
    return result
