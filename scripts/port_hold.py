#!/usr/bin/env python3
# Hold from the test input ports

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

from checks_common import ROOT, Check, guarded, kit_name, liberty_revision, shorter
from timing_modes import (CORNERS, NUMBER, ReportError, digest, liberty_files, modes_from_config, parse_paths,
                          read_report, table, unparsed)

PORTS = [f"scan_in[{index}]" for index in range(8)] + ["tdi", "tms"]
SHIFT_MODE = "shift"
ENDPOINT_LIMIT = 10000
SESSION_SECONDS = 1800
MAX_JOBS = 4


def run_session(mode, sdc, corner, liberty, spef, database, work):
    """One openroad session; returns the mode, corner, seconds and a problem or None."""
    folder = work / mode / corner
    folder.mkdir(parents=True, exist_ok=True)
    for old in [folder / "port_hold.rpt", *folder.glob("paths/*.rpt")]:
        old.unlink(missing_ok=True)
    log = folder / "session.log"
    environment = dict(os.environ, PORT_HOLD_OUT=str(folder), PORT_HOLD_DB=str(database),
                       PORT_HOLD_SPEF=str(spef), PORT_HOLD_LIBERTY=" ".join(str(path) for path in liberty),
                       PORT_HOLD_SDC=" ".join(sdc), PORT_HOLD_MODE=mode, PORT_HOLD_CORNER=corner,
                       PORT_HOLD_PORTS=" ".join(PORTS), PORT_HOLD_LIMIT=str(ENDPOINT_LIMIT))
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts/port_hold.tcl")]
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
    if "port hold session done" not in log.read_text(errors="replace"):
        return mode, corner, seconds, f"the session did not finish, see {shorter(log)}"
    return mode, corner, seconds, None


# Report parsing

def parse_report(folder, mode, corner):
    """The ports of one session, each with its hold endpoints; raises ReportError on the first fault."""
    path = folder / "port_hold.rpt"
    text = read_report(path)
    session = {"ports": {}}
    port = None
    patterns = [
        (r"^mode (\S+) corner (\S+)$", lambda m: session.update(mode=m[1], corner=m[2])),
        (r"^scan_in ports (\d+)$", lambda m: session.update(scan_in=int(m[1]))),
        (r"^unannotated drivers (\d+) with loads (\d+)(.*)$",
         lambda m: session.update(loaded=int(m[2]), loaded_names=m[3].split())),
        (r"^partially unannotated drivers (\d+)$", lambda m: session.update(partial=int(m[1]))),
        (r"^== end$", lambda m: session.update(end=True)),
    ]
    port_patterns = [
        (r"^found (\d+)$", lambda m: port.update(found=int(m[1]))),
        (r"^case ([01X])$", lambda m: port.update(case=m[1])),
        (r"^setup endpoints (\d+)$", lambda m: port.update(setup=int(m[1]))),
        (r"^hold endpoints (\d+)$", lambda m: port.update(count=int(m[1]))),
        (rf"^hold ({NUMBER}) (\S+) (\S+)$",
         lambda m: port["hold"].append({"slack": float(m[1]), "pin": m[2], "clock": m[3]})),
        (r"^path report (\S+)$", lambda m: port.update(report=folder / m[1])),
    ]
    for number, line in enumerate(text.splitlines(), 1):
        match = re.match(r"^== port (\S+)$", line)
        if match:
            port = {"hold": []}
            session["ports"][match[1]] = port
            continue
        for pattern, action in patterns + (port_patterns if port is not None else []):
            match = re.match(pattern, line)
            if match:
                action(match)
                break
        else:
            raise unparsed(path, number, line)

    if not session.get("end"):
        raise ReportError(f"{shorter(path)} stops before its end line")
    for key in ("mode", "scan_in", "loaded", "partial"):
        if key not in session:
            raise ReportError(f"{shorter(path)} has no {key} line")
    if (session["mode"], session["corner"]) != (mode, corner):
        raise ReportError(f"{shorter(path)} is for {session['mode']} {session['corner']}")
    if session["loaded"] or session["partial"]:
        raise ReportError(f"{mode} {corner}: {session['loaded']} drivers with loads and {session['partial']} "
                          f"partly annotated drivers have no parasitics ({' '.join(session['loaded_names'])}), "
                          "so the SPEF does not belong to this database")
    scan_ports = sum(name.startswith("scan_in[") for name in PORTS)
    if session["scan_in"] != scan_ports:
        raise ReportError(f"{mode} {corner}: the design has {session['scan_in']} scan_in ports, not {scan_ports}")
    if list(session["ports"]) != PORTS:
        raise ReportError(f"{shorter(path)} lists the ports {' '.join(session['ports'])}")
    for name, port in session["ports"].items():
        check_port(path, mode, corner, name, port)
    return session


