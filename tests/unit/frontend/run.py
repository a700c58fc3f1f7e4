#!/usr/bin/env python3
"""Unit test of orxeq_frontend against model/frontend.py, bit for bit over whole passes."""

import argparse
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fixed import pack, to_signed  # noqa: E402
from frontend import PHASE_ROUND, PIVOT, frontend, window  # noqa: E402
SOURCES = [
    "rtl/orxeq_quarter_wave.sv",
    "rtl/orxeq_nco.sv",
    "rtl/orxeq_farrow.sv",
    "rtl/orxeq_frontend.sv",
    "rtl/sim/fakeram_256x128.sv",
    "tests/unit/frontend/frontend_tb.sv",
]
MAC, FILTER, OUTPUT = 0, 1, 2


def tau_word(value):
    return int(round(value * 65536)) & 0x3FFFFFF


def freq_word(radians):
    return int(round(radians / (2 * np.pi) * 2**32)) & 0xFFFFFFFF


def full_scale(rng):
    samples = rng.integers(-32768, 32768, size=(1024, 2))
    samples[rng.random((1024, 2)) < 0.2] = -32768
    samples[rng.random((1024, 2)) < 0.1] = 32767
    return samples


def tone(amplitude, cycles_per_sample, phase=0.0):
    n = np.arange(1024)
    value = amplitude * 32767 * np.exp(1j * (2 * np.pi * cycles_per_sample * n + phase))
    return np.stack([np.round(value.real), np.round(value.imag)], axis=-1).astype(np.int64)


def cases():
    rng = np.random.default_rng(7)
    jobs = lambda *values: sum(v << (6 * k) for k, v in enumerate(values))  # noqa: E731
    yield "full_scale", full_scale(rng), full_scale(rng), 0, [
        (MAC, jobs(0, 1, 2), tau_word(0.0), freq_word(0.0), 0),
        (FILTER, jobs(0, 1, 2), tau_word(2.7183), freq_word(0.031), 0),
        (MAC, jobs(16, 17, 18), tau_word(-3.25), freq_word(-0.2), 0),
        (OUTPUT, jobs(0, 1, 2), tau_word(0.5), freq_word(3.1), 0),
        (MAC, jobs(57, 58, 59), tau_word(1.0 / 65536), 0x80000000, 0),
    ]
    yield "edges", tone(0.9, 0.043), tone(0.99, -0.11, 1.0), 0, [
        (MAC, jobs(3, 4, 5), tau_word(511.99), freq_word(0.001), 0),
        (MAC, jobs(6, 7, 8), tau_word(-512.0), freq_word(0.001), 0),
        (FILTER, jobs(0, 1, 2), tau_word(-510.3), freq_word(-0.5), 0),
        (MAC, jobs(9, 10, 11), tau_word(509.5), freq_word(0.7), 0),
        (MAC, jobs(12, 13, 14), tau_word(3.0), freq_word(0.0), 0),
    ]
    yield "late_starts", full_scale(rng), tone(0.5, 0.2), 30, [
        (OUTPUT, jobs(0, 1, 2), tau_word(-1.75), freq_word(0.05), 3),
        (MAC, jobs(40, 41, 42), tau_word(6.1), freq_word(-0.05), 900),
        (OUTPUT, jobs(0, 1, 2), tau_word(0.9999), freq_word(1.5), 1200),
        (FILTER, jobs(0, 1, 2), tau_word(-0.0001), freq_word(-3.0), 0),
    ]
    yield "backpressure", tone(0.99, 0.25), full_scale(rng), 90, [
        (OUTPUT, jobs(0, 1, 2), tau_word(4.5), freq_word(0.3), 0),
        (OUTPUT, jobs(0, 1, 2), tau_word(-7.125), freq_word(-0.3), 0),
        (MAC, jobs(20, 21, 22), tau_word(0.25), freq_word(2.0), 0),
    ]
    # Window edges at D = -1, -2 and 0, and frequency words around the NCO's zero rotation (|f| < 2^12) and one
    # that walks every table step
    yield "window_nco", full_scale(rng), full_scale(rng), 0, [
        (MAC, jobs(16, 17, 18), tau_word(-1.0), 0, 0),
        (FILTER, jobs(0, 1, 2), tau_word(-1.5), 4095, 0),
        (MAC, jobs(19, 20, 21), tau_word(0.75), (-4096) & 0xFFFFFFFF, 0),
        (OUTPUT, jobs(0, 1, 2), tau_word(-2.0), 4096, 0),
        (MAC, jobs(52, 53, 54), tau_word(1.0), 0xFFFFFFFF, 0),
        (MAC, jobs(55, 56, 57), tau_word(-0.25), (1 << 22) + 4099, 0),
        (MAC, jobs(0, 1, 2), tau_word(2.0), (-(1 << 22) - 4099) & 0xFFFFFFFF, 0),
    ]


