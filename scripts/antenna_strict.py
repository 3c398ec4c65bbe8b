"""Antenna ratios of a GDS with the kit's antenna rule deck, diodes counted by layer.

The kit's deck (antenna.drc of the KLayout rule decks) sums, for each gate,
the metal that joins it up to each layer over its gate area, and compares the
sum with the Ant.b limit. It counts a diode or driver on the net from
Metal1 up, even where only a higher metal joins it, and then applies the Ant.e
limit, which is 100 times higher. This check runs a copy of that deck,
written into the work folder from the installed kit at each run, in which a
diode or driver protects a gate only on the layers whose metal joins them, and
in which the Ant.b limit then holds for every gate. The gates and metal inside
the macros count, since the GDS holds them.

The check fails when the deck cannot be edited as expected, when KLayout
fails or leaves no report, when the report cannot be read, or when it holds
any marker.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each edit, the text that it replaces, and how often that text must occur
EDITS = [
    # No diode flag for the whole net: Ant.b holds for every gate
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    # Bring the diodes into each layer's evaluation of the nets
    ("{ var =>", '{ "d" => diode, var =>', 1),
    # A layer adds no ratio to a gate that a diode joins through that layer
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message):
    print(f"antenna-strict: FAIL: {message}")
    sys.exit(1)


def write_deck(kit_deck, work):
    text = kit_deck.read_text()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's deck holds '{old}' {found} times, expected {count}; the deck has changed")
        text = text.replace(old, new)
    # The deck finds its rule values beside itself
    pattern = re.compile(r"^( *)script_dir = .*$", re.M)
    if len(pattern.findall(text)) != 1:
        fail("the kit's deck does not set script_dir once")
    text = pattern.sub(lambda m: f"{m.group(1)}script_dir = '{kit_deck.parent}'", text)
    deck = work / "antenna_strict.drc"
    deck.write_text(text)
    return deck


def read_report(path):
    try:
        root = ET.parse(path).getroot()
    except (ET.ParseError, OSError) as error:
        fail(f"cannot read {path}: {error}")
    if root.tag != "report-database":
        fail(f"{path} is not a KLayout report database")
    categories = {}
    listed = root.find("categories")
    for category in (listed.iter("category") if listed is not None else []):
        name = category.findtext("name")
        if not name:
            fail(f"{path} lists a rule without a name")
        categories[name] = category.findtext("description") or ""
    if not categories:
        fail(f"{path} lists no rule: the deck did not run its checks")
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        markers.append((category, values))
    return categories, markers


def marker_place(values):
    """The centre of the first polygon or box among a marker's values, in um."""
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])]
        if value.startswith(("polygon", "box", "edge-pair", "edge")) and len(numbers) >= 4:
            xs = numbers[0::2]
            ys = numbers[1::2]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


# The cumulative ratio that each metal rule tests, as the deck names it
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def marker_ratio(category, values):
    """The ratio that a marker's rule tested, or what the marker carries."""
    found = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
        if match:
            found[match.group(1)] = float(match.group(2))
    layer = category.split("_", 1)[1] if "_" in category else ""
    if layer in SUMS and SUMS[layer] in found:
        return f"ratio {found[SUMS[layer]]:.1f}"
    return f"{len(found)} values" if found else "no value"


LAYERS = ["", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def group_markers(markers):
    """Markers by the gate that they mark: its place, then (layer or rule, ratio) per marker."""
    groups = {}
    for category, values in markers:
        place = marker_place(values)
        key = (round(place[0], 3), round(place[1], 3)) if place else None
        layer = category.split("_", 1)[1] if "_" in category else category
        groups.setdefault(key, []).append((layer, marker_ratio(category, values)))
    return groups


def read_macros(def_file):
    """Macro instances of a DEF and their outlines in um, sizes from the kit's LEFs."""
    text = def_file.read_text()
    unit = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    lef_dir = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    found = []
    pattern = r"^\s*- (\S+) (RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;"
    for name, master, x, y, orient in re.findall(pattern, text, re.M):
        lef = (lef_dir / f"{master}.lef").read_text()
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", lef).groups())
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / unit, int(y) / unit
        found.append((name, x0, y0, x0 + width, y0 + height))
    if not found:
        fail(f"{def_file} places no macro")
    return found


def macro_at(macros, place):
    if place is None:
        return "an unknown cell"
    for name, x0, y0, x1, y1 in macros:
        if x0 <= place[0] <= x1 and y0 <= place[1] <= y1:
            return name
    return "the standard cells" if macros else "a cell not looked up"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=pathlib.Path)
    parser.add_argument("--top", default="bhd")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path,
                        help="the block's DEF, to name the macro that holds each marked gate")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    args = parser.parse_args()

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    kit_deck = pathlib.Path(pdk) / DECK
    if not kit_deck.is_file():
        fail(f"{kit_deck} is missing")
    if not args.gds.is_file():
        fail(f"{args.gds} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    report = args.work / "antenna_strict.lyrdb"
    log = args.work / "antenna_strict.log"
    for old in (report, log):
        old.unlink(missing_ok=True)
    deck = write_deck(kit_deck, args.work)

    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={args.gds.resolve()}",
               "-rd", f"topcell={args.top}", "-rd", f"report={report.resolve()}",
               "-rd", f"log={log.resolve()}", "-rd", f"threads={args.threads}"]
    print("antenna-strict: " + " ".join(command))
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"KLayout did not finish within {args.timeout} s")
    (args.work / "klayout.out").write_text(run.stdout + run.stderr)
    if run.returncode:
        print((run.stdout + run.stderr)[-3000:])
        fail(f"KLayout ended with status {run.returncode}")
    if not report.is_file():
        fail("KLayout left no report")

    categories, markers = read_report(report)
    counts = {}
    for category, _ in markers:
        counts[category] = counts.get(category, 0) + 1
    macros = read_macros(args.def_file) if args.def_file else []
    groups = group_markers(markers)
    lines = [f"antenna-strict: {args.gds} (top {args.top}), {len(categories)} rules, {len(markers)} markers "
             f"on {len(groups)} gate shapes"]
    for category, description in sorted(categories.items()):
        lines.append(f"  {category:16s} {counts.get(category, 0):6d}  {description}")
    for place, found in sorted(groups.items()):
        first = min(found, key=lambda entry: LAYERS.index(entry[0]) if entry[0] in LAYERS else -1)
        where = f"{place[0]:.2f} {place[1]:.2f} um" if place else "an unread place"
        lines.append(f"  gate shape at {where} in {macro_at(macros, place)}: {first[0]} {first[1]}, "
                     f"{len(found)} rules ({', '.join(sorted(entry[0] for entry in found))})")
    unknown = set(counts) - set(categories)
    if unknown:
        lines.append(f"  markers of unlisted rules: {', '.join(sorted(unknown))}")
    (args.work / "antenna_strict.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unknown:
        fail("the report holds markers of rules that it does not list")
    if markers:
        fail(f"{len(markers)} antenna markers")
    print("antenna-strict: PASS, no marker")


if __name__ == "__main__":
    main()
