#!/usr/bin/env python3
"""Op schedules of orxeq_solver and their cycle counts under the pipeline's issue rules."""

import argparse
import os
import re
import sys

import numpy as np

from fixed import to_signed
from solver import (ALIGN_COLUMNS, B_BASE, D_BASE, FILTER_COLUMNS, L_BASE, P_BASE, off_index, solve, unpack_entry,
                    upper_index)

VECTORS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "unit", "solver",
                       "solver_vectors.hex")
CASE_WORDS = 123

# Cycles from the issue of an op
BUFFER_READY = 10
MEMORY_READY = 11
WRITE_STAGE = 10
LOAD_READY = 3
GAIN_READY = 11
BLOCK_READY = 10
DRAIN = 12
PIVOT_RECIPROCAL = 29
ZERO_RECIPROCAL = 12
PRODUCT_RECIPROCAL = 28

# Cycle count of the present RTL's worst unit case, which the joint schedule must reproduce
JOINT_BENCH_CYCLES = 677

INFINITE = 1 << 30


class Op:
    """One solver op, or a bubble cycle in which nothing issues."""

    def __init__(self, step, read=None, needs=(), clears=None, reciprocal=None, last=False, buffer=None,
                 memory=None, load=None, pivot=None, bubble=False, drain=False, writes=0, block=False,
                 after_block=False, clear_all=False, gain=False, power_start=False, power_wait=False, done=False):
        self.step = step
        self.read = read
        self.needs = tuple(needs)
        self.clears = clears
        self.reciprocal = reciprocal
        self.last = last
        self.buffer = buffer
        self.memory = memory
        self.load = load
        self.pivot = pivot
        self.bubble = bubble
        self.drain = drain
        self.writes = writes
        self.block = block
        self.after_block = after_block
        self.clear_all = clear_all
        self.gain = gain
        self.power_start = power_start
        self.power_wait = power_wait
        self.done = done


def simulate(ops, zero_pivots=()):
    """Issue every op in order, at most one a cycle. Returns (cycles, [(step, ops, cycles)])."""
    valid = {}
    reciprocal_ready = {}
    power_ready = INFINITE
    memory_written = {}
    port_busy = set()
    block_ready = 0
    cycle = 0
    last_issue = 0
    first_cycle = {}
    last_cycle = {}
    op_count = {}

    for op in ops:
        start = cycle + 1
        if op.drain:
            start = max(start, last_issue + DRAIN)
        if op.after_block:
            start = max(start, block_ready)

        if op.bubble:
            cycle = start
            if op.writes:
                port_busy.update(range(cycle, cycle + op.writes))
                cycle += op.writes - 1
        else:
            issue = start
            while True:
                ready = all(valid.get(index, INFINITE) <= issue for index in op.needs)
                if op.reciprocal is not None:
                    ready = ready and reciprocal_ready.get(op.reciprocal, INFINITE) <= issue
                if op.power_wait:
                    ready = ready and power_ready <= issue
                if op.read is not None:
                    written = memory_written.get(op.read, -INFINITE)
                    ready = ready and issue not in port_busy and written + MEMORY_READY <= issue
                if ready:
                    break
                issue += 1
            cycle = issue
            last_issue = issue
            op_count[op.step] = op_count.get(op.step, 0) + 1

            if op.clears is not None:
                valid[op.clears] = INFINITE
            if op.load is not None:
                valid[op.load] = issue + LOAD_READY
            if op.power_start:
                power_ready = issue + PRODUCT_RECIPROCAL
            if op.last:
                if op.buffer is not None:
                    valid[op.buffer] = issue + BUFFER_READY
                if op.gain:
                    valid["gain"] = issue + GAIN_READY
                if op.memory is not None:
                    memory_written[op.memory] = issue
                    port_busy.add(issue + WRITE_STAGE)
                if op.pivot is not None:
                    delay = ZERO_RECIPROCAL if op.pivot in zero_pivots else PIVOT_RECIPROCAL
                    reciprocal_ready[op.pivot] = issue + delay
                if op.block:
                    block_ready = issue + BLOCK_READY
        if op.clear_all:
            valid = {}
        if op.done:
            break
        first_cycle.setdefault(op.step, cycle)
        last_cycle[op.step] = cycle

    # solve_start is cycle 0, and solve_done is high in the cycle after the last drain
    total = cycle
    steps = []
    previous = -1
    for step in first_cycle:
        steps.append([step, op_count.get(step, 0), last_cycle[step] - previous])
        previous = last_cycle[step]
    steps[-1][2] += total - 1 - previous
    return total, [tuple(step) for step in steps]


