#!/usr/bin/env python3
# Idle power ratio from the workload run on a netlist

import argparse
import json
import os
import pathlib
import re

from checks_common import (ROOT, SYNTH_NETLIST, Check, guarded, instances_of, liberty_cell_models, liberty_revision,
                           macros, power_corner, read_figures, sram_models, stdcell_liberty)

# Clock gating and idle power, in the specification
LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
STANDARD_CELL_GROUPS = ["Sequential", "Combinational", "Clock", "Pad"]
TIMING = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\)(.*)\(TC (\d+)\)\)")


def window_saif(check, source, target, start_ps, end_ps, gates):
    """Keep the block's scope and count time from the window's start.

    Verilator's SAIF counts the time before $dumpvars as low and a high
    value at the start as one toggle, so both are taken out here.
    """
    length = end_ps - start_ps
    lines = source.read_text().splitlines()
    output = []
    index = 0
    while index < len(lines) and not lines[index].lstrip().startswith("(INSTANCE"):
        line = lines[index]
        if line.startswith("(DURATION"):
            if int(line.split()[1].rstrip(")")) != end_ps:
                check.fail(f"{source}: duration {line} does not end at the window's end, {end_ps} ps")
            line = f"(DURATION {length})"
        output.append(line)
        index += 1

    path = []
    depth = 0
    copying = False
    current = None
    nets = 0
    gate_high = {}
    for line in lines[index:]:
        stripped = line.strip()
        if copying:
            if stripped.startswith("(INSTANCE"):
                current = stripped.split()[1]
            match = TIMING.search(line)
            if match:
                low = int(match.group(1)) - start_ps
                high = int(match.group(2))
                toggles = int(match.group(4))
                if low < 0:
                    check.fail(f"{source}: unparsed timing in '{stripped}'")
                if high == length and toggles == 1:
                    toggles = 0
                if stripped.startswith("(GATE ") and current in gates:
                    gate_high[current] = high / length
                line = f"{line[:match.start()]}(T0 {low}) (T1 {high}){match.group(3)}(TC {toggles}))"
                nets += 1
            elif stripped not in ("(NET", ")") and not stripped.startswith("(INSTANCE"):
                check.fail(f"{source}: unparsed line '{stripped}'")
            output.append(line)
            depth += line.count("(") - line.count(")")
            if depth == 0:
                break
            continue
        if stripped.startswith("(INSTANCE"):
            path.append(stripped.split()[1])
            if path == ["bhd_tb", "dut"]:
                output += [" (INSTANCE bhd_tb", line]
                copying = True
                depth = 1
                continue
        elif stripped == "(NET":
            path.append("NET")
        elif stripped == ")" and path:
            path.pop()
    if not copying or depth != 0 or nets == 0:
        check.fail(f"{source}: no complete bhd_tb/dut scope")
    output += [" )", ")", ""]
    target.write_text("\n".join(output))
    return nets, gate_high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(SYNTH_NETLIST))
    parser.add_argument("--db", help="database whose netlist and placement are used instead")
    parser.add_argument("--spef")
    parser.add_argument("--work", default=str(ROOT / "build/checks/power"))
    parser.add_argument("--fault", choices=["open-gates"], help="hold every clock gate open in the idle window")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bench", default=str(ROOT / "tb"),
                        help="folder of bhd_tb.sv and its includes (the patched copy's tb/ for release 1.2)")
    args = parser.parse_args()

    check = Check("idle-power")
    check.need_tools("verilator", "yosys", "openroad")
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    corner = power_corner()
    if not corner:
        check.fail("signoff/bhd.limits.toml names no [power] corner")
    liberty = stdcell_liberty(check, corner)
    if "FLOW_HOME" not in os.environ and args.db and not args.spef:
        check.fail("FLOW_HOME is not set, so the platform's wire resistance and capacitance are unknown")

    # Netlist
    if args.db:
        database = check.need_file(pathlib.Path(args.db).absolute(), "database")
        netlist = work / "netlist.v"
        written = work / "netlist_written.v"
        (work / "write_netlist.tcl").write_text(f"read_db {database}\nwrite_verilog {written}\n")
        check.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", work / "write_netlist.tcl"],
                  work / "write_netlist.log", timeout=600)
        if not written.is_file():
            check.fail(f"OpenROAD wrote no netlist from {database}")
        if not netlist.is_file() or netlist.read_bytes() != written.read_bytes():
            written.replace(netlist)
        source = f"netlist of {database}"
    else:
        database = None
        netlist = check.need_file(pathlib.Path(args.netlist).absolute(), "netlist")
        source = f"netlist {netlist}"
    spef = check.need_file(pathlib.Path(args.spef).absolute(), "SPEF") if args.spef else None
    check.step(f"{source}, parasitics {'from ' + str(spef) if spef else 'from placement' if database else 'none'}")
    gates = instances_of(netlist.read_text(), "sg13g2_slgcp_1")
    if not gates:
        check.fail(f"no sg13g2_slgcp_1 clock gate in {netlist}")

    # Build the workload on the netlist
    forces = ["// Generated by scripts/idle_power.py: every clock gate of the netlist held open",
              "task automatic open_gates();"]
    forces += [f"  force bhd_tb.dut.\\{name} .GATE = 1'b1;" for name in gates]
    forces += ["endtask", ""]
    # Rewrite the include only when it changes, so that Verilator can skip an identical build
    include = work / "power_faults.svh"
    if not include.is_file() or include.read_text() != "\n".join(forces):
        include.write_text("\n".join(forces))
    bench = pathlib.Path(args.bench).absolute()
    check.need_file(bench / "bhd_tb.sv", "bench")
    check.step(f"bench {bench / 'bhd_tb.sv'}")
    cells = liberty_cell_models(check, work)
    command = ["verilator", "--binary", "--timing", "-j", args.jobs, "--build-jobs", args.jobs,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-DFUNCTIONAL",
               "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-I" + str(bench), "-I" + str(work), "--Mdir", work / "obj", "-o", "power_sim",
               bench / "bhd_tb.sv", ROOT / "scripts/power_window.sv", netlist,
               "-v", cells, "-v", ROOT / "scripts/clock_gate_cells.v"]
    for model in sram_models(check):
        command += ["-v", model]
    check.run(command, work / "build.log", timeout=3600)

    # Find the windows
    simulation = [work / "obj/power_sim", "+test=workload", "+period_ns=8.70"]
    text = check.run(simulation, work / "workload.log", timeout=1800)
    if not re.search(r"^BENCH PASS$", text, re.M) or re.search(r"^BENCH FAIL", text, re.M):
        check.fail("the workload run did not pass on the netlist")
    figures = read_figures(text)
    windows = {}
    for name in ("load", "idle"):
        try:
            windows[name] = (int(figures[f"{name}_start_ns"]), int(figures[f"{name}_end_ns"]))
        except (KeyError, ValueError):
            check.fail(f"the workload run printed no {name}_start_ns and {name}_end_ns")
        if windows[name][1] <= windows[name][0]:
            check.fail(f"the {name} window is empty")
        check.step(f"{name} window {windows[name][0]} to {windows[name][1]} ns")

    # Activity and power in each window
    power = {}
    for name, (start, end) in windows.items():
        raw = work / f"{name}_raw.saif"
        raw.unlink(missing_ok=True)
        plusargs = [f"+window_from_ns={start}", f"+window_to_ns={end}", f"+window_file={raw}"]
        if name == "idle" and args.fault == "open-gates":
            plusargs.append("+open_gates")
            check.step("fault: every clock gate held open in the idle window")
        check.run([*simulation, *plusargs], work / f"{name}_sim.log", timeout=3600)
        if not raw.is_file():
            check.fail(f"the {name} run wrote no SAIF")
        saif = work / f"{name}.saif"
        nets, gate_high = window_saif(check, raw, saif, start * 1000, end * 1000, set(gates))
        check.step(f"{name}: {nets} pins and nets in the SAIF")
        for gate in gates:
            if gate not in gate_high:
                check.fail(f"{name}: the SAIF has no activity for {gate}/GATE")
        opened = ", ".join(f"{gate.removesuffix('.u_cell')} {100 * gate_high[gate]:.0f}%" for gate in sorted(gates))
        check.step(f"{name}: clock gates open for {opened}")

        report = work / f"{name}_power.json"
        report.unlink(missing_ok=True)
        environment = dict(os.environ, POWER_CORNER=corner, POWER_CELL_LIBERTY=str(liberty),
                           POWER_MACROS=" ".join(macros()), POWER_SAIF=str(saif), POWER_JSON=str(report))
        if database:
            environment["POWER_DB"] = str(database)
        else:
            environment["POWER_NETLIST"] = str(netlist)
        if spef:
            environment["POWER_SPEF"] = str(spef)
        text = check.run(["openroad", "-no_init", "-no_splash", "-threads", args.jobs, "-exit",
                          ROOT / "scripts/idle_power.tcl"], work / f"{name}_power.log", timeout=1800,
                         env=environment)
        if "power report written" not in text or not report.is_file():
            check.fail(f"{name}: OpenROAD wrote no power report")
        annotated = re.search(r"^saif\s+(\d+)", text, re.M)
        unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
        if not annotated or not unannotated:
            check.fail(f"{name}: no activity annotation summary in the OpenROAD log")
        share = 100.0 * int(annotated.group(1)) / max(1, int(annotated.group(1)) + int(unannotated.group(1)))
        check.step(f"{name}: {annotated.group(1)} pins annotated from the SAIF, {unannotated.group(1)} not "
                   f"({share:.1f}%)")
        if share < MIN_ANNOTATED_PCT:
            check.fail(f"{name}: only {share:.1f}% of the pins have activity")
        groups = json.loads(report.read_text())
        for group in [*STANDARD_CELL_GROUPS, "Macro"]:
            if group not in groups:
                check.fail(f"{name}: the power report has no {group} group")
        for group in [*STANDARD_CELL_GROUPS, "Macro", "Total"]:
            print(f"  {name:4} {group:14} {1e3 * groups[group]['total']:9.4f} mW")
        power[name] = sum(groups[group]["total"] for group in STANDARD_CELL_GROUPS)
        check.figure(f"{name}_cell_power_mw", f"{1e3 * power[name]:.4f}")

    # Ratio
    if power["load"] <= 0.0:
        check.fail("full-load standard-cell power is zero")
    ratio = 100.0 * power["idle"] / power["load"]
    check.figure("idle_power_ratio_pct", f"{ratio:.2f}")
    check.step(f"standard-cell power idle {1e3 * power['idle']:.3f} mW, full load {1e3 * power['load']:.3f} mW, "
               f"ratio {ratio:.2f}% against at most {LIMIT_PCT:.0f}% ({corner}, standard cells revision "
               f"{liberty_revision(liberty)}, {source})")
    if ratio > LIMIT_PCT:
        check.problem(f"idle power is {ratio:.2f}% of full load, above {LIMIT_PCT:.0f}%")
    check.finish()


if __name__ == "__main__":
    guarded("idle-power", main)
