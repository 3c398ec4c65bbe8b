#!/usr/bin/env python3
# TAP instruction table of the interface specification

import argparse
import json
import pathlib
import re

from checks_common import ROOT, Check, guarded, kit, sram_models

HEADER = ["Instruction", "Code", "DR bits", "Function"]


def section(check, text, title):
    """Body of one second-level section of a reStructuredText document."""
    lines = text.splitlines()
    start = None
    for index in range(len(lines) - 1):
        underlined = re.fullmatch(r"-{3,}", lines[index + 1]) and len(lines[index + 1]) >= len(lines[index])
        if underlined and lines[index].strip():
            if start is not None:
                return lines[start:index]
            if lines[index].strip() == title:
                start = index + 2
    if start is None:
        check.fail(f"no section {title} in the document")
    return lines[start:]


def simple_table(check, lines):
    """Header and rows of the first simple table in a block of lines."""
    border = re.compile(r"^=+( +=+)+\s*$")
    borders = [index for index, line in enumerate(lines) if border.match(line)]
    if len(borders) < 3:
        check.fail("the TAP section has no complete table")
    first, second, third = borders[:3]
    columns = [match.span() for match in re.finditer(r"=+", lines[first])]

    def cells(line):
        found = []
        for number, (start, end) in enumerate(columns):
            last = number == len(columns) - 1
            found.append(line[start:].strip() if last else line[start:end].strip())
            if not last and line[end:columns[number + 1][0]].strip():
                check.fail(f"text between the table's columns: {line}")
        return found

    header = cells(lines[first + 1])
    rows = []
    for line in lines[second + 1:third]:
        if not line.strip():
            continue
        row = cells(line)
        if not row[0] and rows:
            rows[-1][-1] += " " + row[-1]
            if any(row[1:-1]):
                check.fail(f"a continuation line fills more than the last column: {line}")
        else:
            rows.append(row)
    return header, rows, lines[:first] + lines[third + 1:]


def find(check, pattern, text, what):
    match = re.search(pattern, text)
    if not match:
        check.fail(f"the TAP section does not state {what} (pattern {pattern})")
    return match


