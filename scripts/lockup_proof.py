#!/usr/bin/env python3
# Proof of the lockup-latch exception outside shift

import argparse
import concurrent.futures
import fnmatch
import os
import pathlib
import re
import subprocess
import time
import tomllib

import flat_netlist
import liberty
from checks_common import ROOT, Check, guarded, kit, liberty_revision, macros, shorter, stdcell_liberty

# The cells that the lockup section of the port constraints names
LATCH_CELL = "sg13g2_dllrq_1"
LATCH_PATTERN = "scan_lockup_*"
SCAN_ENABLE = "scan_en"
PORT_CONSTRAINTS = "constraints/bhd_ports.sdc"

SEQUENTIAL = ("ff", "latch", "ff_bank", "latch_bank", "statetable")
STATE_FUNCTIONS = ("next_state", "clocked_on", "clocked_on_also", "clear", "preset", "data_in", "enable",
                   "enable_also")
SESSION_SECONDS = 900
MAX_JOBS = 4


class Library:
    """Cells of one Liberty file, read once."""

    def __init__(self, path):
        self.path = pathlib.Path(path)
        self.cells = liberty.cells(liberty.parse(self.path.read_text(errors="replace")))
        self.identity = {}

    def direction(self, cell, pin):
        pins = liberty.pins(self.cells[cell])
        return pins[pin].attributes.get("direction") if pin in pins else None

    def identity_input(self, cell):
        if cell not in self.identity:
            self.identity[cell] = liberty.identity_input(self.cells[cell])
        return self.identity[cell]

    def is_passive(self, cell):
        """No output pin and no state, so the cell passes no value on (an antenna diode)."""
        cell = self.cells[cell]
        return (not any(group.kind in SEQUENTIAL for group in cell.groups)
                and all(pin.attributes.get("direction") == "input" for pin in liberty.pins(cell).values()))

    def is_scan_flop(self, cell):
        if cell not in self.cells:
            return False
        pins = liberty.pins(self.cells[cell])
        return ("SCD" in pins and "SCE" in pins
                and any(group.kind in ("ff", "ff_bank") for group in self.cells[cell].groups))


def platform_libraries(check):
    """The slow standard-cell Liberty first, then the other corners beside it."""
    primary = stdcell_liberty(check, "slow_1p08V_125C")
    others = sorted(path for path in primary.parent.glob("sg13g2_stdcell_*.lib") if path != primary)
    return [primary] + others


# Structure

def drivers(netlist, library, net):
    found = []
    for instance, pin in netlist.pins_on(net):
        if instance.cell in library.cells and library.direction(instance.cell, pin) in ("output", "inout"):
            found.append(("pin", instance, pin))
    for port, direction in netlist.ports_on(net):
        if direction in ("input", "inout"):
            found.append(("port", port, None))
    root = netlist.net(net)
    if root.startswith("const"):
        found.append(("constant", root, None))
    return found


def trace_loads(netlist, library, net):
    """Loads of a net through identity cells: (kind, object, pin, cells crossed), problems."""
    loads = []
    problems = []
    visited = set()
    pending = [(net, [])]
    while pending:
        net, crossed = pending.pop()
        root = netlist.net(net)
        if root in visited:
            problems.append(f"net {root} is reached twice (a loop through identity cells)")
            continue
        visited.add(root)
        sources = drivers(netlist, library, root)
        if len(sources) != 1:
            problems.append(f"net {root} has {len(sources)} drivers")
        for port, direction in netlist.ports_on(root):
            if direction in ("output", "inout"):
                loads.append(("port", port, None, crossed))
        for instance, pin in netlist.pins_on(root):
            if instance.cell not in library.cells:
                loads.append(("unknown", instance, pin, crossed))
                continue
            direction = library.direction(instance.cell, pin)
            if direction is None:
                problems.append(f"{instance.name} ({instance.cell}) has no pin {pin} in the Liberty")
                continue
            if direction in ("output", "inout"):
                continue
            if library.is_passive(instance.cell):
                loads.append(("passive", instance, pin, crossed))
                continue
            if library.identity_input(instance.cell) == pin:
                outputs = [name for name, other in instance.pins.items()
                           if library.direction(instance.cell, name) == "output"]
                for output in outputs:
                    pending.append((instance.pins[output], crossed + [instance]))
                if not outputs:
                    problems.append(f"{instance.name} ({instance.cell}) has its output unconnected")
                continue
            loads.append(("pin", instance, pin, crossed))
    return loads, problems


