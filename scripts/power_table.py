#!/usr/bin/env python3
"""Standard-cell and SRAM power by unit and by class, from sign-off's power/instances.tsv.

usage: power_table.py INSTANCES.tsv [LATER.tsv] [--units DEPTH]

With a second file the tables show both runs and the change.
"""

import re
import sys

# units by their top-level instance, in floorplan order
UNITS = [
    ("u_ref_capture", "capture"),
    ("u_obs_capture", "capture"),
    ("u_frontend", "front end"),
    ("g_lane", "lanes"),
    ("u_filter_sum", "filter_sum"),
    ("u_residual", "residual"),
    ("u_dump", "dump"),
    ("u_solver", "solver"),
    ("u_sequencer", "sequencer"),
    ("u_output", "output"),
    ("u_lite_regs", "lite_regs"),
    ("u_sync_pipe", "sync_pipe"),
    ("u_core_reset_sync", "reset synchronizers"),
    ("u_lite_reset_sync", "reset synchronizers"),
]

CLASSES = ["SRAM", "clock network", "flops", "combinational", "hold buffers"]
VTS = {"_R": "RVT", "_L": "LVT", "_SL": "SLVT"}

SRAM_CELL = re.compile(r"^fake(ram|regfile)")
FLOP_CELL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_LEAF = re.compile(r"^(clkbuf|clkload|clkdelay|clknet|delaybuf|clk_pad|lite_clk_pad|cts)")
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def unit_of(instance, clock):
    if clock:
        return "clock tree"
    head = re.split(r"[/.]", instance, maxsplit=1)[0]
    head = re.sub(r"\[\d+\]$", "", head)
    for prefix, unit in UNITS:
        if head == prefix:
            return unit
    if "/" in instance:
        return head
    return "top level"


def class_of(instance, cell):
    leaf = instance.rsplit("/", 1)[-1]
    if SRAM_CELL.match(cell):
        return "SRAM"
    if cell.startswith("ICG") or CLOCK_LEAF.match(instance) or CLOCK_LEAF.match(leaf):
        return "clock network"
    if leaf.startswith("hold"):
        return "hold buffers"
    if FLOP_CELL.match(cell):
        return "flops"
    return "combinational"


def vt_of(cell):
    for suffix, name in VTS.items():
        if cell.endswith("ASAP7_75t" + suffix):
            return name
    return "other"


def read(path):
    by_unit = {}
    by_class = {}
    by_vt = {}
    counts = {}
    total = 0.0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_table: {path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_table: {path}:{number}: cannot parse '{line.rstrip()}'")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, power = (float(value) * 1e3 for value in fields[2:])
            except ValueError:
                sys.exit(f"power_table: {path}:{number}: cannot parse '{line.rstrip()}'")
            if abs(internal + switching + leakage - power) > 1e-6 + 1e-3 * abs(power):
                sys.exit(f"power_table: {path}:{number}: parts do not add up to the total")
            kind = class_of(instance, cell)
            unit = unit_of(instance, kind == "clock network")
            if kind != "SRAM" and PHYSICAL_CELL.match(cell) is None:
                counts[(unit, kind)] = counts.get((unit, kind), 0) + 1
            by_unit.setdefault(unit, {}).setdefault(kind, 0.0)
            by_unit[unit][kind] += power
            by_class.setdefault(kind, [0.0, 0.0])
            by_class[kind][0] += power
            by_class[kind][1] += leakage
            vt = vt_of(cell)
            if kind != "SRAM":
                by_vt[vt] = by_vt.get(vt, 0.0) + leakage
            total += power
    if total <= 0.0:
        sys.exit(f"power_table: {path}: no power read")
    return {"unit": by_unit, "class": by_class, "vt": by_vt, "count": counts, "total": total}


def cell_power(run):
    return run["total"] - run["class"].get("SRAM", [0.0])[0]


def row(cells):
    return "| " + " | ".join(cells) + " |"


def table(header, rows):
    widths = [max(len(line[column]) for line in [header] + rows) for column in range(len(header))]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, row([text.ljust(width) for text, width in zip(header, widths)]), rule.replace("-", "=")]
    for line in rows:
        lines.append(row([text.rjust(width) if index else text.ljust(width)
                          for index, (text, width) in enumerate(zip(line, widths))]))
        lines.append(rule)
    return "\n".join(lines)


