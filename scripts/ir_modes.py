#!/usr/bin/env python3
# Static IR drop in the test modes

import argparse
import csv
import json
import os
import pathlib
import re
import sys
import tomllib

from checks_common import (ROOT, Check, guarded, kit, kit_name, liberty_revision, macros, power_corner, read_figures,
                           shorter, sram_libraries, stdcell_liberty)

MODES = ["shift", "capture", "mbist"]
RAILS = ["VDD", "VSS"]

# Static IR limit and power margin, in the specification
LIMIT_PCT = 2.0
SCALE = 1.25

# Capture clock, the functional core_clk
CAPTURE_PERIOD_NS = 8.70

MIN_ANNOTATED_PCT = 95.0
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock", "Pad"]
SCOPES = {"shift": "scan_shift_top/dut", "capture": "scan_shift_top/dut", "mbist": "bist_top/dut"}
TIMING = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)")

ACTIVITY_NOTES = {
    "shift": "netlist scan shift simulation, pseudo-random patterns through all eight chains",
    "capture": "netlist capture simulation, loads of pseudo-random patterns through all eight chains, "
               "each followed by two clock pulses at 8.70 ns with scan_en low",
    "mbist": "netlist MBIST simulation started from APB, March C- on all ten macros at once",
}


def window_saif(check, source, target, start_ps, top):
    """Count the dump's times from the window's start.

    Verilator's SAIF counts the time before $dumpvars as low, and a net that
    is high through the whole dump as one toggle, so both are taken out. Other
    top-level instances than the bench (a fault module) are left out, because
    OpenSTA reads only one.
    """
    lines = source.read_text(errors="replace").splitlines()
    duration = None
    for line in lines[:20]:
        match = re.match(r"^\(DURATION (\d+)\)$", line.strip())
        if match:
            duration = int(match.group(1))
    if duration is None:
        check.fail(f"{source} has no DURATION line")
    length = duration - start_ps
    if length <= 0:
        check.fail(f"{source}: the dump ends at {duration} ps, before the window's start at {start_ps} ps")

    output = []
    nets = 0
    depth = 0
    keep = True
    for line in lines:
        stripped = line.strip()
        if depth == 1 and stripped.startswith("(INSTANCE "):
            keep = stripped.split()[1] == top
        opened = line.count("(") - line.count("\\(")
        closed = line.count(")") - line.count("\\)")
        depth += opened - closed
        if not keep:
            if depth == 1:
                keep = True
            continue
        if stripped.startswith("(DURATION"):
            line = f"(DURATION {length})"
        elif "(T0 " in line:
            match = TIMING.search(line)
            if not match:
                check.fail(f"{source}: unparsed line '{stripped}'")
            low, high, floating, unknown, both, toggles = (int(value) for value in match.groups())
            low -= start_ps
            if low < 0 or low + high + floating + unknown + both != length:
                check.fail(f"{source}: times in '{stripped}' do not add up to the window of {length} ps")
            if high == length and toggles == 1:
                toggles = 0
            line = (f"{line[:match.start()]}(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) "
                    f"(TB {both}) (TC {toggles}){line[match.end():]}")
            nets += 1
        output.append(line)
    if depth != 0:
        check.fail(f"{source}: unbalanced parentheses")
    if nets == 0:
        check.fail(f"{source} has no net activity under {top}")
    target.write_text("\n".join(output) + "\n")
    return nets, length


