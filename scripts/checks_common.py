#!/usr/bin/env python3
# Shared parts of the project's own checks

import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/orfs/results/ihp-sg13g2/bhd/base"
SYNTH_NETLIST = RESULTS / "1_2_yosys.v"


class Check:
    """Progress, figures and the verdict of one check."""

    def __init__(self, name):
        self.name = name
        self.started = time.time()
        self.problems = []

    def step(self, message):
        print(f"[{self.name} {time.time() - self.started:7.1f} s] {message}", flush=True)

    def figure(self, name, value):
        print(f"FIGURE {name} {value}", flush=True)

    def problem(self, message):
        print(f"ERROR: {message}", flush=True)
        self.problems.append(message)

    def fail(self, message):
        self.problem(message)
        self.finish()

    def finish(self):
        if self.problems:
            print(f"{self.name}: FAIL ({len(self.problems)} problem(s): {self.problems[0]})", flush=True)
            sys.exit(1)
        print(f"{self.name}: PASS", flush=True)
        sys.exit(0)

    def need_tools(self, *tools):
        for tool in tools:
            if shutil.which(tool) is None:
                self.fail(f"{tool} is not on PATH")

    def need_file(self, path, what):
        path = pathlib.Path(path)
        if not path.is_file():
            self.fail(f"{what} {path} does not exist")
        return path

    def run(self, command, log, timeout, cwd=ROOT, env=None):
        """Run a tool with its output in a log; a crash or a time-out fails the check."""
        log = pathlib.Path(log)
        log.parent.mkdir(parents=True, exist_ok=True)
        shown = " ".join(str(part) for part in command)
        self.step(f"run {shown[:160]}{' ...' if len(shown) > 160 else ''} (log {shorter(log)})")
        with open(log, "w") as stream:
            try:
                result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream,
                                        stderr=subprocess.STDOUT, timeout=timeout, env=env)
            except subprocess.TimeoutExpired:
                self.fail(f"{command[0]} timed out after {timeout} s, see {log}")
        text = log.read_text(errors="replace")
        if result.returncode != 0:
            tail = "\n".join(text.splitlines()[-15:])
            print(tail)
            self.fail(f"{command[0]} ended with status {result.returncode}, see {log}")
        return text


def shorter(path):
    path = pathlib.Path(path)
    try:
        return path.relative_to(ROOT)
    except ValueError:
        return path


def guarded(name, main):
    """Run a check's main; an exception fails the check instead of passing silently."""
    try:
        main()
    except SystemExit:
        raise
    except BaseException as error:
        print(f"ERROR: {type(error).__name__}: {error}", flush=True)
        print(f"{name}: FAIL (the check itself stopped)", flush=True)
        sys.exit(1)


def kit_name(path):
    """A path under PDK_ROOT or FLOW_HOME, written with that variable."""
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        root = os.environ.get(variable)
        if root and path.is_relative_to(root):
            return f"${variable}/{path.relative_to(root)}"
    return str(path)


def kit(check):
    root = os.environ.get("PDK_ROOT")
    if not root:
        check.fail("PDK_ROOT is not set")
    path = pathlib.Path(root) / "ihp-sg13g2/libs.ref"
    if not path.is_dir():
        check.fail(f"{path} does not exist")
    return path


def macros():
    return json.loads((ROOT / "design.json").read_text())["macros"]


def power_corner():
    text = (ROOT / "signoff/bhd.limits.toml").read_text()
    match = re.search(r'^\[power\][^\[]*?^corner\s*=\s*"([^"]+)"', text, re.M | re.S)
    return match.group(1) if match else None


# Standard-cell Liberty files already named in this check's output
REPORTED_LIBERTY = set()


def liberty_revision(path):
    """The revision in a Liberty file's header, or None."""
    with open(path, errors="replace") as stream:
        head = stream.read(4000)
    match = re.search(r'revision\s*:\s*"\$Revision:\s*(\S+)', head)
    return match.group(1) if match else None


def stdcell_liberty(check, corner):
    # STDCELL_LIB_DIR picks the revision. Without it, the flow's platform copy
    # (0.1.3) is read, which synthesis and repair used and sign-off reads. The
    # kit's libs.ref copy (0.1.4) has other delays.
    folder = os.environ.get("STDCELL_LIB_DIR")
    if folder:
        origin = f"STDCELL_LIB_DIR={folder}"
    else:
        flow = os.environ.get("FLOW_HOME")
        if not flow:
            check.fail("neither STDCELL_LIB_DIR nor FLOW_HOME is set, so the standard-cell Liberty is unknown")
        folder = f"{flow}/platforms/ihp-sg13g2/lib"
        origin = "the FLOW_HOME platform copy"
    path = pathlib.Path(folder).absolute() / f"sg13g2_stdcell_{corner}.lib"
    if not path.is_file():
        check.fail(f"standard-cell Liberty {path} does not exist ({origin})")
    revision = liberty_revision(path)
    if not revision:
        check.fail(f"standard-cell Liberty {path} has no revision line in its header")
    if path not in REPORTED_LIBERTY:
        check.step(f"standard cells {corner}: {path} (revision {revision})")
        REPORTED_LIBERTY.add(path)
    return path


def sram_libraries(check, corner):
    return [check.need_file(kit(check) / f"sg13g2_sram/lib/{name}_{corner}.lib", "Liberty")
            for name in macros()]


def sram_models(check):
    """The kit's SRAM models with their behavioral cores."""
    folder = kit(check) / "sg13g2_sram/verilog"
    files = [folder / f"{name}.v" for name in macros()]
    files += [folder / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              folder / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    return [check.need_file(path, "SRAM model") for path in files]


def liberty_cell_models(check, work):
    """Cell models from the standard-cell Liberty, for Verilator.

    read_liberty leaves out the integrated clock gates, which
    scripts/clock_gate_cells.v models instead.
    """
    liberty = stdcell_liberty(check, "slow_1p08V_125C")
    models = pathlib.Path(work) / "liberty_cells.v"
    # Rebuild the models whenever the Liberty behind them changes
    source = pathlib.Path(work) / "liberty_cells.source"
    if (models.is_file() and source.is_file() and source.read_text() == str(liberty)
            and models.stat().st_mtime > liberty.stat().st_mtime):
        return models
    source.unlink(missing_ok=True)
    check.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
              pathlib.Path(work) / "liberty_cells.log", timeout=600)
    if "module sg13g2_dfrbpq_1" not in models.read_text():
        check.fail(f"{models} has no flip-flop model")
    source.write_text(str(liberty))
    return models


def instances_of(netlist_text, cell):
    """Instance names of one cell type in a flat netlist, escapes removed."""
    pattern = re.compile(rf"^\s*{cell}\s+(\\\S+|\w+)\s*\(", re.M)
    return [name.lstrip("\\") for name in pattern.findall(netlist_text)]


def read_figures(text):
    figures = {}
    for match in re.finditer(r"^FIGURE (\S+) (\S+)\s*$", text, re.M):
        figures[match.group(1)] = match.group(2)
    return figures