def factorization(ops, size, term_count):
    """LDL column by column: loads of the P row, the pivot, the column of P and the column of L."""
    step = "factorization"
    for column in range(size):
        for term in range(column):
            ops.append(Op(step, read=P_BASE + off_index(term, column), load=term))
        ops.append(Op(step, bubble=True))

        for term in range(term_count(column, column)):
            ops.append(Op(step, read=upper_index(column, column), after_block=column == 0 and term == 0))
        for term in range(column):
            ops.append(Op(step, read=L_BASE + off_index(term, column), needs=[term]))
        ops[-1].last = True
        ops[-1].pivot = column
        ops[-1].memory = D_BASE + column

        for row in range(column + 1, size):
            for term in range(term_count(row, column)):
                ops.append(Op(step, read=upper_index(column, row)))
            for term in range(column):
                ops.append(Op(step, read=L_BASE + off_index(term, row), needs=[term]))
            ops[-1].last = True
            ops[-1].buffer = row
            ops[-1].memory = P_BASE + off_index(column, row)

        for row in range(column + 1, size):
            ops.append(Op(step, needs=[row], reciprocal=column, last=True, memory=L_BASE + off_index(column, row)))
        if column < size - 1:
            ops[-1].clear_all = True


def substitutions(ops, size, gain=False):
    """Forward substitution, diagonal scaling and back substitution, in place in the buffer."""
    for row in range(size):
        ops.append(Op("forward substitution", needs=[row], clears=row, last=row == 0, buffer=row))
        for term in range(row):
            ops.append(Op("forward substitution", read=L_BASE + off_index(term, row), needs=[term],
                          last=term == row - 1, buffer=row))

    for row in range(size):
        ops.append(Op("diagonal scaling", needs=[row], clears=row, reciprocal=row, last=True, buffer=row,
                      gain=gain and row == 0))
        if gain and row == 0:
            ops.append(Op("diagonal scaling", needs=["gain"], power_start=True))

    for row in range(size - 2, -1, -1):
        ops.append(Op("back substitution", needs=[row], clears=row, buffer=row))
        for term in range(row + 1, size):
            ops.append(Op("back substitution", read=L_BASE + off_index(row, term), needs=[term],
                          last=term == size - 1, buffer=row))


def results(ops, size, frequency, power_first):
    """Solution writes, then the frequency word in three dependent products."""
    ops.append(Op("solution writes", bubble=True, drain=True, writes=size))
    step = "delay and frequency"
    if power_first:
        ops.append(Op(step, power_start=True))
    ops.append(Op(step, needs=[frequency]))
    ops.append(Op(step, drain=True))
    ops.append(Op(step, drain=True, power_wait=True))
    ops.append(Op("done", bubble=True, drain=True, done=True))


def joint_ops():
    """The present RTL's joint 8-unknown increment solve."""
    size = 8
    ops = [Op("diagonal scan", read=upper_index(j, j)) for j in range(size)]

    def rhs_pass(step, to_buffer):
        for row in range(size):
            for term in range(7):
                address = B_BASE + row if term == 0 else upper_index(min(term - 1, row), max(term - 1, row))
                ops.append(Op(step, read=address, last=term == 6, buffer=row if to_buffer else None))

    rhs_pass("right-hand side, first pass", False)
    factorization(ops, size, lambda row, column: 1)
    ops[-1].clear_all = True
    rhs_pass("right-hand side, second pass", True)
    substitutions(ops, size)
    results(ops, size, 7, power_first=True)
    return ops