def burst_saif(check, windows, target, top):
    """Add up the capture windows, each the difference of two dumps.

    Both dumps of a window start at the same point of the same run, and one
    stops at the window's start, the other at its end. Their difference is the
    window's activity, free of the toggle that Verilator counts for every net
    that is high when the dump starts.
    """
    totals = None
    template = None
    length_ps = 0
    for window in windows:
        before = window["start"].read_text(errors="replace").splitlines()
        after = window["end"].read_text(errors="replace").splitlines()
        if len(before) != len(after):
            check.fail(f"{window['start'].name} and {window['end'].name} list different nets")
        output = []
        deltas = []
        path = []
        depth = 0
        keep = True
        for line, other in zip(before, after):
            stripped = other.strip()
            if depth == 1 and stripped.startswith("(INSTANCE "):
                keep = stripped.split()[1] == top
            if stripped.startswith("(INSTANCE "):
                path.append((depth, stripped.split()[1]))
            opened = other.count("(") - other.count("\\(")
            closed = other.count(")") - other.count("\\)")
            depth += opened - closed
            while path and depth <= path[-1][0]:
                path.pop()
            if not keep:
                if depth == 1:
                    keep = True
                continue
            if stripped.startswith("(DURATION"):
                start = int(re.match(r"^\(DURATION (\d+)\)$", line.strip()).group(1))
                end = int(re.match(r"^\(DURATION (\d+)\)$", stripped).group(1))
                if abs(start - 1000 * window["from_ns"]) > 1 or abs(end - 1000 * window["to_ns"]) > 1:
                    check.fail(f"capture window {window['index']}: the dumps end at {start} and {end} ps, not at "
                               f"the window's {window['from_ns']} and {window['to_ns']} ns")
                output.append(None)
            elif "(T0 " in other:
                first, second = TIMING.search(line), TIMING.search(other)
                if not first or not second:
                    check.fail(f"{window['end'].name}: unparsed line '{stripped}'")
                if line[:first.start()] != other[:second.start()]:
                    check.fail(f"{window['start'].name} and {window['end'].name} differ at '{stripped}'")
                delta = [int(b) - int(a) for a, b in zip(first.groups(), second.groups())]
                if min(delta) < 0 or sum(delta[:5]) != end - start:
                    check.fail(f"capture window {window['index']}: '{stripped}' does not follow "
                               f"'{line.strip()}' over the window of {end - start} ps")
                name = stripped[1:].split()[0]
                scope = "/".join(entry[1] for entry in path)
                if scope == SCOPES["capture"]:
                    window.setdefault("nets", {})[name] = delta
                deltas.append(delta)
                output.append((other[:second.start()], other[second.end():]))
            else:
                output.append(other)
        if depth != 0:
            check.fail(f"{window['end'].name}: unbalanced parentheses")

        # Window contents
        clock = window.get("nets", {}).get("core_clk")
        scan_enable = window.get("nets", {}).get("scan_en")
        if not clock or not scan_enable:
            check.fail(f"capture window {window['index']}: no core_clk or scan_en under {SCOPES['capture']}")
        if clock[5] != 2 * window["pulses"]:
            check.fail(f"capture window {window['index']}: core_clk toggles {clock[5]} times, "
                       f"not the {2 * window['pulses']} of {window['pulses']} capture pulses")
        if scan_enable[1] != 0 or scan_enable[5] != 0:
            check.fail(f"capture window {window['index']}: scan_en is high for {scan_enable[1]} ps "
                       f"and toggles {scan_enable[5]} times")
        length_ps += end - start
        if totals is None:
            totals, template = [list(delta) for delta in deltas], output
        elif output != template:
            check.fail(f"capture window {window['index']} lists other nets than window 1")
        else:
            for total, delta in zip(totals, deltas):
                for index in range(6):
                    total[index] += delta[index]
    if not totals:
        check.fail(f"the capture windows hold no net activity under {top}")

    lines = []
    counts = iter(totals)
    for entry in template:
        if entry is None:
            lines.append(f"(DURATION {length_ps})")
        elif isinstance(entry, tuple):
            low, high, floating, unknown, both, toggles = next(counts)
            lines.append(f"{entry[0]}(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown}) (TB {both}) "
                         f"(TC {toggles}){entry[1]}")
        else:
            lines.append(entry)
    target.write_text("\n".join(lines) + "\n")
    return len(totals), length_ps


def scope_net(check, path, scope, net):
    """Duration, high time and toggles of one net in the SAIF's scope."""
    text = path.read_text(errors="replace")
    duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    instance = re.search(rf"^\s*\(INSTANCE {re.escape(scope.split('/')[-1])}\s*$", text, re.M)
    if not duration or not instance:
        check.fail(f"{path} has no DURATION or no {scope} scope")
    match = re.compile(rf"^\s*\({net} \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)\s*$", re.M).search(text, instance.end())
    if not match:
        check.fail(f"{path} has no {net} in {scope}")
    return int(duration.group(1)), int(match.group(1)), int(match.group(2))