def write_case(directory, ref, obs, passes):
    directory.mkdir(parents=True, exist_ok=True)
    for name, samples in (("ref", ref), ("obs", obs)):
        words = pack(samples).reshape(256, 4)
        lines = ["".join(f"{int(word):08x}" for word in row[::-1]) for row in words]
        (directory / f"{name}.hex").write_text("\n".join(lines) + "\n")
    (directory / "passes.txt").write_text(
        "".join(f"{kind} {jobs:x} {tau:x} {freq:x} {wait}\n" for kind, jobs, tau, freq, wait in passes))


def expected_slots(ref, obs, passes):
    for kind, jobs, tau, freq, _ in passes:
        out = frontend(ref, obs, tau, to_signed(freq, 32))
        packed = {name: pack(out[name]) for name in ("xd", "deriv", "weighted")}
        for n in range(1024):
            window_word = 0
            for position, (re, im) in enumerate(window(out["z"], n)):
                window_word |= pack(int(re), int(im)) << (32 * position)
            for phase in ((0,) if kind == MAC else (0, 1)):
                yield (kind, phase, n, int(out["inside"][n]), jobs, int(packed["xd"][n]), int(packed["deriv"][n]),
                       int(packed["weighted"][n]), window_word)


def table_steps(passes):
    """NCO table steps (phase index mod 256) that the passes read."""
    steps = set()
    for _, _, _, freq, _ in passes:
        theta = [((n - PIVOT) * freq + PHASE_ROUND) & 0xFFFFFFFF for n in range(1024)]
        steps.update((value >> 22) & 0xFF for value in theta)
    return steps


def compare(directory, ref, obs, passes):
    observed = []
    for line in (directory / "slots.log").read_text().splitlines():
        fields = line.split()
        observed.append((int(fields[0]), tuple([int(value) for value in fields[1:5]]
                                               + [int(value, 16) for value in fields[5:]])))
    expected = list(expected_slots(ref, obs, passes))
    names = ("kind", "phase", "index", "inside", "jobs", "xd", "deriv", "weighted", "window")
    mismatches = 0
    for position, want in enumerate(expected):
        if position >= len(observed):
            print(f"  missing slots from {position} of {len(expected)}")
            mismatches += 1
            break
        got = observed[position][1]
        if got != want:
            mismatches += 1
            if mismatches <= 5:
                bad = [name for name, a, b in zip(names, got, want) if a != b]
                print(f"  slot {position} (n={want[2]} phase {want[1]}): {', '.join(bad)} differ")
    if len(observed) > len(expected):
        print(f"  {len(observed) - len(expected)} extra slots")
        mismatches += 1

    # cycles between the last slot of one pass and the first of the next
    gaps = []
    position = 0
    for kind, *_ in passes[:-1]:
        position += 1024 if kind == MAC else 2048
        if position < len(observed):
            gaps.append(observed[position][0] - observed[position - 1][0] - 1)
    return mismatches, len(observed), gaps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", nargs="?", default=str(ROOT / "build" / "frontend" / "unit"),
                        help="output folder")
    build = pathlib.Path(parser.parse_args().build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    subprocess.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "frontend_tb", "-Mdir", str(build / "obj"), "-j", "2",
                    *[str(ROOT / name) for name in SOURCES]],
                   check=True, stdout=subprocess.DEVNULL)
    failures = 0
    steps = set()
    for name, ref, obs, stall, passes in cases():
        steps |= table_steps(passes)
        directory = build / name
        write_case(directory, ref, obs, passes)
        result = subprocess.run([str(build / "obj" / "Vfrontend_tb"), f"+case={directory}", f"+stall={stall}"],
                                capture_output=True, text=True, check=False)
        mismatches, slots, gaps = compare(directory, ref, obs, passes)
        status = result.stdout.strip().splitlines()
        unit_pass = "UNIT PASS" in status
        ok = unit_pass and mismatches == 0
        failures += not ok
        flight = next((line for line in status if line.startswith("most in flight")), "")
        print(f"{name}: {slots} slots, {mismatches} mismatches, pass gaps {gaps}, {flight}, "
              f"{'PASS' if ok else 'FAIL'}")
    # A step k reads both T[k] and T[256 - k], so reading all 256 steps compares all 257 entries.
    print(f"NCO table steps read: {len(steps)} of 256")
    if len(steps) != 256:
        failures += 1
    print("FRONTEND UNIT PASS" if failures == 0 else f"FRONTEND UNIT FAIL ({failures} cases)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
