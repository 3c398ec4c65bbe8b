#!/usr/bin/env python3
# Standard-cell Liberty revisions compared

import argparse
import collections
import pathlib
import re
import statistics
import sys
import time

from liberty import Expression, LibertyError, parse

# Groups the comparison knows, by the kind of the group that holds them
KNOWN_GROUPS = {
    "library": {"cell", "lu_table_template", "power_lut_template", "operating_conditions", "wire_load",
                "wire_load_selection", "wire_load_table"},
    "cell": {"pin", "ff", "latch", "statetable", "leakage_power", "test_cell"},
    "pin": {"timing", "internal_power"},
    "timing": {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"},
    "internal_power": {"rise_power", "fall_power", "power"},
    "test_cell": {"ff", "latch", "pin"},
}

# Groups compared as a whole, without a look inside
OPAQUE_GROUPS = {"lu_table_template", "power_lut_template", "operating_conditions", "wire_load",
                 "wire_load_selection", "wire_load_table", "ff", "latch", "statetable", "test_cell"}

TABLE_CLASS = {"cell_rise": "delay", "cell_fall": "delay",
               "rise_transition": "transition", "fall_transition": "transition",
               "rise_constraint": "constraint", "fall_constraint": "constraint",
               "rise_power": "power", "fall_power": "power", "power": "power"}

PIN_NUMBERS = ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition",
               "min_capacitance")
PIN_RANGES = ("rise_capacitance_range", "fall_capacitance_range")
BOOLEAN_ATTRIBUTES = {"function", "three_state", "clear", "preset", "next_state", "clocked_on", "enable",
                      "data_in", "state_function", "when"}

# Entries under 1% of a table's largest magnitude are left out of its relative change, because
# near-zero constraint and power entries would swamp it
RELATIVE_FLOOR = 0.01

STARTED = time.time()


class CompareError(Exception):
    pass


def progress(message):
    print(f"[liberty-compare {time.time() - STARTED:6.1f} s] {message}", flush=True)


def numbers(text):
    return [float(item) for item in re.split(r"[,\s]+", text.strip()) if item]


def classify(group, parent="library"):
    for child in group.groups:
        if child.kind not in KNOWN_GROUPS.get(parent, set()):
            raise CompareError(f"line {child.line}: group {child.kind} ({', '.join(child.names)}) inside "
                               f"{parent} cannot be classified")
        if child.kind not in OPAQUE_GROUPS or child.kind == "test_cell":
            classify(child, child.kind)


def read_library(path):
    progress(f"reading {path}")
    try:
        library = parse(path.read_text())
    except LibertyError as error:
        raise CompareError(f"{path}: {error}") from None
    try:
        classify(library)
    except CompareError as error:
        raise CompareError(f"{path}: {error}") from None
    revision = re.search(r"Revision:\s*(\S+)", library.attributes.get("revision", ""))
    cells = {cell.name(): cell for cell in library.children("cell")}
    progress(f"  revision {revision.group(1) if revision else 'unknown'}, {len(cells)} cells")
    return library, cells


def table(group):
    values = [numbers(row) for argument in group.complex.get("values", []) for row in argument]
    indices = {key: numbers(" ".join(group.complex[key][0])) for key in ("index_1", "index_2", "index_3")
               if key in group.complex}
    return group.name(), indices, [value for row in values for value in row]


def canonical(text):
    return " ".join(text.replace("&&", "&").replace("||", "|").split())


def same_boolean(old, new):
    """True when two Liberty functions agree on every input."""
    try:
        first, second = Expression(old), Expression(new)
    except LibertyError:
        return False
    names = sorted(first.names() | second.names())
    if len(names) > 12:
        return False
    for code in range(1 << len(names)):
        inputs = {name: (code >> bit) & 1 for bit, name in enumerate(names)}
        if first.value(inputs) != second.value(inputs):
            return False
    return True


def arc_key(timing):
    attributes = timing.attributes
    return (attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
            attributes.get("timing_sense", ""), attributes.get("when", ""))


def power_key(power):
    return (power.attributes.get("related_pin", ""), power.attributes.get("when", ""),
            power.attributes.get("related_pg_pin", ""))


def keyed(groups, key):
    found = {}
    for group in groups:
        base = key(group)
        index = 0
        while (base, index) in found:
            index += 1
        found[(base, index)] = group
    return found