def capture_edges(check, path):
    """Capture edges of core_clk in a capture SAIF, with scan_en low throughout."""
    duration, _, toggles = scope_net(check, path, SCOPES["capture"], "core_clk")
    if toggles == 0:
        check.fail(f"{shorter(path)}: the capture window holds no core_clk edge")
    if toggles % 2:
        check.fail(f"{shorter(path)}: core_clk toggles {toggles} times, which is not a whole number of pulses")
    period = 2.0 * duration / toggles / 1000.0
    if abs(period - CAPTURE_PERIOD_NS) > 0.01 * CAPTURE_PERIOD_NS:
        check.fail(f"{shorter(path)}: core_clk pulses every {period:.2f} ns on average, "
                   f"not at {CAPTURE_PERIOD_NS:.2f} ns")
    _, high, changes = scope_net(check, path, SCOPES["capture"], "scan_en")
    if high or changes:
        check.fail(f"{shorter(path)}: scan_en is high for {high} ps of the capture window")
    return toggles // 2


def saif_clock_period(check, path, scope):
    """core_clk period in the SAIF's scope, from its toggle count."""
    text = path.read_text(errors="replace")
    duration = re.search(r"^\(DURATION (\d+)\)$", text, re.M)
    instance = re.search(rf"^\s*\(INSTANCE {re.escape(scope.split('/')[-1])}\s*$", text, re.M)
    if not duration or not instance:
        check.fail(f"{path} has no DURATION or no {scope} scope")
    clock = re.compile(r"^\s*\(core_clk \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)\s*$", re.M).search(text, instance.end())
    if not clock or int(clock.group(1)) == 0:
        check.fail(f"{path} has no core_clk toggles in {scope}")
    return 2.0 * int(duration.group(1)) / int(clock.group(1)) / 1000.0


def run_simulation(check, script, arguments, log):
    text = check.run([sys.executable, ROOT / "scripts" / script, *arguments], log, timeout=3600)
    for line in text.splitlines():
        if line.startswith("FIGURE") or re.match(r"^\S+: (PASS|FAIL)", line):
            print(f"  {line}")
    if not re.search(r"^\S+: PASS$", text, re.M):
        check.fail(f"{script} did not pass, see {shorter(log)}")
    return read_figures(text)


def nanoseconds(check, figures, name, script):
    try:
        return float(figures[name])
    except (KeyError, ValueError):
        check.fail(f"{script} printed no figure {name}")


def supply_voltage(check, liberty):
    match = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", liberty.read_text(errors="replace"), re.M)
    if not match:
        check.fail(f"{liberty} gives no nom_voltage")
    return float(match.group(1))


def tap_sources(check):
    path = check.need_file(ROOT / "signoff/bhd.toml", "sign-off configuration")
    try:
        sources = tomllib.loads(path.read_text())["power"]["sources"]
    except (KeyError, tomllib.TOMLDecodeError) as error:
        check.fail(f"{path} has no readable [power] sources ({error})")
    points = {}
    for rail in RAILS:
        entries = sources.get(rail, [])
        if not entries:
            check.fail(f"{path} names no {rail} source")
        for entry in entries:
            if len(entry) != 3 or entry[0] != "TopMetal1":
                check.fail(f"{path}: {rail} source {entry} is not a TopMetal1 point")
        points[rail] = [(float(x), float(y)) for _, x, y in entries]
    return points


def read_voltages(check, path, rail, supply):
    """Drop at every supply pin of the scaled run, worst first."""
    if not path.is_file():
        check.fail(f"OpenROAD wrote no voltage file {path}")
    drops = []
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                check.fail(f"{path}: unparsed row {row}")
            drop = supply - voltage if rail == "VDD" else voltage
            drops.append((drop, row["Instance"], x, y))
    if not drops:
        check.fail(f"{path} lists no pin")
    drops.sort(reverse=True)
    return drops


def region(x, y, die):
    x0, y0, x1, y1 = die
    across = ["west", "centre", "east"][min(2, int(3 * (x - x0) / (x1 - x0)))]
    up = "south" if y < (y0 + y1) / 2 else "north"
    return f"{up} {across}"


def nearest_macro(x, y, outlines):
    best = None
    for name, (master, x0, y0, x1, y1) in outlines.items():
        distance = (max(x0 - x, 0.0, x - x1) ** 2 + max(y0 - y, 0.0, y - y1) ** 2) ** 0.5
        if best is None or distance < best[1]:
            best = (name, distance)
    return best


