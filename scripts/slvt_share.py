#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py  SLVT share of the cells in a netlist or DEF
# ----------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam", "specify",
    "endspecify", "always", "initial", "begin", "end", "generate", "endgenerate",
}


class ReadError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_def(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ReadError("no COMPONENTS section")
    declared = int(section.group(1))
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != declared:
        raise ReadError(f"COMPONENTS declares {declared} instances, {len(masters)} were read")
    return Counter(masters)


def read_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        children = Counter()
        for statement in body.split(";"):
            head = re.match(r"\s*([A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
            if head and head.group(1) not in KEYWORDS:
                children[head.group(1)] += 1
        modules[name] = children
    if not modules:
        raise ReadError("no module found")

    # Count each module's cells once for every time it is instantiated
    instantiated = {child for children in modules.values() for child in children}
    tops = [name for name in modules if name not in instantiated]
    if len(tops) != 1:
        raise ReadError(f"expected one top module, found {len(tops)}: {' '.join(tops[:5])}")

    cells = Counter()
    def expand(name, weight, depth):
        if depth > 64:
            raise ReadError(f"hierarchy deeper than 64 levels below {name}")
        for child, count in modules[name].items():
            if child in modules:
                expand(child, weight * count, depth + 1)
            else:
                cells[child] += weight * count
    expand(tops[0], 1, 0)
    return cells


# ----------------------------------------------------------------------------
# Share of one file
# ----------------------------------------------------------------------------
def share(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(str(error))
    is_def = path.endswith(".def") or re.search(r"^\s*DESIGN\s+\S+\s*;", text, re.M)
    masters = read_def(text) if is_def else read_verilog(text)

    logic = Counter({m: n for m, n in masters.items() if CELL.search(m) and not PHYSICAL_ONLY.match(m)})
    unknown = sorted(m for m in masters if not CELL.search(m))
    total = sum(logic.values())
    if total == 0:
        raise ReadError("no standard cells found")
    slvt = sum(n for m, n in logic.items() if m.endswith("_ASAP7_75t_SL"))
    return total, slvt, unknown


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in each netlist or DEF")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--limit", type=float, default=25.0, help="highest share allowed, percent")
    args = parser.parse_args()

    failed = False
    print(f"{'file':<44} {'cells':>9} {'SLVT':>9} {'share %':>8} {'limit %':>8}  result")
    for path in args.files:
        try:
            total, slvt, unknown = share(path)
        except ReadError as error:
            print(f"{path:<44} {'-':>9} {'-':>9} {'-':>8} {args.limit:>8.1f}  FAIL  cannot read: {error}")
            failed = True
            continue
        percent = 100.0 * slvt / total
        result = "pass" if percent <= args.limit else "FAIL"
        failed |= result != "pass"
        print(f"{path:<44} {total:>9} {slvt:>9} {percent:>8.2f} {args.limit:>8.1f}  {result}")
        if unknown:
            print(f"  not counted (macros and partitions): {' '.join(unknown[:8])}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
