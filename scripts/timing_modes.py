#!/usr/bin/env python3
# Timing reports of every mode

import argparse
import concurrent.futures
import hashlib
import os
import pathlib
import re
import subprocess
import textwrap
import time
import tomllib

from checks_common import ROOT, Check, guarded, kit, kit_name, liberty_revision, macros, shorter, stdcell_liberty

CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}
CHECKS = {"setup": "max", "hold": "min"}
ELECTRICAL = {"max slew": "max_slew", "max capacitance": "max_capacitance", "max fanout": "max_fanout"}
SESSION_SECONDS = 1800
MAX_JOBS = 4

NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def modes_from_config():
    """Mode names and their SDC files, in the order of the sign-off configuration."""
    config = tomllib.loads((ROOT / "signoff/bhd.toml").read_text())
    return {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}


def liberty_files(check, corner):
    cell_corner, macro_corner = CORNERS[corner]
    root = kit(check)
    files = [stdcell_liberty(check, cell_corner)]
    files += [check.need_file(root / f"sg13g2_sram/lib/{name}_{macro_corner}.lib", "Liberty") for name in macros()]
    return files


def run_session(mode, sdc, corner, liberty, spef, database, work):
    """One openroad session; returns the mode, corner, seconds and a problem or None."""
    folder = work / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.rpt"):
        old.unlink()
    log = folder / "session.log"
    environment = dict(os.environ, TIMING_OUT=str(folder), TIMING_DB=str(database), TIMING_SPEF=str(spef),
                       TIMING_LIBERTY=" ".join(str(path) for path in liberty), TIMING_SDC=" ".join(sdc),
                       TIMING_MODE=mode, TIMING_CORNER=corner)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/timing_modes.tcl")]
    started = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS, env=environment)
        except subprocess.TimeoutExpired:
            return mode, corner, time.time() - started, f"timed out after {SESSION_SECONDS} s, see {shorter(log)}"
    seconds = time.time() - started
    if result.returncode != 0:
        tail = " | ".join(log.read_text(errors="replace").splitlines()[-3:])
        return mode, corner, seconds, f"openroad ended with status {result.returncode} ({tail}), see {shorter(log)}"
    if "timing session done" not in log.read_text(errors="replace"):
        return mode, corner, seconds, f"the session did not finish, see {shorter(log)}"
    return mode, corner, seconds, None


# Report parsing

