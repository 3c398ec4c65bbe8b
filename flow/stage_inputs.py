"""Flow inputs by content."""

import argparse
import hashlib
import pathlib
import re
import shutil
import sys

CONFIG = pathlib.Path("flow/config.mk")

# Sections of flow/config.mk and the files that each stage reads
STAGES = {
    "synth": (["Setup", "Synthesis"], []),
    "constraints": ([], ["constraints/bhd_flow.sdc", "constraints/bhd_clocks.sdc",
                         "constraints/bhd_ports.sdc"]),
    "floorplan": (["Floorplan"], ["flow/floorplan.tcl", "flow/macros.tcl", "flow/scan.tcl",
                                  "flow/pdn.tcl", "flow/power_pins.tcl",
                                  "flow/tracks.tcl", "flow/routing_layers.tcl"]),
    "place": (["Placement"], ["flow/pins.tcl", "flow/macros.tcl", "flow/connect_supplies.tcl",
                              "flow/scan_stitch.tcl", "flow/dout_registers.tcl",
                              "flow/dout_release.tcl"]),
    "cts": (["Clock tree"], ["flow/clock.tcl", "flow/clock_nets.tcl"]),
    "route": (["Routing"], []),
    "eco": ([], ["flow/eco.tcl", "constraints/bhd_flow.sdc",
                 "constraints/bhd_clocks.sdc", "constraints/bhd_ports.sdc"]),
    "eco_liberty": ([], ["flow/eco_liberty.tcl", "constraints/bhd_flow.sdc",
                         "constraints/bhd_clocks.sdc", "constraints/bhd_ports.sdc"]),
    "eco_function": ([], ["flow/eco_function.tcl", "constraints/bhd_flow.sdc",
                          "constraints/bhd_clocks.sdc", "constraints/bhd_ports.sdc"]),
    "eco_tap_word": ([], ["flow/eco_tap_word.tcl", "constraints/bhd_flow.sdc",
                          "constraints/bhd_clocks.sdc", "constraints/bhd_ports.sdc"]),
    "eco_antenna": ([], ["flow/eco_antenna.tcl", "constraints/bhd_flow.sdc",
                         "constraints/bhd_clocks.sdc", "constraints/bhd_ports.sdc"]),
    "eco_antenna_close": ([], ["flow/eco_antenna_close.tcl", "constraints/bhd_flow.sdc",
                               "constraints/bhd_clocks.sdc", "constraints/bhd_ports.sdc"]),
    "checks": ([], ["constraints/*.sdc", "flow/check_stage.tcl"]),
}


def write_if_changed(path, data):
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_bytes() == data:
        return False
    path.write_bytes(data)
    return True


def uncommented(text):
    return "\n".join(line for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#"))


def sections(text):
    found = {}
    name = None
    for line in text.splitlines():
        match = re.fullmatch(r"# ([A-Z][a-z]+(?: [a-z]+)?)", line)
        if match:
            name = match.group(1)
            found[name] = []
        elif name:
            found[name].append(line)
    return found


# ORFS reruns a stage when a file it reads is newer than its result. Copy the
# sources, and stamp each stage's settings and hooks, only when their content
# changed, so that a checkout or a touch reruns nothing.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--rtl", nargs="+", required=True)
    args = parser.parse_args()

    copied = 0
    hooks = sorted(str(path) for path in pathlib.Path("flow").glob("*.tcl"))
    for name in args.rtl + ["constraints/bhd_flow.sdc"] + hooks:
        source = pathlib.Path(name)
        if not source.is_file():
            sys.exit(f"stage_inputs: {name} is missing")
        copied += write_if_changed(args.work / name, source.read_bytes())
    print(f"stage_inputs: {copied} of {len(args.rtl) + 1 + len(hooks)} sources changed")

    text = sections(CONFIG.read_text())
    for stage, (names, files) in STAGES.items():
        digest = hashlib.sha256()
        for name in names:
            if name not in text:
                sys.exit(f"stage_inputs: flow/config.mk has no section '# {name}'")
            digest.update(uncommented("\n".join(text[name])).encode())
        for pattern in files:
            for path in sorted(pathlib.Path().glob(pattern)):
                digest.update(uncommented(path.read_text()).encode())
        if write_if_changed(args.work / f"{stage}.stamp", (digest.hexdigest() + "\n").encode()):
            print(f"stage_inputs: {stage} stamp changed")


if __name__ == "__main__":
    main()