def term_count(columns, row, column):
    """Stored entries summed into a subsystem entry: one, two for a pair, three for the pair's diagonal."""
    rows = columns[row]
    if row == column:
        return len(rows) + len(rows) * (len(rows) - 1) // 2
    return len(rows) * len(columns[column])


def subsystem_ops(columns, frequency):
    size = len(columns)
    ops = []
    for j in range(size):
        count = term_count(columns, j, j)
        for term in range(count):
            ops.append(Op("diagonal scan", read=upper_index(0, 0), last=term == count - 1, block=term == count - 1))
    for pass_number in range(2):
        step = "right-hand side, %s pass" % ("first", "second")[pass_number]
        for row in range(size):
            count = len(columns[row])
            for term in range(count):
                ops.append(Op(step, read=B_BASE, last=term == count - 1, buffer=row if pass_number else None))
        if pass_number == 0:
            factorization(ops, size, lambda row, column: term_count(columns, row, column))
            ops[-1].clear_all = True
    substitutions(ops, size, gain=True)
    results(ops, size, frequency, power_first=False)
    return ops


def alignment_ops():
    return subsystem_ops(ALIGN_COLUMNS, 1)


def filter_ops():
    return subsystem_ops(FILTER_COLUMNS, 1)


def report(name, ops, budget):
    total, steps = simulate(ops)
    print("%s: %d ops, %d cycles, budget %d" % (name, sum(count for _, count, _ in steps), total, budget))
    for step, count, cycles in steps:
        print("  %-30s %4d ops %5d cycles" % (step, count, cycles))
    return total


def unit_systems(path):
    """(system words, current taps) of every case in the solver unit vectors."""
    words = [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]
    systems = []
    for base in range(0, len(words), CASE_WORDS):
        taps = np.array([[to_signed(word, 16), to_signed(word >> 16, 16)] for word in words[base + 44:base + 50]])
        systems.append((words[base:base + 44], taps))
    return systems


def check_bench(log_path):
    """Compare the joint schedule with the per-case counts of a solver unit bench log."""
    counts = [int(match.group(1)) for match in re.finditer(r"case \d+: (\d+) cycles", open(log_path).read())]
    systems = unit_systems(VECTORS)
    if len(counts) != len(systems):
        print("FAIL the log has %d cases, the vectors %d" % (len(counts), len(systems)))
        return 1
    differ = 0
    for number, ((words, taps), count) in enumerate(zip(systems, counts)):
        result = solve(words, taps)
        zero = [j for j in range(8) if result["pivot_fail"][j] or unpack_entry(result["memory"][D_BASE + j])[0] == 0]
        total, _ = simulate(joint_ops(), zero)
        if total != count:
            differ += 1
            print("case %d: model %d cycles, bench %d" % (number, total, count))
    print("unit bench cases: %d, differing: %d" % (len(systems), differ))
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench-log", help="rtl.log of tests/unit/solver/run.sh, to compare every unit case")
    args = parser.parse_args()
    if args.bench_log:
        return check_bench(args.bench_log)

    joint = report("joint solve (present RTL)", joint_ops(), 700)
    alignment = report("alignment solve", alignment_ops(), 400)
    final = report("filter solve", filter_ops(), 800)
    print("two alignment solves and one filter solve: %d cycles, budget 1600" % (2 * alignment + final))

    failures = []
    if joint != JOINT_BENCH_CYCLES:
        failures.append("joint schedule gives %d cycles, the unit bench %d" % (joint, JOINT_BENCH_CYCLES))
    if alignment > 400 or final > 800 or 2 * alignment + final > 1600:
        failures.append("a solve budget is exceeded")
    for failure in failures:
        print("FAIL " + failure)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