def figure(value):
    return f"{value:.2f}"


def main(argv):
    paths = [arg for arg in argv if not arg.startswith("--")]
    if not 1 <= len(paths) <= 2:
        sys.exit(__doc__)
    runs = [read(path) for path in paths]

    # by unit, standard cells only
    units = sorted({unit for run in runs for unit in run["unit"]},
                   key=lambda unit: -sum(value for kind, value in runs[0]["unit"].get(unit, {}).items()
                                         if kind != "SRAM"))
    header = ["unit"] + [kind for kind in CLASSES if kind != "SRAM"] + ["mW"]
    if len(runs) == 2:
        header += ["later mW", "change"]
    rows = []
    for unit in units:
        parts = runs[0]["unit"].get(unit, {})
        own = sum(value for kind, value in parts.items() if kind != "SRAM")
        later_parts = runs[-1]["unit"].get(unit, {})
        if max(own, sum(value for kind, value in later_parts.items() if kind != "SRAM")) < 0.005:
            continue
        line = [unit] + [figure(parts.get(kind, 0.0)) for kind in CLASSES if kind != "SRAM"] + [figure(own)]
        if len(runs) == 2:
            later = sum(value for kind, value in runs[1]["unit"].get(unit, {}).items() if kind != "SRAM")
            line += [figure(later), figure(later - own)]
        rows.append(line)
    print("Standard-cell power by unit and class (mW)\n")
    print(table(header, rows))

    # by class
    header = ["class", "mW", "leakage mW"] + (["later mW", "change"] if len(runs) == 2 else [])
    rows = []
    for kind in CLASSES:
        power, leakage = runs[0]["class"].get(kind, [0.0, 0.0])
        line = [kind, figure(power), figure(leakage)]
        if len(runs) == 2:
            later = runs[1]["class"].get(kind, [0.0, 0.0])[0]
            line += [figure(later), figure(later - power)]
        rows.append(line)
    line = ["standard cells", figure(cell_power(runs[0])),
            figure(sum(value for kind, (power, value) in runs[0]["class"].items() if kind != "SRAM"))]
    if len(runs) == 2:
        line += [figure(cell_power(runs[1])), figure(cell_power(runs[1]) - cell_power(runs[0]))]
    rows.append(line)
    print("\nPower by class (mW; the SRAM row is the views' clock-pin energy, an estimate)\n")
    print(table(header, rows))

    # leakage by threshold voltage
    header = ["Vt", "leakage mW"] + (["later mW"] if len(runs) == 2 else [])
    rows = []
    for vt in ["RVT", "LVT", "SLVT", "other"]:
        if all(vt not in run["vt"] for run in runs):
            continue
        line = [vt, f"{runs[0]['vt'].get(vt, 0.0):.3f}"]
        if len(runs) == 2:
            line.append(f"{runs[1]['vt'].get(vt, 0.0):.3f}")
        rows.append(line)
    print("\nStandard-cell leakage by threshold voltage (mW)\n")
    print(table(header, rows))

    # flop counts, for the cost of a gated or ungated flop
    header = ["unit", "flops", "uW a flop"]
    rows = []
    for unit in units:
        count = runs[-1]["count"].get((unit, "flops"), 0)
        if count:
            power = runs[-1]["unit"][unit].get("flops", 0.0)
            rows.append([unit, str(count), f"{power / count * 1e3:.2f}"])
    print("\nFlops by unit" + (" (later run)" if len(runs) == 2 else "") + "\n")
    print(table(header, rows))


if __name__ == "__main__":
    main(sys.argv[1:])
