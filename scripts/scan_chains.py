#!/usr/bin/env python3
# Scan chain check on a database

import argparse
import fnmatch
import math
import os
import pathlib

from checks_common import RESULTS, ROOT, Check, guarded

CHAINS = 8

# Longest chain within 1% of the shortest, in the requirements
BALANCE_PCT = 1.0

# A lockup latch stands beside the flip-flop that launches into it, at most
# this gap between their outlines
LOCKUP_DISTANCE_UM = 20.0

# The TAP's reset synchronizer resets its controller and test_mode and is
# never bypassed, so it stays off the chains and holds its own output
# through shift.
HELD = ["u_tap_reset_sync.*"]

FIRST_STAGE = "*.stage1_q*"


def parse(check, text):
    chains = {}
    status = {}
    off = []
    inverted = []
    scan_flops = None
    chain_count = None
    ended = False
    for line in text.splitlines():
        if not line.startswith("SCAN "):
            continue
        fields = line.split()
        if fields[1] == "scan_flops":
            scan_flops = int(fields[2])
        elif fields[1] == "element":
            index, position, kind, name = int(fields[2]), int(fields[3]), fields[4], fields[5]
            element = {"kind": kind, "name": name, "x": float(fields[6]), "y": float(fields[7]),
                       "box": [float(value) for value in fields[8:12]],
                       "domain": (fields[12], fields[13]), "edge": fields[14]}
            if kind == "latch":
                element["tied_high"] = fields[15] == "1"
            chains.setdefault(index, []).append(element)
            if len(chains[index]) != position + 1:
                check.fail(f"chain {index}: element {position} is out of order in the trace")
        elif fields[1] == "chain":
            status[int(fields[2])] = " ".join(fields[3:])
            chains.setdefault(int(fields[2]), [])
        elif fields[1] == "chains":
            chain_count = int(fields[2])
        elif fields[1] == "off":
            off.append((fields[2], fields[3] == "1"))
        elif fields[1] == "inverted":
            inverted.append((int(fields[2]), int(fields[3])))
        elif fields[1] == "end":
            ended = True
        else:
            check.fail(f"unparsed trace line: {line}")
    if not ended or scan_flops is None or chain_count is None:
        check.fail("the trace ended early")
    return scan_flops, chain_count, chains, status, off, inverted


