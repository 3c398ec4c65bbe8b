#!/usr/bin/env python3
"""Reference netlist of release 1.2 with the request word ECO."""

# flow/eco_tap_word.tcl gives the TAP's request word the tck side's core
# reset through one multiplexer on the routed database. The same edit is made
# here on the stage's reference netlist, so that the synthesized equivalence
# check compares the final netlist with the design it was built from.

import argparse
import pathlib
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"eco_tap_word_synth: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    text = args.netlist.read_text()

    # Find the word's flip-flops and the three inputs of the new reset
    cells = []
    for match in CELL.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        cells.append((match.group(1), match.group(2).lstrip("\\"), pins, match.span()))
    word = [cell for cell in cells if re.match(r"u_tap_cdc\.(dst_request|request_q)\[\d+\]\$", cell[1])
            and "RESET_B" in cell[2]]
    sync = [cell for cell in cells if cell[1].startswith("u_tck_core_reset_sync.stage2_q$")]
    mode = [cell for cell in cells if cell[1].startswith("u_tap.test_mode$")]
    if not word or len(sync) != 1 or len(mode) != 1:
        fail(f"{len(word)} word flip-flops, {len(sync)} tck synchronizers of the core reset, "
             f"{len(mode)} test_mode flip-flops in {args.netlist}")
    old = {cell[2]["RESET_B"] for cell in word}
    if len(old) != 1:
        fail(f"the word's flip-flops take {len(old)} resets")
    sync_net = sync[0][2]["Q"]
    pin_net = sync[0][2]["RESET_B"]
    mode_net = mode[0][2]["Q"]
    print(f"eco_tap_word_synth: {len(word)} flip-flops on {old.pop()}; reset from {sync_net}, pin {pin_net}, "
          f"test_mode {mode_net}")

    # Move each RESET_B onto the new net, last cell first so that spans stay valid
    for _, name, _, (start, end) in sorted(word, key=lambda cell: cell[3][0], reverse=True):
        body = text[start:end]
        edited = re.sub(r"\.RESET_B\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".RESET_B(eco12_tap_word_reset_n)", body, count=1)
        text = text[:start] + edited + text[end:]

    # Declare the net with the others and add the multiplexer before endmodule
    declaration = re.search(r"^\s*wire\s", text, re.M)
    if not declaration:
        fail(f"no wire declaration in {args.netlist}")
    text = text[:declaration.start()] + " wire eco12_tap_word_reset_n;\n" + text[declaration.start():]
    mux = (f" sg13g2_mux2_1 eco12_tap_word_reset (.A0({sync_net} ),\n"
           f"    .A1({pin_net} ),\n    .S({mode_net} ),\n    .X(eco12_tap_word_reset_n));\n")
    position = text.rfind("endmodule")
    if position < 0:
        fail(f"no endmodule in {args.netlist}")
    text = text[:position] + mux + text[position:]
    args.out.write_text(text)
    print(f"eco_tap_word_synth: wrote {args.out}")


if __name__ == "__main__":
    main()
