#!/usr/bin/env python3
# Bad inputs for scripts/check_views.py: one FF arc 11 ps late (arc), or clk inserting 6 ps later at TT (insertion)
import re
import shutil
import sys
from pathlib import Path

damage, source, target = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])
target.mkdir(parents=True, exist_ok=True)
for corner in ["ss", "tt", "ff"]:
    for suffix in ["", "_min"]:
        shutil.copy(source / f"orxeq_{corner}{suffix}.lib", target)


def shifted(values, shift):
    return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) + shift:.5f}", values)


def shift_table(text, pin, timing_type, table, shift):
    start = text.index(f'pin("{pin}")')
    start = text.index(f"timing_type : {timing_type};", start)
    start = text.index(f"{table}(", start)
    match = re.compile(r"values\(([^;]*)\);").search(text, start)
    return text[:match.start(1)] + shifted(match.group(1), shift) + text[match.end(1):]


def later(match):
    mean, least, latest = (float(value) + 6.0 for value in match.groups()[1:])
    return f"{match.group(1)}{mean:.1f} min {least:.1f} max {latest:.1f}"


changed = []
if damage == "arc":
    path = target / "orxeq_ff.lib"
    text = path.read_text()
    path.write_text(shift_table(text, "sync_n_o[5]", "rising_edge", "cell_rise", 11.0))
    changed.append(path)
elif damage == "insertion":
    for path in [target / "orxeq_tt.lib", target / "orxeq_tt_min.lib"]:
        text = path.read_text()
        header = r"(insertion at tt, no driver: clk mean )([\d.]+) min ([\d.]+) max ([\d.]+)"
        text = re.sub(header, later, text, count=1)
        for timing_type in ["min_clock_tree_path", "max_clock_tree_path"]:
            for table in ["cell_rise", "cell_fall"]:
                text = shift_table(text, "clk", timing_type, table, 6.0)
        path.write_text(text)
        changed.append(path)
else:
    sys.exit(f"views_damage: unknown damage {damage}")

for path in changed:
    if path.read_text() == (source / path.name).read_text():
        sys.exit(f"views_damage: {path.name} is unchanged")
print(f"views_damage: {damage} in {', '.join(path.name for path in changed)}")