class CellChange:
    def __init__(self, name):
        self.name = name
        self.arcs_added = []
        self.arcs_removed = []
        self.tables = []
        self.indices = []
        self.pins = []
        self.ranges = []
        self.text = []
        self.equivalent = []
        self.scalars = []

    def changed(self):
        return any((self.arcs_added, self.arcs_removed, self.indices, self.pins, self.ranges, self.text,
                    self.scalars)) or any(row["changed"] for row in self.tables)


def compare_attributes(where, old, new, change):
    for name in sorted(set(old) | set(new)):
        before, after = old.get(name), new.get(name)
        if before == after:
            continue
        if before is not None and after is not None:
            if name in BOOLEAN_ATTRIBUTES and same_boolean(before, after):
                change.equivalent.append((where, name, before, after))
                continue
            if name == "sdf_cond" and canonical(before) == canonical(after):
                change.equivalent.append((where, name, before, after))
                continue
        change.text.append((where, name, before, after))


def compare_table(where, kind, old, new, change):
    old_template, old_index, old_values = table(old)
    new_template, new_index, new_values = table(new)
    if old_template != new_template or old_index != new_index or len(old_values) != len(new_values):
        change.indices.append({"where": where, "table": kind, "old": (old_template, old_index),
                               "new": (new_template, new_index)})
        return
    differences = [after - before for before, after in zip(old_values, new_values)]
    scale = max((abs(value) for value in old_values), default=0.0)
    relative = [delta / abs(before) for before, delta in zip(old_values, differences)
                if scale and abs(before) >= RELATIVE_FLOOR * scale]
    change.tables.append({
        "where": where, "table": kind, "class": TABLE_CLASS[kind],
        "changed": any(differences),
        "entries": len(differences),
        "entries_changed": sum(1 for delta in differences if delta),
        "max_abs": max((abs(delta) for delta in differences), default=0.0),
        "mean_abs": statistics.fmean(differences) if differences else 0.0,
        "max_rel": max((abs(value) for value in relative), default=0.0),
        "mean_rel": statistics.fmean(relative) if relative else 0.0,
    })


def compare_tables(where, old, new, change):
    kinds = sorted({group.kind for group in old.groups} | {group.kind for group in new.groups})
    for kind in kinds:
        before, after = old.children(kind), new.children(kind)
        if len(before) != 1 or len(after) != 1:
            change.indices.append({"where": where, "table": kind, "old": (len(before), "groups"),
                                   "new": (len(after), "groups")})
            continue
        compare_table(where, kind, before[0], after[0], change)


def compare_pin(pin_name, old, new, change):
    # Capacitances and limits
    for name in PIN_NUMBERS:
        before, after = old.attributes.get(name), new.attributes.get(name)
        if before == after:
            continue
        if before is None or after is None:
            change.pins.append((pin_name, name, before, after, None))
            continue
        before, after = float(before), float(after)
        change.pins.append((pin_name, name, before, after, (after - before) / before if before else None))
    for name in PIN_RANGES:
        before = numbers(" ".join(old.complex.get(name, [[]])[0]))
        after = numbers(" ".join(new.complex.get(name, [[]])[0]))
        if before == after:
            continue
        if len(before) != 2 or len(after) != 2:
            change.text.append((f"pin {pin_name}", name, before, after))
            continue
        change.ranges.append((pin_name, name, before, after,
                              (after[0] - before[0]) / before[0], (after[1] - before[1]) / before[1]))
    compare_attributes(f"pin {pin_name}", {key: value for key, value in old.attributes.items() if key not in PIN_NUMBERS},
                       {key: value for key, value in new.attributes.items() if key not in PIN_NUMBERS}, change)

    # Timing arcs
    old_arcs = keyed(old.children("timing"), arc_key)
    new_arcs = keyed(new.children("timing"), arc_key)
    for key in sorted(set(old_arcs) - set(new_arcs)):
        change.arcs_removed.append((pin_name,) + key[0])
    for key in sorted(set(new_arcs) - set(old_arcs)):
        change.arcs_added.append((pin_name,) + key[0])
    for key in sorted(set(old_arcs) & set(new_arcs)):
        related, timing_type, sense, when = key[0]
        where = f"{related}->{pin_name} {timing_type}" + (f" {sense}" if sense else "") + (f" when {when}" if when else "")
        compare_attributes(where, old_arcs[key].attributes, new_arcs[key].attributes, change)
        compare_tables(where, old_arcs[key], new_arcs[key], change)

    # Internal power
    old_power = keyed(old.children("internal_power"), power_key)
    new_power = keyed(new.children("internal_power"), power_key)
    for key in sorted(set(old_power) ^ set(new_power)):
        side = "removed" if key in old_power else "added"
        change.text.append((f"pin {pin_name}", "internal_power", f"{side} {key[0]}", None))
    for key in sorted(set(old_power) & set(new_power)):
        related, when, _ = key[0]
        where = f"power {related or '-'}->{pin_name}" + (f" when {when}" if when else "")
        compare_tables(where, old_power[key], new_power[key], change)


