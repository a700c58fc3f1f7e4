#!/usr/bin/env python3
# New views against 1.0's: mean insertion, arcs, and the lite_clk window of the crossing slacks holding 1.0's narrowest
import re
import sys
from pathlib import Path

CORNERS = ["ss", "tt", "ff"]
CLOCKS = ["clk", "lite_clk"]
INSERTION_LIMIT = 5.0
ARC_LIMIT = 10.0

# The arcs start at a 5 ps clock edge and the header's figures at an ideal one, which put them 1.1 to
# 1.3 ps apart in 1.0, so the two are held to 3 ps of each other.
STATEMENT_LIMIT = 3.0

INSERTION = re.compile(r"insertion at (\w+), no driver: (\w+) mean (-?[\d.]+) min (-?[\d.]+) max (-?[\d.]+) ps")
WINDOW = re.compile(r"lite_clk may reach its pin from (-?[\d.]+) ps before to (-?[\d.]+) ps after clk")


class ViewError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = []
        self.groups = []

    def attribute(self, key):
        for name, value in self.attributes:
            if name == key:
                return value
        return None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# Liberty reader
# One statement a line, as OpenSTA and scripts/liberty_views.tcl write them. A line of any other
# shape fails the read.
GROUP_LINE = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
COMPLEX_LINE = re.compile(r"^(\w+)\s*\((.*)\)\s*;?$")
SIMPLE_LINE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")


def read_liberty(path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    comments = []
    stack = []
    library = None
    text = path.read_text()
    lines = text.replace("\\\n", " ").split("\n")
    in_comment = False
    for number, raw in enumerate(lines, 1):
        line = raw
        if in_comment:
            if "*/" not in line:
                comments[-1] += " " + line.strip()
                continue
            before, line = line.split("*/", 1)
            comments[-1] += " " + before.strip()
            in_comment = False
        while "/*" in line:
            head, rest = line.split("/*", 1)
            if "*/" in rest:
                comment, tail = rest.split("*/", 1)
                comments.append(comment.strip())
                line = head + tail
            else:
                comments.append(rest.strip())
                line = head
                in_comment = True
        line = line.strip()
        if not line:
            continue

        if line == "}":
            if not stack:
                raise ViewError(f"{path.name} line {number}: '}}' closes no group")
            stack.pop()
            continue
        match = GROUP_LINE.match(line)
        if match:
            group = Group(match.group(1), match.group(2))
            if stack:
                stack[-1].groups.append(group)
            elif library is None:
                library = group
            else:
                raise ViewError(f"{path.name} line {number}: a second top group")
            stack.append(group)
            continue
        if not stack:
            raise ViewError(f"{path.name} line {number} lies outside the library: {line[:60]}")
        match = COMPLEX_LINE.match(line) or SIMPLE_LINE.match(line)
        if not match:
            raise ViewError(f"{path.name} line {number} not read: {line[:60]}")
        value = match.group(2).strip()
        if match.re is SIMPLE_LINE:
            value = value.strip('"')
        stack[-1].attributes.append((match.group(1), value))

    if stack or library is None or library.kind != "library":
        raise ViewError(f"{path.name} ends inside a group or holds no library")
    if in_comment:
        raise ViewError(f"{path.name} ends inside a comment")
    return library, comments


def numbers(text, where):
    values = []
    for row in re.findall(r'"([^"]*)"', text):
        try:
            values.append([float(value) for value in row.split(",")])
        except ValueError:
            raise ViewError(f"{where}: '{row[:40]}' is not a list of numbers")
    if not values:
        raise ViewError(f"{where}: no values")
    return values


# View contents
def load_view(path):
    library, comments = read_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        variables = tuple(template.attribute(f"variable_{axis}") for axis in (1, 2, 3))
        indices = tuple(tuple(numbers(template.attribute(f"index_{axis}"), path.name)[0])
                        if template.attribute(f"index_{axis}") else None for axis in (1, 2, 3))
        templates[template.name] = (variables, indices)

    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path.name} holds {len(cells)} cells instead of orxeq")
    cell = cells[0]
    pins = {}
    arcs = {}
    pin_groups = [(pin, None) for pin in cell.children("pin")]
    for bus in cell.children("bus"):
        pins[f"bus {bus.name}"] = bus.attribute("direction")
        pin_groups += [(pin, bus) for pin in bus.children("pin")]
    for pin, bus in pin_groups:
        direction = pin.attribute("direction") or (bus.attribute("direction") if bus else None)
        if direction is None:
            raise ViewError(f"{path.name}: pin {pin.name} has no direction")
        pins[pin.name] = direction
        for timing in pin.children("timing"):
            key = (pin.name, timing.attribute("related_pin") or "", timing.attribute("timing_type") or "",
                   timing.attribute("timing_sense") or "", timing.attribute("when") or "")
            while key in arcs:
                key = key + ("again",)
            tables = {}
            for table in timing.groups:
                if table.name not in templates and table.name != "scalar":
                    raise ViewError(f"{path.name}: {pin.name} {table.kind} uses unknown template {table.name}")
                variables, indices = templates.get(table.name, ((None,) * 3, (None,) * 3))
                indices = tuple(tuple(numbers(table.attribute(f"index_{axis}"), path.name)[0])
                                if table.attribute(f"index_{axis}") else indices[axis - 1] for axis in (1, 2, 3))
                values = table.attribute("values")
                if values is None:
                    raise ViewError(f"{path.name}: {pin.name} {table.kind} has no values")
                tables[table.kind] = ((variables, indices), numbers(values, f"{path.name} {pin.name}"))
            arcs[key] = tables

    insertion = {}
    window = None
    for comment in comments:
        match = INSERTION.search(comment)
        if match:
            insertion[match.group(2)] = {"corner": match.group(1), "mean": float(match.group(3)),
                                         "min": float(match.group(4)), "max": float(match.group(5))}
        match = WINDOW.search(comment)
        if match:
            window = (-float(match.group(1)), float(match.group(2)))
    return {"library": library.name, "pins": pins, "arcs": arcs, "insertion": insertion, "window": window}