def read_report(path):
    if not path.is_file():
        raise ReportError(f"{shorter(path)} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise ReportError(f"{shorter(path)} is empty")
    return text


def unparsed(path, number, line):
    return ReportError(f"{shorter(path)}:{number}: unparsed line: {line.strip()[:120]!r}")


def parse_summary(path):
    text = read_report(path)
    summary = {"setup": {}, "hold": {}}
    patterns = [
        (r"^mode (\S+) corner (\S+)$", lambda m: summary.update(mode=m[1], corner=m[2])),
        (r"^clocks (.+)$", lambda m: summary.update(clocks=m[1].split())),
        (r"^== (setup|hold|parasitics)$", None),
        (rf"^worst slack (max|min) ({NUMBER})$", lambda m: summary[check_of(m[1])].update(wns=float(m[2]))),
        (rf"^tns (max|min) ({NUMBER})$", lambda m: summary[check_of(m[1])].update(tns=float(m[2]))),
        (r"^violating endpoints (max|min) (\d+)$", lambda m: summary[check_of(m[1])].update(violators=int(m[2]))),
        (r"^unannotated drivers (\d+) with loads (\d+)(.*)$",
         lambda m: summary.update(unannotated=int(m[1]), loaded=int(m[2]), loaded_names=m[3].split())),
        (r"^partially unannotated drivers (\d+)$", lambda m: summary.update(partial=int(m[1]))),
    ]
    for number, line in enumerate(text.splitlines(), 1):
        for pattern, action in patterns:
            match = re.match(pattern, line)
            if match:
                if action:
                    action(match)
                break
        else:
            raise unparsed(path, number, line)
    for key in ("mode", "corner", "clocks", "unannotated", "partial"):
        if key not in summary:
            raise ReportError(f"{shorter(path)} has no {key} line")
    for check in CHECKS:
        for key in ("wns", "tns", "violators"):
            if key not in summary[check]:
                raise ReportError(f"{shorter(path)} has no {check} {key} line")
    return summary


def check_of(delay):
    return "setup" if delay == "max" else "hold"


POINT = rf"^\s*(?:\d+\s+)?(?:{NUMBER}\s+){{2,4}}[\^v] (\S+) \((.+)\)$"


PATH_LINES = [
    ("start", r"^Startpoint: (.+)$"),
    ("end", r"^Endpoint: (.+)$"),
    ("group", r"^Path Group: (.+)$"),
    ("type", r"^Path Type: (max|min)$"),
    ("note", r"^\s+\(.+\)$"),
    ("header", r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$"),
    ("rule", r"^-+$"),
    ("blank", r"^\s*$"),
    ("point", POINT),
    ("slack", rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$"),
    ("arrival", rf"^\s*({NUMBER})\s+data arrival time$"),
    ("step", rf"^\s*(?:{NUMBER}\s+){{1,2}}(?:[\^v] )?[A-Za-z].*$"),
    ("borrow", r"^Time Borrowing Information$"),
    ("borrow_step", rf"^[A-Za-z].*\s{NUMBER}$"),
]


def parse_paths(path, delay):
    """The paths of one report_checks report, each with its own lines."""
    text = read_report(path)
    paths = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        for kind, pattern in PATH_LINES:
            match = re.match(pattern, line)
            if match:
                break
        else:
            raise unparsed(path, number, line)
        if kind == "start":
            if current is not None and "slack" not in current:
                raise ReportError(f"{shorter(path)}:{number}: the path from {current['start']} has no slack line")
            current = {"start": match[1], "lines": []}
            paths.append(current)
        elif current is None:
            if kind != "blank":
                raise unparsed(path, number, line)
            continue
        elif "slack" in current:
            # A latch endpoint's time borrowing follows its slack
            if kind not in ("blank", "rule", "borrow", "borrow_step"):
                raise unparsed(path, number, line)
            if kind == "borrow" or current.get("borrow"):
                current["borrow"] = True
                current["lines"].append(line)
            continue
        current["lines"].append(line)
        if kind in ("end", "group", "type"):
            current[kind] = match[1]
        elif kind == "point" and "arrival" not in current:
            current["pin"] = re.match(POINT, line)[1]
        elif kind == "arrival":
            current["arrival"] = float(match[1])
        elif kind == "slack":
            current["slack"] = float(match[1])
    if not paths:
        raise ReportError(f"{shorter(path)} holds no path")
    for item in paths:
        for key in ("end", "group", "type", "pin", "arrival", "slack"):
            if key not in item:
                raise ReportError(f"{shorter(path)}: the path from {item['start']} has no {key} line")
        if item["type"] != delay:
            raise ReportError(f"{shorter(path)}: the path from {item['start']} is of type {item['type']}, not {delay}")
    groups = [item["group"] for item in paths]
    if len(set(groups)) != len(groups):
        raise ReportError(f"{shorter(path)}: a path group is reported twice ({', '.join(groups)})")
    return paths


# OpenSTA leaves the slack column blank on some fanout rows; the slack is then
# the limit less the value.
ELECTRICAL_ROW = rf"^(\S+)\s+({NUMBER})\s+({NUMBER})\s+(?:({NUMBER}) )?\s*\((MET|VIOLATED)\)$"
ELECTRICAL_HEADER = r"^Pin\s+Limit\s+(Slew|Cap|Fanout)\s+Slack$"


def parse_electrical(path):
    """Worst pin of each limit, then the violator counts and the violators."""
    text = read_report(path)
    worst = {}
    counts = {}
    listed = {name: 0 for name in ELECTRICAL}
    section = None
    part = "worst"
    for number, line in enumerate(text.splitlines(), 1):
        if line == "== violators":
            part = "violators"
            section = None
            continue
        if re.match(r"^\s*$", line) or re.match(r"^-+$", line) or re.match(ELECTRICAL_HEADER, line):
            continue
        if line in ELECTRICAL:
            section = line
            continue
        match = re.match(r"^(max slew|max capacitance|max fanout) violators (\d+)$", line)
        if match and part == "violators":
            counts[match[1]] = int(match[2])
            continue
        match = re.match(ELECTRICAL_ROW, line)
        if match and section:
            if part == "worst":
                if section in worst:
                    raise ReportError(f"{shorter(path)}:{number}: a second worst pin for {section}")
                worst[section] = {"pin": match[1], "limit": float(match[2]), "value": float(match[3]),
                                  "slack": float(match[4]) if match[4] is not None
                                  else float(match[2]) - float(match[3])}
            else:
                listed[section] += 1
            continue
        raise unparsed(path, number, line)
    for name in ELECTRICAL:
        if name not in worst:
            raise ReportError(f"{shorter(path)} has no {name} section")
        if name not in counts:
            raise ReportError(f"{shorter(path)} has no {name} violator count")
        if listed[name] != counts[name]:
            raise ReportError(f"{shorter(path)}: {counts[name]} {name} violators counted, {listed[name]} listed")
    return {name: dict(worst[name], violators=counts[name]) for name in ELECTRICAL}


def parse_session(folder, mode, corner):
    """Every report of one session, cross-checked; raises ReportError on the first fault."""
    summary = parse_summary(folder / "summary.rpt")
    if (summary["mode"], summary["corner"]) != (mode, corner):
        raise ReportError(f"{shorter(folder)}/summary.rpt is for {summary['mode']} {summary['corner']}")
    if summary["loaded"] or summary["partial"]:
        raise ReportError(f"{mode} {corner}: {summary['loaded']} drivers with loads and {summary['partial']} "
                          f"partly annotated drivers have no parasitics ({' '.join(summary['loaded_names'])}), "
                          "so the SPEF does not belong to this database")
    session = {"summary": summary, "paths": {}}
    for check, delay in CHECKS.items():
        paths = parse_paths(folder / f"{check}.rpt", delay)
        groups = {item["group"] for item in paths}
        missing = [clock for clock in summary["clocks"] if clock not in groups]
        if missing:
            raise ReportError(f"{shorter(folder)}/{check}.rpt has no path group for {', '.join(missing)}")
        worst = min(paths, key=lambda item: item["slack"])
        if abs(worst["slack"] - summary[check]["wns"]) > 0.0015:
            raise ReportError(f"{mode} {corner} {check}: the worst reported path has {worst['slack']:.3f} ns, "
                              f"report_worst_slack gives {summary[check]['wns']:.3f} ns")
        if summary[check]["violators"] and summary[check]["wns"] >= 0:
            raise ReportError(f"{mode} {corner} {check}: violators counted with a slack of {summary[check]['wns']}")
        session["paths"][check] = paths
    session["electrical"] = parse_electrical(folder / "electrical.rpt")
    session["constraint_warnings"] = constraint_warnings(folder / "session.log")
    return session


def constraint_warnings(log):
    text = read_report(log)
    warnings = []
    inside = False
    for line in text.splitlines():
        if line.startswith("== reading constraints"):
            inside = True
        elif line.startswith("== constraints read"):
            inside = False
        elif inside and re.search(r"warning|error", line, re.I):
            warnings.append(line.strip())
    return warnings


# Tables and excerpts

def endpoint_name(path):
    return path["end"].split(" (")[0]


def summary_rows(sessions):
    rows = []
    for (mode, corner), session in sessions.items():
        for check in CHECKS:
            figures = session["summary"][check]
            worst = min(session["paths"][check], key=lambda item: item["slack"])
            rows.append((mode, corner, check, f"{figures['wns']:.3f}", f"{figures['tns']:.3f}",
                         str(figures["violators"]), worst["pin"]))
        for name, key in ELECTRICAL.items():
            item = session["electrical"][name]
            rows.append((mode, corner, key, f"{item['slack']:.3f}", "-", str(item["violators"]), item["pin"]))
    return rows


def group_rows(sessions):
    rows = []
    for (mode, corner), session in sessions.items():
        for check in CHECKS:
            for item in session["paths"][check]:
                rows.append((mode, corner, check, item["group"], f"{item['slack']:.3f}", item["pin"]))
    return rows


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header, ["-" * width for width in widths]] + rows]
    return "\n".join(lines) + "\n"


def summary_text(sessions, inputs):
    text = "Timing by mode\n\n"
    text += "".join(f"{label}: {value}\n" for label, value in inputs)
    text += "\n" + textwrap.fill(
        "Slack is in ns, with extracted parasitics and derates of 0.95 early and 1.05 late on cells and nets. "
        "For setup and hold, WNS is the worst slack over every path group and TNS the sum over the violating "
        "endpoints. For max_slew, max_capacitance and max_fanout, WNS is the worst pin's margin to its limit "
        "(ns, pF or a count).", 100) + "\n\n"
    text += table(("mode", "corner", "check", "WNS", "TNS", "violators", "worst endpoint"), summary_rows(sessions))
    text += "\nWorst path of each path group\n\n"
    text += table(("mode", "corner", "check", "group", "slack", "endpoint"), group_rows(sessions))
    warnings = [(mode, corner, line) for (mode, corner), session in sessions.items()
                for line in session["constraint_warnings"]]
    text += "\nMessages while the constraints were read: "
    text += "none\n" if not warnings else "\n" + "".join(f"  {mode} {corner}: {line}\n" for mode, corner, line in warnings)
    return text


def trimmed_path(path):
    """The tool's lines of one path, less the clock buffers between a clock port and its register."""
    lines = path["lines"]
    registers = (path["start"].split(" (")[0] + "/", endpoint_name(path) + "/")
    kept = []
    index = 0
    while index < len(lines):
        line = lines[index]
        kept.append(line)
        index += 1
        if not (re.search(r"clock source latency$", kept[-2] if len(kept) > 1 else "") and re.match(POINT, line)):
            continue
        # Find the register clock pin that ends this clock network
        for last in range(index, len(lines)):
            point = re.match(POINT, lines[last])
            if not point:
                break
            if point[1].startswith(registers):
                if last > index:
                    kept.append(f"{'':19}[{last - index} clock network lines left out]")
                index = last
                break
    return kept


def write_excerpt(folder, sessions, summary, header):
    """The summary, and the worst setup and hold path of each mode and corner, each path written once."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.txt").write_text(header + "\n" + summary)
    text = header + "\n"
    written = {}
    for (mode, corner), session in sessions.items():
        for check in CHECKS:
            worst = min(session["paths"][check], key=lambda item: item["slack"])
            lines = tuple(trimmed_path(worst))
            text += f"\n== {mode} {corner} {check}\n\n"
            if lines in written:
                text += f"The same path as {written[lines]}.\n"
            else:
                written[lines] = f"{mode} {corner} {check}"
                text += "\n".join(lines) + "\n"
    (folder / "paths.txt").write_text(text)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-slow", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--work", default=str(ROOT / "build/reports/timing"))
    parser.add_argument("--modes", help="comma-separated subset of the configuration's modes")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--parse-only", action="store_true", help="parse the reports already in --work")
    parser.add_argument("--excerpt", help="folder for the committed excerpt")
    parser.add_argument("--label", default="", help="what the database is, for the excerpt's first line")
    parser.add_argument("--fail-negative", action="store_true", help="fail on any negative setup or hold slack")
    args = parser.parse_args()

    check = Check("timing-reports")
    work = pathlib.Path(args.work).absolute()
    database = pathlib.Path(args.db).absolute()
    spefs = {"slow": pathlib.Path(args.spef_slow).absolute(), "fast": pathlib.Path(args.spef_fast).absolute()}
    modes = modes_from_config()
    if args.modes:
        chosen = args.modes.split(",")
        unknown = [mode for mode in chosen if mode not in modes]
        if unknown:
            check.fail(f"no mode {', '.join(unknown)} in signoff/bhd.toml")
        modes = {mode: modes[mode] for mode in chosen}
    if not modes:
        check.fail("signoff/bhd.toml names no mode")
    for sdc_files in modes.values():
        for sdc in sdc_files:
            check.need_file(ROOT / sdc, "SDC")
    liberty = {corner: liberty_files(check, corner) for corner in CORNERS}
    jobs = max(1, min(args.jobs, MAX_JOBS))

    # Run one session for each mode and corner
    if not args.parse_only:
        check.need_tools("openroad")
        check.need_file(database, "database")
        for spef in spefs.values():
            check.need_file(spef, "SPEF")
        check.step(f"database {database}")
        for corner in CORNERS:
            check.step(f"{corner}: SPEF {spefs[corner]}, Liberty {' '.join(path.name for path in liberty[corner])}")
        check.step(f"{len(modes) * len(CORNERS)} sessions, {jobs} at a time")
        with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(run_session, mode, sdc, corner, liberty[corner], spefs[corner], database, work)
                       for mode, sdc in modes.items() for corner in CORNERS]
            for future in concurrent.futures.as_completed(futures):
                mode, corner, seconds, problem = future.result()
                if problem:
                    check.problem(f"{mode} {corner}: {problem}")
                else:
                    check.step(f"{mode} {corner}: session done in {seconds:.0f} s")
    else:
        check.step(f"parsing the reports in {work}")

    # Parse and cross-check every report
    sessions = {}
    for mode in modes:
        for corner in CORNERS:
            try:
                sessions[(mode, corner)] = parse_session(work / mode / corner, mode, corner)
            except ReportError as error:
                check.problem(str(error))
    if check.problems:
        check.finish()

    inputs = [("database", f"{shorter(database)} (sha256 {digest(database)})" if database.is_file() else database)]
    inputs += [(f"SPEF {corner}", shorter(spefs[corner])) for corner in CORNERS]
    inputs += [(f"Liberty {corner}", f"{kit_name(liberty[corner][0])} (revision "
                                     f"{liberty_revision(liberty[corner][0])}), SRAMs at {CORNERS[corner][1]}")
               for corner in CORNERS]
    summary = summary_text(sessions, inputs)
    (work / "summary.txt").write_text(summary)
    print(summary)
    check.step(f"summary in {shorter(work / 'summary.txt')}")

    # Report negative slack and exceeded limits, which sign-off judges
    for (mode, corner), session in sessions.items():
        for check_name in CHECKS:
            figures = session["summary"][check_name]
            if figures["wns"] < 0:
                message = (f"NEGATIVE SLACK: {mode} {corner} {check_name} WNS {figures['wns']:.3f} ns, "
                           f"TNS {figures['tns']:.3f} ns, violating endpoints {figures['violators']}")
                if args.fail_negative:
                    check.problem(message)
                else:
                    check.step(message)
        for name, item in session["electrical"].items():
            if item["violators"]:
                check.step(f"LIMIT EXCEEDED: {mode} {corner} {name}, violating pins {item['violators']}, "
                           f"worst {item['pin']} ({item['slack']:.3f})")

    if args.excerpt:
        label = f", {args.label}" if args.label else ""
        header = (f"# Generated by scripts/timing_modes.py (make timing-reports) from {shorter(database)}{label}; "
                  "excerpt of one run")
        write_excerpt(pathlib.Path(args.excerpt).absolute(), sessions, summary, header)
        check.step(f"excerpt in {args.excerpt}")
    check.finish()


if __name__ == "__main__":
    guarded("timing-reports", main)