def opaque_text(group):
    parts = [group.kind, " ".join(group.names)]
    parts += [f"{key}={value}" for key, value in sorted(group.attributes.items())]
    parts += [f"{key}={value}" for key, value in sorted(group.complex.items())]
    parts += [opaque_text(child) for child in group.groups]
    return "|".join(parts)


def compare_cell(name, old, new):
    change = CellChange(name)
    compare_attributes("cell", old.attributes, new.attributes, change)

    # Function groups
    for kind in ("ff", "latch", "statetable", "test_cell"):
        before, after = old.children(kind), new.children(kind)
        for first, second in zip(before, after):
            compare_attributes(kind, first.attributes, second.attributes, change)
        if len(before) != len(after):
            change.text.append(("cell", kind, str(len(before)), str(len(after))))
    for first, second in zip(old.children("test_cell"), new.children("test_cell")):
        if [group.kind for group in first.groups] != [group.kind for group in second.groups]:
            change.text.append(("cell", "test_cell", opaque_text(first), opaque_text(second)))
            continue
        for inner_first, inner_second in zip(first.groups, second.groups):
            compare_attributes(f"test_cell {inner_first.kind} {inner_first.name()}".rstrip(),
                               inner_first.attributes, inner_second.attributes, change)

    # Leakage
    old_leakage = keyed(old.children("leakage_power"), lambda group: group.attributes.get("when", ""))
    new_leakage = keyed(new.children("leakage_power"), lambda group: group.attributes.get("when", ""))
    for key in sorted(set(old_leakage) & set(new_leakage)):
        before = float(old_leakage[key].attributes.get("value", "0"))
        after = float(new_leakage[key].attributes.get("value", "0"))
        if before != after:
            change.scalars.append(("leakage", key[0], before, after))
    for key in sorted(set(old_leakage) ^ set(new_leakage)):
        change.text.append(("cell", "leakage_power", key[0], "added" if key in new_leakage else "removed"))

    # Pins and their arcs
    old_pins = {pin_name: pin for pin in old.children("pin") for pin_name in pin.names}
    new_pins = {pin_name: pin for pin in new.children("pin") for pin_name in pin.names}
    for pin_name in sorted(set(old_pins) ^ set(new_pins)):
        change.text.append(("cell", "pin", pin_name, "added" if pin_name in new_pins else "removed"))
    for pin_name in sorted(set(old_pins) & set(new_pins)):
        compare_pin(pin_name, old_pins[pin_name], new_pins[pin_name], change)
    return change


def count_netlist(path, library_cells):
    progress(f"counting instances in {path}")
    counts = collections.Counter()
    other = collections.Counter()
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    with open(path) as stream:
        for line in stream:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            if match.group(1) in library_cells:
                counts[match.group(1)] += 1
            else:
                other[match.group(1)] += 1
    progress(f"  {sum(counts.values())} standard cells of {len(counts)} types, "
             f"other instances {dict(other)}")
    return counts, other


def summary(change, table_class):
    rows = [row for row in change.tables if row["class"] == table_class]
    if not rows:
        return None
    changed = [row for row in rows if row["changed"]]
    return {"tables": len(rows), "changed": len(changed),
            "max_rel": max((row["max_rel"] for row in rows), default=0.0),
            "mean_rel": statistics.fmean(row["mean_rel"] for row in rows),
            "max_abs": max((row["max_abs"] for row in rows), default=0.0)}


def range_summary(change):
    """Mean and extreme relative change of the lower and upper ends of the capacitance ranges."""
    if not change.ranges:
        return None
    lower = [row[4] for row in change.ranges]
    upper = [row[5] for row in change.ranges]
    return {"lower_mean": statistics.fmean(lower), "lower_min": min(lower),
            "upper_mean": statistics.fmean(upper), "upper_max": max(upper)}


def percent(value):
    return f"{100 * value:+.2f}"


def column(figures, key, width=7):
    return f"{percent(figures[key]) if figures else '-':>{width}}"