def arc_name(key):
    pin, related, timing_type = key[:3]
    return f"{pin} {timing_type}" + (f" from {related}" if related else "")


def read_corner(folder, corner):
    views = {}
    for kind, suffix in (("max", ""), ("min", "_min")):
        path = folder / f"orxeq_{corner}{suffix}.lib"
        view = load_view(path)
        expected = f"orxeq_{corner}{suffix}"
        if view["library"] != expected:
            raise ViewError(f"{path.name} holds library {view['library']}, not {expected}")
        for clock in CLOCKS:
            if clock not in view["insertion"] or view["insertion"][clock]["corner"] != corner:
                raise ViewError(f"{path.name} states no insertion of {clock} at {corner}")
        if view["window"] is None:
            raise ViewError(f"{path.name} states no lite_clk window")
        views[kind] = view
    return views


# Items
results = []


def item(passed, name, text):
    results.append((passed, name))
    print(f"check_views: {'PASS' if passed else 'FAIL'} {name}: {text}")


def compare_pins(label, new, old):
    missing = sorted(set(old["pins"]) - set(new["pins"]))
    extra = sorted(set(new["pins"]) - set(old["pins"]))
    turned = sorted(name for name in set(old["pins"]) & set(new["pins"]) if old["pins"][name] != new["pins"][name])
    changes = [f"{name} missing" for name in missing] + [f"{name} added" for name in extra] + \
              [f"{name} {old['pins'][name]} now {new['pins'][name]}" for name in turned]
    text = f"{len(new['pins'])} pins and buses, 1.0 has {len(old['pins'])}"
    text += ", " + "; ".join(changes[:8]) if changes else ", same names and directions"
    item(not changes, f"{label} pins", text)


def compare_arcs(label, new, old):
    changes = [f"{arc_name(key)} missing" for key in old["arcs"] if key not in new["arcs"]]
    changes += [f"{arc_name(key)} added" for key in new["arcs"] if key not in old["arcs"]]
    for key in old["arcs"]:
        if key in new["arcs"] and set(old["arcs"][key]) != set(new["arcs"][key]):
            changes.append(f"{arc_name(key)} has tables {sorted(new['arcs'][key])}, 1.0 {sorted(old['arcs'][key])}")
    text = f"{len(new['arcs'])} arcs, 1.0 has {len(old['arcs'])}"
    item(not changes, f"{label} arcs", text + (", " + "; ".join(changes[:8]) if changes else ", the same"))


def compare_values(label, new, old):
    worst = (0.0, "")
    over = []
    axes = []
    compared = 0
    for key, tables in old["arcs"].items():
        for kind, (old_axes, old_values) in tables.items():
            if key not in new["arcs"] or kind not in new["arcs"][key]:
                continue
            new_axes, new_values = new["arcs"][key][kind]
            where = f"{arc_name(key)} {kind}"
            if new_axes != old_axes or [len(row) for row in new_values] != [len(row) for row in old_values]:
                axes.append(where)
                continue
            for row, (new_row, old_row) in enumerate(zip(new_values, old_values)):
                for column, (new_value, old_value) in enumerate(zip(new_row, old_row)):
                    compared += 1
                    difference = new_value - old_value
                    if abs(difference) > abs(worst[0]):
                        worst = (difference, f"{where} [{row}][{column}]")
                    if abs(difference) > ARC_LIMIT:
                        over.append(where)
    over = sorted(set(over))
    text = f"worst {worst[0]:+.1f} ps" + (f" ({worst[1]})" if worst[1] else "") + \
        f" over {compared} table entries (limit {ARC_LIMIT:.0f})"
    if over:
        text += f", {len(over)} tables over: " + "; ".join(over[:8])
    if axes:
        text += f", {len(axes)} tables on other axes: " + "; ".join(axes[:8])
    item(not over and not axes and compared > 0, f"{label} arc values", text)