def trace_source(netlist, library, net):
    """The source of a net through identity cells: (description, cells crossed), or a problem."""
    crossed = []
    visited = set()
    while True:
        root = netlist.net(net)
        if root in visited:
            return None, crossed, f"a loop through identity cells at net {root}"
        visited.add(root)
        unknown = [instance for instance, _ in netlist.pins_on(root) if instance.cell not in library.cells]
        if unknown:
            return None, crossed, f"net {root} reaches {unknown[0].name} ({unknown[0].cell}), which is not in the Liberty"
        sources = drivers(netlist, library, root)
        if len(sources) != 1:
            return None, crossed, f"net {root} has {len(sources)} drivers"
        kind, source, pin = sources[0]
        if kind == "constant":
            return None, crossed, f"net {root} is tied to {source[-1]}"
        if kind == "port":
            return source, crossed, None
        input_pin = library.identity_input(source.cell)
        if input_pin is None:
            return None, crossed, f"net {root} is driven by {source.name} ({source.cell}), not an identity cell"
        if input_pin not in source.pins:
            return None, crossed, f"{source.name} ({source.cell}) has its input unconnected"
        crossed.append(source)
        net = source.pins[input_pin]


# Cell function

def independent_of_scd(text):
    """Assignments tried and a counterexample, if the expression depends on SCD with SCE = 0."""
    expression = liberty.Expression(text)
    names = (expression.names() | {"SCD"}) - {"SCE"}
    tried = 0
    for inputs in liberty.assignments(names - {"SCD"}):
        inputs["SCE"] = 0
        values = []
        for scd in (0, 1):
            inputs["SCD"] = scd
            values.append(expression.value(inputs))
            tried += 1
        if values[0] != values[1]:
            shown = " ".join(f"{name}={value}" for name, value in sorted(inputs.items()) if name != "SCD")
            return tried, shown
    return tried, None


def depends_on_scd_in_scan(text):
    expression = liberty.Expression(text)
    names = (expression.names() | {"SCD"}) - {"SCE"}
    for inputs in liberty.assignments(names - {"SCD"}):
        inputs["SCE"] = 1
        if expression.value(dict(inputs, SCD=0)) != expression.value(dict(inputs, SCD=1)):
            return True
    return False


def check_cell(check, library, cell_name, lines):
    cell = library.cells[cell_name]
    where = f"{cell_name} in {library.path.name}"
    pins = liberty.pins(cell)
    for name in ("SCD", "SCE"):
        if pins[name].attributes.get("direction") != "input":
            check.problem(f"{where}: {name} is not an input")
    groups = [group for group in cell.groups if group.kind in SEQUENTIAL]
    if not groups:
        check.problem(f"{where}: no ff or latch group")
    tried = 0
    scan_works = False
    for group in groups:
        if group.kind == "statetable":
            check.problem(f"{where}: a statetable group, which the check cannot evaluate")
            continue
        for attribute in STATE_FUNCTIONS:
            if attribute not in group.attributes:
                continue
            text = group.attributes[attribute]
            try:
                count, counterexample = independent_of_scd(text)
            except liberty.LibertyError as error:
                check.problem(f"{where}: {group.kind} {attribute}: {error}")
                continue
            tried += count
            verdict = "independent of SCD" if counterexample is None else f"DEPENDS on SCD at {counterexample}"
            lines.append(f"  {where}: {group.kind} ({','.join(group.names)}) {attribute} \"{text}\": "
                         f"{count} evaluations with SCE=0, {verdict}")
            if counterexample is not None:
                check.problem(f"{where}: {attribute} \"{text}\" depends on SCD with SCE=0 ({counterexample})")
            if attribute == "next_state" and depends_on_scd_in_scan(text):
                scan_works = True

    # Output functions, with the state variables free
    for name, pin in sorted(pins.items()):
        if pin.attributes.get("direction") not in ("output", "inout") or "function" not in pin.attributes:
            continue
        text = pin.attributes["function"]
        try:
            count, counterexample = independent_of_scd(text)
        except liberty.LibertyError as error:
            check.problem(f"{where}: pin {name} function: {error}")
            continue
        tried += count
        lines.append(f"  {where}: pin {name} function \"{text}\": {count} evaluations with SCE=0, "
                     f"{'independent of SCD' if counterexample is None else 'DEPENDS on SCD'}")
        if counterexample is not None:
            check.problem(f"{where}: pin {name} function \"{text}\" depends on SCD with SCE=0 ({counterexample})")
    if not scan_works:
        lines.append(f"  {where}: note that next_state ignores SCD with SCE=1 too")
    return tried