def cell_table(corner, changes, counts, old_label, new_label):
    lines = [f"Standard-cell Liberty {old_label} against {new_label}, corner {corner}",
             "Relative changes in percent. Tables: max |rel| and mean rel over the cell's tables of that kind",
             "(entries under 1% of a table's largest value left out); cons: largest constraint change in ps.",
             "Cap range: mean and extreme change of the lower end (low) and upper end (high) of the",
             "rise_ and fall_capacitance_range of the input pins, against the old range.",
             "",
             f"{'cell':20} {'inst':>5} {'tables':>7} {'delay':>6} {'mean':>6} {'tran':>6} {'mean':>6} {'cons':>5} "
             f"{'power':>6} {'mean':>6} {'low':>7} {'min':>7} {'high':>7} {'max':>7}"]
    for name in sorted(changes, key=lambda cell: (-counts.get(cell, 0), cell)):
        change = changes[name]
        if not change.changed():
            continue
        delay = summary(change, "delay")
        transition = summary(change, "transition")
        constraint = summary(change, "constraint")
        power = summary(change, "power")
        ranges = range_summary(change)
        changed_tables = sum(1 for row in change.tables if row["changed"])
        lines.append(
            f"{name:20} {counts.get(name, 0):5d} {changed_tables:3d}/{len(change.tables):<3d} "
            f"{column(delay, 'max_rel', 6)} {column(delay, 'mean_rel', 6)} "
            f"{column(transition, 'max_rel', 6)} {column(transition, 'mean_rel', 6)} "
            f"{1000 * constraint['max_abs'] if constraint else 0:5.1f} "
            f"{column(power, 'max_rel', 6)} {column(power, 'mean_rel', 6)} "
            f"{column(ranges, 'lower_mean')} {column(ranges, 'lower_min')} "
            f"{column(ranges, 'upper_mean')} {column(ranges, 'upper_max')}")
    return lines