def parse(check, document):
    lines = section(check, document.read_text(), "TAP")
    header, rows, prose_lines = simple_table(check, lines)
    if header != HEADER:
        check.fail(f"the TAP table has columns {header}, expected {HEADER}")
    prose = " ".join(line.strip() for line in prose_lines)

    # Instruction register
    match = find(check, r"instruction register is (\d+) bits, captures (0b[01]+), and holds (\w+) after "
                 r"Test-Logic-Reset", prose, "the instruction register")
    table = {"ir_length": int(match.group(1)), "ir_capture": match.group(2)[2:], "reset": match.group(3)}
    if len(table["ir_capture"]) != table["ir_length"]:
        check.fail(f"Capture-IR value 0b{table['ir_capture']} is not {table['ir_length']} bits")

    # IDCODE fields, with the manufacturer code of the hand-off views
    match = find(check, r"version (0x[0-9A-Fa-f]+) in bits 31:28, part number (0x[0-9A-Fa-f]+) in bits 27:12, "
                 r"the manufacturer code in bits 11:1 and 1 in bit 0", prose, "the IDCODE fields")
    version, part = int(match.group(1), 16), int(match.group(2), 16)
    manufacturer = int(find(check, r"hand-off views are built with (\d+)", prose, "the manufacturer code").group(1))
    if version >= 1 << 4 or part >= 1 << 16 or manufacturer >= 1 << 11:
        check.fail("an IDCODE field does not fit its bits")
    idcode = (version << 28) | (part << 12) | (manufacturer << 1) | 1
    test_mode = int(find(check, r"test_mode is ([01]) after trst_n", prose, "test_mode after reset").group(1))

    # Rows
    table["rows"] = []
    table["others"] = None
    for name, code, bits, function in rows:
        if not re.fullmatch(r"\d+", bits) or int(bits) < 1:
            check.fail(f"row {name}: DR bits '{bits}' is not a length")
        if name == "(others)":
            act = re.fullmatch(r"Act as ([A-Z][A-Z0-9_]*)", function)
            if code or not act:
                check.fail(f"row (others): expected no code and 'Act as NAME', found '{code}' and '{function}'")
            table["others"] = {"length": int(bits), "act": act.group(1)}
            continue
        if not re.fullmatch(r"[A-Z][A-Z0-9_]*", name):
            check.fail(f"row '{name}' is not an instruction name")
        if not re.fullmatch(r"0b[01]+", code) or len(code) - 2 != table["ir_length"]:
            check.fail(f"row {name}: code '{code}' is not a {table['ir_length']}-bit binary value")
        captures = re.match(r"Captures ([^,]+)", function)
        if not captures:
            check.fail(f"row {name}: the function '{function}' does not say what Capture-DR loads")
        phrase = captures.group(1).strip()
        if re.fullmatch(r"0b[01]+|0x[0-9A-Fa-f]+|\d+", phrase):
            value = int(phrase, 0)
        elif phrase == "the IDCODE":
            value = idcode
        elif phrase == "test_mode":
            value = test_mode
        else:
            value = None
        table["rows"].append({"name": name, "code": code[2:], "length": int(bits), "capture": value,
                              "phrase": phrase})

    # Consistency of the table itself
    names = [row["name"] for row in table["rows"]]
    codes = [row["code"] for row in table["rows"]]
    if len(set(names)) != len(names) or len(set(codes)) != len(codes):
        check.fail("the TAP table repeats an instruction or a code")
    if table["others"] is None:
        check.fail("the TAP table does not say what unlisted codes do")
    if table["others"]["act"] not in names or table["reset"] not in names:
        check.fail("the TAP section refers to an instruction that its table does not list")
    return table


def header_file(table):
    rows = table["rows"]
    others = table["others"]
    acting = next(row for row in rows if row["name"] == others["act"])
    lines = ["// Generated by scripts/tap_table.py from the TAP section of the interface specification; do not edit",
             "",
             f"localparam int TAP_IR_LENGTH = {table['ir_length']};",
             f"localparam logic [15:0] TAP_IR_CAPTURE = 16'b{table['ir_capture']};",
             f"localparam string TAP_RESET_INSTRUCTION = \"{table['reset']}\";",
             f"localparam int TAP_ROWS = {len(rows)};",
             f"localparam int TAP_MAX_LENGTH = {max([row['length'] for row in rows] + [others['length']])};",
             f"localparam int TAP_OTHERS_LENGTH = {others['length']};",
             f"localparam string TAP_OTHERS_ACT = \"{others['act']}\";",
             f"localparam bit TAP_OTHERS_STATED = 1'b{0 if acting['capture'] is None else 1};",
             f"localparam logic [63:0] TAP_OTHERS_CAPTURE = 64'h{acting['capture'] or 0:X};",
             "",
             "// Return one row of the instruction table",
             "task automatic tap_table_row(input int row, output string name, output logic [15:0] code,",
             "                             output int length, output bit stated, output logic [63:0] capture);",
             "  case (row)"]
    for number, row in enumerate(rows):
        stated = row["capture"] is not None
        lines += [f"    {number}: begin",
                  f"      name = \"{row['name']}\";",
                  f"      code = 16'b{row['code']};",
                  f"      length = {row['length']};",
                  f"      stated = 1'b{1 if stated else 0};",
                  f"      capture = 64'h{row['capture'] if stated else 0:X};" +
                  ("" if stated else f"  // captures {row['phrase']}, not a constant"),
                  "    end"]
    lines += ["    default: begin",
              "      name = \"\";",
              "      code = '0;",
              "      length = 0;",
              "      stated = 1'b0;",
              "      capture = '0;",
              "    end",
              "  endcase",
              "endtask",
              ""]
    return "\n".join(lines)


