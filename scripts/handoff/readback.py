#!/usr/bin/env python3
# Hand-off views read back by the tools that use them

import argparse
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent))
from checks_common import Check, guarded, liberty_revision  # noqa: E402

MODES = ("func", "shift", "capture", "mbist", "tap")
CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODEL_MODES = ("func", "shift")
OBSTRUCTION_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
SUPPLY_LAYER = "TopMetal1"
SUPPLY_TAPS = 5
# TopVia2 and TopMetal2 in the kit's GDS layer table, which the chip keeps
CHIP_LAYERS = (133, 134)
CLOCKS = 3
TIMEOUT = 900


class Readback:
    def __init__(self, args):
        self.args = args
        self.check = Check("handoff-readback")
        self.views = pathlib.Path(args.views)
        self.work = pathlib.Path(args.work).absolute()
        self.work.mkdir(parents=True, exist_ok=True)
        self.ports = None
        self.die = None
        self.revisions = {}

    def view(self, name):
        """The view's path, or None with a problem if it is missing or empty."""
        path = self.views / name
        if not path.is_file():
            self.check.problem(f"{path} is missing")
            return None
        if path.stat().st_size == 0:
            self.check.problem(f"{path} is empty")
            return None
        return path

    def session(self, name, command, environment):
        """Run one tool session; its log, or None with a problem if it failed."""
        log = self.work / f"{name}.log"
        self.check.step(f"{name}: {' '.join(command[:1] + command[-1:])} (log {log})")
        try:
            with open(log, "w") as stream:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=TIMEOUT,
                                        env=dict(os.environ, **environment))
        except subprocess.TimeoutExpired:
            self.check.problem(f"{name}: {command[0]} timed out after {TIMEOUT} s")
            return None
        text = log.read_text(errors="replace")
        if result.returncode != 0:
            print("\n".join(text.splitlines()[-10:]))
            self.check.problem(f"{name}: {command[0]} ended with status {result.returncode}, see {log}")
            return None
        return text

    def warnings(self, name, text):
        """Warnings and errors outside the check_setup report fail the view."""
        outside = re.sub(r"== begin check_setup.*?== end check_setup", "", text, flags=re.S)
        found = [line for line in outside.splitlines() if re.match(r"\s*(\[?WARNING|\[?ERROR|Warning|Error)", line)]
        for line in found[:5]:
            print(f"  {line}")
        if found:
            self.check.problem(f"{name}: {len(found)} warnings or errors while reading")
        return not found

    def openroad(self, name, script, environment):
        command = ["openroad", "-no_init", "-no_splash", "-threads", str(self.args.threads), "-exit", str(HERE / script)]
        return self.session(name, command, environment)

    def sta(self, name, environment):
        command = ["sta", "-no_init", "-no_splash", "-threads", str(self.args.threads), "-exit",
                   str(HERE / environment.pop("SCRIPT"))]
        return self.session(name, command, environment)

    # Cell Liberty revisions
    def cell_revisions(self):
        for corner in CORNERS:
            libs = self.args.slow_libs if corner.startswith("slow") else self.args.fast_libs
            name = f"sg13g2_stdcell_{corner}.lib"
            cells = [pathlib.Path(path) for path in libs.split() if pathlib.Path(path).name == name]
            if not cells:
                self.check.problem(f"no {name} among the Liberty files: {libs}")
                continue
            path = self.check.need_file(cells[0], "standard-cell Liberty")
            revision = liberty_revision(path)
            if not revision:
                self.check.problem(f"{path} has no revision line in its header")
                continue
            self.revisions[corner] = revision
            self.check.step(f"standard cells {corner}: {path} (revision {revision})")

    # Netlist and parasitics
    def netlist(self):
        netlist = self.view("bhd.v")
        if not netlist:
            return
        for corner in CORNERS:
            spef = self.view(f"bhd_{corner}.spef")
            if not spef:
                continue
            libs = self.args.slow_libs if corner.startswith("slow") else self.args.fast_libs
            text = self.sta(f"spef_{corner}", {"SCRIPT": "readback_netlist.tcl", "READBACK_LIBS": libs,
                                               "READBACK_NETLIST": str(netlist), "READBACK_SPEF": str(spef)})
            if text is None:
                continue
            match = re.search(r"^netlist instances (\d+) ports (\d+) nets (\d+)", text, re.M)
            if not match:
                self.check.problem(f"spef_{corner}: the netlist did not link")
                continue
            instances, ports, nets = (int(value) for value in match.groups())
            self.ports = ports
            self.check.step(f"netlist: bhd linked, {instances} instances, {ports} ports, {nets} nets")
            self.warnings(f"spef_{corner}", text)
            counts = dict(re.findall(r"^spef (unannotated|partially unannotated) (\d+)", text, re.M))
            if len(counts) != 2:
                self.check.problem(f"spef_{corner}: no annotation report")
                continue
            loaded = re.findall(r"^spef unannotated_driver (\S+) loads ([1-9]\d*)", text, re.M)
            self.check.step(f"spef {corner}: {counts['unannotated']} drivers without parasitics, each with no load; "
                            f"{counts['partially unannotated']} partly annotated")
            self.check.figure(f"handoff_spef_{corner}_unannotated", counts["unannotated"])
            for name, loads in loaded:
                self.check.problem(f"spef_{corner}: {name} drives {loads} loads but has no parasitics")
            if int(counts["partially unannotated"]):
                self.check.problem(f"spef_{corner}: {counts['partially unannotated']} drivers partly annotated")

    # Stand-alone constraints
    def constraints(self):
        netlist = self.view("bhd.v")
        for mode in MODES:
            sdc = self.view(f"bhd_{mode}.sdc")
            if not sdc or not netlist:
                continue
            original = sdc.read_text()
            sourced = [line for line in original.splitlines() if re.match(r"\s*source\b", line)]
            if sourced:
                self.check.problem(f"sdc {mode}: {sdc} sources another file ({sourced[0].strip()})")
            again = self.work / f"bhd_{mode}_again.sdc"
            text = self.sta(f"sdc_{mode}", {"SCRIPT": "readback_netlist.tcl", "READBACK_LIBS": self.args.slow_libs,
                                            "READBACK_NETLIST": str(netlist), "READBACK_SDC": str(sdc),
                                            "READBACK_SDC_AGAIN": str(again)})
            if text is None:
                continue
            if not self.warnings(f"sdc_{mode}", text):
                continue
            clocks = re.search(r"^sdc clocks (\d+)", text, re.M)
            if not clocks or int(clocks.group(1)) != CLOCKS:
                self.check.problem(f"sdc {mode}: {clocks.group(1) if clocks else 'no'} clocks, not {CLOCKS}")
            commands = [line for line in original.splitlines() if line and not line.startswith("#")]
            written = [line for line in again.read_text().splitlines() if line and not line.startswith("#")]
            if commands != written:
                differ = next((pair for pair in zip(commands, written) if pair[0] != pair[1]), (len(commands), len(written)))
                self.check.problem(f"sdc {mode}: written again it differs: {differ}")
                continue
            setup = re.search(r"== begin check_setup\n(.*?)== end check_setup", text, re.S)
            remarks = [line for line in setup.group(1).splitlines() if line.startswith("Warning")] if setup else []
            self.check.step(f"sdc {mode}: stands alone, {len(commands)} commands, {CLOCKS} clocks, "
                            f"the same when written again; check_setup: {'; '.join(remarks) or 'clean'}")

    # Timing models
    def models(self):
        top = self.work / "handoff_top.v"
        top.write_text("module handoff_top ();\n  bhd u_bhd ();\nendmodule\n")
        clock_to_output = {}
        for mode in MODEL_MODES:
            for corner in CORNERS:
                name = f"bhd_{mode}_{corner}"
                lib = self.view(f"{name}.lib")
                if not lib:
                    continue
                text = self.sta(f"liberty_{mode}_{corner}", {"SCRIPT": "readback_liberty.tcl",
                                                             "READBACK_LIB": str(lib), "READBACK_TOP": str(top)})
                if text is None or not self.warnings(f"liberty_{mode}_{corner}", text):
                    continue
                library = re.search(r"^liberty library (\S+)", text, re.M)
                if not library or library.group(1) != name:
                    self.check.problem(f"liberty {name}: library is {library.group(1) if library else 'missing'}")
                pins = re.search(r"^liberty pins (\d+)", text, re.M)
                if not pins or (self.ports is not None and int(pins.group(1)) != self.ports):
                    self.check.problem(f"liberty {name}: {pins.group(1) if pins else 'no'} pins, "
                                       f"the netlist has {self.ports} ports")
                roles = {role: int(count) for role, count in re.findall(r"^liberty arcs \{(.+?)\} (\d+)", text, re.M)}
                for role in ("setup", "hold", "Reg Clk to Q"):
                    if not roles.get(role):
                        self.check.problem(f"liberty {name}: no {role} arcs")
                arc = re.search(r"^core_clk -> rpt_valid Reg Clk to Q\n\s+\^ -> \^ ([0-9.]+)", text, re.M)
                if not arc:
                    self.check.problem(f"liberty {name}: no arc from core_clk to rpt_valid")
                    continue
                clock_to_output[(mode, corner)] = float(arc.group(1))

                # The model must come from the cell revision that the other views are read with
                with open(lib, errors="replace") as stream:
                    source = re.search(r'^\s*comment\s*:\s*"standard cells (\S+), revision (\S+)";', stream.read(4000),
                                       re.M)
                if not source:
                    self.check.problem(f"liberty {name}: its comment names no standard-cell Liberty and revision")
                    revision = "not given"
                else:
                    revision = source.group(2)
                    if source.group(1) != f"sg13g2_stdcell_{corner}.lib" or revision != self.revisions.get(corner):
                        self.check.problem(f"liberty {name}: made with {source.group(1)} revision {revision}, read back "
                                           f"against revision {self.revisions.get(corner, 'unknown')}")
                self.check.step(f"liberty {name}: cell bhd linked, {pins.group(1) if pins else '?'} pins, arcs "
                                + ", ".join(f"{role} {count}" for role, count in sorted(roles.items()))
                                + f"; core_clk to rpt_valid rising {arc.group(1)} ns; standard cells revision {revision}")

        # The fast model must carry its own clock-to-output, not the slow one
        for mode in MODEL_MODES:
            slow, fast = clock_to_output.get((mode, CORNERS[0])), clock_to_output.get((mode, CORNERS[1]))
            if slow is not None and fast is not None and not fast < slow:
                self.check.problem(f"liberty {mode}: fast clock-to-output {fast} ns is not below slow {slow} ns")

    # Abstract and DEF
    def abstract(self):
        lef, definition = self.view("bhd.lef"), self.view("bhd.def")
        if not lef or not definition:
            return
        definition_text = self.openroad("def", "readback_def.tcl", {
            "READBACK_TECH_LEF": self.args.flow_tech_lef, "READBACK_CELL_LEF": self.args.flow_cell_lef,
            "READBACK_MACRO_LEFS": self.args.macro_lefs, "READBACK_DEF": str(definition)})
        text = self.openroad("lef", "readback_lef.tcl", {
            "READBACK_TECH_LEF": self.args.tech_lef, "READBACK_CELL_LEF": self.args.cell_lef, "READBACK_LEF": str(lef)})
        if text is None or definition_text is None:
            return
        if not self.warnings("lef", text) or not self.warnings("def", definition_text):
            return
        text += definition_text
        master = re.search(r"^lef master bhd class (\S+) size (\S+) (\S+)", text, re.M)
        die = re.search(r"^def die (\S+) (\S+) (\S+) (\S+)", text, re.M)
        if not master or not die:
            self.check.problem("lef: no master bhd, or def: no die area")
            return
        width, height = float(master.group(2)), float(master.group(3))
        self.die = tuple(float(value) for value in die.groups())
        if master.group(1) != "BLOCK" or (0.0, 0.0, width, height) != self.die:
            self.check.problem(f"lef: class {master.group(1)} size {width} x {height}, DEF die {self.die}")

        lef_pins = {}
        for name, kind, _, layer, *box in re.findall(r"^lef pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            lef_pins.setdefault(name, []).append((kind, layer, tuple(float(value) for value in box)))
        def_pins = {}
        for name, kind, layer, *box in re.findall(r"^def pin (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            def_pins.setdefault(name, []).append((kind, layer, tuple(float(value) for value in box)))
        instances = re.search(r"^def instances (\d+) nets (\d+)", text, re.M)
        self.check.step(f"def: die {width} x {height} um, {instances.group(1)} instances, {instances.group(2)} nets, "
                        f"{len(def_pins)} pins")

        # Every pin as in the DEF, on its layer and at its place
        if sorted(lef_pins) != sorted(def_pins):
            self.check.problem(f"lef: pins differ from the DEF: {sorted(set(lef_pins) ^ set(def_pins))[:5]}")
        for name in lef_pins:
            if name in def_pins and sorted(lef_pins[name]) != sorted(def_pins[name]):
                self.check.problem(f"lef: pin {name} {lef_pins[name][:2]} differs from the DEF {def_pins[name][:2]}")
        signal = {name: shapes for name, shapes in lef_pins.items() if shapes[0][0] == "SIGNAL"}
        if self.ports is not None and len(signal) != self.ports:
            self.check.problem(f"lef: {len(signal)} signal pins, the netlist has {self.ports} ports")

        # Signal pins on the outline, supply pins at the taps
        sides = {}
        for name, shapes in signal.items():
            for _, layer, (xl, yl, xh, yh) in shapes:
                side = ("west" if xl == 0 else "east" if xh == width else "south" if yl == 0
                        else "north" if yh == height else None)
                if not side:
                    self.check.problem(f"lef: signal pin {name} does not reach the outline")
                sides[(side, layer)] = sides.get((side, layer), 0) + 1
        for name, kind in (("VDD", "POWER"), ("VSS", "GROUND")):
            shapes = lef_pins.get(name, [])
            if len(shapes) != SUPPLY_TAPS or any(shape[0] != kind or shape[1] != SUPPLY_LAYER for shape in shapes):
                self.check.problem(f"lef: {name} has {len(shapes)} shapes, not {SUPPLY_TAPS} {kind} on {SUPPLY_LAYER}")
        self.check.step("lef: signal pins " + ", ".join(f"{count} {side} on {layer}"
                                                         for (side, layer), count in sorted(sides.items(), key=str))
                        + f"; VDD and VSS {len(lef_pins.get('VDD', []))} and {len(lef_pins.get('VSS', []))}"
                        + f" shapes on {SUPPLY_LAYER}")
        self.check.figure("handoff_lef_signal_pins", len(signal))

        # Obstructions on exactly the block's layers, clear of the pins
        area = {}
        boxes = []
        for layer, *box in re.findall(r"^lef obstruction (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
            xl, yl, xh, yh = (float(value) for value in box)
            area[layer] = area.get(layer, 0.0) + (xh - xl) * (yh - yl)
            boxes.append((layer, xl, yl, xh, yh))
        if set(area) != OBSTRUCTION_LAYERS:
            self.check.problem(f"lef: obstructions on {sorted(area)}, not on {sorted(OBSTRUCTION_LAYERS)}")
        for name, shapes in lef_pins.items():
            for _, layer, (xl, yl, xh, yh) in shapes:
                if any(box[0] == layer and box[1] < xh and box[3] > xl and box[2] < yh and box[4] > yl for box in boxes):
                    self.check.problem(f"lef: an obstruction covers pin {name} on {layer}")
        self.check.step("lef: obstructions cover " + ", ".join(
            f"{layer} {100.0 * area[layer] / (width * height):.3f}%" for layer in sorted(area)) + " of the outline")

    # Layout
    def layout(self):
        gds = self.view("bhd.gds")
        if not gds:
            return
        try:
            import klayout.db as db
        except ImportError as error:
            self.check.problem(f"gds: the klayout module is missing ({error}); run with PYTHON_EXE")
            return
        layout = db.Layout()
        try:
            layout.read(str(gds))
        except RuntimeError as error:
            self.check.problem(f"gds: KLayout could not read {gds}: {error}")
            return
        tops = [cell.name for cell in layout.top_cells()]
        if tops != ["bhd"]:
            self.check.problem(f"gds: top cells {tops}, not bhd alone")
            return
        box = layout.top_cell().dbbox()
        layers = sorted((info.layer, info.datatype) for info in layout.layer_infos())
        self.check.step(f"gds: top cell bhd, {layout.cells()} cells, bounding box {box.left:g} {box.bottom:g} "
                        f"{box.right:g} {box.top:g} um, {len(layers)} layers: "
                        + " ".join(f"{layer}/{datatype}" for layer, datatype in layers))
        if self.die and any(abs(value - edge) > 0.001 for value, edge in
                            zip((box.left, box.bottom, box.right, box.top), self.die)):
            self.check.problem(f"gds: bounding box {box} differs from the die {self.die}")
        chip = [f"{layer}/{datatype}" for layer, datatype in layers if layer in CHIP_LAYERS]
        if chip:
            self.check.problem(f"gds: shapes on the chip's layers {' '.join(chip)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--flow-tech-lef", required=True)
    parser.add_argument("--flow-cell-lef", required=True)
    parser.add_argument("--macro-lefs", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--fast-libs", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    readback = Readback(args)
    readback.check.need_tools("openroad", "sta")
    readback.check.step(f"views in {args.views}")
    readback.cell_revisions()
    readback.netlist()
    readback.constraints()
    readback.models()
    readback.abstract()
    readback.layout()
    readback.check.finish()


if __name__ == "__main__":
    guarded("handoff-readback", main)