def used_arcs(corner, changes, counts, limit):
    """Changed tables of the cells in the netlist, largest first."""
    rows = []
    for name, change in changes.items():
        if not counts.get(name):
            continue
        for row in change.tables:
            if row["changed"]:
                rows.append((name, row))
    rows.sort(key=lambda item: (-(item[1]["max_rel"] if item[1]["class"] == "power" else item[1]["max_abs"]),
                                item[0], item[1]["where"]))
    shown = [row for row in rows if row[1]["class"] != "power"][:limit]
    power = [row for row in rows if row[1]["class"] == "power"][:limit // 2]
    lines = [f"Changed tables of the cells in the netlist, corner {corner}",
             f"timing tables {len(shown)} of {sum(1 for row in rows if row[1]['class'] != 'power')}, "
             f"power tables {len(power)} of {sum(1 for row in rows if row[1]['class'] == 'power')}, largest first;",
             "rel in percent, abs in ps for timing and in the library's energy unit (pJ) for power",
             "",
             f"{'cell':20} {'inst':>5} {'table':15} {'entries':>7} {'max rel':>8} {'mean rel':>8} {'max abs':>8} "
             f"{'mean abs':>8}  arc"]
    for name, row in shown + power:
        if row["class"] == "power":
            absolute = f"{row['max_abs']:8.5f} {row['mean_abs']:+8.5f}"
        else:
            absolute = f"{1000 * row['max_abs']:8.3f} {1000 * row['mean_abs']:+8.3f}"
        lines.append(f"{name:20} {counts[name]:5d} {row['table']:15} {row['entries_changed']:3d}/{row['entries']:<3d} "
                     f"{percent(row['max_rel']):>8} {percent(row['mean_rel']):>8} {absolute}  {row['where']}")
    return lines


def attribute_lines(corner, changes, counts):
    lines = [f"Arcs, indices, pins and other attributes, corner {corner}", ""]
    added = [(name, arc) for name, change in changes.items() for arc in change.arcs_added]
    removed = [(name, arc) for name, change in changes.items() for arc in change.arcs_removed]
    lines.append(f"timing arcs added {len(added)}, removed {len(removed)} "
                 "(pin, related_pin, timing_type, timing_sense, when)")
    for name, arc in sorted(added):
        lines.append(f"  + {name} ({counts.get(name, 0)}) {arc}")
    for name, arc in sorted(removed):
        lines.append(f"  - {name} ({counts.get(name, 0)}) {arc}")
    indices = [(name, row) for name, change in changes.items() for row in change.indices]
    lines.append(f"table index or template changes {len(indices)}")
    for name, row in sorted(indices, key=lambda item: (item[0], item[1]["where"])):
        lines.append(f"  {name} {row['where']} {row['table']}: {row['old']} -> {row['new']}")

    limits = collections.Counter()
    for change in changes.values():
        for pin, attribute, before, after, relative in change.pins:
            if attribute in ("max_capacitance", "max_transition", "min_capacitance"):
                limits[(attribute, before, after)] += 1
    lines.append(f"pin limits changed (max_capacitance, max_transition, min_capacitance) {sum(limits.values())}")
    for (attribute, before, after), number in sorted(limits.items(), key=str):
        lines.append(f"  {attribute} {before} -> {after}: {number} pins")
    capacitance = [(name, pin, before, after, relative) for name, change in changes.items()
                   for pin, attribute, before, after, relative in change.pins
                   if attribute in ("capacitance", "rise_capacitance", "fall_capacitance")]
    largest = max((abs(row[4] or 0) for row in capacitance), default=0.0)
    lines.append(f"pin capacitance, rise_ and fall_capacitance changed {len(capacitance)} times, "
                 f"largest {100 * largest:.2f}%")

    ranges = [(name, row) for name, change in changes.items() for row in change.ranges]
    degenerate = sum(1 for _, row in ranges if row[2][0] == row[2][1])
    lines.append(f"capacitance ranges changed {len(ranges)}; old ranges with equal ends {degenerate}")
    if ranges:
        lower = [row[4] for _, row in ranges]
        upper = [row[5] for _, row in ranges]
        lines.append(f"  lower end {percent(statistics.fmean(lower))}% mean, {percent(min(lower))}% to "
                     f"{percent(max(lower))}%")
        lines.append(f"  upper end {percent(statistics.fmean(upper))}% mean, {percent(min(upper))}% to "
                     f"{percent(max(upper))}%")
        name, row = max(ranges, key=lambda item: item[1][5])
        lines.append(f"  widest upper end {name} {row[0]} {row[1]} {row[2]} -> {row[3]}")

    text = collections.Counter()
    samples = {}
    for name, change in changes.items():
        for where, attribute, before, after in change.text:
            key = (where.split()[0] if where.startswith(("pin", "cell")) else "arc", attribute)
            text[key] += 1
            samples.setdefault(key, (name, where, before, after))
    lines.append("other attributes changed (where, attribute, count, first example)")
    for key, number in sorted(text.items()):
        name, where, before, after = samples[key]
        lines.append(f"  {key[0]} {key[1]}: {number}, e.g. {name} {where}: {before!r} -> {after!r}")
    equivalent = collections.Counter()
    samples = {}
    for name, change in changes.items():
        for where, attribute, before, after in change.equivalent:
            equivalent[attribute] += 1
            samples.setdefault(attribute, (name, where, before, after))
    lines.append("rewritten with the same meaning (Boolean functions, sdf_cond with && for &)")
    for attribute, number in sorted(equivalent.items()):
        name, where, before, after = samples[attribute]
        lines.append(f"  {attribute}: {number}, e.g. {name} {where}: {before!r} -> {after!r}")
    leakage = [scalar for change in changes.values() for scalar in change.scalars]
    largest = max((abs(after - before) / abs(before) for _, _, before, after in leakage if before), default=0.0)
    lines.append(f"leakage_power values changed {len(leakage)}, largest {100 * largest:.3f}%")
    return lines


def weighted(changes, counts):
    """Instance-weighted means over the netlist of each cell's mean relative change."""
    figures = {"delay": lambda change: summary(change, "delay"),
               "transition": lambda change: summary(change, "transition"),
               "power": lambda change: summary(change, "power"),
               "lower": range_summary, "upper": range_summary}
    keys = {"delay": "mean_rel", "transition": "mean_rel", "power": "mean_rel",
            "lower": "lower_mean", "upper": "upper_mean"}
    result = {}
    for name, pick in figures.items():
        total = 0
        weight = 0.0
        for cell, number in counts.items():
            found = pick(changes[cell]) if cell in changes else None
            if found:
                total += number
                weight += number * found[keys[name]]
        result[name] = weight / total if total else 0.0
    result["instances"] = sum(counts.values())
    result["tables"] = sum(number for cell, number in counts.items()
                           if cell in changes and any(row["changed"] for row in changes[cell].tables))
    result["ranges"] = sum(number for cell, number in counts.items() if cell in changes and changes[cell].ranges)
    return result


def write(path, lines):
    text = "\n".join(lines) + "\n"
    path.write_text(text)
    progress(f"wrote {path} ({len(text)} bytes)")


def compare_library(old, new):
    """Library attributes and the groups outside the cells that differ."""
    lines = []
    for name in sorted(set(old.attributes) | set(new.attributes)):
        if old.attributes.get(name) != new.attributes.get(name):
            lines.append(f"library {name}: {old.attributes.get(name)!r} -> {new.attributes.get(name)!r}")
    for kind in sorted(KNOWN_GROUPS["library"] - {"cell"}):
        before = {" ".join(group.names): opaque_text(group) for group in old.children(kind)}
        after = {" ".join(group.names): opaque_text(group) for group in new.children(kind)}
        for name in sorted(set(before) | set(after)):
            if before.get(name) != after.get(name):
                lines.append(f"library {kind} {name}: differs")
    return lines


STAGE = re.compile(r"^\s*(?P<numbers>(?:-?\d+\.\d+\s+){1,4})(?P<edge>[v^])\s+(?P<pin>\S+)(?:\s+\((?P<cell>[^)]+)\))?\s*$")
ADJUSTMENT = re.compile(r"^\s*(?P<delay>-?\d+\.\d+)\s+(?P<time>-?\d+\.\d+)\s+(?:[v^]\s+)?(?P<what>[a-z][\w ()]+?)\s*$")


class Stage:
    def __init__(self, part, pin, edge, cell, cap, slew, delay, time):
        self.part = part
        self.pin = pin
        self.edge = edge
        self.cell = cell
        self.cap = cap
        self.slew = slew
        self.delay = delay
        self.time = time

    def kind(self):
        """Driver lines carry a load; the others are the wires into a pin."""
        return "cell" if self.cap is not None else "wire"


def read_path(path, title):
    """Stages of the first path in a report_checks report that follows the title line."""
    text = path.read_text()
    at = text.find(title)
    if at < 0:
        raise CompareError(f"{path}: no section {title!r}")
    lines = text[at:].splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith("Startpoint:"))
        end = next(index for index, line in enumerate(lines) if index > start and "slack (" in line)
    except StopIteration:
        raise CompareError(f"{path}: no complete path after {title!r}") from None
    startpoint = lines[start].split()[1]
    header = "\n".join(lines[start:start + 8])
    stages = []
    adjustments = []
    part = "launch clock"
    required = False
    for line in lines[start:end + 1]:
        if "data arrival time" in line:
            required = True
            part = "capture clock"
            continue
        match = STAGE.match(line)
        if match:
            values = [float(value) for value in match.group("numbers").split()]
            cap = values[0] if len(values) == 4 else None
            slew = values[-3] if len(values) >= 3 else None
            pin = match.group("pin")
            at_start = not required and part == "launch clock" and (pin == startpoint or pin.startswith(startpoint + "/"))

            # The startpoint's clock pin ends the launch clock, and its output or input port begins the data
            if at_start and (cap is not None or pin == startpoint):
                part = "data"
            cell = "port" if match.group("cell") in ("in", "out") else match.group("cell")
            stages.append(Stage(part, pin, match.group("edge"), cell, cap, slew, values[-2], values[-1]))
            if at_start and part == "launch clock":
                part = "data"
            continue
        match = ADJUSTMENT.match(line)
        if match:
            what = match.group("what")
            if what == "input external delay":
                part = "data"
            if what.startswith("clock ") and what.endswith("edge)"):
                adjustments.append((("capture " if required else "launch ") + "edge", float(match.group("delay"))))
            elif what not in ("data required time", "data arrival time"):
                adjustments.append((what, float(match.group("delay"))))
            continue
        if "slack (" in line:
            adjustments.append(("slack", float(line.split()[0])))
    return header, stages, adjustments


