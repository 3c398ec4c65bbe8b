#!/usr/bin/env python3
# Utilization, clock skew and insertion delay at the slow and fast corners

import argparse
import json
import os
import pathlib
import re

from checks_common import RESULTS, ROOT, Check, guarded, macros, stdcell_liberty

CORNERS = {"slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
           "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C")}

# A built tree keeps every clock net near the Liberty fanout limit of 8
TREE_FANOUT = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(RESULTS / "6_final.odb"))
    parser.add_argument("--spef")
    parser.add_argument("--work", default=str(ROOT / "build/checks/clock_report"))
    args = parser.parse_args()

    check = Check("clock-report")
    check.need_tools("openroad")
    work = pathlib.Path(args.work).absolute()
    database = check.need_file(pathlib.Path(args.db).absolute(), "database")
    spef = check.need_file(pathlib.Path(args.spef).absolute(), "SPEF") if args.spef else None
    if not spef and "FLOW_HOME" not in os.environ:
        check.fail("FLOW_HOME is not set, so the platform's wire resistance and capacitance are unknown")
    clocks = [clock["port"] for clock in json.loads((ROOT / "design.json").read_text())["clocks"]]
    check.step(f"database {database}, parasitics {spef or 'estimated from placement'}")

    rows = []
    for corner, (cell_corner, macro_corner) in CORNERS.items():
        liberty = stdcell_liberty(check, cell_corner)
        environment = dict(os.environ, CLOCK_DB=str(database), CLOCK_CORNER=corner, CLOCK_CELL_LIBERTY=str(liberty),
                           CLOCK_MACRO_CORNER=macro_corner, CLOCK_MACROS=" ".join(macros()),
                           CLOCK_CLOCKS=" ".join(clocks))
        if spef:
            environment["CLOCK_SPEF"] = str(spef)
        text = check.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                          ROOT / "scripts/clock_report.tcl"], work / f"{corner}.log", timeout=1800, env=environment)
        if "clock report done" not in text:
            check.fail(f"{corner}: the report did not finish")

        # Utilization, once
        if corner == "slow":
            match = re.search(r"^utilization core_area (\S+) cell_area (\S+) macro_area (\S+) percent (\S+)$",
                              text, re.M)
            if not match:
                check.fail("no utilization line")
            check.step(f"core {float(match.group(1)):.0f} um2, standard cells {float(match.group(2)):.0f} um2, "
                       f"macros {float(match.group(3)):.0f} um2")
            check.figure("utilization_pct", match.group(4))

        for clock in clocks:
            tree = re.search(rf"^tree {clock} buffers (\d+) gates (\d+) sinks (\d+) largest_fanout (\d+)$", text, re.M)
            if not tree:
                check.fail(f"{corner}: no clock network line for {clock}")
            if int(tree.group(1)) == 0 or int(tree.group(4)) > TREE_FANOUT:
                check.problem(f"{corner}: {clock} has no clock tree ({tree.group(1)} buffers, a clock net drives "
                              f"{tree.group(4)} pins)")
            skews = {}
            for kind in ("setup", "hold"):
                match = re.search(rf"^skew {clock} {kind} (\S+) uncertainty (\S+)$", text, re.M)
                if not match:
                    check.problem(f"{corner}: report_clock_skew gave no {kind} skew for {clock}")
                    skews[kind] = None
                else:
                    skews[kind] = float(match.group(1)) - float(match.group(2))
            arrival = re.search(rf"^arrival {clock} rise_edge registers (\d+) min (\S+) mean (\S+) max (\S+) "
                                r"spread (\S+)$", text, re.M)
            if not arrival:
                check.problem(f"{corner}: no register clock-pin arrivals for {clock}")
                continue
            registers, low, mean, high, spread = arrival.groups()
            rows.append((corner, clock, tree.group(1), registers, float(low), float(mean), float(high),
                         float(spread), skews["setup"], skews["hold"]))
            tag = f"{clock}_{corner}"
            check.figure(f"insertion_mean_ns_{tag}", mean)
            check.figure(f"insertion_max_ns_{tag}", high)
            check.figure(f"arrival_spread_ns_{tag}", spread)
            if skews["setup"] is not None:
                check.figure(f"report_clock_skew_setup_ns_{tag}", f"{skews['setup']:.4f}")
        for line in re.findall(r"^arrival (?:\S+ fall_edge|macros) .*$", text, re.M):
            check.step(f"{corner}: {line}")

    # Arrivals are the late clock arrivals at rising-edge register clock pins, in ns.
    # The skews are report_clock_skew's, less the clock uncertainty that it adds.
    print(f"  {'corner':6} {'clock':9} {'buffers':>7} {'registers':>9} {'min':>7} {'mean':>7} {'max':>7} "
          f"{'spread':>7} {'skew setup':>10} {'skew hold':>9}")
    for corner, clock, buffers, registers, low, mean, high, spread, setup, hold in rows:
        print(f"  {corner:6} {clock:9} {buffers:>7} {registers:>9} {low:7.3f} {mean:7.3f} {high:7.3f} "
              f"{spread:7.3f} {setup if setup is None else f'{setup:.3f}':>10} "
              f"{hold if hold is None else f'{hold:.3f}':>9}")
    check.finish()


if __name__ == "__main__":
    guarded("clock-report", main)