def check_port(path, mode, corner, name, port):
    """Cross-check one port's endpoints against its own path report."""
    if port.get("found") != 1:
        raise ReportError(f"{mode} {corner}: the design has {port.get('found', 'no count of')} ports named {name}")
    for key in ("case", "setup", "count", "report"):
        if key not in port:
            raise ReportError(f"{shorter(path)}: port {name} has no {key} line")
    if port["count"] != len(port["hold"]):
        raise ReportError(f"{mode} {corner} {name}: {port['count']} hold endpoints counted, "
                          f"{len(port['hold'])} listed")
    if port["count"] >= ENDPOINT_LIMIT or port["setup"] >= ENDPOINT_LIMIT:
        raise ReportError(f"{mode} {corner} {name}: the endpoint limit of {ENDPOINT_LIMIT} was reached")

    # A port without hold endpoints must have an empty path report too
    if not port["hold"]:
        text = read_report(port["report"]).strip()
        if text != "No paths found.":
            raise ReportError(f"{mode} {corner} {name}: no hold endpoint found, but "
                              f"{shorter(port['report'])} is not empty")
        port["worst"] = None
        return

    # The worst endpoint must be the worst path of report_checks
    port["worst"] = min(port["hold"], key=lambda item: item["slack"])
    paths = parse_paths(port["report"], "min")
    reported = min(paths, key=lambda item: item["slack"])
    if abs(reported["slack"] - port["worst"]["slack"]) > 0.0015:
        raise ReportError(f"{mode} {corner} {name}: the worst endpoint has {port['worst']['slack']:.4f} ns, "
                          f"report_checks gives {reported['slack']:.3f} ns")
    if not reported["start"].startswith(f"{name} "):
        raise ReportError(f"{mode} {corner} {name}: report_checks starts at {reported['start']}")
    reported_end = reported["end"].split(" (")[0]
    tied = [item["pin"] for item in port["hold"] if abs(item["slack"] - reported["slack"]) <= 0.0015]
    if not any(pin.startswith(reported_end + "/") or pin == reported_end for pin in tied):
        raise ReportError(f"{mode} {corner} {name}: report_checks ends at {reported_end}, "
                          f"the worst endpoint is {port['worst']['pin']}")


# Table

def untimed_reason(port):
    if port["case"] in "01":
        return f"no hold path: held at {port['case']} by case analysis"
    if port["setup"]:
        return f"no hold path: {port['setup']} setup endpoints only"
    return "no hold path: reaches no timed endpoint"