# Modes

def sdc_sources(path, seen=None):
    """An SDC file and every constraints file it sources, by relative path."""
    seen = [] if seen is None else seen
    seen.append(path)
    text = (ROOT / path).read_text()
    for match in re.finditer(r"^\s*source\s+(constraints/\S+\.sdc)\s*$", text, re.M):
        if match.group(1) not in seen:
            sdc_sources(match.group(1), seen)
    return seen


def run_mode(name, sdc, netlist, top, libraries, flop_types, work):
    folder = work / "modes" / name
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sta.log"
    environment = dict(os.environ, LOCKUP_NETLIST=str(netlist), LOCKUP_TOP=top, LOCKUP_SDC=" ".join(sdc),
                       LOCKUP_LIBERTY=" ".join(str(path) for path in libraries),
                       LOCKUP_FLOP_TYPES=" ".join(flop_types))
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/lockup_modes.tcl")]
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS, env=environment)
        except subprocess.TimeoutExpired:
            return name, log, time.time() - started, f"sta timed out after {SESSION_SECONDS} s"
    status = None if result.returncode == 0 else f"sta ended with status {result.returncode}"
    return name, log, time.time() - started, status


def by_cell(instances):
    counts = {}
    for cell in instances.values():
        counts[cell] = counts.get(cell, 0) + 1
    return ", ".join(f"{cell} {count}" for cell, count in sorted(counts.items())) or "none"


