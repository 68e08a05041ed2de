#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_rtl.py  Copy of the RTL with one instance mutated
# ----------------------------------------------------------------------------
"""Writes the sources of a design in which one instance carries a mutant.

Usage: mutant_rtl.py DESIGN.json NUMBER OUT_DIR [--golden]

Every module on the path to the mutated instance gets a copy named
NAME_mutant, and only that path instantiates the copies, so the other
instances keep the committed RTL. With --golden the copies are written
without the edits, so that both designs of a proof have the same hierarchy.
OUT_DIR/files.f lists the sources in order.
"""

import json
import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Mutants
# ----------------------------------------------------------------------------
# Each edit is (line, text, replacement) in the committed file of the leaf
# module. Mutant numbers are those of the sign-off mutant list. Edits under
# SHARED go into the golden copy too.
MUTANTS = {
    0: ("u_core_regs", "rtl/top/core_regs.sv", [
        (100, "(reg_addr == WORD_XBAR_APPLY)", "1'b1"),
    ]),
    1: ("u_ebuf_read_down", "rtl/top/ebuf_read.sv", [
        (547, "lane_ptr[k][6:4] + 3'd1",
         "{lane_ptr[k][6:5], lane_ptr[k][4] & (k != 3)} + 3'd1"),
    ]),
    # The inverted bit is the output of the accept multiplexer, so it also
    # toggles on cycles that hold the pointer.
    2: ("u_lane7.u_rx_fifo", "rtl/common/cdc_fifo.sv", [
        (175, "to_code(opposite(wr_count_next));",
         "to_code(opposite(wr_count_next)) ^ 1'b1;"),
        (177, "end",
         "end else begin\n      wr_full_code <= wr_full_code ^ 1'b1;\n    end"),
    ]),
    16: ("u_sram7", "rtl/top/sram_128x64.sv", [
        (22, "(wr_addr)", "({wr_addr[6], ~wr_addr[5], wr_addr[4:0]})"),
    ]),
    24: ("u_ebuf_read_up", "rtl/top/ebuf_read.sv", [
        (160, "prog[k] - base_prog;", "(prog[k] - base_prog) | {k == 0, 2'b00};"),
    ]),
}

# The macro of this path becomes a register model in both designs, so that
# its write address is judged by what reaches the ports.
SHARED = {
    16: [(15, "fakeregfile_128x64", "regfile_model_128x64")],
}

SUFFIX = "_mutant"

# Register model of the 128x64 register file
MODEL = """module regfile_model_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] words [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      words[waddr_in] <= (wdata_in & wmask_in) | (words[waddr_in] & ~wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= words[raddr_in];
    end
  end

endmodule
"""


def instance_pattern(instance):
    parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
    return re.compile(r"\b([A-Za-z_]\w*)(\s*" + parameters + r")\b" + re.escape(instance) + r"\s*\(")


def fail(message):
    sys.exit(f"mutant_rtl.py: {message}")


def main():
    golden = sys.argv[4:] == ["--golden"]
    if len(sys.argv) != 4 and not golden:
        fail("usage: mutant_rtl.py DESIGN.json NUMBER OUT_DIR [--golden]")
    design = json.loads(Path(sys.argv[1]).read_text())
    number = int(sys.argv[2])
    out_dir = Path(sys.argv[3])
    if number not in MUTANTS:
        fail(f"no mutant {number}")
    path, leaf_file, edits = MUTANTS[number]

    files = design["files"]
    by_module = {Path(name).stem: name for name in files}
    text = {name: Path(name).read_text() for name in files}

    # Module of each instance on the path
    modules = [design["top"]]
    for instance in path.split("."):
        match = instance_pattern(instance).search(text[by_module[modules[-1]]])
        if match is None:
            fail(f"no instance {instance} in {modules[-1]}")
        modules.append(match.group(1))
    if by_module[modules[-1]] != leaf_file:
        fail(f"{path} is a {modules[-1]}, not in {leaf_file}")

    # Leaf edits
    shared = SHARED.get(number, [])
    if golden:
        edits = []
    lines = text[leaf_file].split("\n")
    for number_of_line, old, new in shared + edits:
        line = lines[number_of_line - 1]
        found = line.strip() == old if old == "end" else line.count(old) == 1
        if not found:
            fail(f"{leaf_file}:{number_of_line} does not hold '{old}' once")
        lines[number_of_line - 1] = line.replace(old, new)
    copies = {modules[-1]: "\n".join(lines)}

    # Parents instantiate the copies
    for level, instance in reversed(list(enumerate(path.split(".")))):
        parent = modules[level]
        source = copies.get(parent, text[by_module[parent]])
        child = modules[level + 1]
        source = instance_pattern(instance).sub(
            lambda m: child + SUFFIX + m.group(2) + instance + " (", source, count=1)
        copies[parent] = source

    # Renamed modules and file list
    out_dir.mkdir(parents=True, exist_ok=True)
    listed = []
    for name in files:
        module = Path(name).stem
        if module == design["top"]:
            target = out_dir / Path(name).name
            target.write_text(copies[module])
            listed.append(str(target.resolve()))
            continue
        listed.append(str(Path(name).resolve()))
        if module in copies:
            renamed = re.sub(r"\bmodule\s+" + module + r"\b", "module " + module + SUFFIX,
                             copies[module], count=1)
            target = out_dir / (module + SUFFIX + ".sv")
            target.write_text(renamed)
            listed.append(str(target.resolve()))
    if shared:
        target = out_dir / "regfile_model_128x64.sv"
        target.write_text(MODEL)
        listed.insert(1, str(target.resolve()))
    (out_dir / "files.f").write_text("\n".join(listed) + "\n")


if __name__ == "__main__":
    main()