def tree_arc(view, clock, timing_type):
    for key, tables in view["arcs"].items():
        if key[0] == clock and key[2] == timing_type and "cell_rise" in tables:
            return tables["cell_rise"][1][0][0]
    return None


def compare_statements(label, views):
    # The header is the only place of the mean, and the tree arcs are what a tool reads, so a header
    # must agree with the arcs' rising edge at the first transition and with its min companion.
    problems = []
    spans = []
    main = views["max"]
    for clock in CLOCKS:
        stated = main["insertion"][clock]
        if views["min"]["insertion"][clock] != stated:
            problems.append(f"{clock} differs in the min view")
        if not stated["min"] <= stated["mean"] <= stated["max"]:
            problems.append(f"{clock} mean outside its min and max")
        for side, timing_type in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
            arc = tree_arc(main, clock, timing_type)
            if arc is None:
                problems.append(f"{clock} has no {timing_type}")
                continue
            spans.append(arc - stated[side])
            if abs(arc - stated[side]) > STATEMENT_LIMIT:
                problems.append(f"{clock} {timing_type} {arc:.1f} ps against the header's {side} {stated[side]:.1f} ps")
    if main["window"] != views["min"]["window"]:
        problems.append("the lite_clk window differs in the min view")
    text = "tree arcs " + \
        (f"{min(spans):+.1f} to {max(spans):+.1f} ps from the header's min and max" if spans else "missing") + \
        f" (limit {STATEMENT_LIMIT:.0f})"
    text += "; " + "; ".join(problems) if problems else ", min view's header the same"
    item(not problems, f"{label} insertion statements", text)


def main(arguments):
    if len(arguments) != 2:
        print("usage: check_views.py NEW_VIEWS_FOLDER RELEASE_1.0_FOLDER")
        return 2
    new_folder, old_folder = Path(arguments[0]), Path(arguments[1])
    print(f"check_views: {new_folder} against {old_folder}")

    # Release 1.0
    # The chip's tree was built to 1.0's narrowest window, its intersection over the three corners.
    old = {}
    try:
        for corner in CORNERS:
            old[corner] = read_corner(old_folder, corner)
    except ViewError as error:
        print(f"check_views: FAIL, release 1.0 not read: {error}")
        return 1
    early = max(old[corner]["max"]["window"][0] for corner in CORNERS)
    late = min(old[corner]["max"]["window"][1] for corner in CORNERS)

    for corner in CORNERS:
        try:
            new = read_corner(new_folder, corner)
        except ViewError as error:
            item(False, f"{corner} read", str(error))
            for name in ["insertion clk", "insertion lite_clk", "insertion statements", "window", "pins", "arcs",
                         "arc values", "min pins", "min arcs", "min arc values"]:
                item(False, f"{corner} {name}", "not judged, the corner's views were not read")
            continue
        item(True, f"{corner} read", f"orxeq_{corner}.lib and orxeq_{corner}_min.lib")

        # Insertion
        for clock in CLOCKS:
            mean = new["max"]["insertion"][clock]["mean"]
            reference = old[corner]["max"]["insertion"][clock]["mean"]
            item(abs(mean - reference) <= INSERTION_LIMIT, f"{corner} insertion {clock}",
                 f"mean {mean:.1f} ps, 1.0 {reference:.1f} ps, {mean - reference:+.1f} ps "
                 f"(limit {INSERTION_LIMIT:.0f})")
        compare_statements(corner, new)

        # Window
        window = new["max"]["window"]
        item(window[0] <= early and window[1] >= late, f"{corner} window",
             f"lite_clk {window[0]:+.1f} to {window[1]:+.1f} ps against clk, 1.0 needs {early:+.1f} to {late:+.1f} ps")

        # Pins and arcs
        for kind, label in (("max", corner), ("min", f"{corner} min")):
            compare_pins(label, new[kind], old[corner][kind])
            compare_arcs(label, new[kind], old[corner][kind])
            compare_values(label, new[kind], old[corner][kind])

    failed = [name for passed, name in results if not passed]
    if failed:
        print(f"check_views: FAIL, {len(failed)} of {len(results)} items: {', '.join(failed)}")
        return 1
    print(f"check_views: PASS, {len(results)} of {len(results)} items")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