def grid_reports(check, text, log):
    """The psm report of each rail, at the mode's power and at the scaled power."""
    results = {}
    sections = re.split(r"^grid (VDD|VSS) at (the mode's power|\S+ times the mode's power)$", text, flags=re.M)
    for index in range(1, len(sections) - 2, 3):
        rail, which, body = sections[index], sections[index + 1], sections[index + 2]
        key = (rail, "base" if which == "the mode's power" else "scaled")
        report = re.search(r"^#+ IR report #+$(.*?)^#+$", body, re.M | re.S)
        if not report:
            check.fail(f"no IR report for {rail} at {which} in {shorter(log)}")
        lines = [line for line in report.group(0).splitlines() if line.strip()]
        values = {}
        for label, name in (("Net", "net"), ("Total power", "power_w"), ("Supply voltage", "supply_v"),
                            ("Worstcase voltage", "worst_v"), ("Worstcase IR drop", "drop_v"),
                            ("Percentage drop", "drop_pct")):
            match = re.search(rf"^{label}\s*:\s*(\S+)", report.group(1), re.M)
            if not match:
                check.fail(f"the {rail} IR report in {shorter(log)} has no '{label}' line")
            values[name] = match.group(1)
        if values["net"] != rail:
            check.fail(f"the IR report under {rail} in {shorter(log)} is for {values['net']}")
        try:
            for name in ("power_w", "supply_v", "worst_v", "drop_v", "drop_pct"):
                values[name] = float(values[name])
        except ValueError:
            check.fail(f"unparsed figure in the {rail} IR report of {shorter(log)}")
        if not re.search(rf"All shapes on net {rail} are connected", body):
            check.fail(f"no connectivity line for {rail} before its IR report in {shorter(log)}")
        values["lines"] = lines
        results[key] = values
    for rail in RAILS:
        for kind in ("base", "scaled"):
            if (rail, kind) not in results:
                check.fail(f"no {kind} IR report for {rail} in {shorter(log)}")
    return results