def macro_libraries(check, netlist):
    used = {instance.cell for instance in netlist.instances.values()}
    names = [name for name in macros() if name in used]
    if not names:
        return []
    root = kit(check)
    return [check.need_file(root / f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib", "Liberty") for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/checks/lockup_proof"))
    parser.add_argument("--liberty", action="append",
                        help="standard-cell Liberty; the first decides the cells, every one is checked "
                             "(by default the slow corner in STDCELL_LIB_DIR, then its other corners)")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC[,SDC]",
                        help="a mode and its constraints (by default the modes of signoff/bhd.toml)")
    args = parser.parse_args()

    check = Check("lockup-proof")
    check.need_tools("sta")
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    (work / "lockup_proof.rpt").unlink(missing_ok=True)
    netlist_path = check.need_file(pathlib.Path(args.netlist).absolute(), "netlist")
    report = [f"Lockup-latch exception on {netlist_path}", ""]

    # Read the Liberty files
    paths = [check.need_file(pathlib.Path(path).absolute(), "Liberty") for path in args.liberty] \
        if args.liberty else platform_libraries(check)
    libraries = []
    for path in paths:
        try:
            libraries.append(Library(path))
        except liberty.LibertyError as error:
            check.fail(f"{path}: {error}")
        check.step(f"Liberty {shorter(path)} (revision {liberty_revision(path) or 'not given'}): "
                   f"{len(libraries[-1].cells)} cells")
    library = libraries[0]
    identity_cells = sorted(name for name in library.cells if library.identity_input(name))
    scan_types = sorted(name for name in library.cells if library.is_scan_flop(name))
    check.step(f"identity cells by function in {library.path.name}: {' '.join(identity_cells)}")
    check.step(f"scan flop types (SCD, SCE and an ff group): {' '.join(scan_types)}")
    if LATCH_CELL not in library.cells:
        check.fail(f"{LATCH_CELL} is not in {library.path}")

    # Read the netlist
    check.step(f"netlist {netlist_path}")
    try:
        netlist = flat_netlist.Netlist(netlist_path.read_text(errors="replace"))
    except flat_netlist.NetlistError as error:
        check.fail(f"{netlist_path}: {error}")
    if netlist.submodules:
        check.problem(f"the netlist is not flat: {' '.join(netlist.submodules)}")
    check.step(f"module {netlist.top}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits, "
               f"{len(netlist.module.assigns)} assign statements")
    if SCAN_ENABLE not in netlist.ports:
        check.fail(f"the netlist has no port {SCAN_ENABLE}")

    # 1. Structure
    latches = [instance for instance in netlist.instances.values()
               if instance.cell == LATCH_CELL and fnmatch.fnmatchcase(instance.name, LATCH_PATTERN)]
    # Cells outside the exception's filter are reported, not traced
    unnamed = [instance.name for instance in netlist.instances.values()
               if instance.cell == LATCH_CELL and not fnmatch.fnmatchcase(instance.name, LATCH_PATTERN)]
    named = {}
    for instance in netlist.instances.values():
        if instance.cell != LATCH_CELL and fnmatch.fnmatchcase(instance.name, LATCH_PATTERN):
            named[instance.cell] = named.get(instance.cell, 0) + 1
    check.step(f"part 1: {len(latches)} lockup latches ({LATCH_CELL} named {LATCH_PATTERN})")
    report.append("1. Structure (netlist)")
    notes = [f"{count} {cell} named {LATCH_PATTERN}, outside the exception's cell filter"
             for cell, count in sorted(named.items())]
    if unnamed:
        notes.append(f"{len(unnamed)} {LATCH_CELL} not named {LATCH_PATTERN}, outside the exception: "
                     f"{' '.join(unnamed[:5])}{' ...' if len(unnamed) > 5 else ''}")
    for line in notes:
        check.step(f"note: {line}")
        report.append(f"  note: {line}")
    if not latches:
        check.problem("the netlist has no lockup latch, so there is nothing to prove (is it stitched?)")
    sinks = {}
    other_sinks = []
    passive = []
    latch_side = {}
    for latch in sorted(latches, key=lambda instance: instance.name):
        outputs = [pin for pin in latch.pins if library.direction(LATCH_CELL, pin) == "output"]
        reached = 0
        for output in outputs:
            loads, problems = trace_loads(netlist, library, latch.pins[output])
            for problem in problems:
                check.problem(f"{latch.name}/{output}: {problem}")
            for kind, target, pin, crossed in loads:
                latch_side.update((instance.name, instance.cell) for instance in crossed)
                through = f" through {len(crossed)} identity cells" if crossed else ""
                if kind == "pin" and pin == "SCD" and target.cell in scan_types:
                    sinks.setdefault(target.name, (target, []))[1].append(latch.name)
                    reached += 1
                    continue
                if kind == "passive":
                    passive.append(f"{target.name}/{pin} ({target.cell})")
                    continue
                what = f"output port {target}" if kind == "port" else \
                    f"{target.name}/{pin} ({target.cell}{', not in the Liberty' if kind == 'unknown' else ''})"
                other_sinks.append(f"{latch.name}/{output} reaches {what}{through}")
        if not outputs:
            check.problem(f"{latch.name} has no output connected")
        elif not reached:
            check.problem(f"{latch.name} reaches no SCD pin")
    for line in other_sinks:
        check.problem(line)
        report.append(f"  other sink: {line}")
    if passive:
        line = (f"{len(passive)} loads on cells with no output pin and no state in the Liberty, which pass "
                f"nothing on: {' '.join(passive[:5])}{' ...' if len(passive) > 5 else ''}")
        check.step(line)
        report.append(f"  {line}")
    shared = [name for name, (_, sources) in sinks.items() if len(sources) > 1]
    for name in shared:
        check.step(f"note: {name}/SCD is reached from {len(sinks[name][1])} lockup latches")
    check.step(f"lockup latches reach {len(sinks)} SCD pins and {len(other_sinks)} other sinks, through "
               f"{len(latch_side)} identity cells ({by_cell(latch_side)})")
    report.append(f"  {len(latches)} lockup latches reach {len(sinks)} SCD pins of scan flops and "
                  f"{len(other_sinks)} other sinks, through {len(latch_side)} identity cells ({by_cell(latch_side)})")

    # Trace each sink flop's SCE back to scan_en
    traced = 0
    sce_depths = []
    sce_side = {}
    for name, (flop, _) in sorted(sinks.items()):
        if "SCE" not in flop.pins:
            check.problem(f"{name} has SCE unconnected")
            continue
        source, crossed, problem = trace_source(netlist, library, flop.pins["SCE"])
        if problem:
            check.problem(f"{name}/SCE: {problem}")
            report.append(f"  SCE of {name}: {problem}")
        elif source != SCAN_ENABLE:
            check.problem(f"{name}/SCE comes from port {source}, not {SCAN_ENABLE}")
        else:
            traced += 1
            sce_depths.append(len(crossed))
            sce_side.update((instance.name, instance.cell) for instance in crossed)
    depth = f", at most {max(sce_depths)} deep" if sce_depths else ""
    check.step(f"{traced} of {len(sinks)} SCE pins trace back to {SCAN_ENABLE} through {len(sce_side)} identity "
               f"cells ({by_cell(sce_side)}{depth})")
    report.append(f"  {traced} of {len(sinks)} SCE pins of those flops trace back to port {SCAN_ENABLE} "
                  f"through {len(sce_side)} identity cells ({by_cell(sce_side)}{depth})")

    # Confirm the identity cells in every Liberty file
    for cell in sorted(set(latch_side.values()) | set(sce_side.values())):
        for other in libraries:
            if cell in other.cells and other.identity_input(cell) != library.identity_input(cell):
                check.problem(f"{cell} is not an identity cell in {other.path.name}")

    # 2. Cell function
    sink_types = sorted({flop.cell for flop, _ in sinks.values()})
    check.step(f"part 2: scan flop types among the sinks: {' '.join(sink_types) or 'none'}")
    report += ["", "2. Cell function (Liberty)"]
    report += [f"  {shorter(other.path)}, revision {liberty_revision(other.path) or 'not given'}"
               for other in libraries]
    evaluations = 0
    for cell in sink_types:
        for other in libraries:
            if cell not in other.cells:
                check.problem(f"{cell} is not in {other.path}")
                continue
            lines = []
            count = check_cell(check, other, cell, lines)
            evaluations += count
            shown = [line for line in lines if "DEPENDS" in line or "note that" in line]
            verdict = "depends on SCD" if any("DEPENDS" in line for line in shown) else "independent of SCD"
            check.step(f"{cell} in {other.path.name}: {len(lines)} functions, {count} evaluations with SCE=0, {verdict}")
            report += lines
    check.step(f"{evaluations} evaluations of {len(sink_types)} cell types in {len(libraries)} Liberty files")

    # 3. Modes
    if args.mode:
        modes = {}
        for text in args.mode:
            name, _, files = text.partition("=")
            modes[name] = files.split(",")
    else:
        config = tomllib.loads((ROOT / "signoff/bhd.toml").read_text())
        modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if not modes:
        check.fail("no mode to check")
    report += ["", "3. Modes (OpenSTA case analysis on the netlist)"]
    if not args.mode:
        # Flag every other constraints file that applies the port constraints
        listed = {path for files in modes.values() for sdc in files for path in sdc_sources(sdc)}
        for path in sorted((ROOT / "constraints").glob("*.sdc")):
            relative = str(path.relative_to(ROOT))
            if relative not in listed and PORT_CONSTRAINTS in sdc_sources(relative):
                line = f"{relative} sources {PORT_CONSTRAINTS} but is no sign-off mode, not checked"
                check.step(line)
                report.append(f"  note: {line}")
    sta_libraries = [library.path] + [path for path in macro_libraries(check, netlist)]
    flop_types = scan_types
    all_scan_flops = sum(1 for instance in netlist.instances.values() if instance.cell in scan_types)
    check.step(f"part 3: {len(modes)} modes in sta, {MAX_JOBS} at a time, SCE of all {all_scan_flops} scan flops")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(MAX_JOBS, len(modes))) as pool:
        futures = [pool.submit(run_mode, name, files, netlist_path, netlist.top, sta_libraries, flop_types, work)
                   for name, files in modes.items()]
        for future in concurrent.futures.as_completed(futures):
            name, log, seconds, status = future.result()
            results[name] = (log, status)
            check.step(f"mode {name}: sta done in {seconds:.0f} s (log {shorter(log)})")
    applying = 0
    for name, files in modes.items():
        log, status = results[name]
        text = log.read_text(errors="replace")
        if status or "LOCKUP end" not in text:
            tail = " | ".join(text.splitlines()[-3:])
            check.problem(f"mode {name}: {status or 'the session ended early'} ({tail}), see {shorter(log)}")
            report.append(f"  {name}: sta failed, see {shorter(log)}")
            continue
        shift = re.search(r"^LOCKUP shift (\d) latches (-?\d+)$", text, re.M)
        port = re.search(r"^LOCKUP port case (\S) sim (\S)$", text, re.M)
        sce = re.search(r"^LOCKUP sce_pins (\d+) zero (\d+) one (\d+) unknown (\d+)$", text, re.M)
        if not shift or not port or not sce:
            check.problem(f"mode {name}: a result line is missing from {shorter(log)}")
            continue
        mode_latches = int(shift.group(2))
        applies = shift.group(1) == "0" and mode_latches > 0
        pins, zero = int(sce.group(1)), int(sce.group(2))
        summary = (f"{name} ({', '.join(files)}): exception {'applied' if applies else 'not applied'} "
                   f"({'shift declared' if shift.group(1) == '1' else f'{mode_latches} latches listed'}), "
                   f"{SCAN_ENABLE} case {port.group(1)} sim {port.group(2)}, SCE 0 on {zero} of {pins} scan flops")
        check.step(f"mode {summary}")
        report.append(f"  {summary}")
        if shift.group(1) == "1":
            continue
        if mode_latches != len(latches):
            check.problem(f"mode {name}: the lockup list holds {mode_latches} latches, the netlist {len(latches)}")
        if not applies:
            continue
        applying += 1
        if port.group(1) != "0":
            check.problem(f"mode {name}: {SCAN_ENABLE} has case value {port.group(1)}, not 0")
        if port.group(2) != "0":
            check.problem(f"mode {name}: {SCAN_ENABLE} simulates to {port.group(2)}, not 0")
        if pins != all_scan_flops:
            check.problem(f"mode {name}: sta found {pins} SCE pins, the netlist has {all_scan_flops} scan flops")
        if zero != pins:
            held = re.findall(r"^LOCKUP sce (\S+) (\S)$", text, re.M)
            check.problem(f"mode {name}: {pins - zero} SCE pins are not held at 0 "
                          f"({' '.join(f'{pin}={value}' for pin, value in held[:5])}{' ...' if len(held) > 5 else ''})")
    if not applying:
        check.problem("no mode applies the lockup exception, so the check saw nothing to prove")

    # Summary
    method = "OpenSTA case analysis (sta::pin_case_logic_value, sta::pin_sim_logic_value)"
    check.figure("lockup_latches", len(latches))
    check.figure("lockup_scd_sinks", len(sinks))
    check.figure("lockup_other_sinks", len(other_sinks))
    check.figure("lockup_passive_loads", len(passive))
    check.figure("lockup_sce_traced", traced)
    check.figure("lockup_modes_applying", applying)
    check.figure("lockup_cell_types", len(sink_types))
    summary = [f"latches {len(latches)}", f"SCD sinks {len(sinks)}", f"other sinks {len(other_sinks)}",
               f"passive loads {len(passive)}",
               f"flops {len(sinks)} of types {' '.join(sink_types) or 'none'}",
               f"SCE traces {traced} of {len(sinks)}",
               f"modes {applying} applying the exception of {len(modes)} read, scan_en by {method}",
               f"cell types {len(sink_types)} in {len(libraries)} Liberty files, {evaluations} evaluations",
               f"identity cells {' '.join(identity_cells)}"]
    report += ["", "Summary"] + [f"  {line}" for line in summary]
    report += ["", f"Verdict: {'FAIL' if check.problems else 'PASS'}"]
    report += [f"  {problem}" for problem in check.problems[:40]]
    if len(check.problems) > 40:
        report.append(f"  and {len(check.problems) - 40} more")
    (work / "lockup_proof.rpt").write_text("\n".join(report) + "\n")
    check.step("summary: " + "; ".join(summary))
    check.step(f"report {shorter(work / 'lockup_proof.rpt')}")
    check.finish()


if __name__ == "__main__":
    guarded("lockup-proof", main)
