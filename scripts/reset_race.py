#!/usr/bin/env python3
# Reset race across the request crossings, on a routed database

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import threading
import time

from checks_common import ROOT, Check, guarded, kit, kit_name, macros

CASES = {
    "a": "presetn across the pclk edge that loads COMMIT after an MBIST_STATUS read",
    "b": "trst_n across the tck edge that loads a status request after an MBIST start",
    "c": "core_rst_n across the pclk edge that ends an answered CTRL read",
    "d": "core_rst_n across the tck edge that ends an MBIST_STATUS request",
    "e": "trst_n across the core_clk edge at which u_regs latches the TAP's start word",
}

# Flip-flops that the bench times, by their RTL names and the names that
# synthesis may give them instead. Bit 0 of the TAP request word, and of the
# core's copy of it, is set in a start alone.
PROBES = {
    "apb_req": ["u_apb_cdc.req_q"],
    "tap_req": ["u_tap_cdc.req_q"],
    "tap_start": ["u_tap_cdc.request_q[0]", "u_tap_cdc.dst_request[0]"],
    "apb_ready": ["u_apb.pready_q", "u_apb.apb_pready"],
    "apb_data": ["u_apb.prdata_q[0]", "u_apb.apb_prdata[0]"],
    "tap_flight": ["u_tap.status_in_flight_q"],
    "tap_snapshot": ["u_tap.snapshot_q[20]"],
    "regs_start": ["u_regs.request_q[0]"],
    "regs_write": ["u_regs.request_q[42]"],
    "mbist_flight": ["u_regs.start_flight_q"],
}
WATCHED = ("u_apb.", "u_apb_cdc.", "u_tap.", "u_tap_cdc.", "u_regs.", "u_mbist.")

SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr\w*|sdfbbp\w*|dl[lh]\w*|s?lgcp\w*)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(", re.M)
STEP = re.compile(r"^STEP (\w) (\d+) (-?\d+) (PASS|FAIL)(.*)$")
SUMMARY = re.compile(r"^SUMMARY (\w) (\d+) steps (\d+) failed$")


def base_name(instance):
    """An instance name without the synthesis suffix."""
    return instance.split("$", 1)[0]


def escaped(instance):
    return f"\\{flat_name(instance)} "


def scan_netlist(check, netlist):
    instances = {}
    for cell, name in INSTANCE.findall(netlist.read_text()):
        instances[name.lstrip("\\")] = cell
    if not instances:
        check.fail(f"no kit cell found in {netlist}")
    return instances


def model_names(models):
    """Kit cells that the race models stand for."""
    return set(re.findall(r"^module\s+race_(sg13g2_\w+)", models.read_text(), re.M))


def flat_name(instance):
    """An instance name without dots, as the copies of the netlist and the SDF give it."""
    return instance.replace(".", "__")


def retarget(source, target, cells, sdf=False):
    """A copy of a netlist or SDF for Icarus.

    The modelled cells are renamed to their race models, because Icarus
    refuses a second definition of a kit module and the kit's files are read
    in place. Dots in instance names become double underscores, because
    Icarus splits a pin path at every dot, escaped or not.
    """
    names = "|".join(sorted(cells))
    text = source.read_text()
    if sdf:
        text = re.sub(rf'^(\s*\(CELLTYPE ")({names})(")', r"\1race_\2\3", text, flags=re.M)
        text = text.replace("\\.", "__")
        # Leave out the macros' delays, whose bus pins Icarus cannot read in
        # an SDF path, and the wire delays: annotating the design's 70,000
        # INTERCONNECT entries took Icarus far longer than the whole sweep.
        text = re.sub(r'\n \(CELL\n  \(CELLTYPE "RM_IHPSG13\w*"\).*?\n \)(?=\n)', "", text, flags=re.S)
        text = re.sub(r'\n \(CELL\n  \(CELLTYPE "bhd"\).*?\n \)(?=\n)', "", text, flags=re.S)
        # The race models check their own windows, and Icarus reads no TIMINGCHECK.
        text = re.sub(r"\n  \(TIMINGCHECK\n.*?\n  \)(?=\n)", "", text, flags=re.S)
        # Give every delay its slow value in all three places, because Icarus
        # takes the typical one, which OpenSTA leaves empty.
        text = re.sub(r"\((-?[0-9.]*):(-?[0-9.]*):(-?[0-9.]+)\)", r"(\3:\3:\3)", text)
    else:
        text = re.sub(rf"^(\s*)({names})(\s+)", r"\1race_\2\3", text, flags=re.M)
        text = re.sub(r"^(\s*\w+\s+)(\\\S+)(\s*\()", lambda match: match.group(1) + flat_name(match.group(2))
                      + match.group(3), text, flags=re.M)
    target.write_text(text)


def write_sdf_script(path, db, libraries, rules, sdf):
    lines = [f"read_db {db}"]
    lines += [f"read_liberty {library}" for library in libraries]
    lines += [
        "",
        "# Clocks at their functional periods",
        "create_clock -name core_clk -period 8.70 [get_ports core_clk]",
        "create_clock -name pclk -period 20.0 [get_ports pclk]",
        "create_clock -name tck -period 100.0 [get_ports tck]",
        "set_propagated_clock [all_clocks]",
        "",
        "# Extract the routed wires",
        "define_process_corner -ext_model_index 0 X",
        f"extract_parasitics -ext_model_file {rules}",
        f"write_spef {sdf.with_suffix('.spef')}",
        f"read_spef {sdf.with_suffix('.spef')}",
        "",
        "# Keep the reset-to-Q arcs, which OpenSTA leaves out by default",
        "set sta_preset_clear_arcs_enabled 1",
        f"write_sdf -divider / -digits 4 -no_timestamp {sdf}",
        "",
    ]
    path.write_text("\n".join(lines))


def sdf_cell_delays(sdf, instance):
    """IOPATH and INTERCONNECT entries of one instance, from the SDF text."""
    text = sdf.read_text()
    quoted = re.sub(r"([.$\[\]])", r"\\\1", instance)
    cell = re.search(r"\(INSTANCE " + re.escape(quoted) + r"\)(.*?)\n \)", text, re.S)
    iopath = {}
    if cell:
        for match in re.finditer(r"^\s+\(IOPATH (\S+) (\S+) \(([^)]*)\) \(([^)]*)\)\)", cell.group(1), re.M):
            iopath.setdefault((match.group(1), match.group(2)), (match.group(3), match.group(4)))
    wires = re.findall(r"\(INTERCONNECT (\S+) " + re.escape(quoted) + r"/CLK \(([^)]*)\) \(([^)]*)\)\)", text)
    return iopath, wires


def largest(triple):
    values = [float(value) for value in triple.split(":") if value]
    return max(values) if values else None


def write_probes(path, probes, watched, clock_driver):
    lines = ["// Generated by scripts/reset_race.py: probes of the netlist under test", ""]
    for role, instance in probes.items():
        lines.append(f"wire {role}_clk = dut.{escaped(instance)}.CLK;")
        lines.append(f"wire {role}_d = dut.{escaped(instance)}.D;")
        lines.append(f"wire {role}_q = dut.{escaped(instance)}.Q;")
    if "." in clock_driver:
        driver_instance, driver_pin = clock_driver.rsplit(".", 1)
        lines += [f"wire apb_ready_driver = dut.{escaped(driver_instance)}.{driver_pin};", ""]
    else:
        lines += [f"wire apb_ready_driver = dut.{clock_driver};", ""]
    lines += [f"bit seen_armed = 1'b0;", f"bit [{len(watched) - 1}:0] seen = '0;", ""]
    for index, instance in enumerate(watched):
        lines.append(f"always @(dut.{escaped(instance)}.Q) "
                     f"if (seen_armed && $isunknown(dut.{escaped(instance)}.Q)) seen[{index}] = 1'b1;")
    lines += ["", "function automatic void clear_seen();", "  seen = '0;", "endfunction", "",
              "function automatic string seen_unknown();", "  string names;", "  names = \"\";"]
    for index, instance in enumerate(watched):
        lines.append(f"  if (seen[{index}]) names = {{names, \" {base_name(instance)}\"}};")
    lines += ["  return names;", "endfunction", ""]
    path.write_text("\n".join(lines))


def run_job(job, command, log, timeout, lock, results, check):
    started = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    text = pathlib.Path(log).read_text(errors="replace")
    with lock:
        results[job] = (status, text)
        steps = [line for line in text.splitlines() if line.startswith("STEP ")]
        check.step(f"case {job[0]}: ended ({status}) after "
                   f"{time.time() - started:.0f} s, {len(results)} of {check.jobs} simulations done")
        for line in steps:
            print(f"  {line}", flush=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="routed database")
    parser.add_argument("--netlist", required=True, help="its final netlist")
    parser.add_argument("--work", default=str(ROOT / "build/checks/reset_race"))
    parser.add_argument("--bench", default=str(ROOT / "tb"), help="folder of bhd_race_tb.sv and bhd_race_cells.v")
    parser.add_argument("--cases", default="abcde")
    parser.add_argument("--step-ps", type=int, default=50)
    parser.add_argument("--margin-ps", type=int, default=500, help="half width of each window")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--chunk", type=int, default=0,
                        help="steps per simulation (0: one simulation a case); each simulation calibrates again")
    parser.add_argument("--timeout", type=int, default=1500, help="seconds per simulation")
    args = parser.parse_args()

    check = Check("reset-race")
    check.need_tools("openroad", "iverilog", "vvp")
    work = pathlib.Path(args.work).absolute()
    work.mkdir(parents=True, exist_ok=True)
    db = check.need_file(pathlib.Path(args.db).absolute(), "database")
    netlist = check.need_file(pathlib.Path(args.netlist).absolute(), "netlist")
    bench = pathlib.Path(args.bench).absolute()
    testbench = check.need_file(bench / "bhd_race_tb.sv", "testbench")
    models = check.need_file(bench / "bhd_race_cells.v", "cell models")
    check.step(f"database {db}")
    check.step(f"netlist {netlist}")
    check.step(f"bench {testbench} with cell models {models}")

    # Find the cells, the probes and the first synchronizer stages
    instances = scan_netlist(check, netlist)
    used = sorted(set(instances.values()))
    sequential = [cell for cell in used if SEQUENTIAL.match(cell)]
    modelled = model_names(models)
    missing = [cell for cell in sequential if cell not in modelled]
    if missing:
        check.fail(f"the netlist uses sequential cells without a race model: {', '.join(missing)}")
    check.step("sequential cells, each replaced by its race model: " + ", ".join(
        f"{cell} ({sum(1 for kind in instances.values() if kind == cell)})" for cell in sequential))
    first_stages = [name for name, cell in instances.items()
                    if cell in sequential and re.search(r"stage1_q(\[\d+\])?$", base_name(name))]
    check.step(f"{len(first_stages)} first synchronizer stages settle at random: "
               + ", ".join(base_name(name) for name in sorted(first_stages)))
    by_base = {}
    for name, cell in instances.items():
        if cell in sequential:
            by_base.setdefault(base_name(name), name)
    probes = {}
    for role, candidates in PROBES.items():
        found = [by_base[candidate] for candidate in candidates if candidate in by_base]
        if not found:
            check.fail(f"no flip-flop named {' or '.join(candidates)} in the netlist")
        probes[role] = found[0]
    watched = sorted(name for name, cell in instances.items()
                     if re.match(r"sg13g2_s?dfr", cell) and name.startswith(WATCHED))
    check.step(f"{len(watched)} crossing and register flip-flops are watched for X")

    # Libraries of the cells and macros that the netlist uses
    libraries = [check.need_file(kit(check) / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                                 "standard-cell Liberty")]
    used_macros = [name for name in macros() if name in used]
    libraries += [check.need_file(kit(check) / f"sg13g2_sram/lib/{name}_slow_1p08V_125C.lib", "SRAM Liberty")
                  for name in used_macros]
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        check.fail("FLOW_HOME is not set, so the extraction rules are unknown")
    rules = check.need_file(pathlib.Path(flow) / "platforms/ihp-sg13g2/IHP_rcx_patterns.rules", "extraction rules")

    # Write the slow corner's SDF with extracted parasitics
    sdf = work / "bhd_slow.sdf"
    script = work / "sdf.tcl"
    write_sdf_script(script, db, libraries, rules, sdf)
    stamp = work / "sdf.source"
    source = f"{db} {db.stat().st_mtime}\n{script.read_text()}"
    if sdf.is_file() and stamp.is_file() and stamp.read_text() == source:
        check.step(f"SDF {sdf} is up to date")
    else:
        stamp.unlink(missing_ok=True)
        check.step("libraries: " + ", ".join(kit_name(library) for library in libraries))
        check.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script], work / "sdf.log",
                  timeout=3600)
        if not sdf.is_file():
            check.fail(f"OpenROAD wrote no {sdf}")
        stamp.write_text(source)
    iopath, wires = sdf_cell_delays(sdf, probes["apb_ready"])
    clock_to_q = iopath.get(("CLK", "Q"))
    reset_to_q = iopath.get(("RESET_B", "Q"))
    if not clock_to_q or not wires:
        check.fail(f"the SDF has no CLK-to-Q path or no clock wire for {probes['apb_ready']}")
    driver = wires[0][0].replace("\\", "").replace("/", ".")
    sdf_clock_to_q = largest(clock_to_q[0])
    sdf_wire = largest(wires[0][1])
    check.step(f"SDF of {base_name(probes['apb_ready'])}: CLK to Q rise {sdf_clock_to_q:.4f} ns, "
               f"RESET_B to Q fall {largest(reset_to_q[1]) if reset_to_q else 'missing'} ns, "
               f"clock wire from {driver} {sdf_wire:.4f} ns")
    if not reset_to_q or not largest(reset_to_q[1]):
        check.fail("the SDF gives the reset-to-Q arc no delay")

    # Copy the netlist and the SDF for Icarus
    race_netlist = work / "bhd_race_netlist.v"
    race_sdf = work / "bhd_race.sdf"
    retarget(netlist, race_netlist, sequential)
    retarget(sdf, race_sdf, sequential, sdf=True)

    # Compile once
    write_probes(work / "bhd_race_probes.svh", probes, watched, driver)
    cells = kit(check) / "sg13g2_stdcell/verilog"
    srams = kit(check) / "sg13g2_sram/verilog"
    sram_files = [check.need_file(srams / f"{name}.v", "SRAM model") for name in used_macros]
    sram_files += [check.need_file(srams / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "SRAM model"),
                   check.need_file(srams / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "SRAM model")]
    command = ["iverilog", "-g2012", "-gspecify", "-s", "bhd_race_tb", "-I", work,
               "-o", work / "race.vvp", testbench, models, race_netlist, *sram_files,
               check.need_file(cells / "sg13g2_stdcell.v", "cell models"),
               check.need_file(cells / "sg13g2_udp.v", "cell primitives")]
    check.run(command, work / "compile.log", timeout=1800)

    # Sweep every case in parallel runs
    # Each run calibrates its case and then sweeps the whole window that the
    # calibration gives, so a case's step count is known only from its run.
    # A case has at most two windows (one around each timed pin), each of
    # 2 * margin / step + 1 steps; a simulation whose first step lies past
    # its case's window runs no step.
    most = 2 * (2 * args.margin_ps // args.step_ps + 1)
    jobs = []
    for case in args.cases:
        if case not in CASES:
            check.fail(f"unknown case {case}")
        if args.chunk > 0:
            jobs.extend((case, first, args.chunk) for first in range(0, most, args.chunk))
        else:
            jobs.append((case, 0, 100000))
    check.jobs = len(jobs)
    check.step(f"steps of {args.step_ps} ps from {args.margin_ps} ps before to {args.margin_ps} ps after each timed "
               f"pin's critical offset (one window where the two overlap), in {len(jobs)} simulations, "
               f"{args.jobs} at a time")
    for case in args.cases:
        check.step(f"case {case}: {CASES[case]}")
    lock = threading.Lock()
    results = {}
    (work / "runs").mkdir(exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = []
        for job in jobs:
            case, first, count = job
            log = work / "runs" / f"{case}_{first:03d}.log"
            command = ["vvp", "-n", work / "race.vvp", f"+sdf={race_sdf}", f"+case={case}", f"+first={first}",
                       f"+count={count}", f"+step_ps={args.step_ps}", f"+margin_ps={args.margin_ps}"]
            futures.append(pool.submit(run_job, job, [str(part) for part in command], log, args.timeout, lock,
                                       results, check))
        for future in futures:
            future.result()

    # Collect the verdicts
    annotated = set()
    for case in args.cases:
        outcomes = {}
        calibration = set()
        for job in [job for job in jobs if job[0] == case]:
            status, text = results[job]
            for line in text.splitlines():
                if line.startswith("RACE ERROR") or line.startswith("ERROR"):
                    check.problem(f"case {case} steps from {job[1]}: {line}")
                if line.startswith("CAL "):
                    calibration.add(line)
                if line.startswith("SDF pready "):
                    annotated.add(line)
                match = STEP.match(line)
                if match:
                    outcomes[int(match.group(2))] = (int(match.group(3)), match.group(4), match.group(5).strip())
            summaries = [SUMMARY.match(line) for line in text.splitlines() if SUMMARY.match(line)]
            if status != 0:
                check.problem(f"case {case}: the simulation ended with {status}")
            if len(summaries) != 1:
                check.problem(f"case {case}: the simulation printed no summary")
        for line in sorted(calibration):
            check.step(f"case {case} window: {line}")
        window = [re.search(r"steps=(\d+)", line) for line in calibration]
        if len(window) != 1 or not window[0]:
            check.problem(f"case {case}: no window from the calibration")
            continue
        steps = int(window[0].group(1))
        missing_steps = [step for step in range(steps) if step not in outcomes]
        if missing_steps:
            check.problem(f"case {case}: steps {missing_steps} gave no outcome")
        failed = [(step, outcome) for step, outcome in sorted(outcomes.items()) if outcome[1] != "PASS"]
        check.figure(f"reset_race_failed_steps_{case}", len(failed))
        if failed:
            first = failed[0][1][0]
            last = failed[-1][1][0]
            check.problem(f"case {case}: {len(failed)} of {steps} steps failed, offsets {first} to {last} ps")
            for step, (offset, _, detail) in failed:
                print(f"  case {case} step {step} offset {offset} ps: {detail}", flush=True)
        else:
            check.step(f"case {case}: all {len(outcomes)} steps passed")

    # Delays that Icarus honoured
    for line in sorted(annotated):
        check.step(f"simulated {line}")
        match = re.search(r"clk_to_q_ps=(-?\d+) wire_ps=(-?\d+)", line)
        if match:
            simulated = int(match.group(1)) / 1000.0
            if abs(simulated - sdf_clock_to_q) > 0.002:
                check.problem(f"simulated CLK to Q {simulated:.3f} ns differs from the SDF's {sdf_clock_to_q:.3f} ns, "
                              "so the SDF was not annotated")
            check.step(f"INTERCONNECT not annotated: the simulated clock wire is {int(match.group(2)) / 1000.0:.3f} ns "
                       f"against the SDF's {sdf_wire:.4f} ns")
    if not annotated:
        check.problem("no simulation reported its annotated delays")
    check.finish()


if __name__ == "__main__":
    guarded("reset-race", main)