def expected_items(table):
    """Every item the bench must report as passed."""
    items = ["Capture-IR", "IR length", "reset instruction"]
    for row in table["rows"]:
        items += [f"{row['name']} opcode", f"{row['name']} length"]
        if row["capture"] is not None:
            items.append(f"{row['name']} capture")
    listed = {int(row["code"], 2) for row in table["rows"]}
    for code in range(1 << table["ir_length"]):
        if code not in listed:
            items += [f"unlisted 0b{code:0{table['ir_length']}b} {part}" for part in ("length", "capture", "update")]
    return items


DESIGN = ROOT / "design.json"


def bench(check, table, header, work):
    """Compile the bench on the RTL and judge its report."""
    check.need_tools("iverilog", "vvp")
    design = json.loads(check.need_file(DESIGN, "design description").read_text())
    check.step(f"RTL of {DESIGN}")
    cells = kit(check) / "sg13g2_stdcell/verilog"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "tap_table_tb", "-I", header.parent, "-o", work / "sim.vvp",
               ROOT / "tb/tap_table_tb.sv", *[ROOT / name for name in design["files"]],
               check.need_file(cells / "sg13g2_stdcell.v", "cell models"),
               check.need_file(cells / "sg13g2_udp.v", "cell primitives"), *sram_models(check)]
    check.run(command, work / "compile.log", timeout=600)
    text = check.run(["vvp", "-n", work / "sim.vvp"], work / "sim.log", timeout=1800)
    passed = set()
    failed = []
    summary = None
    for line in text.splitlines():
        if not line.startswith("TAP-TABLE"):
            continue
        print(f"  {line}", flush=True)
        verdict = re.fullmatch(r"TAP-TABLE (PASS|FAIL) ([^:]+)(: .*)?", line)
        total = re.fullmatch(r"TAP-TABLE (\d+) passed, (\d+) failed", line)
        if verdict and verdict.group(1) == "PASS":
            passed.add(verdict.group(2))
        elif verdict:
            failed.append(line)
        elif total:
            summary = (int(total.group(1)), int(total.group(2)))
        else:
            check.problem(f"unparsed bench line: {line}")
    for line in failed:
        check.problem(line[len("TAP-TABLE "):])
    if summary is None:
        check.problem("the bench ended without its summary line")
    for item in expected_items(table):
        if item not in passed:
            check.problem(f"the bench did not pass '{item}'")
    check.figure("tap_table_items", len(passed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default=str(ROOT / "doc/interface.rst"))
    parser.add_argument("--out", required=True, help="header for the bench")
    parser.add_argument("--bench", metavar="WORK", help="then run tb/tap_table_tb.sv on the RTL in this folder")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description whose RTL is run")
    args = parser.parse_args()
    global DESIGN
    DESIGN = pathlib.Path(args.design).absolute()

    check = Check("tap-table")
    document = check.need_file(pathlib.Path(args.doc), "document")
    table = parse(check, document)
    check.step(f"{document}: {len(table['rows'])} instructions, IR {table['ir_length']} bits capturing "
               f"0b{table['ir_capture']}, unlisted codes act as {table['others']['act']}")
    for row in table["rows"]:
        capture = "not a constant" if row["capture"] is None else f"0x{row['capture']:X}"
        check.step(f"  {row['name']:<12s} 0b{row['code']} {row['length']:3d} bits, captures {row['phrase']} ({capture})")
    header = pathlib.Path(args.out)
    header.parent.mkdir(parents=True, exist_ok=True)
    header.write_text(header_file(table))
    check.step(f"header written to {header}")

    if args.bench:
        work = pathlib.Path(args.bench).absolute()
        work.mkdir(parents=True, exist_ok=True)
        bench(check, table, header.absolute(), work)
    check.finish()


if __name__ == "__main__":
    guarded("tap-table", main)