def analyze_mode(check, mode, saif, args, work, sources, supply, corner, liberty):
    folder = work / mode
    folder.mkdir(parents=True, exist_ok=True)
    for name in ("power.json", "VDD.voltage.csv", "VSS.voltage.csv", "VDD.vsrc", "VSS.vsrc"):
        (folder / name).unlink(missing_ok=True)
    sdc = check.need_file(ROOT / f"constraints/bhd_{mode}.sdc", "mode constraints")
    source_list = " ".join(f"{rail} {{{' '.join(f'{{{x} {y}}}' for x, y in sources[rail])}}}" for rail in RAILS)
    environment = dict(os.environ, IR_DB=str(args.db), IR_CORNER=corner, IR_CELL_LIBERTY=str(liberty),
                       IR_MACROS=" ".join(macros()), IR_SDC=str(sdc.relative_to(ROOT)), IR_SPEF=str(args.spef),
                       IR_SAIF=str(saif), IR_SCOPE=SCOPES[mode], IR_SUPPLY=f"{supply}", IR_SCALE=f"{SCALE}",
                       IR_SOURCES=source_list, IR_WORK=str(folder))
    log = folder / "ir.log"
    text = check.run(["openroad", "-no_init", "-no_splash", "-threads", args.jobs, "-exit",
                      ROOT / "scripts/ir_modes.tcl"], log, timeout=3600, env=environment)
    if "grid analysis done" not in text:
        check.fail(f"{mode}: the OpenROAD run ended early, see {shorter(log)}")

    # Constraints and activity
    periods = dict(re.findall(r"^clock (\w+) period ([0-9.]+)$", text, re.M))
    if "core_clk" not in periods:
        check.fail(f"{mode}: no core_clk period in {shorter(log)}")
    annotated = re.search(r"^Annotated (\d+) pin activities\.$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)$", text, re.M)
    if not annotated or not unannotated:
        check.fail(f"{mode}: no activity annotation summary in {shorter(log)}")
    share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
    check.step(f"{mode}: {annotated.group(1)} pins annotated from {saif.name}, {unannotated.group(1)} not ({share:.1f}%)")
    if share < MIN_ANNOTATED_PCT:
        check.fail(f"{mode}: only {share:.1f}% of the pins have activity from {saif}, "
                   f"which names too few nets of the design under {SCOPES[mode]}")

    # Power
    report = folder / "power.json"
    if "power report written" not in text or not report.is_file():
        check.fail(f"{mode}: OpenROAD wrote no power report")
    groups = json.loads(report.read_text())
    for group in [*STANDARD_CELL_GROUPS, "Macro", "Total"]:
        if group not in groups or "total" not in groups[group]:
            check.fail(f"{mode}: the power report has no {group} group")
    total = groups["Total"]["total"]
    instance_power = re.search(r"^instance power (\S+) W over (\d+) instances$", text, re.M)
    if not instance_power or total <= 0.0:
        check.fail(f"{mode}: no instance power in {shorter(log)}")
    if abs(float(instance_power.group(1)) - total) > 0.005 * total:
        check.fail(f"{mode}: instance powers add up to {instance_power.group(1)} W, not the report's {total} W")

    # Outlines
    outlines = {}
    for name, master, *box in re.findall(r"^macro (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M):
        outlines[name] = (master, *(float(value) for value in box))
    die = re.search(r"^die (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if len(outlines) != 10 or not die:
        check.fail(f"{mode}: {len(outlines)} macro outlines and {'a' if die else 'no'} die outline in {shorter(log)}")
    die = tuple(float(value) for value in die.groups())

    # Grid
    grids = grid_reports(check, text, log)
    rails = {}
    for rail in RAILS:
        base, scaled = grids[(rail, "base")], grids[(rail, "scaled")]
        if abs(base["power_w"] - total) > 0.01 * total:
            check.fail(f"{mode} {rail}: the grid analysis loaded {base['power_w']:.3e} W, "
                       f"not the mode's {total:.3e} W")
        if base["drop_v"] <= 0.0:
            check.fail(f"{mode} {rail}: the grid analysis found no drop")
        ratio = scaled["drop_v"] / base["drop_v"]
        # The reports give three digits, so the ratio is known to about 1%
        if abs(ratio - SCALE) > 0.015 * SCALE:
            check.fail(f"{mode} {rail}: the drop grew {ratio:.3f} times with {SCALE} times the power")
        drops = read_voltages(check, folder / f"{rail}.voltage.csv", rail, supply)
        worst_drop, worst_instance, x, y = drops[0]
        if abs(worst_drop - scaled["drop_v"]) > 0.02 * scaled["drop_v"] + 1e-4:
            check.problem(f"{mode} {rail}: the worst pin drop {1e3 * worst_drop:.2f} mV differs from the report's "
                          f"{1e3 * scaled['drop_v']:.2f} mV")
        macro_drops = {}
        for drop, instance, _, _ in drops:
            if instance in outlines and instance not in macro_drops:
                macro_drops[instance] = drop
        nearest = nearest_macro(x, y, outlines)
        drop_mv = 1e3 * scaled["drop_v"]
        drop_pct = 100.0 * scaled["drop_v"] / supply
        rails[rail] = {
            "drop_mv": drop_mv, "drop_pct": drop_pct, "base_mv": 1e3 * base["drop_v"], "ratio": ratio,
            "verdict": "pass" if drop_pct <= LIMIT_PCT else "FAIL", "lines": base["lines"] + scaled["lines"],
            "worst": (worst_instance, x, y, region(x, y, die), nearest), "macros": macro_drops,
        }
        check.step(f"{mode} {rail}: {drop_mv:.2f} mV ({drop_pct:.3f}% of {supply:.2f} V) at {SCALE} times "
                   f"{1e3 * total:.2f} mW, worst at ({x:.1f}, {y:.1f}) um in the {region(x, y, die)}, "
                   f"{nearest[1]:.0f} um from {nearest[0]}")
        check.figure(f"ir_{mode}_{rail}_mv", f"{drop_mv:.3f}")
        check.figure(f"ir_{mode}_{rail}_pct", f"{drop_pct:.4f}")
    return {"power_mw": 1e3 * total, "groups": groups, "periods": periods, "share": share, "rails": rails,
            "outlines": outlines}


def mode_report(mode, result, window, cells):
    lines = [f"Static IR drop, {mode} mode (written by scripts/ir_modes.py)", "",
             f"liberty   {cells}",
             f"activity  {ACTIVITY_NOTES[mode]}", f"window    {window}",
             f"clocks    " + ", ".join(f"{name} {period} ns" for name, period in sorted(result["periods"].items())),
             f"annotated {result['share']:.1f}% of the pins", "",
             f"{'group':14} {'power mW':>10}"]
    for group in [*STANDARD_CELL_GROUPS, "Macro", "Total"]:
        lines.append(f"{group:14} {1e3 * result['groups'][group]['total']:10.3f}")
    for rail, figures in result["rails"].items():
        instance, x, y, place, (macro, distance) = figures["worst"]
        lines += ["", f"{rail}: {figures['drop_mv']:.2f} mV at {SCALE} times the power "
                      f"({figures['base_mv']:.2f} mV at the mode's power, ratio {figures['ratio']:.3f})",
                  f"worst pin {instance} at ({x:.1f}, {y:.1f}) um, {place}, {distance:.0f} um from {macro}",
                  "macro pins, worst drop at the scaled power:"]
        for name, drop in sorted(figures["macros"].items(), key=lambda item: -item[1]):
            master = result["outlines"][name][0]
            lines.append(f"  {name:44} {master:34} {1e3 * drop:7.2f} mV")
        lines += ["grid analysis (psm), at the mode's power and then at the scaled power:",
                  *[f"  {line}" for line in figures["lines"]]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--netlist", required=True, help="final netlist, for the simulations")
    parser.add_argument("--chains", required=True, help="chain order from the stitching")
    parser.add_argument("--spef", required=True, help="slow-corner parasitics")
    parser.add_argument("--work", default=str(ROOT / "build/reports/ir"))
    parser.add_argument("--simulations", default=str(ROOT / "build/checks/ir"), help="work folder of the simulations")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--shift-saif", help="shift activity already cut to its window; the simulation is skipped")
    parser.add_argument("--capture-saif", help="capture activity already cut to its windows; the simulation "
                                               "is skipped")
    parser.add_argument("--capture-loads", type=int, default=8, help="loads of the chains, each followed by a capture")
    parser.add_argument("--mbist-saif", help="MBIST activity already cut to its window; the simulation is skipped")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    check = Check("ir-reports")
    check.need_tools("openroad", "verilator", "yosys")
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    (work / "summary.txt").unlink(missing_ok=True)
    simulations = pathlib.Path(args.simulations).absolute()
    simulations.mkdir(parents=True, exist_ok=True)
    modes = args.modes.split(",")
    if not modes or any(mode not in MODES for mode in modes):
        check.fail(f"--modes takes a list from {','.join(MODES)}, not {args.modes}")

    # Inputs
    args.db = check.need_file(pathlib.Path(args.db).absolute(), "database")
    args.spef = check.need_file(pathlib.Path(args.spef).absolute(), "SPEF")
    corner = power_corner()
    if not corner:
        check.fail("signoff/bhd.limits.toml names no [power] corner")
    liberty = stdcell_liberty(check, corner)
    check.need_file(kit(check) / "sg13g2_stdcell/lef/sg13g2_tech.lef", "technology LEF")
    sram_libraries(check, corner)
    supply = supply_voltage(check, liberty)
    cells = f"{kit_name(liberty)} (revision {liberty_revision(liberty)}), SRAMs from the kit at {corner}"
    sources = tap_sources(check)
    check.step(f"database {shorter(args.db)}, parasitics {shorter(args.spef)}, corner {corner} at {supply:.2f} V")
    for rail in RAILS:
        check.step(f"{rail} sources: " + ", ".join(f"({x:.1f}, {y:.1f})" for x, y in sources[rail]))

    # Shift and capture activity
    saifs = {}
    windows = {}
    shift_needed = "shift" in modes and not args.shift_saif
    capture_needed = "capture" in modes and not args.capture_saif
    if shift_needed or capture_needed:
        netlist = check.need_file(pathlib.Path(args.netlist).absolute(), "netlist")
        chains = check.need_file(pathlib.Path(args.chains).absolute(), "chain order")
        raw = simulations / "shift_raw.saif"
        bursts = simulations / "capture"
        arguments = ["--netlist", netlist, "--chains", chains, "--work", simulations / "scan_shift",
                     "--jobs", args.jobs]
        if shift_needed:
            arguments += ["--saif", raw]
        if capture_needed:
            arguments += ["--capture-saif", bursts, "--capture-loads", args.capture_loads]
        figures = run_simulation(check, "scan_shift.py", arguments, simulations / "scan_shift.log")

    if "shift" in modes:
        if args.shift_saif:
            saifs["shift"] = check.need_file(pathlib.Path(args.shift_saif).absolute(), "shift activity")
            windows["shift"] = f"as given in {saifs['shift']}"
        else:
            start = nanoseconds(check, figures, "activity_from_ns", "scan_shift.py")
            end = nanoseconds(check, figures, "activity_to_ns", "scan_shift.py")
            saifs["shift"] = work / "shift.saif"
            nets, length = window_saif(check, raw, saifs["shift"], round(1000 * start), "scan_shift_top")
            if abs(length / 1000 - (end - start)) > 1.0:
                check.fail(f"the shift dump lasts {length / 1000:.1f} ns, not the shift's {end - start:.1f} ns")
            windows["shift"] = f"{start:.1f} to {end:.1f} ns of the shift simulation ({nets} nets and pins)"
        check.step(f"shift activity {shorter(saifs['shift'])}, {windows['shift']}")

    # Capture activity
    # Only the capture pulses count. Each window runs from 20 ns after scan_en
    # falls to the end of the last pulse's period, and the loads between them
    # are left out.
    if "capture" in modes:
        if args.capture_saif:
            saifs["capture"] = check.need_file(pathlib.Path(args.capture_saif).absolute(), "capture activity")
            edges = capture_edges(check, saifs["capture"])
            windows["capture"] = f"as given in {saifs['capture']}, {edges} capture edges"
        else:
            count = int(nanoseconds(check, figures, "capture_windows", "scan_shift.py"))
            if count != args.capture_loads:
                check.fail(f"scan_shift.py dumped {count} capture windows, not {args.capture_loads}")
            capture = []
            for index in range(1, count + 1):
                window = {"index": index, "start": bursts / f"window{index}_start.saif",
                          "end": bursts / f"window{index}_end.saif",
                          "from_ns": nanoseconds(check, figures, f"capture{index}_from_ns", "scan_shift.py"),
                          "to_ns": nanoseconds(check, figures, f"capture{index}_to_ns", "scan_shift.py"),
                          "pulses": int(nanoseconds(check, figures, f"capture{index}_pulses", "scan_shift.py"))}
                for key in ("start", "end"):
                    check.need_file(window[key], f"capture window {index} dump")
                if window["pulses"] < 1:
                    check.fail(f"capture window {index} holds {window['pulses']} pulses")
                span = window["to_ns"] - window["from_ns"]
                if abs(span - window["pulses"] * CAPTURE_PERIOD_NS) > 1e-3:
                    check.fail(f"capture window {index} lasts {span:.3f} ns, not {window['pulses']} periods "
                               f"of {CAPTURE_PERIOD_NS:.2f} ns")
                capture.append(window)
            saifs["capture"] = work / "capture.saif"
            nets, length = burst_saif(check, capture, saifs["capture"], "scan_shift_top")
            edges = capture_edges(check, saifs["capture"])
            expected = sum(window["pulses"] for window in capture)
            if edges != expected:
                check.fail(f"the capture windows hold {edges} core_clk edges, not the {expected} pulses applied")
            for window in capture:
                clock = window["nets"]["core_clk"]
                check.step(f"capture window {window['index']}: {window['from_ns']:.3f} to {window['to_ns']:.3f} ns, "
                           f"core_clk {clock[5] // 2} rising edges, "
                           f"{sum(delta[5] for delta in window['nets'].values())} net toggles in the netlist")
            windows["capture"] = (f"{count} windows of {capture[0]['pulses']} capture pulses at "
                                  f"{CAPTURE_PERIOD_NS:.2f} ns, one after each load ({length / 1000:.1f} ns, "
                                  f"{edges} core_clk edges, {nets} nets and pins)")
        check.step(f"capture activity {shorter(saifs['capture'])}, {windows['capture']}")

    # MBIST activity
    if "mbist" in modes:
        if args.mbist_saif:
            saifs["mbist"] = check.need_file(pathlib.Path(args.mbist_saif).absolute(), "MBIST activity")
            windows["mbist"] = f"as given in {saifs['mbist']}"
        else:
            netlist = check.need_file(pathlib.Path(args.netlist).absolute(), "netlist")
            raw = simulations / "mbist_raw.saif"
            figures = run_simulation(check, "bist_netlist.py", ["--netlist", netlist, "--work", simulations / "bist",
                                                                 "--saif", raw, "--jobs", args.jobs],
                                     simulations / "bist_netlist.log")
            start = nanoseconds(check, figures, "activity_from_ns", "bist_netlist.py")
            seen = nanoseconds(check, figures, "activity_end_seen_ns", "bist_netlist.py")
            saifs["mbist"] = work / "mbist.saif"
            nets, length = window_saif(check, raw, saifs["mbist"], round(1000 * start), "bist_top")
            if start + length / 1000 < seen:
                check.fail(f"the MBIST dump ends before the end of the run was seen at {seen:.1f} ns")
            windows["mbist"] = (f"{start:.1f} to {start + length / 1000:.1f} ns of the MBIST run from APB, "
                                f"end of the march seen at {seen:.1f} ns ({nets} nets and pins)")
        check.step(f"MBIST activity {shorter(saifs['mbist'])}, {windows['mbist']}")

    # Power and grid per mode
    results = {}
    for mode in modes:
        check.step(f"{mode}: power and grid analysis")
        results[mode] = analyze_mode(check, mode, saifs[mode], args, work, sources, supply, corner, liberty)
        mode_clock = float(results[mode]["periods"]["core_clk"])
        activity_clock = saif_clock_period(check, saifs[mode], SCOPES[mode])
        if abs(mode_clock - activity_clock) > 0.01 * mode_clock:
            check.fail(f"{mode}: the activity's core_clk runs at {activity_clock:.2f} ns, "
                       f"the mode's constraints at {mode_clock:.2f} ns")
        (work / mode / "ir.txt").write_text(mode_report(mode, results[mode], windows[mode], cells))

    # Summary
    lines = [f"Static IR drop per mode and rail (written by scripts/ir_modes.py)", "",
             f"database    {shorter(args.db)}", f"parasitics  {shorter(args.spef)}", f"liberty     {cells}",
             f"corner      {corner}, drop in % of {supply:.2f} V, power scaled by {SCALE}, limit {LIMIT_PCT:.1f}%",
             "sources     " + "; ".join(f"{rail} " + ", ".join(f"({x:.1f}, {y:.1f})" for x, y in sources[rail])
                                        for rail in RAILS), "",
             f"{'mode':8} {'core_clk':>9} {'power mW':>9} {'x1.25 mW':>9} {'rail':5} {'drop mV':>8} {'drop %':>7} "
             f"{'result':6} worst place"]
    for mode, result in results.items():
        for rail, figures in result["rails"].items():
            instance, x, y, place, (macro, distance) = figures["worst"]
            lines.append(f"{mode:8} {float(result['periods']['core_clk']):6.2f} ns {result['power_mw']:9.2f} "
                         f"{SCALE * result['power_mw']:9.2f} {rail:5} {figures['drop_mv']:8.2f} "
                         f"{figures['drop_pct']:7.3f} {figures['verdict']:6} ({x:.0f}, {y:.0f}) um {place}, "
                         f"{distance:.0f} um from {macro}")
    lines.append("")
    for mode in results:
        lines.append(f"{mode}: {ACTIVITY_NOTES[mode]}; window {windows[mode]}")
    summary = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(summary)
    print(summary, end="")
    check.step(f"summary in {shorter(work / 'summary.txt')}")

    for mode, result in results.items():
        for rail, figures in result["rails"].items():
            if figures["verdict"] != "pass":
                instance, x, y, place, (macro, distance) = figures["worst"]
                worst_macros = sorted(figures["macros"].items(), key=lambda item: -item[1])[:3]
                check.problem(f"{mode} {rail}: {figures['drop_pct']:.3f}% is above {LIMIT_PCT:.1f}%, worst at "
                              f"({x:.0f}, {y:.0f}) um in the {place}; macros with the worst drop: "
                              + ", ".join(f"{name} {1e3 * drop:.1f} mV" for name, drop in worst_macros))
    check.finish()


if __name__ == "__main__":
    guarded("ir-reports", main)