def rows_and_verdicts(sessions, minimum):
    rows = []
    low = []
    untimed_in_shift = []
    for (mode, corner), session in sessions.items():
        for name, port in session["ports"].items():
            worst = port["worst"]
            if worst is None:
                result = "untimed"
                if mode == SHIFT_MODE:
                    result = "FAIL untimed in shift"
                    untimed_in_shift.append(f"{name} ({corner})")
                rows.append((mode, corner, name, "0", "-", untimed_reason(port), result))
                continue
            result = "pass"
            if worst["slack"] < minimum:
                result = "FAIL"
                low.append((worst["slack"], mode, corner, name, worst["pin"]))
            rows.append((mode, corner, name, str(port["count"]), f"{worst['slack']:+.3f}", worst["pin"], result))
    return rows, low, untimed_in_shift


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--spef-fast", required=True)
    parser.add_argument("--spef-slow", help="needed with --slow")
    parser.add_argument("--slow", action="store_true", help="run the slow corner too")
    parser.add_argument("--work", default=str(ROOT / "build/reports/port_hold"))
    parser.add_argument("--min", type=float, default=0.050, help="minimum hold slack in ns")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    args = parser.parse_args()

    check = Check("port-hold")
    check.need_tools("openroad")
    work = pathlib.Path(args.work).absolute()
    database = check.need_file(pathlib.Path(args.db).absolute(), "database")
    corners = ["fast"] + (["slow"] if args.slow else [])
    if args.slow and not args.spef_slow:
        check.fail("--slow needs --spef-slow")
    spefs = {"fast": args.spef_fast, "slow": args.spef_slow}
    spefs = {corner: check.need_file(pathlib.Path(spefs[corner]).absolute(), f"SPEF {corner}") for corner in corners}
    modes = modes_from_config()
    if SHIFT_MODE not in modes:
        check.fail(f"signoff/bhd.toml has no {SHIFT_MODE} mode")
    for sdc_files in modes.values():
        for sdc in sdc_files:
            check.need_file(ROOT / sdc, "SDC")
    liberty = {corner: liberty_files(check, corner) for corner in corners}
    jobs = max(1, min(args.jobs, MAX_JOBS))

    # Run one session for each mode and corner
    check.step(f"database {database}")
    for corner in corners:
        check.step(f"{corner}: SPEF {spefs[corner]}, Liberty {' '.join(path.name for path in liberty[corner])}")
    check.step(f"{len(modes) * len(corners)} sessions, {jobs} at a time, ports {' '.join(PORTS)}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_session, mode, sdc, corner, liberty[corner], spefs[corner], database, work)
                   for mode, sdc in modes.items() for corner in corners]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, seconds, problem = future.result()
            if problem:
                check.problem(f"{mode} {corner}: {problem}")
            else:
                check.step(f"{mode} {corner}: session done in {seconds:.0f} s")
    if check.problems:
        check.finish()

    # Parse and cross-check every report
    sessions = {}
    for mode in modes:
        for corner in corners:
            try:
                sessions[(mode, corner)] = parse_report(work / mode / corner, mode, corner)
            except ReportError as error:
                check.problem(str(error))
    if check.problems:
        check.finish()

    # Print the table
    rows, low, untimed_in_shift = rows_and_verdicts(sessions, args.min)
    text = "Hold from the test input ports\n\n"
    text += f"database: {shorter(database)} (sha256 {digest(database)})\n"
    for corner in corners:
        cells = liberty[corner][0]
        text += f"SPEF {corner}: {shorter(spefs[corner])}\n"
        text += (f"Liberty {corner}: {kit_name(cells)} (revision {liberty_revision(cells)}), "
                 f"SRAMs at {CORNERS[corner][1]}\n")
    text += (f"minimum hold slack: {args.min:+.3f} ns at every corner run, with extracted parasitics and derates "
             "of 0.95 early and 1.05 late on cells and nets\n\n")
    text += table(("mode", "corner", "port", "endpoints", "worst hold (ns)", "worst endpoint", "result"), rows)
    (work / "summary.txt").write_text(text)
    print(text)
    check.step(f"table in {shorter(work / 'summary.txt')}")

    # Judge the worst figure
    timed = [(port["worst"]["slack"], mode, corner, name, port["worst"]["pin"])
             for (mode, corner), session in sessions.items()
             for name, port in session["ports"].items() if port["worst"] is not None]
    if untimed_in_shift:
        check.problem(f"no timed hold path in {SHIFT_MODE} mode from {', '.join(untimed_in_shift)}")
    for slack, mode, corner, name, pin in sorted(low, key=lambda item: item[0]):
        check.problem(f"{mode} {corner} {name}: hold slack {slack:+.3f} ns to {pin}, below {args.min:+.3f} ns")
    revisions = ", ".join(f"revision {liberty_revision(liberty[corner][0])} at {corner}" for corner in corners)
    if not timed:
        check.problem("no port has a timed hold path in any mode")
        print(f"PORT-HOLD FAIL (no timed hold path, {revisions})", flush=True)
        sys.exit(1)
    slack, mode, corner, name, pin = min(timed, key=lambda item: item[0])
    verdict = "FAIL" if check.problems else "PASS"
    problems = f", {len(check.problems)} problem(s), first: {check.problems[0]}" if check.problems else ""
    print(f"PORT-HOLD {verdict} (worst {slack:+.3f} ns at {name} in {mode} {corner}, minimum {args.min:+.3f} ns, "
          f"{revisions}{problems})", flush=True)
    sys.exit(1 if check.problems else 0)


if __name__ == "__main__":
    guarded("port-hold", main)