def part_totals(stages, adjustments):
    """Time spent in each part, from the time column, so that rounding does not add up."""
    edges = dict(adjustments)
    ends = {}
    for stage in stages:
        ends[stage.part] = stage.time
    launch = ends.get("launch clock", edges.get("launch edge", 0.0))
    return {"launch clock": launch - edges.get("launch edge", 0.0),
            "data": ends.get("data", launch) - launch,
            "capture clock": ends.get("capture clock", 0.0) - edges.get("capture edge", 0.0)}


def stage_lines(old_label, new_label, old_path, new_path):
    old_header, old_stages, old_adjustments = old_path
    new_header, new_stages, new_adjustments = new_path
    lines = [new_header, "", f"Stage delays (ns) at {old_label} and {new_label}; cap in pF, slew in ns", ""]

    # Compare the parts
    old_parts, new_parts = part_totals(old_stages, old_adjustments), part_totals(new_stages, new_adjustments)
    old_other, new_other = dict(old_adjustments), dict(new_adjustments)
    lines.append(f"{'part':32} {old_label:>8} {new_label:>8} {'change':>8}")
    for part in ("launch clock", "data", "capture clock"):
        before, after = old_parts.get(part, 0.0), new_parts.get(part, 0.0)
        lines.append(f"{part:32} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
    for name in new_other:
        if name.endswith("edge") or name in ("slack", "clock source latency"):
            continue
        before, after = old_other.get(name, 0.0), new_other[name]
        lines.append(f"{name:32} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
    before, after = old_other.get("slack", 0.0), new_other.get("slack", 0.0)
    lines.append(f"{'slack':32} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
    lines.append("")

    # Compare the cells and wires of each part
    lines.append(f"Delay by cell type and of the wires in each part; arcs are counted at {new_label}")
    lines.append(f"{'part':14} {'kind':5} {'cell':20} {'arcs':>4} {old_label:>8} {new_label:>8} {'change':>8}")
    for part in ("launch clock", "data", "capture clock"):
        groups = collections.OrderedDict()
        for label, stages in ((0, old_stages), (1, new_stages)):
            for stage in stages:
                if stage.part != part:
                    continue
                key = (stage.kind(), stage.cell if stage.kind() == "cell" else "")
                groups.setdefault(key, [0, 0.0, 0.0])
                groups[key][1 + label] += stage.delay
                if label:
                    groups[key][0] += 1
        for (kind, cell), (arcs, before, after) in sorted(groups.items(), key=lambda item: item[1][1] - item[1][2]):
            lines.append(f"{part:14} {kind:5} {cell:20} {arcs:4d} {before:8.3f} {after:8.3f} {after - before:+8.3f}")
    lines.append("")

    # Compare stage by stage
    old_by_pin = {(stage.part, stage.pin, stage.edge): stage for stage in old_stages}
    new_keys = {(stage.part, stage.pin, stage.edge) for stage in new_stages}
    lines.append("Every driver, and the wires of both paths whose delay changed")
    lines.append(f"{'part':14} {'cap':>13} {'slew':>13} {'delay':>13} {'change':>7}  pin")
    for stage in new_stages:
        old = old_by_pin.get((stage.part, stage.pin, stage.edge))
        if old is not None and stage.kind() == "wire" and abs(stage.delay - old.delay) < 0.0005:
            continue
        if old is None and stage.kind() == "wire":
            continue
        if old is None:
            lines.append(f"{stage.part:14} {'':>13} {'':>13} {'-':>6} {stage.delay:6.3f} {'':>7}  "
                         f"{stage.edge} {stage.pin} ({stage.cell}), {new_label} only")
            continue
        cap = f"{old.cap:6.3f} {stage.cap:6.3f}" if stage.cap is not None and old.cap is not None else ""
        slew = f"{old.slew:6.3f} {stage.slew:6.3f}" if stage.slew is not None and old.slew is not None else ""
        lines.append(f"{stage.part:14} {cap:>13} {slew:>13} {old.delay:6.3f} {stage.delay:6.3f} "
                     f"{stage.delay - old.delay:+7.3f}  {stage.edge} {stage.pin} ({stage.cell})")
    for stage in old_stages:
        if (stage.part, stage.pin, stage.edge) not in new_keys and stage.kind() == "cell":
            lines.append(f"{stage.part:14} {'':>13} {'':>13} {stage.delay:6.3f} {'-':>6} {'':>7}  "
                         f"{stage.edge} {stage.pin} ({stage.cell}), {old_label} only")
    return lines


def compare_paths(args):
    for path in (args.old, args.new):
        if not pathlib.Path(path).is_file():
            print(f"ERROR: {path} does not exist", flush=True)
            print("liberty-compare: FAIL", flush=True)
            return 1
    try:
        progress(f"reading {args.old}")
        old_path = read_path(pathlib.Path(args.old), args.section)
        progress(f"reading {args.new}")
        new_path = read_path(pathlib.Path(args.new), args.section)
    except CompareError as error:
        print(f"ERROR: {error}", flush=True)
        print("liberty-compare: FAIL", flush=True)
        return 1
    progress(f"  {len(old_path[1])} and {len(new_path[1])} stages")
    lines = stage_lines(*args.labels, old_path, new_path)
    write(pathlib.Path(args.out), lines)
    print("liberty-compare: done", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two revisions of the standard-cell Liberty.")
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables", help="cells, arcs, tables and pins by corner")
    tables.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "OLD", "NEW"),
                        help="corner name and the old and new Liberty file")
    tables.add_argument("--netlist", required=True, help="final Verilog netlist to count instances in")
    tables.add_argument("--out", required=True, help="folder for the comparison tables")
    tables.add_argument("--labels", nargs=2, default=("old", "new"), metavar=("OLD", "NEW"))
    tables.add_argument("--arcs", type=int, default=40, help="changed timing tables listed per corner, half as many power tables")
    paths = commands.add_parser("paths", help="one timing path stage by stage at both revisions")
    paths.add_argument("--old", required=True, help="path report at the old revision")
    paths.add_argument("--new", required=True, help="path report at the new revision")
    paths.add_argument("--section", required=True, help="line after which the path is read")
    paths.add_argument("--out", required=True, help="file for the stage comparison")
    paths.add_argument("--labels", nargs=2, default=("old", "new"), metavar=("OLD", "NEW"))
    args = parser.parse_args()
    if args.command == "paths":
        return compare_paths(args)

    files = [pathlib.Path(args.netlist)] + [pathlib.Path(path) for _, old, new in args.corner for path in (old, new)]
    missing = [path for path in files if not path.is_file()]
    if missing:
        for path in missing:
            print(f"ERROR: {path} does not exist", flush=True)
        print("liberty-compare: FAIL", flush=True)
        return 1
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    summary_lines = [f"Standard-cell Liberty {args.labels[0]} against {args.labels[1]}", ""]
    try:
        counts = None
        for corner, old_path, new_path in args.corner:
            progress(f"corner {corner}")
            old_library, old_cells = read_library(pathlib.Path(old_path))
            new_library, new_cells = read_library(pathlib.Path(new_path))

            # Count the netlist once
            if counts is None:
                counts, other = count_netlist(pathlib.Path(args.netlist), set(old_cells) | set(new_cells))
                summary_lines.append(f"netlist: {sum(counts.values())} standard cells of {len(counts)} types, "
                                     f"other instances {sum(other.values())} ({', '.join(sorted(other))})")
                summary_lines.append("")
            absent = sorted(set(counts) - set(new_cells))
            if absent:
                raise CompareError(f"netlist cells missing from {new_path}: {absent}")

            # Compare the cells
            added = sorted(set(new_cells) - set(old_cells))
            removed = sorted(set(old_cells) - set(new_cells))
            progress(f"  cells added {added or 'none'}, removed {removed or 'none'}")
            changes = {name: compare_cell(name, old_cells[name], new_cells[name])
                       for name in sorted(set(old_cells) & set(new_cells))}
            changed = [name for name, change in changes.items() if change.changed()]
            tables = sum(1 for change in changes.values() for row in change.tables if row["changed"])
            arcs = sum(len(change.arcs_added) + len(change.arcs_removed) for change in changes.values())
            progress(f"  {len(changed)} of {len(changes)} cells changed, {tables} tables changed, "
                     f"{arcs} arcs added or removed")
            figures = weighted(changes, counts)

            # Write the tables
            corner_lines = [f"{corner}: {len(old_cells)} -> {len(new_cells)} cells, added {added or 'none'}, "
                            f"removed {removed or 'none'}, {len(changed)} changed",
                            f"  tables changed {tables}, arcs added or removed {arcs}"]
            corner_lines += [f"  {line}" for line in compare_library(old_library, new_library)]
            corner_lines += [
                f"  netlist-weighted mean change: delay {percent(figures['delay'])}%, "
                f"transition {percent(figures['transition'])}%, internal power {percent(figures['power'])}%",
                f"  netlist-weighted capacitance range: lower end {percent(figures['lower'])}%, "
                f"upper end {percent(figures['upper'])}%",
                f"  instances of cells with a changed table {figures['tables']}, with a changed range "
                f"{figures['ranges']} of {figures['instances']}", ""]
            summary_lines += corner_lines
            for line in corner_lines[:-1]:
                progress(line)
            write(out / f"cells_{corner}.txt",
                  cell_table(corner, changes, counts, *args.labels) + [""] + attribute_lines(corner, changes, counts))
            write(out / f"tables_{corner}.txt", used_arcs(corner, changes, counts, args.arcs))
    except CompareError as error:
        print(f"ERROR: {error}", flush=True)
        print("liberty-compare: FAIL", flush=True)
        return 1

    write(out / "summary.txt", summary_lines)
    print("liberty-compare: done", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
