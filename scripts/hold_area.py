#!/usr/bin/env python3
# Hold-buffer area against standard-cell area

import argparse
import json
import os
import pathlib
import re

from checks_common import RESULTS, ROOT, Check, guarded

# Hold buffers under 8% of cell area, in the requirements
LIMIT_PCT = 8.0

# A built tree keeps every clock net near the Liberty fanout limit of 8
TREE_FANOUT = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(RESULTS / "6_final.odb"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/hold_area"))
    parser.add_argument("--pattern", default=r"^(hold([0-9]+|_eco_[0-9]+_[0-9]+|_eco11_[0-9]+_[0-9]+|_eco12_[0-9]+_[0-9]+|_eco12_close[0-9]+_[0-9]+)|port_delay_[0-9]+_\S+)$",
                        help="names of the instances that hold repair and the ECO stages added")
    # The 1.2 synthesis maps a few buffers to delay cells, which the ECO edit
    # creates as eco12_N. Whether or not they fix hold, they are counted with
    # the hold buffers, so that the figure is not smaller than the truth.
    parser.add_argument("--counted-delay", default=r"^eco12_[0-9]+$",
                        help="names of delay cells of other origin that count as hold buffers")
    args = parser.parse_args()

    check = Check("hold-area")
    check.need_tools("openroad")
    work = pathlib.Path(args.work).absolute()
    database = check.need_file(pathlib.Path(args.db).absolute(), "database or DEF")
    check.step(f"database {database}, hold buffers named {args.pattern}")
    clocks = [clock["port"] for clock in json.loads((ROOT / "design.json").read_text())["clocks"]]
    check.step(f"delay cells named {args.counted_delay} count as hold buffers too")
    environment = dict(os.environ, HOLD_DB=str(database), HOLD_CLOCKS=" ".join(clocks), HOLD_PATTERN=args.pattern,
                       HOLD_COUNTED_DELAY=args.counted_delay)
    text = check.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", ROOT / "scripts/hold_area.tcl"],
                     work / "hold_area.log", timeout=900, env=environment)
    for line in text.splitlines():
        if re.match(r"^(clock|buffers named|hold master|hold_buffers|counted_delay_cells|unmatched_delay_cells|cell_area) ", line):
            print(f"  {line}")

    # Hold repair runs after the tree, so a database without one has none to count
    for clock in clocks:
        tree = re.search(rf"^clock {clock} buffers (\d+) gates (\d+) sinks (\d+) largest_fanout (\d+)$", text, re.M)
        if not tree:
            check.fail(f"no clock network summary for {clock}")
        if int(tree.group(1)) == 0 or int(tree.group(4)) > TREE_FANOUT:
            check.problem(f"{clock} has no clock tree (a clock net drives {tree.group(4)} pins), so the database "
                          "has not been through CTS and hold repair")
    hold = re.search(r"^hold_buffers (\d+) area ([0-9.]+)$", text, re.M)
    area = re.search(r"^cell_area ([0-9.]+) macro_area ([0-9.]+)$", text, re.M)
    if not hold or not area:
        check.fail("the hold-buffer or cell-area line is missing from the OpenROAD log")
    # A delay cell outside the pattern is a hold fix that the figure would miss
    unmatched = re.search(r"^unmatched_delay_cells (\d+)(.*)$", text, re.M)
    if not unmatched:
        check.fail("the unmatched delay-cell line is missing from the OpenROAD log")
    if int(unmatched.group(1)):
        check.problem(f"{unmatched.group(1)} delay cells are not named as hold buffers ({unmatched.group(2).strip()}), "
                      f"so the pattern {args.pattern} misses them")
    cells = float(area.group(1))
    if cells <= 0.0:
        check.fail("the database has no standard-cell area")
    ratio = 100.0 * float(hold.group(2)) / cells
    check.figure("hold_buffers", hold.group(1))
    check.figure("hold_buffer_area_um2", f"{float(hold.group(2)):.1f}")
    check.figure("cell_area_um2", f"{cells:.1f}")
    check.figure("hold_buffer_area_pct", f"{ratio:.2f}")
    check.step(f"{hold.group(1)} hold buffers, {float(hold.group(2)):.1f} um2 of {cells:.1f} um2 of standard cells, "
               f"{ratio:.2f}% against under {LIMIT_PCT:.0f}%")
    if ratio >= LIMIT_PCT:
        check.problem(f"hold buffers take {ratio:.2f}% of the standard-cell area, not under {LIMIT_PCT:.0f}%")
    check.finish()


if __name__ == "__main__":
    guarded("hold-area", main)