def distance(a, b):
    """Gap between two cell outlines; abutting cells are 0 um apart."""
    ax0, ay0, ax1, ay1 = a["box"]
    bx0, by0, bx1, by1 = b["box"]
    return math.hypot(max(0.0, ax0 - bx1, bx0 - ax1), max(0.0, ay0 - by1, by0 - ay1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", default=str(RESULTS / "3_place.odb"))
    parser.add_argument("--work", default=str(ROOT / "build/checks/scan_chains"))
    args = parser.parse_args()

    check = Check("scan-chains")
    check.need_tools("openroad")
    work = pathlib.Path(args.work).absolute()
    database = check.need_file(pathlib.Path(args.db).absolute(), "database")
    check.step(f"database {database}")
    environment = dict(os.environ, SCAN_DB=str(database))
    text = check.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", ROOT / "scripts/scan_chains.tcl"],
                     work / "scan_chains.log", timeout=900, env=environment)
    scan_flops, chain_count, chains, status, off, inverted = parse(check, text)
    check.step(f"{scan_flops} scan flip-flops, {chain_count} scan_in ports traced")

    # Ports and continuity
    if chain_count != CHAINS:
        check.problem(f"{chain_count} chains, not {CHAINS}")
    for index in sorted(status):
        if status[index] != "ok":
            check.problem(f"chain {index} is {status[index]}")
    for index, position in inverted:
        check.problem(f"chain {index} inverts into element {position}")

    # Flip-flops off the chains
    held = [name for name, holds in off if any(fnmatch.fnmatchcase(name, pattern) for pattern in HELD)]
    for name, holds in off:
        if name in held and not holds:
            check.problem(f"{name} is off the chains and does not hold its own output")
    missing = [name for name, _ in off if name not in held]
    if missing:
        check.problem(f"{len(missing)} scan flip-flops are on no chain: {' '.join(missing[:5])}"
                      f"{' ...' if len(missing) > 5 else ''}")
    check.step(f"{len(off)} scan flip-flops off the chains ({len(held)} of the TAP's reset synchronizer, held)")

    # Lengths and links
    flops = {}
    lockups = {}
    farthest = 0.0
    farthest_capture = 0.0
    for index in sorted(chains):
        elements = chains[index]
        flop_list = [element for element in elements if element["kind"] == "flop"]
        flops[index] = len(flop_list)
        lockups[index] = len(elements) - len(flop_list)
        falling = sum(1 for element in flop_list if element["edge"] == "fall")
        if status[index] == "ok":
            check.step(f"chain {index}: {flops[index]} flip-flops, {lockups[index]} lockup latches, "
                       f"{flops[index] - falling} shift cycles")
        if not flop_list:
            continue
        launch = None
        between = []
        for element in elements + [None]:
            if element is not None and element["kind"] == "latch":
                between.append(element)
                continue
            if launch is not None and element is not None:
                same_edge = launch["edge"] == element["edge"]
                crossing = same_edge and launch["domain"] != element["domain"]
                where = f"chain {index}: {launch['name']} -> {element['name']}"
                if crossing and len(between) != 1:
                    check.problem(f"{where} crosses from {launch['domain']} to {element['domain']} "
                                  f"with {len(between)} lockup latches")
                if not same_edge and between:
                    check.problem(f"{where} changes edge through a lockup latch, which races")
            if launch is not None and between and fnmatch.fnmatchcase(launch["name"], FIRST_STAGE):
                check.problem(f"chain {index}: synchronizer first stage {launch['name']} feeds a lockup latch")
            for latch in between:
                if launch is None:
                    check.problem(f"chain {index}: lockup latch {latch['name']} follows scan_in")
                    continue
                if (latch["domain"], latch["edge"]) != (launch["domain"], launch["edge"]):
                    check.problem(f"chain {index}: lockup latch {latch['name']} is gated by {latch['domain']}, "
                                  f"not by the clock of {launch['name']} {launch['domain']}")
                if not latch["tied_high"]:
                    check.problem(f"chain {index}: lockup latch {latch['name']} has RESET_B not tied high")
                gap = distance(latch, launch)
                farthest = max(farthest, gap)
                if element is not None:
                    farthest_capture = max(farthest_capture, distance(latch, element))
                if gap > LOCKUP_DISTANCE_UM:
                    check.problem(f"chain {index}: lockup latch {latch['name']} is {gap:.1f} um from "
                                  f"{launch['name']}, over {LOCKUP_DISTANCE_UM:.0f} um")
            between = []
            launch = element
        last = flop_list[-1]["name"]
        if fnmatch.fnmatchcase(last, FIRST_STAGE):
            check.problem(f"chain {index} ends on the synchronizer first stage {last}")

    # Balance
    if flops and min(flops.values()) > 0:
        shortest, longest = min(flops.values()), max(flops.values())
        spread = 100.0 * (longest - shortest) / shortest
        check.figure("scan_chains", len(flops))
        check.figure("scan_chain_shortest", shortest)
        check.figure("scan_chain_longest", longest)
        check.figure("scan_chain_spread_pct", f"{spread:.2f}")
        check.figure("scan_lockups", sum(lockups.values()))
        check.figure("scan_lockup_distance_um", f"{farthest:.1f}")
        check.step(f"chains of {shortest} to {longest} flip-flops ({spread:.2f}% against {BALANCE_PCT:.0f}%), "
                   f"{sum(lockups.values())} lockup latches, at most {farthest:.1f} um from the launching "
                   f"flip-flop and {farthest_capture:.1f} um from the capturing one")
        if spread > BALANCE_PCT:
            check.problem(f"the longest chain is {spread:.2f}% longer than the shortest, over {BALANCE_PCT:.0f}%")
    else:
        check.problem("a chain holds no flip-flop")
    # Chain order as placed in this database
    order = work / "scan_chains.txt"
    lines = [f"# Scan chains of {database.name}, traced by scripts/scan_chains.py",
             "# Same form as the order from the stitching, with the centres as placed here."]
    for index in sorted(chains):
        elements = chains[index]
        falling = sum(1 for element in elements if element["kind"] == "flop" and element["edge"] == "fall")
        lines.append(f"chain {index} scan_in[{index}] scan_out[{index}] flops {flops[index]} "
                     f"lockups {lockups[index]} shift_cycles {flops[index] - falling}")
        position = 0
        for element in elements:
            kind = "lockup" if element["kind"] == "latch" else "flop_fall" if element["edge"] == "fall" else "flop"
            lines.append(f"  {position:4d} {kind:<9s} {element['name']} {element['x']:.2f} {element['y']:.2f}")
            if element["kind"] == "flop":
                position += 1
    order.write_text("\n".join(lines) + "\n")
    check.step(f"chain order written to {order}")

    on_chains = sum(flops.values())
    if on_chains + len(off) != scan_flops:
        check.problem(f"{on_chains} flip-flops on the chains and {len(off)} off them, "
                      f"but the design has {scan_flops}")
    check.finish()


if __name__ == "__main__":
    guarded("scan-chains", main)
